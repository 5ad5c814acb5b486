name,figure,value
correlator,bench_cycles_per_bin_set,5
correlator,cell_area_um2,708309
correlator,core_area_um2,6.15144e+06
correlator,die_area_um2,6.25906e+06
correlator,excepted_endpoints,1176
correlator,exceptions,20
correlator,hold_slack_ns,0.013426
correlator,max_delays_ns,35
correlator,period_ns,12.5
correlator,power_mw,145.454
correlator,setup_slack_ns,0.837133
correlator,synth_cells,35533
correlator,timed_endpoints,73896
correlator,wire_length_um,2.57395e+06
