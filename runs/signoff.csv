name,figure,value
aurochs_dbf,bench_element_msps,125
aurochs_dbf,cell_area_um2,1596.1
aurochs_dbf,core_area_um2,146460
aurochs_dbf,die_area_um2,146714
aurochs_dbf,excepted_endpoints,324
aurochs_dbf,exceptions,10
aurochs_dbf,hold_slack_ns,0.009964
aurochs_dbf,max_delays_ns,1
aurochs_dbf,period_ns,1
aurochs_dbf,power_mw,313.267
aurochs_dbf,setup_slack_ns,0.212336
aurochs_dbf,synth_cells,6674
aurochs_dbf,timed_endpoints,12560
aurochs_dbf,wire_length_um,160862
dbf_slice,bench_cycles,44706
dbf_slice,bench_element_msps,125
dbf_slice,cell_area_um2,5289.83
dbf_slice,core_area_um2,21972.1
dbf_slice,die_area_um2,22617.2
dbf_slice,excepted_endpoints,0
dbf_slice,exceptions,2
dbf_slice,hold_slack_ns,0.008692
dbf_slice,period_ns,1
dbf_slice,power_mw,57.6811
dbf_slice,setup_slack_ns,0.031456
dbf_slice,synth_cells,29263
dbf_slice,timed_endpoints,32194
dbf_slice,wire_length_um,197304
