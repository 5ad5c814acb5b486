# Constraints of one mode held against a stage's database
source flow/common.tcl
source flow/correlator/setup.tcl
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
load_stage $build_dir/$stage.odb $mode
estimate_parasitics -placement
require_constrained $stage $mode
report_stage_timing ${stage}_$mode
