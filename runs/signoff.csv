name,figure,value
fde,bench_line_rate_klps,683.6
fde,cell_area_um2,7458.5
fde,core_area_um2,91730.7
fde,die_area_um2,93071
fde,excepted_endpoints,0
fde,exceptions,1
fde,hold_slack_ns,0.009978
fde,period_ns,0.714
fde,power_mw,128.159
fde,setup_slack_ns,0.025035
fde,synth_cells,33789
fde,timed_endpoints,61384
fde,wire_length_um,774670
fde_bank,bench_line_rate_klps,683.6
fde_bank,cell_area_um2,749.558
fde_bank,core_area_um2,1149.11
fde_bank,die_area_um2,2799.36
fde_bank,excepted_endpoints,0
fde_bank,exceptions,1
fde_bank,hold_slack_ns,0.011113
fde_bank,period_ns,0.714
fde_bank,power_mw,3.18757
fde_bank,setup_slack_ns,0.027072
fde_bank,synth_cells,3758
fde_bank,timed_endpoints,5737
fde_bank,wire_length_um,34325.3
