name,figure,value
dsm_lane,cell_area_um2,6793.89
dsm_lane,core_area_um2,11162.4
dsm_lane,die_area_um2,11687.3
dsm_lane,excepted_endpoints,150
dsm_lane,exceptions,13
dsm_lane,hold_slack_ns,0.001753
dsm_lane,max_delays_ns,0.941
dsm_lane,period_ns,0.941
dsm_lane,power_mw,14.3339
dsm_lane,setup_slack_ns,0.014579
dsm_lane,synth_cells,47815
dsm_lane,timed_endpoints,21770
dsm_lane,wire_length_um,218930
dsm_top,bench_tail_hit_x503_replay,593
dsm_top,bench_tail_hit_x504_refused,592
dsm_top,bench_tail_hit_x528_refused,568
dsm_top,bench_tail_hit_x529_refused,567
dsm_top,bench_tail_hit_x530_refused,566
dsm_top,bench_tail_hit_x531_refused,565
dsm_top,bench_tail_hit_x532_refused,564
dsm_top,bench_tail_hit_x533_refused,563
dsm_top,bench_tail_hit_x534_refused,562
dsm_top,bench_tail_hit_x535_refused,561
dsm_top,bench_tail_hit_x536_refused,560
dsm_top,bench_tail_hit_x537_refused,559
dsm_top,bench_tail_hit_x538_refused,558
dsm_top,bench_tail_hit_x539_refused,557
dsm_top,bench_tail_hit_x540_refused,556
dsm_top,bench_tail_hit_x541_refused,555
dsm_top,bench_tail_hit_x542_refused,554
dsm_top,bench_tail_hit_x543_refused,553
dsm_top,bench_tx_bits_per_cycle,4
dsm_top,bench_window_end_ns,6314.68
dsm_top,bench_window_start_ns,1978.56
dsm_top,cell_area_um2,6320.11
dsm_top,core_area_um2,139062
dsm_top,die_area_um2,139062
dsm_top,excepted_endpoints,40
dsm_top,exceptions,10
dsm_top,hold_slack_ns,0.003796
dsm_top,max_delays_ns,0.941
dsm_top,period_ns,0.941
dsm_top,power_mw,228.625
dsm_top,setup_slack_ns,0.059535
dsm_top,synth_cells,37156
dsm_top,timed_endpoints,37654
dsm_top,wire_length_um,360886
