# Counts the nets of a database whose global route guides lie more than 14 um
# inside a macro on met1 to met3 (flow/eco_route.tcl, report_guide_crossings).
# GUIDE_DB names the database, BUILD_DIR the build folder whose run-time SRAM
# views flow/setup.tcl writes.
#   BUILD_DIR=build/flc GUIDE_DB=build/flc/eco_global.odb NUM_THREADS=1 \
#     openroad -exit -no_init scripts/guide_crossings.tcl
source flow/setup.tcl
proc step_done {name} {}
source flow/eco_route.tcl
read_db $::env(GUIDE_DB)
report_guide_crossings GUIDES
