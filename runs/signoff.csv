name,figure,value
correlator,bench_cycles_per_bin_set,5
correlator,cell_area_um2,696427
correlator,core_area_um2,6.15144e+06
correlator,die_area_um2,6.25906e+06
correlator,excepted_endpoints,1130
correlator,exceptions,20
correlator,hold_slack_ns,0.029793
correlator,max_delays_ns,35
correlator,period_ns,12.5
correlator,power_mw,145.186
correlator,setup_slack_ns,0.63207
correlator,synth_cells,35474
correlator,timed_endpoints,73797
correlator,wire_length_um,2.5993e+06
