# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Shift mode with scan_en free. It is timed as an input into every SE pin and clock gate, so the views
# carry its setup and hold arcs for the switch between shift and capture. The D paths are timed at the
# shift period as well, which only repeats the functional checks with more time.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register files have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# The functional ports keep their functional budget, since the top's wires do not change with the clock.
set top_share 375

# reset, quarter index and settings
set_input_delay {*}$clk_arrival -max $top_share [get_ports {rst_n part_id* cfg_window*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {rst_n part_id* cfg_window*}]
set_output_delay {*}$clk_arrival -max $top_share [get_ports {sts_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {sts_*}]

# data lane
set_input_delay {*}$clk_arrival -max $top_share [get_ports {in_*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {in_*}]
set_output_delay {*}$clk_arrival -max $top_share [get_ports {out_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {out_*}]

# edge exchange
set_input_delay {*}$clk_arrival -max $top_share [get_ports {edge_*_in_*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {edge_*_in_*}]
set_output_delay {*}$clk_arrival -max $top_share [get_ports {edge_*_out_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {edge_*_out_*}]

# common phase
set_input_delay {*}$clk_arrival -max $top_share [get_ports {cpe_phasor_*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {cpe_phasor_*}]
set_output_delay {*}$clk_arrival -max $top_share [get_ports {cpe_corr_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {cpe_corr_*}]

# scan
# The tester takes 4 ns each way and the top's wire from its scan pins 1 ns more. scan_en has the same
# budget. Its hold counts from 0, as every port's does.
set scan_share 5000
set_input_delay {*}$clk_arrival -max $scan_share [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_arrival -max $scan_share [get_ports {scan_out*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out*}]
