# Routed netlists: logical, and with every cell and supply for LVS
source flow/common.tcl
source flow/correlator/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $threads
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# Fill, tap, decap and antenna cells carry no logic
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(fill|tap|decap|diode)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
puts "Physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $handoff_dir/$block_name.v.tmp
file rename -force $handoff_dir/$block_name.v.tmp $handoff_dir/$block_name.v

write_verilog -include_pwr_gnd $handoff_dir/${block_name}_lvs.v.tmp
file rename -force $handoff_dir/${block_name}_lvs.v.tmp $handoff_dir/${block_name}_lvs.v
puts "Wrote $handoff_dir/$block_name.v and ${block_name}_lvs.v"
