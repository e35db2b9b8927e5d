# Match bank minimum input delays

# The routed top delivers each input group at FF no earlier than the arrival that the floorplan and clocking
# document gives, counted from the bank's clock reference with the top's clock tree and pessimism removal. Each
# minimum is the least arrival over the builds of the top given there, less 10 ps, rounded down to 5 ps, in both
# modes. Flat timing of the routed top checks them in context, and the top times each bank pin against the bank's
# views. rst_n keeps a minimum of 0, since its arrival moved from 48 to 155 ps between those builds.
# scan_in arrived at 26.7 ps in the top with spare cells, where the chain's last top flop before bank 15 stands among
# the southeast clusters, so its minimum follows the same rule from that build.
set_input_delay {*}$clk_reference -min 30 [get_ports {ld_data* lk_data* scan_start}]
set_input_delay {*}$clk_reference -min 15 [get_ports scan_in]
set_input_delay {*}$clk_reference -min 35 [get_ports ld_word*]
set_input_delay {*}$clk_reference -min 40 [get_ports {ld_we lk_valid*}]
set_input_delay {*}$clk_reference -min 45 [get_ports rec_ready]
set_input_delay {*}$clk_reference -min 50 [get_ports res_commit]
set_input_delay {*}$clk_reference -min 55 [get_ports res_valid]
