# times in ps, loads in fF, as the ASAP7 libraries give them
source /opt/signoff/sdc.tcl

set core_period 833.3

# clk
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# slew
# a limit well under the libraries' own keeps the long wires along the strip buffered
set_max_transition 160 [current_design]

# drivers and loads
if {![info exists ::view_without_drivers] || !$::view_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# inputs from the top
# the top's launching registers sit at the tile's own clock arrival, so these budgets are clock-to-output
# plus the top's wires: up to 330 um from the centre for taps and windows, a channel for the rest. The
# earliest of them reached the tile 48.8 ps after its registers' mean clock arrival at FF in the routed
# 2.0 hierarchy, and 30 ps of that is taken as the minimum
set core_outside [at_mean_arrival clk]
set from_centre [get_ports {tap_in* sym_valid sym_in* dly_in* cfg_mode rst_n}]
set_input_delay {*}$core_outside -max 450 $from_centre
set_input_delay {*}$core_outside -min 30 $from_centre

# outputs to the channel and the die edge
# grad_out feeds the pair adder in the neighbouring channel, which needs it about 160 ps after the
# tile's clock at the placed top, so the tile keeps 206 ps of the period; out_data runs straight up to
# the die pin, whose own budget is 355 ps
set_output_delay {*}$core_outside -max 600 [get_ports grad_out*]
set_output_delay {*}$core_outside -min 0 [get_ports grad_out*]
set_output_delay {*}$core_outside -max 400 [get_ports out_data*]
set_output_delay {*}$core_outside -min 0 [get_ports out_data*]

# scan ports
# in functional mode the scan ports are only bounded, and the chains return to the west edge from
# the far tiles, so they keep nearly the whole period
set_input_delay {*}$core_outside -max 50 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 50 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
