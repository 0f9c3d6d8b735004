name,figure,value
afc_chip,bench_frame_cycles,2170
afc_chip,cell_area_um2,751158
afc_chip,core_area_um2,3.69966e+06
afc_chip,die_area_um2,7.14493e+06
afc_chip,excepted_endpoints,11024
afc_chip,exceptions,39
afc_chip,hold_slack_ns,0.023422
afc_chip,max_delays_ns,9.7
afc_chip,period_ns,9.708
afc_chip,power_mw,18.7753
afc_chip,setup_slack_ns,0.900044
afc_chip,synth_cells,34969
afc_chip,timed_endpoints,41582
afc_chip,wire_length_um,2.46097e+06
afc_chip4,bench_frame_cycles,2204
afc_chip4,cell_area_um2,985929
afc_chip4,core_area_um2,5.96248e+06
afc_chip4,die_area_um2,1.01889e+07
afc_chip4,excepted_endpoints,12148
afc_chip4,exceptions,39
afc_chip4,hold_slack_ns,0.082857
afc_chip4,max_delays_ns,9.7
afc_chip4,period_ns,9.708
afc_chip4,power_mw,26.2161
afc_chip4,setup_slack_ns,1.05602
afc_chip4,synth_cells,45382
afc_chip4,timed_endpoints,51204
afc_chip4,wire_length_um,3.58746e+06
afc_chip4_release_2_1,bench_frame_cycles,2204
afc_chip4_release_2_1,cell_area_um2,967578
afc_chip4_release_2_1,core_area_um2,5.96248e+06
afc_chip4_release_2_1,die_area_um2,1.01889e+07
afc_chip4_release_2_1,excepted_endpoints,12214
afc_chip4_release_2_1,exceptions,39
afc_chip4_release_2_1,hold_slack_ns,0.084407
afc_chip4_release_2_1,max_delays_ns,9.7
afc_chip4_release_2_1,period_ns,9.708
afc_chip4_release_2_1,power_mw,21.1302
afc_chip4_release_2_1,setup_slack_ns,1.1131
afc_chip4_release_2_1,synth_cells,45510
afc_chip4_release_2_1,timed_endpoints,50652
afc_chip4_release_2_1,wire_length_um,3.45254e+06
afc_chip_eco,bench_frame_cycles,2170
afc_chip_eco,cell_area_um2,750098
afc_chip_eco,core_area_um2,3.69966e+06
afc_chip_eco,die_area_um2,7.14493e+06
afc_chip_eco,excepted_endpoints,10960
afc_chip_eco,exceptions,39
afc_chip_eco,hold_slack_ns,0.086004
afc_chip_eco,max_delays_ns,9.7
afc_chip_eco,period_ns,9.708
afc_chip_eco,power_mw,18.1937
afc_chip_eco,setup_slack_ns,0.95491
afc_chip_eco,synth_cells,34244
afc_chip_eco,timed_endpoints,41134
afc_chip_eco,wire_length_um,2.47538e+06
afc_chip_metal,bench_frame_cycles,2170
afc_chip_metal,cell_area_um2,750098
afc_chip_metal,core_area_um2,3.69966e+06
afc_chip_metal,die_area_um2,7.14493e+06
afc_chip_metal,excepted_endpoints,10962
afc_chip_metal,exceptions,39
afc_chip_metal,hold_slack_ns,0.086004
afc_chip_metal,max_delays_ns,9.7
afc_chip_metal,period_ns,9.708
afc_chip_metal,power_mw,18.1943
afc_chip_metal,setup_slack_ns,0.954937
afc_chip_metal,synth_cells,34262
afc_chip_metal,timed_endpoints,41141
afc_chip_metal,wire_length_um,2.47966e+06
