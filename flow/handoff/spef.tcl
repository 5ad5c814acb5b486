# Parasitics of the routed block at one corner
source flow/common.tcl
source flow/correlator/setup.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
if {$corner ni $corners} {
  fail "unknown corner $corner"
}
set_thread_count $threads
read_db $build_dir/6_final.odb

# Cut resistance as sign-off takes it, from the PDK's technology LEF
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [lindex $corner_rc($corner) 0]

# Written under a temporary name, so that an interrupted run leaves no SPEF behind
set spef $handoff_dir/${block_name}_$corner.spef
write_spef $spef.tmp
file rename -force $spef.tmp $spef
puts "Wrote $spef"
