# CLOCK
create_clock -name clk -period 833.3 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# Functional mode: scan_en is held low, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Every port is registered on both sides. The top's register and its wire through the column take
# 375 ps, 45% of the period.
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
# The scan ports carry nothing in this mode. They keep a tenth of the period outside, so that every
# path stays constrained without an exception.
set_input_delay {*}$clk_arrival -max 83.3 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_arrival -max 83.3 [get_ports {scan_out*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {scan_out*}]
