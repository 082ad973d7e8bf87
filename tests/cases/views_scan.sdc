# views check case: functional constraints of views_block, with the scan ports cut as the block's are
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk -max 50 [get_ports {scan_en scan_in*}]
set_output_delay -clock clk -max 50 [get_ports scan_out*]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
