# Correlator detailed route
source flow/common.tcl
source flow/correlator/setup.tcl
set_thread_count $threads
read_db $build_dir/5_1_grt.odb
read_libraries
set_dont_use $dont_use

# Signals on met1 to met4 only. The keep-out's obstructions stop met1 to met3, so signals cross it
# only on met4.
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
detailed_route -output_drc $report_dir/5_2_droute_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $report_dir/5_2_droute_antennas.rpt
write_db $build_dir/5_2_droute.odb
