module gradient_reduce #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [8*TAPS*8*12-1:0]  gradient,
  input  logic                    adapt,
  input  logic [3:0]              step,
  input  logic                    tap_write,
  input  logic [4:0]              tap_index,
  input  logic [17:0]             tap_data,
  output logic [TAPS*8*18-1:0]    accumulator_q,
  output logic [TAPS*8*8-1:0]     tap_q
);

  localparam int GRADIENT_BITS = TAPS * 8 * 12;
  localparam int PAIR_BITS = TAPS * 8 * 13;
  localparam int QUAD_BITS = TAPS * 8 * 14;
  localparam int EIGHT_BITS = TAPS * 8 * 15;

  logic [PAIR_BITS-1:0]  pair_q [4];
  logic [QUAD_BITS-1:0]  quad_q [2];
  logic [EIGHT_BITS-1:0] eight_q;

  // stage 11, in the channels
  reduce_pair #(.TAPS(TAPS)) u_pair_0 (
    .clk    (clk),
    .first  (gradient[0*GRADIENT_BITS +: GRADIENT_BITS]),
    .second (gradient[1*GRADIENT_BITS +: GRADIENT_BITS]),
    .sum_q  (pair_q[0])
  );

  reduce_pair #(.TAPS(TAPS)) u_pair_1 (
    .clk    (clk),
    .first  (gradient[2*GRADIENT_BITS +: GRADIENT_BITS]),
    .second (gradient[3*GRADIENT_BITS +: GRADIENT_BITS]),
    .sum_q  (pair_q[1])
  );

  reduce_pair #(.TAPS(TAPS)) u_pair_2 (
    .clk    (clk),
    .first  (gradient[4*GRADIENT_BITS +: GRADIENT_BITS]),
    .second (gradient[5*GRADIENT_BITS +: GRADIENT_BITS]),
    .sum_q  (pair_q[2])
  );

  reduce_pair #(.TAPS(TAPS)) u_pair_3 (
    .clk    (clk),
    .first  (gradient[6*GRADIENT_BITS +: GRADIENT_BITS]),
    .second (gradient[7*GRADIENT_BITS +: GRADIENT_BITS]),
    .sum_q  (pair_q[3])
  );

  // stage 12, in the channels beside tiles 2, 3 and 4, 5
  reduce_quad #(.TAPS(TAPS)) u_quad_0 (
    .clk    (clk),
    .first  (pair_q[0]),
    .second (pair_q[1]),
    .sum_q  (quad_q[0])
  );

  reduce_quad #(.TAPS(TAPS)) u_quad_1 (
    .clk    (clk),
    .first  (pair_q[2]),
    .second (pair_q[3]),
    .sum_q  (quad_q[1])
  );

  // stage 13, centre
  reduce_eight #(.TAPS(TAPS)) u_eight (
    .clk    (clk),
    .first  (quad_q[0]),
    .second (quad_q[1]),
    .sum_q  (eight_q)
  );

  // stages 0 and 1, centre
  tap_accumulators #(.TAPS(TAPS)) u_accumulators (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .adapt         (adapt),
    .step          (step),
    .sum           (eight_q),
    .tap_write     (tap_write),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .accumulator_q (accumulator_q),
    .tap_q         (tap_q)
  );

endmodule
