name,figure,value
aurochs_dbf,bench_element_msps,125
aurochs_dbf,cell_area_um2,1608.33
aurochs_dbf,core_area_um2,146460
aurochs_dbf,die_area_um2,146714
aurochs_dbf,excepted_endpoints,324
aurochs_dbf,exceptions,9
aurochs_dbf,hold_slack_ns,0.010101
aurochs_dbf,max_delays_ns,1
aurochs_dbf,period_ns,1
aurochs_dbf,power_mw,337.48
aurochs_dbf,setup_slack_ns,0.216576
aurochs_dbf,synth_cells,6252
aurochs_dbf,timed_endpoints,15374
aurochs_dbf,wire_length_um,160287
aurochs_dbf_eco1,bench_element_msps,125
aurochs_dbf_eco1,cell_area_um2,1608.33
aurochs_dbf_eco1,core_area_um2,146460
aurochs_dbf_eco1,die_area_um2,146714
aurochs_dbf_eco1,excepted_endpoints,324
aurochs_dbf_eco1,exceptions,9
aurochs_dbf_eco1,hold_slack_ns,0.010101
aurochs_dbf_eco1,max_delays_ns,1
aurochs_dbf_eco1,period_ns,1
aurochs_dbf_eco1,power_mw,337.48
aurochs_dbf_eco1,setup_slack_ns,0.216541
aurochs_dbf_eco1,synth_cells,6276
aurochs_dbf_eco1,timed_endpoints,15378
aurochs_dbf_eco1,wire_length_um,160807
aurochs_dbf_rect,bench_element_msps,125
aurochs_dbf_rect,cell_area_um2,1723.02
aurochs_dbf_rect,core_area_um2,122660
aurochs_dbf_rect,die_area_um2,122828
aurochs_dbf_rect,excepted_endpoints,324
aurochs_dbf_rect,exceptions,9
aurochs_dbf_rect,hold_slack_ns,0.010764
aurochs_dbf_rect,max_delays_ns,1
aurochs_dbf_rect,period_ns,1
aurochs_dbf_rect,power_mw,337.554
aurochs_dbf_rect,setup_slack_ns,0.107868
aurochs_dbf_rect,synth_cells,6037
aurochs_dbf_rect,timed_endpoints,14514
aurochs_dbf_rect,wire_length_um,217746
dbf_slice,bench_cycles,49314
dbf_slice,bench_element_msps,125
dbf_slice,cell_area_um2,5476.47
dbf_slice,core_area_um2,21972.1
dbf_slice,die_area_um2,22617.2
dbf_slice,excepted_endpoints,0
dbf_slice,exceptions,1
dbf_slice,hold_slack_ns,0.00807
dbf_slice,period_ns,1
dbf_slice,power_mw,63.9948
dbf_slice,setup_slack_ns,0.01702
dbf_slice,synth_cells,29407
dbf_slice,timed_endpoints,40873
dbf_slice,wire_length_um,202100
