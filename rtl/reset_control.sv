module reset_control #(
  parameter int TILES = 8
) (
  input  logic             clk,
  input  logic             axi_clk,
  input  logic             rst_n,
  input  logic             axi_rst_n,
  output logic             core_rst_n,
  output logic             core_busy,
  output logic [TILES-1:0] tile_rst_n,
  output logic             axi_rst_n_sync
);

  logic       core_early_n;
  logic [2:1] core_lag_n;

  // pin resets
  sync_2ff u_core_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_early_n)
  );

  sync_2ff u_axi_sync (
    .clk      (axi_clk),
    .async_in (axi_rst_n),
    .sync_out (axi_rst_n_sync)
  );

  // late core reset and tile copies
  always_ff @(posedge clk) begin
    core_lag_n[1] <= core_early_n;
    core_lag_n[2] <= core_lag_n[1];
    core_rst_n <= core_lag_n[2];
    tile_rst_n <= {TILES{core_rst_n}};
  end

  // sampled by the slave at axi_clk edges over a timed path. the three lag stages let a
  // tap write whose ready rose just before the slave saw the early reset act before the
  // core reset does.
  assign core_busy = ~core_early_n | ~core_rst_n;

endmodule
