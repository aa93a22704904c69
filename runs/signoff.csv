name,figure,value
blanes_corr,bench_pass_cycles,542
blanes_corr,cell_area_um2,1.27788e+06
blanes_corr,core_area_um2,3.05868e+06
blanes_corr,die_area_um2,6.13058e+06
blanes_corr,excepted_endpoints,9724
blanes_corr,exceptions,24
blanes_corr,hold_slack_ns,0.042745
blanes_corr,max_delays_ns,107.519
blanes_corr,multicycles,3
blanes_corr,period_ns,7.519
blanes_corr,power_mw,76.9796
blanes_corr,setup_slack_ns,0.163912
blanes_corr,synth_cells,68588
blanes_corr,timed_endpoints,70065
blanes_corr,wire_length_um,5.95327e+06
blanes_corr24,bench_pass_cycles,542
blanes_corr24,cell_area_um2,1.66778e+06
blanes_corr24,core_area_um2,3.83087e+06
blanes_corr24,die_area_um2,7.20386e+06
blanes_corr24,excepted_endpoints,10802
blanes_corr24,exceptions,23
blanes_corr24,hold_slack_ns,0.077364
blanes_corr24,max_delays_ns,77.519
blanes_corr24,multicycles,3
blanes_corr24,period_ns,7.519
blanes_corr24,power_mw,99.5697
blanes_corr24,setup_slack_ns,-0.001393
blanes_corr24,synth_cells,87983
blanes_corr24,timed_endpoints,87243
blanes_corr24,wire_length_um,8.3659e+06
