name,figure,value
fst_bank,bench_activity_from_ns,907.7
fst_bank,bench_activity_to_ns,6238.9
fst_bank,bench_bank_desc_per_cycle,0.4961
fst_bank,bench_cycles,31870
fst_bank,bench_desc_per_cycle,1
fst_bank,bench_front_desc_per_cycle,1
fst_bank,cell_area_um2,2999.89
fst_bank,core_area_um2,14615.5
fst_bank,die_area_um2,15142.4
fst_bank,excepted_endpoints,0
fst_bank,exceptions,2
fst_bank,hold_slack_ns,0.009396
fst_bank,period_ns,0.952
fst_bank,power_mw,31.3461
fst_bank,setup_slack_ns,0.0102
fst_bank,synth_cells,17612
fst_bank,timed_endpoints,15184
fst_bank,wire_length_um,199490
fst_front,bench_activity_from_ns,907.7
fst_front,bench_activity_to_ns,6238.9
fst_front,bench_bank_desc_per_cycle,0.4961
fst_front,bench_cycles,31870
fst_front,bench_desc_per_cycle,1
fst_front,bench_front_desc_per_cycle,1
fst_front,cell_area_um2,3985.92
fst_front,core_area_um2,7367.22
fst_front,die_area_um2,7908.19
fst_front,excepted_endpoints,0
fst_front,exceptions,2
fst_front,hold_slack_ns,0.011
fst_front,period_ns,0.952
fst_front,power_mw,15.5337
fst_front,setup_slack_ns,0.003639
fst_front,synth_cells,24727
fst_front,timed_endpoints,17264
fst_front,wire_length_um,176508
fst_top,bench_activity_from_ns,907.7
fst_top,bench_activity_to_ns,6238.9
fst_top,bench_bank_desc_per_cycle,0.4961
fst_top,bench_cycles,31870
fst_top,bench_desc_per_cycle,1
fst_top,bench_front_desc_per_cycle,1
fst_top,cell_area_um2,3933.29
fst_top,core_area_um2,96494.6
fst_top,die_area_um2,99211.4
fst_top,excepted_endpoints,0
fst_top,exceptions,3
fst_top,hold_slack_ns,0.003565
fst_top,period_ns,0.952
fst_top,power_mw,160.543
fst_top,setup_slack_ns,0.056114
fst_top,synth_cells,21372
fst_top,timed_endpoints,23048
fst_top,wire_length_um,466500
fst_top_eco1,bench_activity_from_ns,909.6
fst_top_eco1,bench_activity_to_ns,6240.8
fst_top_eco1,bench_bank_desc_per_cycle,0.4961
fst_top_eco1,bench_cycles,31865
fst_top_eco1,bench_desc_per_cycle,1
fst_top_eco1,bench_front_desc_per_cycle,1
fst_top_eco1,cell_area_um2,3953.48
fst_top_eco1,core_area_um2,98316.1
fst_top_eco1,die_area_um2,101057
fst_top_eco1,excepted_endpoints,0
fst_top_eco1,exceptions,3
fst_top_eco1,hold_slack_ns,0.008712
fst_top_eco1,period_ns,0.952
fst_top_eco1,power_mw,161.522
fst_top_eco1,setup_slack_ns,0.039118
fst_top_eco1,synth_cells,21222
fst_top_eco1,timed_endpoints,22982
fst_top_eco1,wire_length_um,463507
