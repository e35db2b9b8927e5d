name,figure,value
fde,bench_line_rate_klps,683.6
fde,cell_area_um2,7223.84
fde,core_area_um2,91730.7
fde,die_area_um2,93071
fde,excepted_endpoints,0
fde,exceptions,1
fde,hold_slack_ns,0.006675
fde,period_ns,0.714
fde,power_mw,128.505
fde,setup_slack_ns,0.017397
fde,synth_cells,33772
fde,timed_endpoints,61384
fde,wire_length_um,798152
fde_bank,bench_line_rate_klps,683.6
fde_bank,cell_area_um2,713.006
fde_bank,core_area_um2,1149.11
fde_bank,die_area_um2,2799.36
fde_bank,excepted_endpoints,0
fde_bank,exceptions,1
fde_bank,hold_slack_ns,0.010768
fde_bank,period_ns,0.714
fde_bank,power_mw,3.19685
fde_bank,setup_slack_ns,0.028705
fde_bank,synth_cells,3758
fde_bank,timed_endpoints,5737
fde_bank,wire_length_um,32747.4
fde_eco1,bench_line_rate_klps,683.6
fde_eco1,cell_area_um2,7243.2
fde_eco1,core_area_um2,91730.7
fde_eco1,die_area_um2,93071
fde_eco1,eco_cells_changed,240
fde_eco1,excepted_endpoints,0
fde_eco1,exceptions,1
fde_eco1,hold_slack_ns,0.006675
fde_eco1,period_ns,0.714
fde_eco1,power_mw,128.52
fde_eco1,setup_slack_ns,0.017415
fde_eco1,synth_cells,34571
fde_eco1,timed_endpoints,61399
fde_eco1,wire_length_um,800080
fde_eco2,bench_dense_line_klps,683.6
fde_eco2,bench_line_rate_klps,683.6
fde_eco2,cell_area_um2,7257.03
fde_eco2,core_area_um2,91730.7
fde_eco2,die_area_um2,93071
fde_eco2,eco_cells_changed,169
fde_eco2,excepted_endpoints,0
fde_eco2,exceptions,1
fde_eco2,hold_slack_ns,0.006654
fde_eco2,period_ns,0.714
fde_eco2,power_mw,128.535
fde_eco2,setup_slack_ns,0.015935
fde_eco2,synth_cells,34684
fde_eco2,timed_endpoints,61429
fde_eco2,wire_length_um,801292
