name,figure,value
beam_partition,bench_section_latency_cycles,21
beam_partition,bench_subcarrier_rate_msps,530.2
beam_partition,cell_area_um2,6804.44
beam_partition,core_area_um2,19149.5
beam_partition,die_area_um2,19916.5
beam_partition,excepted_endpoints,0
beam_partition,exceptions,4
beam_partition,hold_slack_ns,0.00304
beam_partition,period_ns,0.943
beam_partition,power_mw,90.3226
beam_partition,setup_slack_ns,0.012529
beam_partition,synth_cells,44352
beam_partition,timed_endpoints,32348
beam_partition,wire_length_um,511100
beamspace_combiner,bench_subcarrier_rate_msps,530.2
beamspace_combiner,bench_top_section_latency_cycles,26
beamspace_combiner,cell_area_um2,5148.84
beamspace_combiner,core_area_um2,200341
beamspace_combiner,die_area_um2,201356
beamspace_combiner,excepted_endpoints,0
beamspace_combiner,exceptions,4
beamspace_combiner,hold_slack_ns,-0.040532
beamspace_combiner,period_ns,0.943
beamspace_combiner,setup_slack_ns,-0.353667
beamspace_combiner,synth_cells,23177
beamspace_combiner,timed_endpoints,34970
beamspace_combiner,wire_length_um,641377
