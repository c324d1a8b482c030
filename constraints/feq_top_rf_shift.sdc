# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk apb_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk apb_clk}]

# MODE
# Shift mode with scan_en free. It is timed as an input of both clocks into every SE pin and clock gate
# of the top and into the partitions' scan_en pins, so the views carry its arcs for the switch between
# shift and capture.

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The reorder register files have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CLK PORTS
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

# stream from the FFT and to the demapper
# The functional ports keep their functional budget, since the neighbours do not change with the clock.
set_input_delay {*}$clk_arrival -max 400 [get_ports {in_*}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {in_*}]
set_output_delay {*}$clk_arrival -max 355 [get_ports {out_*}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {out_*}]

# scan chains 0 to 19
set clk_scan_in {scan_en}
set clk_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clk_scan_in "scan_in\[$chain\]"
  lappend clk_scan_out "scan_out\[$chain\]"
}
# The tester takes 4 ns each way.
set scan_share 4000
set_input_delay {*}$clk_arrival -max $scan_share [get_ports $clk_scan_in]
set_input_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_arrival -max $scan_share [get_ports $clk_scan_out]
set_output_delay {*}$clk_arrival -min 0 [get_ports $clk_scan_out]

# APB_CLK PORTS
set apb_arrival [at_mean_arrival apb_clk]

# APB
set_input_delay {*}$apb_arrival -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_arrival -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan chain 20
set_input_delay {*}$apb_arrival -max $scan_share [get_ports {scan_in[20]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb_arrival -max $scan_share [get_ports {scan_out[20]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[20]}]

# scan enable into the apb_clk flops
# scan_en also reaches chain 20 and the apb_clk spare flops, so it has the tester's budget on apb_clk
# too. Its clk delay into these flops is a crossing and keeps only the bound below.
set_input_delay {*}$apb_arrival -max $scan_share -add_delay [get_ports scan_en]
set_input_delay {*}$apb_arrival -min 0 -add_delay [get_ports scan_en]

# ASYNCHRONOUS RESETS
# rst_n and apb_rst_n are asynchronous and reach only two-flop synchronizers. Their wire is bounded
# by one period and carries no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# CLOCK CROSSINGS
# The two clocks stay asynchronous while shifting, and no chain crosses between them. The functional
# crossings and scan_en's delay of one clock into the other clock's flops keep a bound of one period
# and no hold check. scan_en's own delay on each clock times those flops in full.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
