# views check case: shift constraints of views_block, which time every scan port
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk -max 3000 [get_ports scan_in*]
set_output_delay -clock clk -max 3000 [get_ports scan_out*]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
