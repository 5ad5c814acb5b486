# Correlator hand-off views from the routed database
source flow/common.tcl
source flow/correlator/setup.tcl
set_thread_count $threads
read_db $build_dir/5_5_slew.odb
read_libraries
set block [ord::get_db_block]

global_connect
require_legal_placement 6_final
require_power_grid 6_final
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# Netlist without the physical-only cells, which have no Liberty function
write_verilog -remove_cells [concat $fill_masters $tap_master] $build_dir/6_final.v

# Abstract for the chip: pins, and every layer that the block uses blocked
write_abstract_lef -bloat_occupied_layers $build_dir/6_final.lef

# Constraints, all modes in one file
file copy -force $sdc_file $build_dir/6_final.sdc
# file copy keeps the source's date, which would leave the stage's targets older than its inputs
file mtime $build_dir/6_final.sdc [clock seconds]
puts "Wrote $build_dir/6_final.odb, .def, .v, .lef and .sdc"
