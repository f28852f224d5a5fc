name,figure,value
hpd,bench_record_interval_ps,639975
hpd,cell_area_um2,822829
hpd,core_area_um2,2.08933e+06
hpd,die_area_um2,2.22531e+06
hpd,die_aspect,1.59992
hpd,excepted_endpoints,25314
hpd,exceptions,48
hpd,hold_slack_ns,0.065973
hpd,max_delays_ns,7
hpd,period_ns,7
hpd,power_mw,67.8405
hpd,setup_slack_ns,0.123068
hpd,synth_cells,49968
hpd,timed_endpoints,51314
hpd,wire_length_um,2.66665e+06
hpd_ack,bench_record_interval_ps,639975
hpd_ack,cell_area_um2,816859
hpd_ack,core_area_um2,2.08933e+06
hpd_ack,die_area_um2,2.22531e+06
hpd_ack,die_aspect,1.59992
hpd_ack,excepted_endpoints,26212
hpd_ack,exceptions,48
hpd_ack,hold_slack_ns,0.072322
hpd_ack,max_delays_ns,7
hpd_ack,period_ns,7
hpd_ack,power_mw,55.5869
hpd_ack,setup_slack_ns,0.047526
hpd_ack,synth_cells,50259
hpd_ack,timed_endpoints,51623
hpd_ack,wire_length_um,2.71232e+06
hpd_eco,bench_record_interval_ps,639975
hpd_eco,cell_area_um2,823043
hpd_eco,core_area_um2,2.08933e+06
hpd_eco,die_area_um2,2.22531e+06
hpd_eco,die_aspect,1.59992
hpd_eco,excepted_endpoints,25322
hpd_eco,exceptions,48
hpd_eco,hold_slack_ns,0.066013
hpd_eco,max_delays_ns,7
hpd_eco,period_ns,7
hpd_eco,power_mw,67.8613
hpd_eco,setup_slack_ns,0.12304
hpd_eco,synth_cells,49986
hpd_eco,timed_endpoints,51332
hpd_eco,wire_length_um,2.66863e+06
hpd_metal,bench_record_interval_ps,639975
hpd_metal,cell_area_um2,812412
hpd_metal,core_area_um2,2.08933e+06
hpd_metal,die_area_um2,2.22531e+06
hpd_metal,die_aspect,1.59992
hpd_metal,excepted_endpoints,25326
hpd_metal,exceptions,48
hpd_metal,hold_slack_ns,0.072322
hpd_metal,max_delays_ns,7
hpd_metal,period_ns,7
hpd_metal,power_mw,55.4615
hpd_metal,setup_slack_ns,0.082922
hpd_metal,synth_cells,49965
hpd_metal,timed_endpoints,51347
hpd_metal,wire_length_um,2.68733e+06
hpd_port,bench_record_interval_ps,639975
hpd_port,cell_area_um2,813312
hpd_port,core_area_um2,2.08933e+06
hpd_port,die_area_um2,2.22531e+06
hpd_port,die_aspect,1.59992
hpd_port,excepted_endpoints,25556
hpd_port,exceptions,48
hpd_port,hold_slack_ns,0.072322
hpd_port,max_delays_ns,7
hpd_port,period_ns,7
hpd_port,power_mw,55.5292
hpd_port,setup_slack_ns,0.047526
hpd_port,synth_cells,50159
hpd_port,timed_endpoints,51413
hpd_port,wire_length_um,2.69626e+06
hpd_power,bench_record_interval_ps,639975
hpd_power,cell_area_um2,795774
hpd_power,core_area_um2,2.08933e+06
hpd_power,die_area_um2,2.22531e+06
hpd_power,die_aspect,1.59992
hpd_power,excepted_endpoints,25322
hpd_power,exceptions,48
hpd_power,hold_slack_ns,0.072321
hpd_power,max_delays_ns,7
hpd_power,period_ns,7
hpd_power,power_mw,55.4324
hpd_power,setup_slack_ns,0.08548
hpd_power,synth_cells,49986
hpd_power,timed_endpoints,51332
hpd_power,wire_length_um,2.67095e+06
hpd_spare,bench_record_interval_ps,639975
hpd_spare,cell_area_um2,812412
hpd_spare,core_area_um2,2.08933e+06
hpd_spare,die_area_um2,2.22531e+06
hpd_spare,die_aspect,1.59992
hpd_spare,excepted_endpoints,25322
hpd_spare,exceptions,48
hpd_spare,hold_slack_ns,0.072322
hpd_spare,max_delays_ns,7
hpd_spare,period_ns,7
hpd_spare,power_mw,55.4431
hpd_spare,setup_slack_ns,0.082921
hpd_spare,synth_cells,49986
hpd_spare,timed_endpoints,51332
hpd_spare,wire_length_um,2.68428e+06
