module delay_line #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] word_q,
  output logic [191:0] dq,
  output logic [24*(TAPS-1)-1:0] dprev
);

  // four entries behind the write, plus the macro output register and dq, return a word
  // six cycles after it was in word_q
  localparam logic [5:0] READ_OFFSET = 6'd4;

  logic [5:0]   pointer;
  logic [191:0] delayed_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 6'd0;
    end else begin
      pointer <= pointer + 6'd1;
    end
  end

  // written every cycle, reset included
  regfile_64x192 u_delay (
    .clk           (clk),
    .write_enable  (1'b1),
    .write_address (pointer),
    .write_data    (word_q),
    .read_enable   (1'b1),
    .read_address  (pointer - READ_OFFSET),
    .read_data     (delayed_data)
  );

  always_ff @(posedge clk) begin
    dq <= delayed_data;
    dprev <= dq[191 -: 24*(TAPS-1)];
  end

endmodule
