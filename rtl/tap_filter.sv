module tap_filter #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [8*4*TAPS*2-1:0] tap_in,
  input  logic                  sym_valid,
  input  logic [24*TAPS-1:0]    sym_in,
  output logic [31:0]           out_data,
  output logic                  out_valid
);

  localparam int TAP_COUNT = 4 * TAPS * 2;

  // stage 2: tap and symbol inputs
  logic [TAP_COUNT-1:0][7:0] tap_q;
  logic [TAPS-1:0][3:0][5:0] symbol_q;
  logic                      symbol_valid_q;

  always_ff @(posedge clk) begin
    tap_q <= tap_in;
    symbol_q <= sym_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid_q <= 1'b0;
    end else begin
      symbol_valid_q <= sym_valid;
    end
  end

  // stage 3: complex products
  logic [TAP_COUNT-1:0][14:0] product_next;
  logic [TAP_COUNT-1:0][14:0] product_q;
  logic                       product_valid_q;

  for (genvar f = 0; f < 4; f++) begin : g_filter
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      // xx and yx filter the X input, xy and yy the Y input
      localparam int INDEX = (f * TAPS + k) * 2;
      localparam int INPUT_POL = f % 2;

      logic signed [7:0]  tap_re;
      logic signed [7:0]  tap_im;
      logic signed [5:0]  symbol_re;
      logic signed [5:0]  symbol_im;
      logic signed [14:0] product_re;
      logic signed [14:0] product_im;

      assign tap_re = tap_q[INDEX];
      assign tap_im = tap_q[INDEX+1];
      assign symbol_re = symbol_q[k][2*INPUT_POL];
      assign symbol_im = symbol_q[k][2*INPUT_POL+1];

      assign product_re = tap_re * symbol_re - tap_im * symbol_im;
      assign product_im = tap_re * symbol_im + tap_im * symbol_re;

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
      product_valid_q <= symbol_valid_q;
    end
  end

  // stage 4: output sums
  // output pol p adds the products of filters 2p and 2p+1
  logic [3:0][17:0] sum_next;
  logic [3:0][17:0] sum_q;
  logic             sum_valid_q;

  always_comb begin
    sum_next = '0;
    for (int pol = 0; pol < 2; pol++) begin
      for (int f = 2 * pol; f < 2 * pol + 2; f++) begin
        for (int k = 0; k < TAPS; k++) begin
          for (int part = 0; part < 2; part++) begin
            sum_next[2*pol+part] = sum_next[2*pol+part]
                                 + 18'(signed'(product_q[(f*TAPS+k)*2+part]));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
    end
  end

  // stage 5: rounded output
  logic [3:0][7:0] out_next;
  logic [3:0][7:0] out_q;
  logic            out_valid_q;
  logic            out_enable;
  logic            out_clk;

  for (genvar component = 0; component < 4; component++) begin : g_round
    round_sat #(
      .IN_W  (18),
      .FRAC  (4),
      .OUT_W (8)
    ) u_round (
      .value  (sum_q[component]),
      .result (out_next[component])
    );
  end

  // the output register also loads during reset so that it clears
  assign out_enable = sum_valid_q | ~rst_n;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_q <= '0;
    end else begin
      out_q <= out_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= sum_valid_q;
    end
  end

  assign out_data = out_q;
  assign out_valid = out_valid_q;

endmodule
