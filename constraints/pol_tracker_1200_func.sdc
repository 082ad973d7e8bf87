# times in ps, loads in fF, as the ASAP7 libraries give them
source /opt/signoff/sdc.tcl

set core_period 833.3
# the axi period is held at exactly twice the core period, so that the timer finds the common edge
set axi_period 1666.6

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi_clk
# the divide-by-two is made outside the block, so its rising edge may lie up to 50 ps either side of
# the coincident clk edge at the pins; the early and late source latency hold both ends of that window
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_latency -source -early -50 [get_clocks axi_clk]
set_clock_latency -source -late 50 [get_clocks axi_clk]
set_clock_uncertainty -setup 27 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register-file macros have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# mode
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# slew
# a limit well under the libraries' own keeps the long wires along the strip buffered
set_max_transition 160 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# symbol input and output
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 400 [get_ports {in_valid in_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$core_outside -max 355 [get_ports {out_valid out_data*}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data*}]

# scan ports
# in functional mode the scan ports are only bounded, and the chains return to the west edge from
# the far tiles, so they keep nearly the whole period
set_input_delay {*}$core_outside -max 50 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 50 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
# the scan outputs are sampled only while shifting at 100 MHz, where the shift mode times them; in
# functional mode they keep their hold check and lose the setup check
set_false_path -setup -to [get_ports scan_out*]

# axi4-lite slave
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 890 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 890 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets
# both resets are asynchronous at the pins and enter two-flop synchronizers, so only their delay
# to the first stage is bounded
set_max_delay -ignore_clock_latency 600 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
