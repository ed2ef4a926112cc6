name,figure,value
canceller_slice-base,bench_latency_cycles,4
canceller_slice-base,bench_sample_cycles,36
canceller_slice-base,cell_area_um2,3152.95
canceller_slice-base,core_area_um2,8928.35
canceller_slice-base,die_area_um2,9116.32
canceller_slice-base,excepted_endpoints,0
canceller_slice-base,exceptions,1
canceller_slice-base,hold_slack_ns,0.009262
canceller_slice-base,period_ns,0.9042
canceller_slice-base,power_mw,12.7528
canceller_slice-base,setup_slack_ns,0.041935
canceller_slice-base,synth_cells,15559
canceller_slice-base,timed_endpoints,18345
canceller_slice-base,wire_length_um,129797
canceller_slice-final,bench_latency_cycles,4
canceller_slice-final,bench_sample_cycles,36
canceller_slice-final,cell_area_um2,3356.27
canceller_slice-final,core_area_um2,8928.35
canceller_slice-final,die_area_um2,9116.32
canceller_slice-final,excepted_endpoints,0
canceller_slice-final,exceptions,1
canceller_slice-final,hold_slack_ns,0.006166
canceller_slice-final,period_ns,0.9042
canceller_slice-final,power_mw,15.3833
canceller_slice-final,setup_slack_ns,0.038826
canceller_slice-final,synth_cells,16489
canceller_slice-final,timed_endpoints,19347
canceller_slice-final,wire_length_um,135636
canceller_slice-metal-base,bench_latency_cycles,4
canceller_slice-metal-base,bench_sample_cycles,36
canceller_slice-metal-base,cell_area_um2,3189.71
canceller_slice-metal-base,core_area_um2,8928.35
canceller_slice-metal-base,die_area_um2,9116.32
canceller_slice-metal-base,excepted_endpoints,0
canceller_slice-metal-base,exceptions,1
canceller_slice-metal-base,hold_slack_ns,0.012089
canceller_slice-metal-base,period_ns,0.9042
canceller_slice-metal-base,power_mw,16.3483
canceller_slice-metal-base,setup_slack_ns,0.039079
canceller_slice-metal-base,synth_cells,17402
canceller_slice-metal-base,timed_endpoints,15221
canceller_slice-metal-base,wire_length_um,110650
canceller_slice-metal-final,bench_latency_cycles,4
canceller_slice-metal-final,bench_sample_cycles,36
canceller_slice-metal-final,cell_area_um2,3281.16
canceller_slice-metal-final,core_area_um2,8928.35
canceller_slice-metal-final,die_area_um2,9116.32
canceller_slice-metal-final,excepted_endpoints,0
canceller_slice-metal-final,exceptions,1
canceller_slice-metal-final,hold_slack_ns,0.006529
canceller_slice-metal-final,period_ns,0.9042
canceller_slice-metal-final,power_mw,19.0692
canceller_slice-metal-final,setup_slack_ns,0.035712
canceller_slice-metal-final,synth_cells,17548
canceller_slice-metal-final,timed_endpoints,16223
canceller_slice-metal-final,wire_length_um,115707
canceller_slice_46-base,bench_latency_cycles,4
canceller_slice_46-base,bench_sample_cycles,24
canceller_slice_46-base,cell_area_um2,3271.56
canceller_slice_46-base,core_area_um2,8928.35
canceller_slice_46-base,die_area_um2,9116.32
canceller_slice_46-base,excepted_endpoints,0
canceller_slice_46-base,exceptions,1
canceller_slice_46-base,hold_slack_ns,0.007231
canceller_slice_46-base,period_ns,0.9042
canceller_slice_46-base,power_mw,20.9799
canceller_slice_46-base,setup_slack_ns,0.033596
canceller_slice_46-base,synth_cells,16124
canceller_slice_46-base,timed_endpoints,19076
canceller_slice_46-base,wire_length_um,135945
canceller_slice_46-final,bench_latency_cycles,4
canceller_slice_46-final,bench_sample_cycles,24
canceller_slice_46-final,cell_area_um2,3281.21
canceller_slice_46-final,core_area_um2,8928.35
canceller_slice_46-final,die_area_um2,9116.32
canceller_slice_46-final,excepted_endpoints,0
canceller_slice_46-final,exceptions,1
canceller_slice_46-final,hold_slack_ns,0.01111
canceller_slice_46-final,period_ns,0.9042
canceller_slice_46-final,power_mw,24.5134
canceller_slice_46-final,setup_slack_ns,0.036833
canceller_slice_46-final,synth_cells,16124
canceller_slice_46-final,timed_endpoints,19076
canceller_slice_46-final,wire_length_um,136229
fragaria_sic-base,bench_latency_cycles,4
fragaria_sic-base,bench_sample_cycles,36
fragaria_sic-base,cell_area_um2,1758.35
fragaria_sic-base,core_area_um2,59086.4
fragaria_sic-base,die_area_um2,59635.6
fragaria_sic-base,excepted_endpoints,0
fragaria_sic-base,exceptions,1
fragaria_sic-base,hold_slack_ns,0.007138
fragaria_sic-base,period_ns,0.9042
fragaria_sic-base,power_mw,69.7993
fragaria_sic-base,setup_slack_ns,0.074125
fragaria_sic-base,synth_cells,6144
fragaria_sic-base,timed_endpoints,15486
fragaria_sic-base,wire_length_um,119575
fragaria_sic-final,bench_latency_cycles,4
fragaria_sic-final,bench_sample_cycles,36
fragaria_sic-final,cell_area_um2,2178.38
fragaria_sic-final,core_area_um2,59086.4
fragaria_sic-final,die_area_um2,59635.6
fragaria_sic-final,excepted_endpoints,0
fragaria_sic-final,exceptions,1
fragaria_sic-final,hold_slack_ns,0.007214
fragaria_sic-final,period_ns,0.9042
fragaria_sic-final,power_mw,81.0079
fragaria_sic-final,setup_slack_ns,0.064022
fragaria_sic-final,synth_cells,7790
fragaria_sic-final,timed_endpoints,18836
fragaria_sic-final,wire_length_um,139512
fragaria_sic-metal-base,bench_latency_cycles,4
fragaria_sic-metal-base,bench_sample_cycles,36
fragaria_sic-metal-base,cell_area_um2,1713.7
fragaria_sic-metal-base,core_area_um2,59086.4
fragaria_sic-metal-base,die_area_um2,59635.6
fragaria_sic-metal-base,excepted_endpoints,0
fragaria_sic-metal-base,exceptions,1
fragaria_sic-metal-base,hold_slack_ns,0.006262
fragaria_sic-metal-base,period_ns,0.9042
fragaria_sic-metal-base,power_mw,83.8926
fragaria_sic-metal-base,setup_slack_ns,0.091222
fragaria_sic-metal-base,synth_cells,6064
fragaria_sic-metal-base,timed_endpoints,15321
fragaria_sic-metal-base,wire_length_um,118789
fragaria_sic-metal-final,bench_latency_cycles,4
fragaria_sic-metal-final,bench_sample_cycles,36
fragaria_sic-metal-final,cell_area_um2,2121.03
fragaria_sic-metal-final,core_area_um2,59086.4
fragaria_sic-metal-final,die_area_um2,59635.6
fragaria_sic-metal-final,excepted_endpoints,0
fragaria_sic-metal-final,exceptions,1
fragaria_sic-metal-final,hold_slack_ns,0.007572
fragaria_sic-metal-final,period_ns,0.9042
fragaria_sic-metal-final,power_mw,95.6362
fragaria_sic-metal-final,setup_slack_ns,0.062485
fragaria_sic-metal-final,synth_cells,7641
fragaria_sic-metal-final,timed_endpoints,18671
fragaria_sic-metal-final,wire_length_um,136940
fragaria_sic_46-base,bench_latency_cycles,4
fragaria_sic_46-base,bench_sample_cycles,24
fragaria_sic_46-base,cell_area_um2,1743.07
fragaria_sic_46-base,core_area_um2,59086.4
fragaria_sic_46-base,die_area_um2,59635.6
fragaria_sic_46-base,excepted_endpoints,0
fragaria_sic_46-base,exceptions,1
fragaria_sic_46-base,hold_slack_ns,0.007457
fragaria_sic_46-base,period_ns,0.9042
fragaria_sic_46-base,power_mw,104.016
fragaria_sic_46-base,setup_slack_ns,0.077969
fragaria_sic_46-base,synth_cells,6160
fragaria_sic_46-base,timed_endpoints,15504
fragaria_sic_46-base,wire_length_um,120427
fragaria_sic_46-final,bench_latency_cycles,4
fragaria_sic_46-final,bench_sample_cycles,24
fragaria_sic_46-final,cell_area_um2,2175.72
fragaria_sic_46-final,core_area_um2,59086.4
fragaria_sic_46-final,die_area_um2,59635.6
fragaria_sic_46-final,excepted_endpoints,0
fragaria_sic_46-final,exceptions,1
fragaria_sic_46-final,hold_slack_ns,0.006992
fragaria_sic_46-final,period_ns,0.9042
fragaria_sic_46-final,power_mw,118.99
fragaria_sic_46-final,setup_slack_ns,0.057327
fragaria_sic_46-final,synth_cells,7756
fragaria_sic_46-final,timed_endpoints,18854
fragaria_sic_46-final,wire_length_um,141597
reference_unit-base,bench_latency_cycles,4
reference_unit-base,bench_sample_cycles,36
reference_unit-base,cell_area_um2,1810.69
reference_unit-base,core_area_um2,8987.11
reference_unit-base,die_area_um2,9121.25
reference_unit-base,excepted_endpoints,0
reference_unit-base,exceptions,1
reference_unit-base,hold_slack_ns,0.011557
reference_unit-base,period_ns,0.9042
reference_unit-base,power_mw,15.7699
reference_unit-base,setup_slack_ns,0.032484
reference_unit-base,synth_cells,9150
reference_unit-base,timed_endpoints,12184
reference_unit-base,wire_length_um,89572.6
reference_unit-final,bench_latency_cycles,4
reference_unit-final,bench_sample_cycles,36
reference_unit-final,cell_area_um2,2073.28
reference_unit-final,core_area_um2,8987.11
reference_unit-final,die_area_um2,9121.25
reference_unit-final,excepted_endpoints,0
reference_unit-final,exceptions,1
reference_unit-final,hold_slack_ns,0.010496
reference_unit-final,period_ns,0.9042
reference_unit-final,power_mw,15.9734
reference_unit-final,setup_slack_ns,0.039623
reference_unit-final,synth_cells,10444
reference_unit-final,timed_endpoints,13390
reference_unit-final,wire_length_um,99180.5
reference_unit_46-base,bench_latency_cycles,4
reference_unit_46-base,bench_sample_cycles,24
reference_unit_46-base,cell_area_um2,1829.27
reference_unit_46-base,core_area_um2,8987.11
reference_unit_46-base,die_area_um2,9121.25
reference_unit_46-base,excepted_endpoints,0
reference_unit_46-base,exceptions,1
reference_unit_46-base,hold_slack_ns,0.010777
reference_unit_46-base,period_ns,0.9042
reference_unit_46-base,power_mw,16.7571
reference_unit_46-base,setup_slack_ns,0.040472
reference_unit_46-base,synth_cells,9157
reference_unit_46-base,timed_endpoints,12184
reference_unit_46-base,wire_length_um,90368.8
reference_unit_46-final,bench_latency_cycles,4
reference_unit_46-final,bench_sample_cycles,24
reference_unit_46-final,cell_area_um2,2059.59
reference_unit_46-final,core_area_um2,8987.11
reference_unit_46-final,die_area_um2,9121.25
reference_unit_46-final,excepted_endpoints,0
reference_unit_46-final,exceptions,1
reference_unit_46-final,hold_slack_ns,0.010901
reference_unit_46-final,period_ns,0.9042
reference_unit_46-final,power_mw,16.9453
reference_unit_46-final,setup_slack_ns,0.037167
reference_unit_46-final,synth_cells,10417
reference_unit_46-final,timed_endpoints,13390
reference_unit_46-final,wire_length_um,100498
