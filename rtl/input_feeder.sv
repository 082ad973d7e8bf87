module input_feeder #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [191:0] in_data,
  input  logic [5:0]   start_level,
  input  logic         hold,
  output logic [191:0] word_q,
  output logic [24*(TAPS-1)-1:0] prev_q,
  output logic         word_valid,
  output logic         overflow,
  output logic         underflow
);

  localparam logic [6:0] DEPTH = 7'd64;

  logic         in_valid_q;
  logic [191:0] in_data_q;
  logic [6:0]   fill;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         started;
  logic         read_valid;
  logic         go;
  logic         empty;
  logic         full;
  logic         read_enable;
  logic         write_enable;
  logic [191:0] buffer_data;
  logic         word_clk;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // start level and flow control
  assign empty = (fill == 7'd0);
  assign full = (fill == DEPTH);
  assign go = started | (fill >= {1'b0, start_level});
  assign read_enable = go & ~hold & ~empty;
  assign underflow = started & ~hold & empty;
  assign write_enable = in_valid_q & ~full;
  assign overflow = in_valid_q & full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      started <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      fill <= fill + 7'(write_enable) - 7'(read_enable);
      write_pointer <= write_pointer + 6'(write_enable);
      read_pointer <= read_pointer + 6'(read_enable);
      started <= go & ~underflow;
      read_valid <= read_enable;
      word_valid <= read_valid;
    end
  end

  // elastic buffer
  regfile_64x192 u_buffer (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (in_data_q),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (buffer_data)
  );

  // word and previous lanes
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_q <= '0;
      prev_q <= '0;
    end else begin
      word_q <= buffer_data;
      prev_q <= word_q[191 -: 24*(TAPS-1)];
    end
  end

endmodule
