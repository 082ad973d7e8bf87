module regfile_64x192 (
  input  logic         clk,
  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [191:0] write_data,
  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [191:0] read_data
);

  fakeregfile_64x64 u_bank_0 (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[63:0])
  );

  fakeregfile_64x64 u_bank_1 (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[127:64])
  );

  fakeregfile_64x64 u_bank_2 (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data[191:128]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data[191:128])
  );

endmodule
