name,figure,value
judith_bsf,bench_frame_cycles,257
judith_bsf,cell_area_um2,725842
judith_bsf,core_area_um2,3.34407e+06
judith_bsf,die_area_um2,3.42542e+06
judith_bsf,excepted_endpoints,6222
judith_bsf,exceptions,20
judith_bsf,hold_slack_ns,0.020133
judith_bsf,max_delays_ns,75
judith_bsf,period_ns,5
judith_bsf,power_mw,70.5478
judith_bsf,setup_slack_ns,0.186216
judith_bsf,synth_cells,36335
judith_bsf,timed_endpoints,25320
judith_bsf,wire_length_um,2.3931e+06
