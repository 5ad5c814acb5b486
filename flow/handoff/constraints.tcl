# Constraints of one mode as sign-off reads them on the routed block
source flow/common.tcl
source flow/correlator/setup.tcl
set mode $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $threads
read_db $build_dir/6_final.odb
read_libraries
foreach corner $corners {
  read_spef -corner $corner $handoff_dir/${block_name}_$corner.spef
}

# The port budgets refer to the register nearest the mean clock arrival at every corner, so the
# tree must be marked built and the extracted wires read before the constraints.
set ::clock_tree_built 1
read_constraints $mode

set sdc $handoff_dir/${block_name}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc.tmp
file rename -force $sdc.tmp $sdc
puts "Wrote $sdc"
