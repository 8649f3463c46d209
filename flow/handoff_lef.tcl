read_db $::env(HANDOFF_SOURCE)/final.odb
set design [[ord::get_db_block] getName]

# Every layer that carries a shape is blocked over the whole block, so the
# parent reaches the block only at its pins
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)/$design.lef
puts "HANDOFF $::env(HANDOFF_OUT)/$design.lef written"
