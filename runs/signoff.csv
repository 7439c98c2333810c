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
cluster,cell_area_um2,11077.7
cluster,core_area_um2,123206
cluster,die_area_um2,202074
cluster,excepted_endpoints,16
cluster,exceptions,7
cluster,hold_slack_ns,0.009481
cluster,max_delays_ns,0.5
cluster,period_ns,1
cluster,power_mw,682
cluster,setup_slack_ns,0.016612
cluster,synth_cells,40380
cluster,timed_endpoints,72950
cluster,wire_length_um,1.04454e+06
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
tile,cell_area_um2,5754.11
tile,core_area_um2,18325.7
tile,die_area_um2,18476.2
tile,excepted_endpoints,0
tile,exceptions,4
tile,hold_slack_ns,0.007384
tile,period_ns,1
tile,power_mw,72.1733
tile,setup_slack_ns,0.030942
tile,synth_cells,25358
tile,timed_endpoints,40548
tile,wire_length_um,201722
