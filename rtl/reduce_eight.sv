module reduce_eight #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                  clk,
  input  logic [TAPS*8*14-1:0]  first,
  input  logic [TAPS*8*14-1:0]  second,
  output logic [TAPS*8*15-1:0]  sum_q
);

  localparam int COUNT = TAPS * 8;

  for (genvar i = 0; i < COUNT; i++) begin : g_component
    logic signed [13:0] first_value;
    logic signed [13:0] second_value;
    logic signed [14:0] sum;

    assign first_value = first[14*i +: 14];
    assign second_value = second[14*i +: 14];
    assign sum = 15'(first_value) + 15'(second_value);

    always_ff @(posedge clk) begin
      sum_q[15*i +: 15] <= sum;
    end
  end

endmodule
