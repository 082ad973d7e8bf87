module pol_tracker #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  // every write is whole-word, so the strobes are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  // chains 16 to 19 of the centre are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,

  input  logic         in_valid,
  input  logic [191:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  localparam int TILES = 8;
  localparam int WINDOW_BITS = 24 * TAPS;
  localparam int PREVIOUS_BITS = 24 * (TAPS - 1);
  localparam int GRADIENT_BITS = TAPS * 8 * 12;

  logic                          core_rst_n;
  logic                          core_busy;
  logic [TILES-1:0]              tile_rst_n;
  logic                          axi_rst_n_sync;

  logic                          adapt;
  logic                          mode;
  logic                          hold;
  logic [3:0]                    step;
  logic [5:0]                    start_level;
  logic                          tap_write;
  logic [4:0]                    tap_index;
  logic [17:0]                   tap_data;
  logic                          overflow;
  logic                          underflow;

  logic [191:0]                  word_q;
  logic [PREVIOUS_BITS-1:0]      prev_q;
  logic                          word_valid;
  logic [191:0]                  dq;
  logic [PREVIOUS_BITS-1:0]      dprev;
  logic [5:2]                    valid_q;

  logic [TAPS*8*8-1:0]           tap_q;
  logic [TAPS*8*18-1:0]          accumulator_q;
  logic [TILES*GRADIENT_BITS-1:0] gradient;

  logic [192+PREVIOUS_BITS-1:0]  symbol_lanes;
  logic [192+PREVIOUS_BITS-1:0]  delayed_lanes;
  logic [WINDOW_BITS-1:0]        symbol_window [TILES];
  logic [WINDOW_BITS-1:0]        delayed_window [TILES];
  logic [3:0]                    tile_scan_in [TILES];
  logic [3:0]                    tile_scan_out [TILES];

  // resets
  reset_control #(.TILES(TILES)) u_reset_control (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .core_busy      (core_busy),
    .tile_rst_n     (tile_rst_n),
    .axi_rst_n_sync (axi_rst_n_sync)
  );

  // register file
  axi_regfile #(.TAPS(TAPS)) u_axi_regfile (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n_sync),
    .core_busy     (core_busy),
    .scan_en       (scan_en),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .accumulator_q (accumulator_q),
    .overflow      (overflow),
    .underflow     (underflow),
    .adapt         (adapt),
    .mode          (mode),
    .hold          (hold),
    .step          (step),
    .start_level   (start_level),
    .tap_write     (tap_write),
    .tap_index     (tap_index),
    .tap_data      (tap_data)
  );

  // symbol path
  input_feeder #(.TAPS(TAPS)) u_input_feeder (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .start_level (start_level),
    .hold        (hold),
    .word_q      (word_q),
    .prev_q      (prev_q),
    .word_valid  (word_valid),
    .overflow    (overflow),
    .underflow   (underflow)
  );

  delay_line #(.TAPS(TAPS)) u_delay_line (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .word_q (word_q),
    .dq     (dq),
    .dprev  (dprev)
  );

  // output valid, stages 2 to 5
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[4:2], word_valid};
    end
  end

  assign out_valid = valid_q[5];

  // lane windows are plain wires from the word registers, with no copy per tile.
  // the last lanes of the previous word sit below lane 0.
  assign symbol_lanes = {word_q, prev_q};
  assign delayed_lanes = {dq, dprev};

  for (genvar lane = 0; lane < TILES; lane++) begin : g_window
    for (genvar k = 0; k < TAPS; k++) begin : g_tap
      assign symbol_window[lane][24*k +: 24] = symbol_lanes[24*(lane - k + TAPS - 1) +: 24];
      assign delayed_window[lane][24*k +: 24] = delayed_lanes[24*(lane - k + TAPS - 1) +: 24];
    end
  end

  // scan chains through each tile pair
  for (genvar pair = 0; pair < TILES / 2; pair++) begin : g_scan
    assign tile_scan_in[2*pair] = scan_in[4*pair +: 4];
    assign tile_scan_in[2*pair + 1] = tile_scan_out[2*pair];
    assign scan_out[4*pair +: 4] = tile_scan_out[2*pair + 1];
  end

  assign scan_out[19:16] = 4'b0000;

  // tiles, lane l in u_tile_l
  lane_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[0]),
    .scan_out  (tile_scan_out[0]),
    .tap_in    (tap_q),
    .sym_valid (word_valid),
    .sym_in    (symbol_window[0]),
    .dly_in    (delayed_window[0]),
    .cfg_mode  (mode),
    .grad_out  (gradient[0*GRADIENT_BITS +: GRADIENT_BITS]),
    .out_data  (out_data[31:0])
  );

  lane_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[1]),
    .scan_out  (tile_scan_out[1]),
    .tap_in    (tap_q),
    .sym_valid (word_valid),
    .sym_in    (symbol_window[1]),
    .dly_in    (delayed_window[1]),
    .cfg_mode  (mode),
    .grad_out  (gradient[1*GRADIENT_BITS +: GRADIENT_BITS]),
    .out_data  (out_data[63:32])
  );

  lane_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[2]),
    .scan_out  (tile_scan_out[2]),
    .tap_in    (tap_q),
    .sym_valid (word_valid),
    .sym_in    (symbol_window[2]),
    .dly_in    (delayed_window[2]),
    .cfg_mode  (mode),
    .grad_out  (gradient[2*GRADIENT_BITS +: GRADIENT_BITS]),
    .out_data  (out_data[95:64])
  );

  lane_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[3]),
    .scan_out  (tile_scan_out[3]),
    .tap_in    (tap_q),
    .sym_valid (word_valid),
    .sym_in    (symbol_window[3]),
    .dly_in    (delayed_window[3]),
    .cfg_mode  (mode),
    .grad_out  (gradient[3*GRADIENT_BITS +: GRADIENT_BITS]),
    .out_data  (out_data[127:96])
  );

  lane_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n[4]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[4]),
    .scan_out  (tile_scan_out[4]),
    .tap_in    (tap_q),
    .sym_valid (word_valid),
    .sym_in    (symbol_window[4]),
    .dly_in    (delayed_window[4]),
    .cfg_mode  (mode),
    .grad_out  (gradient[4*GRADIENT_BITS +: GRADIENT_BITS]),
    .out_data  (out_data[159:128])
  );

  lane_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n[5]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[5]),
    .scan_out  (tile_scan_out[5]),
    .tap_in    (tap_q),
    .sym_valid (word_valid),
    .sym_in    (symbol_window[5]),
    .dly_in    (delayed_window[5]),
    .cfg_mode  (mode),
    .grad_out  (gradient[5*GRADIENT_BITS +: GRADIENT_BITS]),
    .out_data  (out_data[191:160])
  );

  lane_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n[6]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[6]),
    .scan_out  (tile_scan_out[6]),
    .tap_in    (tap_q),
    .sym_valid (word_valid),
    .sym_in    (symbol_window[6]),
    .dly_in    (delayed_window[6]),
    .cfg_mode  (mode),
    .grad_out  (gradient[6*GRADIENT_BITS +: GRADIENT_BITS]),
    .out_data  (out_data[223:192])
  );

  lane_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n[7]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan_in[7]),
    .scan_out  (tile_scan_out[7]),
    .tap_in    (tap_q),
    .sym_valid (word_valid),
    .sym_in    (symbol_window[7]),
    .dly_in    (delayed_window[7]),
    .cfg_mode  (mode),
    .grad_out  (gradient[7*GRADIENT_BITS +: GRADIENT_BITS]),
    .out_data  (out_data[255:224])
  );

  // tap reduction and accumulators
  gradient_reduce #(.TAPS(TAPS)) u_gradient_reduce (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .gradient      (gradient),
    .adapt         (adapt),
    .step          (step),
    .tap_write     (tap_write),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .accumulator_q (accumulator_q),
    .tap_q         (tap_q)
  );

  // checks
  // the pin resets are in every disable so that the checks hold from a random start state,
  // before the synchronizers have filled
  logic tap_handshake;

  assign tap_handshake = s_axi_awvalid & s_axi_awready & s_axi_wvalid & (s_axi_awaddr >= 8'h40)
                         & (s_axi_awaddr < 8'(8'h40 + 4 * TAPS * 8));

  delayed_window_aligned: assert property (
    @(posedge clk) disable iff (!rst_n || !core_rst_n)
    $past(word_valid, 6) |-> ({dq, dprev} == $past({word_q, prev_q}, 6))
  ) else $error("delayed window differs from the feeder window of the same word");

  // handshakes happen at axi_clk edges, seen here as the second core cycle of a ready
  tap_write_acts: assert property (
    @(posedge clk) disable iff (!axi_rst_n || !axi_rst_n_sync)
    (tap_handshake && $past(s_axi_awready)) |=> tap_write
  ) else $error("tap write handshake did not act in the next core cycle");

  tap_write_from_handshake: assert property (
    @(posedge clk) disable iff (!axi_rst_n || !axi_rst_n_sync)
    tap_write |-> $past(tap_handshake && $past(s_axi_awready))
  ) else $error("tap write acted without a handshake in the core cycle before");

  tap_write_once: assert property (
    @(posedge clk) disable iff (!axi_rst_n || !axi_rst_n_sync)
    tap_write |=> !tap_write
  ) else $error("tap write acted in two core cycles");

  ready_only_when_free: assert property (
    @(posedge axi_clk) disable iff (!axi_rst_n || !axi_rst_n_sync)
    $rose(s_axi_awready | s_axi_arready) |-> $past(!core_busy)
  ) else $error("ready raised while the core was busy");

  write_valid_held: assert property (
    @(posedge axi_clk) disable iff (!axi_rst_n || !axi_rst_n_sync)
    s_axi_awready |-> (s_axi_awvalid && s_axi_wvalid)
  ) else $error("awvalid or wvalid dropped before the handshake");

  read_valid_held: assert property (
    @(posedge axi_clk) disable iff (!axi_rst_n || !axi_rst_n_sync)
    s_axi_arready |-> s_axi_arvalid
  ) else $error("arvalid dropped before the handshake");

endmodule
