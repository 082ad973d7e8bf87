module lane_tile #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // scan chains are stitched in layout, so the inputs stay open here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out,
  input  logic [8*4*TAPS*2-1:0]  tap_in,
  input  logic                   sym_valid,
  input  logic [24*TAPS-1:0]     sym_in,
  input  logic [24*TAPS-1:0]     dly_in,
  input  logic                   cfg_mode,
  output logic [12*4*TAPS*2-1:0] grad_out,
  output logic [31:0]            out_data
);

  logic                 out_valid;
  logic [3:0][1:0][7:0] error;
  logic                 error_valid;

  tap_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .tap_in    (tap_in),
    .sym_valid (sym_valid),
    .sym_in    (sym_in),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  error_unit u_error (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_mode    (cfg_mode),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .error_out   (error),
    .error_valid (error_valid)
  );

  gradient_unit #(
    .TAPS (TAPS)
  ) u_gradient (
    .clk         (clk),
    .rst_n       (rst_n),
    .error_in    (error),
    .error_valid (error_valid),
    .dly_in      (dly_in),
    .grad_out    (grad_out)
  );

  assign scan_out = '0;

endmodule
