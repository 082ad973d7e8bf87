module reduce_quad #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                  clk,
  input  logic [TAPS*8*13-1:0]  first,
  input  logic [TAPS*8*13-1:0]  second,
  output logic [TAPS*8*14-1:0]  sum_q
);

  localparam int COUNT = TAPS * 8;

  for (genvar i = 0; i < COUNT; i++) begin : g_component
    logic signed [12:0] first_value;
    logic signed [12:0] second_value;
    logic signed [13:0] sum;

    assign first_value = first[13*i +: 13];
    assign second_value = second[13*i +: 13];
    assign sum = 14'(first_value) + 14'(second_value);

    always_ff @(posedge clk) begin
      sum_q[14*i +: 14] <= sum;
    end
  end

endmodule
