name,figure,value
reedmace_lr,bench_idle_end_ns,24553
reedmace_lr,bench_idle_start_ns,14553
reedmace_lr,bench_lanes,4
reedmace_lr,bench_latency,7
reedmace_lr,bench_sb_cycles,1621
reedmace_lr,bench_sb_cycles_max,1763
reedmace_lr,bench_tile_end_ns,21935
reedmace_lr,bench_tile_start_ns,13118
reedmace_lr,cell_area_um2,23259.4
reedmace_lr,core_area_um2,68461.1
reedmace_lr,die_area_um2,70801.9
reedmace_lr,excepted_endpoints,1370
reedmace_lr,exceptions,11
reedmace_lr,hold_slack_ns,0.006675
reedmace_lr,max_delays_ns,15.68
reedmace_lr,period_ns,0.68
reedmace_lr,power_mw,93.7725
reedmace_lr,setup_slack_ns,0.006633
reedmace_lr,superblock_cycles_x_lanes,6484
reedmace_lr,synth_cells,108517
reedmace_lr,timed_endpoints,185062
reedmace_lr,wire_length_um,1.28274e+06
