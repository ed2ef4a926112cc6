name,figure,value
canceller_slice-base,bench_latency_cycles,4
canceller_slice-base,bench_sample_cycles,36
canceller_slice-base,cell_area_um2,3131.3
canceller_slice-base,core_area_um2,8928.35
canceller_slice-base,die_area_um2,9116.32
canceller_slice-base,excepted_endpoints,0
canceller_slice-base,exceptions,2
canceller_slice-base,hold_slack_ns,0.009604
canceller_slice-base,period_ns,0.9042
canceller_slice-base,power_mw,18.8836
canceller_slice-base,setup_slack_ns,0.033093
canceller_slice-base,synth_cells,17373
canceller_slice-base,timed_endpoints,12218
canceller_slice-base,wire_length_um,110863
canceller_slice-final,bench_latency_cycles,4
canceller_slice-final,bench_sample_cycles,36
canceller_slice-final,cell_area_um2,3276.07
canceller_slice-final,core_area_um2,8928.35
canceller_slice-final,die_area_um2,9116.32
canceller_slice-final,excepted_endpoints,0
canceller_slice-final,exceptions,2
canceller_slice-final,hold_slack_ns,0.011549
canceller_slice-final,period_ns,0.9042
canceller_slice-final,power_mw,20.3779
canceller_slice-final,setup_slack_ns,0.042548
canceller_slice-final,synth_cells,17607
canceller_slice-final,timed_endpoints,13018
canceller_slice-final,wire_length_um,110313
fragaria_sic-base,bench_latency_cycles,4
fragaria_sic-base,bench_sample_cycles,36
fragaria_sic-base,cell_area_um2,1823.72
fragaria_sic-base,core_area_um2,59086.4
fragaria_sic-base,die_area_um2,59635.6
fragaria_sic-base,excepted_endpoints,0
fragaria_sic-base,exceptions,2
fragaria_sic-base,hold_slack_ns,0.007986
fragaria_sic-base,period_ns,0.9042
fragaria_sic-base,power_mw,106.779
fragaria_sic-base,setup_slack_ns,0.096253
fragaria_sic-base,synth_cells,6237
fragaria_sic-base,timed_endpoints,12742
fragaria_sic-base,wire_length_um,119317
fragaria_sic-final,bench_latency_cycles,4
fragaria_sic-final,bench_sample_cycles,36
fragaria_sic-final,cell_area_um2,2175.86
fragaria_sic-final,core_area_um2,59086.4
fragaria_sic-final,die_area_um2,59635.6
fragaria_sic-final,excepted_endpoints,0
fragaria_sic-final,exceptions,2
fragaria_sic-final,hold_slack_ns,0.004924
fragaria_sic-final,period_ns,0.9042
fragaria_sic-final,power_mw,113.491
fragaria_sic-final,setup_slack_ns,0.14175
fragaria_sic-final,synth_cells,7812
fragaria_sic-final,timed_endpoints,15418
fragaria_sic-final,wire_length_um,136937
reference_unit-base,bench_latency_cycles,4
reference_unit-base,bench_sample_cycles,36
reference_unit-base,cell_area_um2,1783.76
reference_unit-base,core_area_um2,8987.11
reference_unit-base,die_area_um2,9121.25
reference_unit-base,excepted_endpoints,0
reference_unit-base,exceptions,2
reference_unit-base,hold_slack_ns,0.010763
reference_unit-base,period_ns,0.9042
reference_unit-base,power_mw,27.6395
reference_unit-base,setup_slack_ns,0.028627
reference_unit-base,synth_cells,9204
reference_unit-base,timed_endpoints,9834
reference_unit-base,wire_length_um,88948.1
reference_unit-final,bench_latency_cycles,4
reference_unit-final,bench_sample_cycles,36
reference_unit-final,cell_area_um2,1999.14
reference_unit-final,core_area_um2,8987.11
reference_unit-final,die_area_um2,9121.25
reference_unit-final,excepted_endpoints,0
reference_unit-final,exceptions,2
reference_unit-final,hold_slack_ns,0.010153
reference_unit-final,period_ns,0.9042
reference_unit-final,power_mw,27.887
reference_unit-final,setup_slack_ns,0.038346
reference_unit-final,synth_cells,10346
reference_unit-final,timed_endpoints,10796
reference_unit-final,wire_length_um,98659.9
