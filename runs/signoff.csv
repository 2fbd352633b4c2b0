name,figure,value
crq,bench_sustained_end_ns,23029
crq,bench_sustained_start_ns,784
crq,bench_update_mps,787.5
crq,bench_write_latency_cycles,5
crq,cell_area_um2,5312.7
crq,core_area_um2,23867.5
crq,die_area_um2,25233.1
crq,excepted_endpoints,325
crq,exceptions,14
crq,hold_slack_ns,0.011487
crq,max_delays_ns,11.111
crq,period_ns,1.111
crq,power_mw,46.4888
crq,setup_slack_ns,0.047094
crq,synth_cells,31621
crq,timed_endpoints,28369
crq,wire_length_um,364494
crq_12k,bench_sustained_end_ns,23029
crq_12k,bench_sustained_start_ns,784
crq_12k,bench_update_mps,787.5
crq_12k,bench_write_latency_cycles,5
crq_12k,cell_area_um2,4953.66
crq_12k,core_area_um2,20481.1
crq_12k,die_area_um2,21747.6
crq_12k,excepted_endpoints,325
crq_12k,exceptions,14
crq_12k,hold_slack_ns,0.01061
crq_12k,max_delays_ns,11.111
crq_12k,period_ns,1.111
crq_12k,power_mw,41.1369
crq_12k,setup_slack_ns,0.022308
crq_12k,synth_cells,29051
crq_12k,timed_endpoints,26615
crq_12k,wire_length_um,301088
crq_b0,bench_sustained_end_ns,23029
crq_b0,bench_sustained_start_ns,784
crq_b0,bench_update_mps,787.5
crq_b0,bench_write_latency_cycles,5
crq_b0,cell_area_um2,5312.7
crq_b0,core_area_um2,23867.5
crq_b0,die_area_um2,25233.1
crq_b0,excepted_endpoints,325
crq_b0,exceptions,14
crq_b0,hold_slack_ns,0.011488
crq_b0,max_delays_ns,11.111
crq_b0,period_ns,1.111
crq_b0,power_mw,46.4107
crq_b0,setup_slack_ns,0.033354
crq_b0,synth_cells,31390
crq_b0,timed_endpoints,28385
crq_b0,wire_length_um,366440
crq_b1,bench_sustained_end_ns,23029
crq_b1,bench_sustained_start_ns,784
crq_b1,bench_update_mps,787.5
crq_b1,bench_write_latency_cycles,5
crq_b1,cell_area_um2,5312.7
crq_b1,core_area_um2,23867.5
crq_b1,die_area_um2,25233.1
crq_b1,excepted_endpoints,325
crq_b1,exceptions,14
crq_b1,hold_slack_ns,0.011488
crq_b1,max_delays_ns,11.111
crq_b1,period_ns,1.111
crq_b1,power_mw,46.411
crq_b1,setup_slack_ns,0.033359
crq_b1,synth_cells,31487
crq_b1,timed_endpoints,28386
crq_b1,wire_length_um,366485
crq_c0,bench_sustained_end_ns,23029
crq_c0,bench_sustained_start_ns,784
crq_c0,bench_update_mps,787.5
crq_c0,bench_write_latency_cycles,5
crq_c0,cell_area_um2,5511.68
crq_c0,core_area_um2,23867.5
crq_c0,die_area_um2,25233.1
crq_c0,excepted_endpoints,325
crq_c0,exceptions,14
crq_c0,hold_slack_ns,0.0116
crq_c0,max_delays_ns,11.111
crq_c0,period_ns,1.111
crq_c0,power_mw,46.7762
crq_c0,setup_slack_ns,0.024015
crq_c0,synth_cells,32623
crq_c0,timed_endpoints,29270
crq_c0,wire_length_um,375672
crq_compact,bench_sustained_end_ns,23029
crq_compact,bench_sustained_start_ns,784
crq_compact,bench_update_mps,787.5
crq_compact,bench_write_latency_cycles,5
crq_compact,cell_area_um2,5381.01
crq_compact,core_area_um2,19007.3
crq_compact,die_area_um2,20228.1
crq_compact,excepted_endpoints,325
crq_compact,exceptions,14
crq_compact,hold_slack_ns,0.012395
crq_compact,max_delays_ns,11.111
crq_compact,period_ns,1.111
crq_compact,power_mw,46.624
crq_compact,setup_slack_ns,0.035523
crq_compact,synth_cells,31621
crq_compact,timed_endpoints,28369
crq_compact,wire_length_um,399120
crq_fast,bench_sustained_end_ns,20812
crq_fast,bench_sustained_start_ns,706
crq_fast,bench_update_mps,875
crq_fast,bench_write_latency_cycles,5
crq_fast,cell_area_um2,5288.3
crq_fast,core_area_um2,23867.5
crq_fast,die_area_um2,25233.1
crq_fast,excepted_endpoints,325
crq_fast,exceptions,14
crq_fast,hold_slack_ns,0.011265
crq_fast,max_delays_ns,11
crq_fast,period_ns,1
crq_fast,power_mw,51.1215
crq_fast,setup_slack_ns,0.032908
crq_fast,synth_cells,31387
crq_fast,timed_endpoints,28367
crq_fast,wire_length_um,361739
crq_terabit,bench_sustained_end_ns,18453
crq_terabit,bench_sustained_start_ns,627
crq_terabit,bench_update_mps,985.3
crq_terabit,bench_write_latency_cycles,5
crq_terabit,cell_area_um2,5472.82
crq_terabit,core_area_um2,23867.5
crq_terabit,die_area_um2,25233.1
crq_terabit,excepted_endpoints,325
crq_terabit,exceptions,14
crq_terabit,hold_slack_ns,0.011819
crq_terabit,max_delays_ns,10.888
crq_terabit,period_ns,0.888
crq_terabit,power_mw,57.5264
crq_terabit,setup_slack_ns,0.024368
crq_terabit,synth_cells,32805
crq_terabit,timed_endpoints,29259
crq_terabit,wire_length_um,374991
