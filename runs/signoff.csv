name,figure,value
hpd,bench_record_interval_ps,639975
hpd,cell_area_um2,816215
hpd,core_area_um2,2.08933e+06
hpd,die_area_um2,2.22531e+06
hpd,die_aspect,1.59992
hpd,excepted_endpoints,25314
hpd,exceptions,48
hpd,hold_slack_ns,0.065585
hpd,max_delays_ns,7
hpd,period_ns,7
hpd,power_mw,67.8011
hpd,setup_slack_ns,0.059853
hpd,synth_cells,49968
hpd,timed_endpoints,51314
hpd,wire_length_um,2.61653e+06
hpd_ack,bench_record_interval_ps,639975
hpd_ack,cell_area_um2,806552
hpd_ack,core_area_um2,2.08933e+06
hpd_ack,die_area_um2,2.22531e+06
hpd_ack,die_aspect,1.59992
hpd_ack,excepted_endpoints,26236
hpd_ack,exceptions,48
hpd_ack,hold_slack_ns,0.072238
hpd_ack,max_delays_ns,7
hpd_ack,period_ns,7
hpd_ack,power_mw,55.4852
hpd_ack,setup_slack_ns,0.05658
hpd_ack,synth_cells,50259
hpd_ack,timed_endpoints,51635
hpd_ack,wire_length_um,2.68513e+06
hpd_eco,bench_record_interval_ps,639975
hpd_eco,cell_area_um2,812793
hpd_eco,core_area_um2,2.08933e+06
hpd_eco,die_area_um2,2.22531e+06
hpd_eco,die_aspect,1.59992
hpd_eco,excepted_endpoints,25322
hpd_eco,exceptions,48
hpd_eco,hold_slack_ns,0.065624
hpd_eco,max_delays_ns,7
hpd_eco,period_ns,7
hpd_eco,power_mw,67.8208
hpd_eco,setup_slack_ns,0.061314
hpd_eco,synth_cells,49986
hpd_eco,timed_endpoints,51332
hpd_eco,wire_length_um,2.64287e+06
hpd_metal,bench_record_interval_ps,639975
hpd_metal,cell_area_um2,802072
hpd_metal,core_area_um2,2.08933e+06
hpd_metal,die_area_um2,2.22531e+06
hpd_metal,die_aspect,1.59992
hpd_metal,excepted_endpoints,25326
hpd_metal,exceptions,48
hpd_metal,hold_slack_ns,0.072365
hpd_metal,max_delays_ns,7
hpd_metal,period_ns,7
hpd_metal,power_mw,55.3591
hpd_metal,setup_slack_ns,0.05658
hpd_metal,synth_cells,49965
hpd_metal,timed_endpoints,51347
hpd_metal,wire_length_um,2.66013e+06
hpd_port,bench_record_interval_ps,639975
hpd_port,cell_area_um2,803004
hpd_port,core_area_um2,2.08933e+06
hpd_port,die_area_um2,2.22531e+06
hpd_port,die_aspect,1.59992
hpd_port,excepted_endpoints,25580
hpd_port,exceptions,48
hpd_port,hold_slack_ns,0.072365
hpd_port,max_delays_ns,7
hpd_port,period_ns,7
hpd_port,power_mw,55.4274
hpd_port,setup_slack_ns,0.05658
hpd_port,synth_cells,50159
hpd_port,timed_endpoints,51425
hpd_port,wire_length_um,2.66907e+06
hpd_power,bench_record_interval_ps,639975
hpd_power,cell_area_um2,785434
hpd_power,core_area_um2,2.08933e+06
hpd_power,die_area_um2,2.22531e+06
hpd_power,die_aspect,1.59992
hpd_power,excepted_endpoints,25322
hpd_power,exceptions,48
hpd_power,hold_slack_ns,0.072365
hpd_power,max_delays_ns,7
hpd_power,period_ns,7
hpd_power,power_mw,55.3322
hpd_power,setup_slack_ns,0.065013
hpd_power,synth_cells,49986
hpd_power,timed_endpoints,51332
hpd_power,wire_length_um,2.64524e+06
hpd_spare,bench_record_interval_ps,639975
hpd_spare,cell_area_um2,802072
hpd_spare,core_area_um2,2.08933e+06
hpd_spare,die_area_um2,2.22531e+06
hpd_spare,die_aspect,1.59992
hpd_spare,excepted_endpoints,25322
hpd_spare,exceptions,48
hpd_spare,hold_slack_ns,0.072365
hpd_spare,max_delays_ns,7
hpd_spare,period_ns,7
hpd_spare,power_mw,55.3406
hpd_spare,setup_slack_ns,0.056806
hpd_spare,synth_cells,49986
hpd_spare,timed_endpoints,51332
hpd_spare,wire_length_um,2.65709e+06
