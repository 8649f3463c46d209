yosys -import

set top $::env(TOP)
set build $::env(BUILD_DIR)

set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# Delay and clock cells stay out of logic mapping, they are left to hold and tree repair
set dont_use {}
foreach pattern {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdly*
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
} {
  lappend dont_use -dont_use $pattern
}

# Enable flops become a mux and a plain flop, whose scan twin sdfxtp is faster
# than sedfxtp
set flop_dont_use [concat $dont_use -dont_use sky130_fd_sc_hd__edfx*]

# LIBRARIES AS BLACK BOXES
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach lib [glob $pdk/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_*_TT_1p8V_25C.lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
set sources [lsort [glob rtl/*.sv]]
set sources [concat rtl/flc_pkg.sv [lsearch -all -inline -not -exact $sources rtl/flc_pkg.sv]]
# Assertions are for simulation and would stay as unmapped cells
read_slang --best-effort-hierarchy --ignore-assertions --threads $::env(NUM_THREADS) --top $top {*}$sources
hierarchy -check -top $top

# No FSM recoding: recoded state registers no longer match the RTL's next
# states in the sign-off equivalence of registers (run R13, four registers)
synth -top $top -nofsm -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr
design -save coarse

# UNIT AREAS
# A quick hierarchical map that only sizes the floorplan bands. Each unit under
# the top keeps its own module, with its wrappers flattened into it.
set units {}
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp "^\\s+(\\S+\\\$${top}\\.\[^.\\s\]+)\\s*\$" $line -> module]} {
    lappend units $module
  }
}
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit
}
flatten
synth -top $top -run fine:check
dfflibmap -liberty $cell_lib {*}$dont_use
abc -liberty $cell_lib {*}$dont_use
tee -q -o $build/synth_units.rpt stat -liberty $cell_lib
design -load coarse

# FLAT MAPPING
flatten

# The corrector's lane positions rho have no reset, and bit 0 is loaded with 1
# at every row start and kept by every step, so opt_dff would fold that flop
# into the constant: the RTL's register would have no partner, and sign-off's
# register comparison (rtl) would find the partial products behind it unequal
# (R45: 36 registers). Their flops are mapped to the library's dfxtp first,
# which opt_dff leaves alone, under the names that the rename below gives the
# rest.
memory_map
set rho_flops {w:u_correct.rho* %ci1 t:$dff %i}
select -assert-count 2 {*}$rho_flops
techmap -map +/techmap.v {*}$rho_flops
splitnets w:u_correct.rho*
set rho_bits {w:u_correct.rho* %ci1 t:$_DFF_P_ %i}
select -assert-count 14 {*}$rho_bits
yosys rename -wire -suffix _reg {*}$rho_bits
techmap -map flow/dfxtp_map.v {*}$rho_bits

opt -full
synth -top $top -run fine:check -noabc
opt_clean -purge

# Flops are named after the register they hold, so scan, constraints and
# reports can find them
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $cell_lib {*}$flop_dont_use
opt

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 5"
close $constraints

# The area script of the stock flow maps for delay: no adder map, dch and map
# with area recovery, then buffering and sizing against the load above
abc -liberty $cell_lib {*}$dont_use -constr $build/abc.constr \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

setundef -zero
splitnets
opt_clean -purge
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge

# CHECKS AND REPORTS
tee -o $build/synth_check.rpt check -mapped
check -assert -mapped
tee -q -o $build/synth_stat.rpt stat -liberty $cell_lib

proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}
set all_cells [count "$top/t:*"]
set std_cells [count "$top/t:sky130_fd_sc_hd__*"]
set logic_cells [count "$top/t:sky130_fd_sc_hd__* $top/t:sky130_fd_sc_hd__buf_* %d $top/t:sky130_fd_sc_hd__conb_* %d"]
set flops [count "$top/t:sky130_fd_sc_hd__df* $top/t:sky130_fd_sc_hd__edf*"]
regexp {Chip area for module '\\[^']+': ([\d.]+)} [read [open $build/synth_stat.rpt]] -> cell_area
puts "SYNTH cells $all_cells (standard cells $std_cells, macros [expr {$all_cells - $std_cells}])"
puts "SYNTH logic cells without buffers and ties $logic_cells, flops $flops"
puts "SYNTH standard-cell area $cell_area um2"

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
