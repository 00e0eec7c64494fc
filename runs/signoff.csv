name,figure,value
sfdec,bench_codeword_cycles,123
sfdec,bench_correction_cycles,1659
sfdec,bench_full_load_codeword_cycles,123
sfdec,bench_full_load_correction_cycles,1676
sfdec,cell_area_um2,691729
sfdec,core_area_um2,2.66624e+06
sfdec,die_area_um2,2.69417e+06
sfdec,die_aspect,1.39994
sfdec,excepted_endpoints,452
sfdec,exceptions,12
sfdec,hold_slack_ns,0.074253
sfdec,max_delays_ns,48.7
sfdec,period_ns,8.7
sfdec,power_mw,5.09216
sfdec,setup_slack_ns,1.78479
sfdec,synth_cells,28944
sfdec,timed_endpoints,28048
sfdec,wire_length_um,2.12302e+06
sfdec-eco,bench_codeword_cycles,123
sfdec-eco,bench_correction_cycles,1659
sfdec-eco,bench_full_load_codeword_cycles,123
sfdec-eco,bench_full_load_correction_cycles,1676
sfdec-eco,cell_area_um2,688797
sfdec-eco,core_area_um2,2.66624e+06
sfdec-eco,die_area_um2,2.69417e+06
sfdec-eco,die_aspect,1.39994
sfdec-eco,excepted_endpoints,452
sfdec-eco,exceptions,12
sfdec-eco,hold_slack_ns,0.065683
sfdec-eco,max_delays_ns,48.7
sfdec-eco,period_ns,8.7
sfdec-eco,power_mw,4.85439
sfdec-eco,setup_slack_ns,1.90568
sfdec-eco,synth_cells,28998
sfdec-eco,timed_endpoints,28048
sfdec-eco,wire_length_um,2.0953e+06
