name,figure,value
judith_bsf,bench_frame_cycles,257
judith_bsf,cell_area_um2,704368
judith_bsf,core_area_um2,3.34407e+06
judith_bsf,die_area_um2,3.42542e+06
judith_bsf,excepted_endpoints,6002
judith_bsf,exceptions,20
judith_bsf,hold_slack_ns,0.05026
judith_bsf,max_delays_ns,77.046
judith_bsf,period_ns,5.682
judith_bsf,power_mw,60.5136
judith_bsf,setup_slack_ns,0.341774
judith_bsf,synth_cells,36220
judith_bsf,timed_endpoints,25134
judith_bsf,wire_length_um,2.33584e+06
