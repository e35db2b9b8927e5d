name,figure,value
fde,bench_line_rate_klps,683.6
fde,cell_area_um2,7203.5
fde,core_area_um2,91730.7
fde,die_area_um2,93071
fde,excepted_endpoints,0
fde,exceptions,1
fde,hold_slack_ns,0.006942
fde,period_ns,0.714
fde,power_mw,127.868
fde,setup_slack_ns,0.033267
fde,synth_cells,33818
fde,timed_endpoints,61389
fde,wire_length_um,779515
fde4,bench_dense_line_klps,683.6
fde4,bench_line_rate_klps,683.6
fde4,cell_area_um2,5362.38
fde4,core_area_um2,39541
fde4,die_area_um2,40422.8
fde4,excepted_endpoints,0
fde4,exceptions,1
fde4,hold_slack_ns,0.009631
fde4,period_ns,0.714
fde4,power_mw,83.0685
fde4,setup_slack_ns,0.018346
fde4,synth_cells,24307
fde4,timed_endpoints,46717
fde4,wire_length_um,413918
fde_bank,bench_line_rate_klps,683.6
fde_bank,cell_area_um2,727.352
fde_bank,core_area_um2,1149.11
fde_bank,die_area_um2,2799.36
fde_bank,excepted_endpoints,0
fde_bank,exceptions,1
fde_bank,hold_slack_ns,0.010815
fde_bank,period_ns,0.714
fde_bank,power_mw,3.19079
fde_bank,setup_slack_ns,0.026446
fde_bank,synth_cells,3758
fde_bank,timed_endpoints,5737
fde_bank,wire_length_um,33028.6
fde_eco1,bench_line_rate_klps,683.6
fde_eco1,cell_area_um2,7225.05
fde_eco1,core_area_um2,91730.7
fde_eco1,die_area_um2,93071
fde_eco1,eco_cells_changed,289
fde_eco1,excepted_endpoints,0
fde_eco1,exceptions,1
fde_eco1,hold_slack_ns,0.00694
fde_eco1,period_ns,0.714
fde_eco1,power_mw,127.884
fde_eco1,setup_slack_ns,0.0245
fde_eco1,synth_cells,34506
fde_eco1,timed_endpoints,61404
fde_eco1,wire_length_um,781241
fde_eco2,bench_dense_line_klps,683.6
fde_eco2,bench_line_rate_klps,683.6
fde_eco2,cell_area_um2,7241.24
fde_eco2,core_area_um2,91730.7
fde_eco2,die_area_um2,93071
fde_eco2,eco_cells_changed,249
fde_eco2,excepted_endpoints,0
fde_eco2,exceptions,1
fde_eco2,hold_slack_ns,0.00694
fde_eco2,period_ns,0.714
fde_eco2,power_mw,127.898
fde_eco2,setup_slack_ns,0.021396
fde_eco2,synth_cells,34535
fde_eco2,timed_endpoints,61434
fde_eco2,wire_length_um,782902
fde_eco3,bench_dense_line_klps,683.6
fde_eco3,bench_line_rate_klps,683.6
fde_eco3,cell_area_um2,7241.24
fde_eco3,core_area_um2,91730.7
fde_eco3,die_area_um2,93071
fde_eco3,excepted_endpoints,0
fde_eco3,exceptions,1
fde_eco3,hold_slack_ns,0.00694
fde_eco3,period_ns,0.714
fde_eco3,power_mw,127.9
fde_eco3,setup_slack_ns,0.021396
fde_eco3,synth_cells,34540
fde_eco3,timed_endpoints,61439
fde_eco3,wire_length_um,783535
