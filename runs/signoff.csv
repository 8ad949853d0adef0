name,figure,value
mouflon_pcr,bench_cycles,13105
mouflon_pcr,bench_mixed_reader_cycles,210
mouflon_pcr,bench_refill_beats_per_cycle,0.998
mouflon_pcr,bench_refill_r_beats_per_cycle,1
mouflon_pcr,bench_rewrite_hull0_wait_cycles_least,872
mouflon_pcr,bench_ring_read_latency_cycles,7
mouflon_pcr,bench_ring_read_latency_spread_cycles,0
mouflon_pcr,bench_spill_beats_per_cycle,1
mouflon_pcr,bench_sustained_beats_per_cycle,3.655
mouflon_pcr,cell_area_um2,11039.3
mouflon_pcr,core_area_um2,92296.1
mouflon_pcr,die_area_um2,93613.2
mouflon_pcr,excepted_endpoints,508
mouflon_pcr,exceptions,12
mouflon_pcr,hold_slack_ns,0.012635
mouflon_pcr,max_delays_ns,12.7648
mouflon_pcr,period_ns,0.8888
mouflon_pcr,power_mw,199.195
mouflon_pcr,setup_slack_ns,0.011318
mouflon_pcr,synth_cells,48464
mouflon_pcr,timed_endpoints,61590
mouflon_pcr,wire_length_um,801336
pcr_bank,bench_cycles,13105
pcr_bank,bench_mixed_reader_cycles,210
pcr_bank,bench_refill_beats_per_cycle,0.998
pcr_bank,bench_refill_r_beats_per_cycle,1
pcr_bank,bench_rewrite_hull0_wait_cycles_least,872
pcr_bank,bench_ring_read_latency_cycles,7
pcr_bank,bench_ring_read_latency_spread_cycles,0
pcr_bank,bench_spill_beats_per_cycle,1
pcr_bank,bench_sustained_beats_per_cycle,3.655
pcr_bank,cell_area_um2,3098.7
pcr_bank,core_area_um2,15882.9
pcr_bank,die_area_um2,16436.9
pcr_bank,excepted_endpoints,0
pcr_bank,exceptions,2
pcr_bank,hold_slack_ns,0.014403
pcr_bank,period_ns,0.8888
pcr_bank,power_mw,41.3075
pcr_bank,setup_slack_ns,0.000667
pcr_bank,synth_cells,11289
pcr_bank,timed_endpoints,19662
pcr_bank,wire_length_um,170608
