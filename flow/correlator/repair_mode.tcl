# Timing repair of one mode on the built tree: setup and hold in func, hold in the test modes
source flow/common.tcl
source flow/correlator/setup.tcl
set mode $::env(REPAIR_MODE)
set stage $::env(REPAIR_STAGE)
set ::clock_tree_built 1
load_stage $build_dir/$::env(REPAIR_FROM).odb $mode
set_placement_padding -masters $tie_master -left 1 -right 1
estimate_parasitics -placement
report_stage_timing ${stage}_unrepaired

if {$mode eq "func"} {
  repair_timing -setup -skip_last_gasp -setup_margin $cts_setup_margin
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
global_connect
detailed_placement
require_legal_placement $stage

estimate_parasitics -placement
require_constrained $stage $mode
report_stage_timing $stage
write_stage $build_dir/$stage.odb
