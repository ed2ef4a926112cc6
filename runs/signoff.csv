name,figure,value
canceller_slice-base,bench_latency_cycles,4
canceller_slice-base,bench_sample_cycles,36
canceller_slice-base,cell_area_um2,3174.02
canceller_slice-base,core_area_um2,8415.58
canceller_slice-base,die_area_um2,8583.89
canceller_slice-base,excepted_endpoints,0
canceller_slice-base,exceptions,2
canceller_slice-base,hold_slack_ns,0.00914
canceller_slice-base,period_ns,0.9042
canceller_slice-base,power_mw,18.9756
canceller_slice-base,setup_slack_ns,0.034636
canceller_slice-base,synth_cells,17497
canceller_slice-base,timed_endpoints,12174
canceller_slice-base,wire_length_um,105835
canceller_slice-final,bench_latency_cycles,4
canceller_slice-final,bench_sample_cycles,36
canceller_slice-final,cell_area_um2,3268.54
canceller_slice-final,core_area_um2,8415.58
canceller_slice-final,die_area_um2,8583.89
canceller_slice-final,excepted_endpoints,0
canceller_slice-final,exceptions,2
canceller_slice-final,hold_slack_ns,0.008815
canceller_slice-final,period_ns,0.9042
canceller_slice-final,power_mw,20.4451
canceller_slice-final,setup_slack_ns,0.01889
canceller_slice-final,synth_cells,17560
canceller_slice-final,timed_endpoints,12966
canceller_slice-final,wire_length_um,111823
fragaria_sic-base,bench_latency_cycles,4
fragaria_sic-base,bench_sample_cycles,36
fragaria_sic-base,cell_area_um2,1799.11
fragaria_sic-base,core_area_um2,59157.7
fragaria_sic-base,die_area_um2,59712
fragaria_sic-base,excepted_endpoints,0
fragaria_sic-base,exceptions,2
fragaria_sic-base,hold_slack_ns,0.006073
fragaria_sic-base,period_ns,0.9042
fragaria_sic-base,power_mw,107.207
fragaria_sic-base,setup_slack_ns,0.114575
fragaria_sic-base,synth_cells,6237
fragaria_sic-base,timed_endpoints,12742
fragaria_sic-base,wire_length_um,124203
fragaria_sic-final,bench_latency_cycles,4
fragaria_sic-final,bench_sample_cycles,36
fragaria_sic-final,cell_area_um2,2284.12
fragaria_sic-final,core_area_um2,59157.7
fragaria_sic-final,die_area_um2,59712
fragaria_sic-final,excepted_endpoints,0
fragaria_sic-final,exceptions,2
fragaria_sic-final,hold_slack_ns,0.005219
fragaria_sic-final,period_ns,0.9042
fragaria_sic-final,power_mw,114.047
fragaria_sic-final,setup_slack_ns,0.112624
fragaria_sic-final,synth_cells,7812
fragaria_sic-final,timed_endpoints,15418
fragaria_sic-final,wire_length_um,145401
reference_unit-base,bench_latency_cycles,4
reference_unit-base,bench_sample_cycles,36
reference_unit-base,cell_area_um2,1789.32
reference_unit-base,core_area_um2,8838.6
reference_unit-base,die_area_um2,8971.51
reference_unit-base,excepted_endpoints,0
reference_unit-base,exceptions,2
reference_unit-base,hold_slack_ns,0.010225
reference_unit-base,period_ns,0.9042
reference_unit-base,power_mw,27.6368
reference_unit-base,setup_slack_ns,0.039255
reference_unit-base,synth_cells,9204
reference_unit-base,timed_endpoints,9834
reference_unit-base,wire_length_um,89511.3
reference_unit-final,bench_latency_cycles,4
reference_unit-final,bench_sample_cycles,36
reference_unit-final,cell_area_um2,2026.28
reference_unit-final,core_area_um2,8838.6
reference_unit-final,die_area_um2,8971.51
reference_unit-final,excepted_endpoints,0
reference_unit-final,exceptions,2
reference_unit-final,hold_slack_ns,0.010928
reference_unit-final,period_ns,0.9042
reference_unit-final,power_mw,28.0787
reference_unit-final,setup_slack_ns,0.032914
reference_unit-final,synth_cells,10346
reference_unit-final,timed_endpoints,10796
reference_unit-final,wire_length_um,99559.8
