module reduce_pair #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                  clk,
  input  logic [TAPS*8*12-1:0]  first,
  input  logic [TAPS*8*12-1:0]  second,
  output logic [TAPS*8*13-1:0]  sum_q
);

  localparam int COUNT = TAPS * 8;

  for (genvar i = 0; i < COUNT; i++) begin : g_component
    logic signed [11:0] first_value;
    logic signed [11:0] second_value;
    logic signed [12:0] sum;

    assign first_value = first[12*i +: 12];
    assign second_value = second[12*i +: 12];
    assign sum = 13'(first_value) + 13'(second_value);

    always_ff @(posedge clk) begin
      sum_q[13*i +: 13] <= sum;
    end
  end

endmodule
