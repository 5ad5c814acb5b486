# Congestion estimate of the placed block, from a global route that is thrown away
source flow/common.tcl
source flow/correlator/setup.tcl
set_thread_count $threads
read_db $build_dir/3_place.odb

set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/3_place_congestion.rpt
