module gradient_unit #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [3:0][1:0][7:0]   error_in,
  input  logic                   error_valid,
  input  logic [24*TAPS-1:0]     dly_in,
  output logic [12*4*TAPS*2-1:0] grad_out
);

  localparam int TAP_COUNT = 4 * TAPS * 2;

  // stage 8: delayed window
  logic [TAPS-1:0][3:0][5:0] delayed_q;

  always_ff @(posedge clk) begin
    delayed_q <= dly_in;
  end

  // stage 9: complex products
  logic [TAP_COUNT-1:0][14:0] product_next;
  logic [TAP_COUNT-1:0][14:0] product_q;
  logic                       product_valid_q;

  for (genvar f = 0; f < 4; f++) begin : g_filter
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      // xx and yx correlate with the X input, xy and yy with the Y input
      localparam int INDEX = (f * TAPS + k) * 2;
      localparam int INPUT_POL = f % 2;

      logic signed [7:0]  error_re;
      logic signed [7:0]  error_im;
      logic signed [5:0]  symbol_re;
      logic signed [5:0]  symbol_im;
      logic signed [14:0] product_re;
      logic signed [14:0] product_im;

      assign error_re = error_in[f][0];
      assign error_im = error_in[f][1];
      assign symbol_re = delayed_q[k][2*INPUT_POL];
      assign symbol_im = delayed_q[k][2*INPUT_POL+1];

      assign product_re = error_re * symbol_re + error_im * symbol_im;
      assign product_im = error_im * symbol_re - error_re * symbol_im;

      assign product_next[INDEX] = product_re;
      assign product_next[INDEX+1] = product_im;
    end
  end

  always_ff @(posedge clk) begin
    product_q <= product_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= error_valid;
    end
  end

  // stage 10: rounded gradient, zero for an invalid word
  logic [TAP_COUNT-1:0][11:0] grad_next;
  logic [TAP_COUNT-1:0][11:0] grad_q;

  for (genvar index = 0; index < TAP_COUNT; index++) begin : g_round
    logic [11:0] rounded;

    round_sat #(
      .IN_W  (15),
      .FRAC  (3),
      .OUT_W (12)
    ) u_round (
      .value  (product_q[index]),
      .result (rounded)
    );

    assign grad_next[index] = product_valid_q ? rounded : 12'd0;
  end

  always_ff @(posedge clk) begin
    grad_q <= grad_next;
  end

  assign grad_out = grad_q;

endmodule
