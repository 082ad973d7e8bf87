// round half to even, drop FRAC bits, then saturate to OUT_W bits
module round_sat #(
  parameter int IN_W  = 18,
  parameter int FRAC  = 10,
  parameter int OUT_W = 8
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  localparam int Q_W = IN_W - FRAC + 1;
  localparam logic signed [Q_W-1:0] MAX_OUT = Q_W'((1 <<< (OUT_W - 1)) - 1);
  localparam logic signed [Q_W-1:0] MIN_OUT = -Q_W'(1 <<< (OUT_W - 1));

  logic signed [Q_W-1:0] truncated;
  logic                  round_up;
  logic signed [Q_W-1:0] rounded;

  assign truncated = Q_W'(value >>> FRAC);

  generate
    if (FRAC == 1) begin : g_one_bit
      assign round_up = value[0] & truncated[0];
    end else begin : g_wide
      assign round_up = value[FRAC-1] & ((|value[FRAC-2:0]) | truncated[0]);
    end
  endgenerate

  assign rounded = truncated + Q_W'(round_up);

  always_comb begin
    if (rounded > MAX_OUT) begin
      result = MAX_OUT[OUT_W-1:0];
    end else if (rounded < MIN_OUT) begin
      result = MIN_OUT[OUT_W-1:0];
    end else begin
      result = rounded[OUT_W-1:0];
    end
  end

endmodule
