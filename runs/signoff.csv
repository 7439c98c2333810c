name,figure,value
cluster,bench_accumulator_reads_per_tile_cycle,0
cluster,bench_accumulator_writes_per_tile_cycle,0.5
cluster,bench_cycles,6690
cluster,bench_macs_per_cycle,256
cluster,bench_multiplier_toggle_share,1
cluster,bench_out_beats_per_cycle,1
cluster,bench_queue_reads_per_tile_cycle,1
cluster,bench_queue_writes_per_tile_cycle,0.5
cluster,bench_reorder_reads_per_port_cycle,1
cluster,bench_reorder_writes_per_port_cycle,1
cluster,bench_src_beats_per_cycle,1
cluster,bench_virus_end_ns,6359
cluster,bench_virus_start_ns,5559
cluster,bench_weight_reads_per_tile_cycle,1
cluster,cell_area_um2,10629.1
cluster,core_area_um2,123206
cluster,die_area_um2,202074
cluster,excepted_endpoints,16
cluster,exceptions,7
cluster,hold_slack_ns,0.010452
cluster,max_delays_ns,0.5
cluster,period_ns,1
cluster,power_mw,736.395
cluster,setup_slack_ns,0.010464
cluster,synth_cells,40486
cluster,timed_endpoints,72854
cluster,wire_length_um,1.04023e+06
cluster_march_diagnosis,bench_accumulator_reads_per_tile_cycle,0
cluster_march_diagnosis,bench_accumulator_writes_per_tile_cycle,0.5
cluster_march_diagnosis,bench_cycles,6690
cluster_march_diagnosis,bench_macs_per_cycle,256
cluster_march_diagnosis,bench_multiplier_toggle_share,1
cluster_march_diagnosis,bench_out_beats_per_cycle,1
cluster_march_diagnosis,bench_queue_reads_per_tile_cycle,1
cluster_march_diagnosis,bench_queue_writes_per_tile_cycle,0.5
cluster_march_diagnosis,bench_reorder_reads_per_port_cycle,1
cluster_march_diagnosis,bench_reorder_writes_per_port_cycle,1
cluster_march_diagnosis,bench_src_beats_per_cycle,1
cluster_march_diagnosis,bench_virus_end_ns,6359
cluster_march_diagnosis,bench_virus_start_ns,5559
cluster_march_diagnosis,bench_weight_reads_per_tile_cycle,1
cluster_march_diagnosis,cell_area_um2,10656.4
cluster_march_diagnosis,core_area_um2,123206
cluster_march_diagnosis,die_area_um2,202074
cluster_march_diagnosis,excepted_endpoints,18
cluster_march_diagnosis,exceptions,7
cluster_march_diagnosis,hold_slack_ns,0.006355
cluster_march_diagnosis,max_delays_ns,0.5
cluster_march_diagnosis,period_ns,1
cluster_march_diagnosis,power_mw,736.607
cluster_march_diagnosis,setup_slack_ns,0.011197
cluster_march_diagnosis,synth_cells,58212
cluster_march_diagnosis,timed_endpoints,72911
cluster_march_diagnosis,wire_length_um,1.0518e+06
tile,bench_accumulator_reads_per_tile_cycle,0
tile,bench_accumulator_writes_per_tile_cycle,0.5
tile,bench_cycles,6690
tile,bench_macs_per_cycle,256
tile,bench_multiplier_toggle_share,1
tile,bench_out_beats_per_cycle,1
tile,bench_queue_reads_per_tile_cycle,1
tile,bench_queue_writes_per_tile_cycle,0.5
tile,bench_reorder_reads_per_port_cycle,1
tile,bench_reorder_writes_per_port_cycle,1
tile,bench_src_beats_per_cycle,1
tile,bench_virus_end_ns,6359
tile,bench_virus_start_ns,5559
tile,bench_weight_reads_per_tile_cycle,1
tile,cell_area_um2,6346.98
tile,core_area_um2,18325.7
tile,die_area_um2,18476.2
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.008812
tile,period_ns,1
tile,power_mw,79.0606
tile,setup_slack_ns,0.02673
tile,synth_cells,35219
tile,timed_endpoints,39958
tile,wire_length_um,224801
tile_march_diagnosis,bench_accumulator_reads_per_tile_cycle,0
tile_march_diagnosis,bench_accumulator_writes_per_tile_cycle,0.5
tile_march_diagnosis,bench_cycles,6690
tile_march_diagnosis,bench_macs_per_cycle,256
tile_march_diagnosis,bench_multiplier_toggle_share,1
tile_march_diagnosis,bench_out_beats_per_cycle,1
tile_march_diagnosis,bench_queue_reads_per_tile_cycle,1
tile_march_diagnosis,bench_queue_writes_per_tile_cycle,0.5
tile_march_diagnosis,bench_reorder_reads_per_port_cycle,1
tile_march_diagnosis,bench_reorder_writes_per_port_cycle,1
tile_march_diagnosis,bench_src_beats_per_cycle,1
tile_march_diagnosis,bench_virus_end_ns,6359
tile_march_diagnosis,bench_virus_start_ns,5559
tile_march_diagnosis,bench_weight_reads_per_tile_cycle,1
tile_march_diagnosis,cell_area_um2,6338.82
tile_march_diagnosis,core_area_um2,18325.7
tile_march_diagnosis,die_area_um2,18476.2
tile_march_diagnosis,excepted_endpoints,0
tile_march_diagnosis,exceptions,4
tile_march_diagnosis,hold_slack_ns,0.0088
tile_march_diagnosis,period_ns,1
tile_march_diagnosis,power_mw,79.0717
tile_march_diagnosis,setup_slack_ns,0.026737
tile_march_diagnosis,synth_cells,40497
tile_march_diagnosis,timed_endpoints,39978
tile_march_diagnosis,wire_length_um,225387
