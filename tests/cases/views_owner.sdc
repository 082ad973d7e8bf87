# views check case: block constraints of one mode, as the owner's SDC is made from them
source /opt/signoff/sdc.tcl

set core_period 888.9
set axi_period 1777.8

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi_clk
# a note on the window that the owner's file replaces
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_latency -source -early -50 [get_clocks axi_clk]
set_clock_latency -source -late 50 [get_clocks axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# macros
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# symbol input and output
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 400 [get_ports {in_valid in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$core_outside -max 355 [get_ports {out_valid out_data*}]

# axi4-lite slave
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -max 890 [get_ports s_axi_awvalid]
