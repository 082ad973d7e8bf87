module tap_accumulators #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  adapt,
  input  logic [3:0]            step,
  input  logic [TAPS*8*15-1:0]  sum,
  input  logic                  tap_write,
  input  logic [4:0]            tap_index,
  input  logic [17:0]           tap_data,
  output logic [TAPS*8*18-1:0]  accumulator_q,
  output logic [TAPS*8*8-1:0]   tap_q
);

  localparam int COUNT = TAPS * 8;
  localparam int CENTRE = TAPS / 2;
  localparam int XX_UNITY_INDEX = CENTRE * 2;
  localparam int YY_UNITY_INDEX = (3 * TAPS + CENTRE) * 2;
  localparam logic [17:0] UNITY = 18'd65536;

  logic accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (adapt | tap_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar i = 0; i < COUNT; i++) begin : g_tap
    localparam logic [17:0] RESET_VALUE = (i == XX_UNITY_INDEX || i == YY_UNITY_INDEX) ? UNITY : 18'd0;

    logic signed [14:0] sum_value;
    logic signed [14:0] decrement;
    logic signed [17:0] accumulator;
    logic signed [18:0] difference;
    logic [17:0]        saturated;
    logic               selected;
    logic [7:0]         rounded;

    assign sum_value = sum[15*i +: 15];
    assign accumulator = accumulator_q[18*i +: 18];

    // update with adapt low subtracts zero, so a tap write to another index holds this one
    assign decrement = adapt ? (sum_value >>> step) : 15'sd0;
    assign difference = 19'(accumulator) - 19'(decrement);

    always_comb begin
      if (difference[18] != difference[17]) begin
        saturated = difference[18] ? 18'h20000 : 18'h1ffff;
      end else begin
        saturated = difference[17:0];
      end
    end

    assign selected = tap_write & (tap_index == 5'(i));

    always_ff @(posedge accumulator_clk) begin
      if (!rst_n) begin
        accumulator_q[18*i +: 18] <= RESET_VALUE;
      end else if (selected) begin
        accumulator_q[18*i +: 18] <= tap_data;
      end else begin
        accumulator_q[18*i +: 18] <= saturated;
      end
    end

    // tap broadcast register
    round_sat #(
      .IN_W  (18),
      .FRAC  (10),
      .OUT_W (8)
    ) u_round (
      .value  (accumulator),
      .result (rounded)
    );

    always_ff @(posedge clk) begin
      tap_q[8*i +: 8] <= rounded;
    end
  end

endmodule
