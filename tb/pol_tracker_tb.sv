`timescale 1ns/1ps

module pol_tracker_tb;

  localparam int MAX_CYCLES = 5000;
  localparam int MAX_TRANSACTIONS = 512;
  localparam int MAX_REPORTED = 8;
  localparam int MAX_PRINTED_FAILURES = 20;
  localparam int MAX_SPANS = 16;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;

  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = 4'hf;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;

  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  logic         in_valid = 1'b0;
  logic [191:0] in_data = '0;
  logic         out_valid;
  logic [255:0] out_data;

  pol_tracker dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_data      (out_data)
  );

  // case files
  string        test_name;
  real          period_ns = 0.8889;
  int           cycles;
  int           transaction_count;
  int           probe_line;
  int           window_first;
  int           window_last;
  logic [31:0]  case_config [0:4];
  logic [199:0] stimulus [0:MAX_CYCLES-1];
  logic [259:0] expected [0:MAX_CYCLES-1];
  logic [159:0] transactions [0:MAX_TRANSACTIONS-1];

  int           cycle = -1;
  int           failures = 0;
  int           mismatches = 0;
  int           first_mismatch = -1;
  int           judged_cycles = 0;
  int           span_first [0:MAX_SPANS-1];
  int           span_last [0:MAX_SPANS-1];
  int           span_count = 0;
  logic         spans_dropped = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_PRINTED_FAILURES) begin
      if (cycle < 0) begin
        $display("ERROR: %s", message);
      end else begin
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  function automatic int count_lines(string path);
    int    fd;
    int    count;
    string line;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 0 && line[0] != "\n" && line[0] != "\r") begin
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit check_length(string path, int want);
    int found;

    found = count_lines(path);
    if (found < 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    if (found != want) begin
      fail($sformatf("%s has %0d lines, %0d expected", path, found, want));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_case();
    string base;

    base = {"tests/cases/", test_name};
    if (!check_length({base, ".cfg.hex"}, 5)) begin
      return;
    end
    $readmemh({base, ".cfg.hex"}, case_config);
    cycles = int'(case_config[0]);
    transaction_count = int'(case_config[1]);
    probe_line = int'(case_config[2]);
    window_first = int'(case_config[3]);
    window_last = int'(case_config[4]);

    if (cycles < 1 || cycles > MAX_CYCLES) begin
      fail($sformatf("case has %0d cycles, the bench holds 1 to %0d", cycles, MAX_CYCLES));
      return;
    end
    if (transaction_count < 0 || transaction_count > MAX_TRANSACTIONS) begin
      fail($sformatf("case has %0d transactions, the bench holds at most %0d",
                     transaction_count, MAX_TRANSACTIONS));
      return;
    end
    if (probe_line < 0 || probe_line >= cycles) begin
      fail($sformatf("loop-probe line %0d outside the case", probe_line));
    end
    if (window_last != 0 && (window_first > window_last || window_last >= cycles)) begin
      fail($sformatf("throughput window %0d..%0d outside the case", window_first, window_last));
    end
    if (test_name == "workload" && (probe_line == 0 || window_last == 0)) begin
      fail("the workload case must give a loop probe and a throughput window");
    end

    if (!check_length({base, ".stim.hex"}, cycles)) begin
      return;
    end
    if (!check_length({base, ".exp.hex"}, cycles)) begin
      return;
    end
    if (!check_length({base, ".axi.hex"}, transaction_count)) begin
      return;
    end
    $readmemh({base, ".stim.hex"}, stimulus, 0, cycles - 1);
    $readmemh({base, ".exp.hex"}, expected, 0, cycles - 1);
    if (transaction_count > 0) begin
      $readmemh({base, ".axi.hex"}, transactions, 0, transaction_count - 1);
    end

    // unused bits catch lines of the wrong length
    for (int line = 0; line < cycles; line++) begin
      if (stimulus[line][199:195] !== 5'd0) begin
        fail($sformatf("stimulus line %0d is malformed", line));
      end
      if (expected[line][259:257] !== 3'd0) begin
        fail($sformatf("expected line %0d is malformed", line));
      end
    end
    for (int index = 0; index < transaction_count; index++) begin
      if (transactions[index][159:145] !== 15'd0 || transactions[index][0] !== 1'b0) begin
        fail($sformatf("transaction %0d is malformed or starts on an odd cycle", index));
      end
    end
  endtask

  // clocks
  task automatic run_clocks();
    int  period_ps;
    int  high_ps;
    real high_ns;
    real low_ns;

    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    high_ns = high_ps / 1000.0;
    low_ns = (period_ps - high_ps) / 1000.0;
    forever begin
      #(low_ns);
      cycle++;
      clk = 1'b1;
      axi_clk = (cycle % 2 == 0);
      #(high_ns);
      clk = 1'b0;
    end
  endtask

  // reset synchronizers as seen from the pins
  logic core_first = 1'b1;
  logic core_early = 1'b1;
  logic core_lag_1 = 1'b1;
  logic core_lag_2 = 1'b1;
  logic core_late = 1'b1;
  logic tile_reset_n = 1'b1;
  logic axi_first = 1'b1;
  logic axi_synced = 1'b1;
  logic outputs_known = 1'b0;
  logic axi_known = 1'b0;
  logic ready_allowed = 1'b0;
  logic slave_reset = 1'b0;

  always @(posedge clk) begin
    if (!tile_reset_n) begin
      outputs_known = 1'b1;
    end
    if (cycle % 2 == 0) begin
      if (!axi_synced) begin
        axi_known = 1'b1;
      end
      ready_allowed = axi_synced && core_early && core_late;
      slave_reset = !axi_synced;
      axi_synced = axi_first;
      axi_first = axi_rst_n;
    end
    tile_reset_n = core_late;
    core_late = core_lag_2;
    core_lag_2 = core_lag_1;
    core_lag_1 = core_early;
    core_early = core_first;
    core_first = rst_n;
  end

  // output comparison
  task automatic check_outputs(int c);
    logic [256:0] want;

    if (!outputs_known) begin
      return;
    end
    want = expected[c][256:0];
    judged_cycles++;
    if (out_valid === want[256] && out_data === want[255:0]) begin
      return;
    end
    mismatches++;
    if (first_mismatch < 0) begin
      first_mismatch = c;
    end
    if (span_count > 0 && span_last[span_count - 1] == c - 1) begin
      span_last[span_count - 1] = c;
    end else if (span_count < MAX_SPANS) begin
      span_first[span_count] = c;
      span_last[span_count] = c;
      span_count++;
    end else begin
      spans_dropped = 1'b1;
    end
    if (mismatches <= MAX_REPORTED) begin
      $display("MISMATCH cycle %0d: out_valid %b, expected %b", c, out_valid, want[256]);
      for (int lane = 0; lane < 8; lane++) begin
        if (out_data[32*lane +: 32] !== want[32*lane +: 32]) begin
          $display("  lane %0d: out_data %h, expected %h", lane, out_data[32*lane +: 32],
                   want[32*lane +: 32]);
        end
      end
    end
  endtask

  // word order, loop probe and throughput
  logic [191:0] accepted_words [0:MAX_CYCLES-1];
  int           input_count = 0;
  int           output_count = 0;
  logic         line_valid_before = 1'b0;
  logic         core_running_before = 1'b0;
  int           probe_ordinal = -1;
  int           probe_output_cycle = -1;
  int           output_before_probe = -1;
  int           loop_cycles = -1;
  int           window_outputs = 0;
  logic [255:0] last_output;
  int           last_output_cycle = -1;

  function automatic logic [71:0] lane_window(int ordinal, int lane);
    logic [239:0] extended;

    extended[239:48] = accepted_words[ordinal];
    extended[47:0] = (ordinal > 0) ? accepted_words[ordinal - 1][191:144] : 48'd0;
    return extended[24*lane +: 72];
  endfunction

  task automatic observe_output(int c);
    if (output_count >= input_count) begin
      fail($sformatf("output word %0d without an accepted input word", output_count));
      return;
    end

    if (output_count == probe_ordinal) begin
      probe_output_cycle = c;
      output_before_probe = last_output_cycle;
    end else if (probe_output_cycle >= 0 && loop_cycles < 0 && output_count > probe_ordinal) begin
      // a lane whose window repeats can only change through new taps
      for (int lane = 0; lane < 8; lane++) begin
        if (lane_window(output_count, lane) == lane_window(output_count - 1, lane) &&
            out_data[32*lane +: 32] != last_output[32*lane +: 32]) begin
          loop_cycles = c - probe_output_cycle;
        end
      end
    end

    last_output = out_data;
    last_output_cycle = c;
    output_count++;
  endtask

  task automatic track_words(int c);
    // line c-1 reaches the buffer when the core is out of reset in cycles c-1 and c
    if (c > 0) begin
      if (line_valid_before && core_running_before && core_late === 1'b1) begin
        accepted_words[input_count] = stimulus[c-1][191:0];
        if (c - 1 == probe_line) begin
          probe_ordinal = input_count;
        end
        input_count++;
      end else if (probe_line != 0 && c - 1 == probe_line) begin
        fail("the loop-probe line carries no accepted word");
      end
    end

    if (outputs_known && out_valid === 1'b1) begin
      if (window_last != 0 && c >= window_first && c <= window_last) begin
        window_outputs++;
      end
      observe_output(c);
    end

    if (core_late !== 1'b1) begin
      input_count = 0;
      output_count = 0;
      last_output_cycle = -1;
    end
    core_running_before = (core_late === 1'b1);
  endtask

  // AXI4-Lite master
  typedef enum int {TXN_IDLE, TXN_ADDRESS, TXN_RESPONSE} txn_state_t;

  txn_state_t   txn_state = TXN_IDLE;
  int           txn_index = 0;
  int           abandoned_count = 0;
  logic [159:0] txn;
  logic         txn_write;
  int           aw_edge;
  int           w_edge;
  int           ar_edge;
  int           issue_cycle;
  int           handshake_edge;
  int           ready_delay = 0;
  logic         response_seen = 1'b0;
  logic         ignore_responses = 1'b0;
  logic         aw_next = 1'b0;
  logic         w_next = 1'b0;
  logic         ar_next = 1'b0;
  logic [2:0]   readies_before = 3'b000;
  logic [40:0]  axi_outputs_early;

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_bresp,
            s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  task automatic issue_transaction(int c);
    txn = transactions[txn_index];
    if (c < int'(txn[31:0])) begin
      return;
    end
    txn_write = txn[32];
    aw_edge = -1;
    w_edge = -1;
    ar_edge = -1;
    if (txn_write) begin
      s_axi_awaddr = txn[40:33];
      s_axi_wdata = txn[72:41];
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = txn[40:33];
      s_axi_arvalid = 1'b1;
    end
    // a response can be made to wait for its ready
    ready_delay = int'(txn[144:141]);
    if (ready_delay > 0) begin
      s_axi_bready = !txn_write;
      s_axi_rready = txn_write;
    end
    response_seen = 1'b0;
    issue_cycle = c;
    txn_state = TXN_ADDRESS;
  endtask

  task automatic finish_transaction();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    txn_state = TXN_IDLE;
    txn_index++;
  endtask

  task automatic check_not_cut();
    if (txn[139]) begin
      fail($sformatf("%s: response given, expected the AXI reset to cut the transfer", txn_name()));
    end
  endtask

  function automatic string txn_name();
    string kind;

    kind = "read";
    if (txn[32]) begin
      kind = "write";
    end
    return $sformatf("transaction %0d (%s 0x%02h)", txn_index, kind, txn[40:33]);
  endfunction

  // a master reset at the pin takes nothing at the edge after the pin falls
  function automatic logic pin_reset_now(int c);
    return txn[140] && !stimulus[c][194];
  endfunction

  task automatic check_handshake(int edge_number);
    if (edge_number != int'(txn[138:107])) begin
      fail($sformatf("%s: handshake at core edge %0d, expected %0d", txn_name(), edge_number,
                     int'(txn[138:107])));
    end
  endtask

  // odd cycles end at an AXI edge, so the handshakes of that edge are known here
  task automatic sample_axi(int c);
    logic [2:0] readies;
    logic       response;

    aw_next = s_axi_awvalid && s_axi_awready === 1'b1;
    w_next = s_axi_wvalid && s_axi_wready === 1'b1;
    ar_next = s_axi_arvalid && s_axi_arready === 1'b1;
    if (!axi_known) begin
      return;
    end

    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("AXI ready or valid output is unknown");
    end
    if (axi_outputs() !== axi_outputs_early) begin
      fail("AXI outputs changed between AXI edges");
    end

    // a ready raised at the last AXI edge needs the slave and the core out of reset
    readies = {s_axi_awready, s_axi_wready, s_axi_arready};
    if (!ready_allowed && (readies & ~readies_before) != 3'b000) begin
      fail($sformatf("ready raised at core edge %0d while a reset is active (aw, w, ar: %b)", c - 1,
                     readies));
    end
    readies_before = readies;

    // an idle slave answers valids seen at an allowed edge with its readies at that edge
    if (txn_state == TXN_ADDRESS && ready_allowed && issue_cycle + 2 <= c - 1) begin
      if (txn_write ? readies[2:1] !== 2'b11 : readies[0] !== 1'b1) begin
        fail($sformatf("%s: no ready at core edge %0d, the first allowed edge", txn_name(), c - 1));
      end
    end

    // a master in reset at the pin ignores what the slave still drives
    if (ignore_responses) begin
      return;
    end

    // responses come exactly one AXI cycle after the handshake and stay until their ready
    if (txn_state == TXN_RESPONSE) begin
      response = txn_write ? s_axi_bvalid : s_axi_rvalid;
      if (c - 1 < handshake_edge + 2 && response === 1'b1) begin
        fail($sformatf("%s: response at core edge %0d, handshake at %0d", txn_name(), c - 1,
                       handshake_edge));
      end else if (c - 1 == handshake_edge + 2 && response !== 1'b1) begin
        fail($sformatf("%s: no response at core edge %0d", txn_name(), c - 1));
      end else if (response_seen && response !== 1'b1) begin
        fail($sformatf("%s: response withdrawn at core edge %0d before its ready", txn_name(), c - 1));
      end
      response_seen = (response === 1'b1);
    end

    if (s_axi_bvalid === 1'b1) begin
      if (txn_state == TXN_RESPONSE && txn_write) begin
        if (s_axi_bready && !pin_reset_now(c)) begin
          check_not_cut();
          if (s_axi_bresp !== txn[74:73]) begin
            fail($sformatf("%s: bresp %b, expected %b", txn_name(), s_axi_bresp, txn[74:73]));
          end
          finish_transaction();
        end
      end else begin
        fail("write response without a request");
      end
    end

    if (s_axi_rvalid === 1'b1) begin
      if (txn_state == TXN_RESPONSE && !txn_write) begin
        if (s_axi_rready && !pin_reset_now(c)) begin
          check_not_cut();
          if (s_axi_rresp !== txn[74:73]) begin
            fail($sformatf("%s: rresp %b, expected %b", txn_name(), s_axi_rresp, txn[74:73]));
          end
          if (s_axi_rdata !== txn[106:75]) begin
            fail($sformatf("%s: rdata %h, expected %h", txn_name(), s_axi_rdata, txn[106:75]));
          end
          finish_transaction();
        end
      end else begin
        fail("read response without a request");
      end
    end
  endtask

  // even cycles start at an AXI edge
  task automatic update_axi(int c);
    axi_outputs_early = axi_outputs();

    if (aw_next) begin
      aw_edge = c;
      s_axi_awvalid = 1'b0;
    end
    if (w_next) begin
      w_edge = c;
      s_axi_wvalid = 1'b0;
    end
    if (ar_next) begin
      ar_edge = c;
      s_axi_arvalid = 1'b0;
    end

    if (txn_state == TXN_ADDRESS) begin
      if (txn_write && aw_edge >= 0 && w_edge >= 0) begin
        if (aw_edge != w_edge) begin
          fail($sformatf("%s: AW handshake at core edge %0d, W at %0d", txn_name(), aw_edge, w_edge));
        end
        check_handshake(aw_edge);
        handshake_edge = aw_edge;
        txn_state = TXN_RESPONSE;
      end else if (!txn_write && ar_edge >= 0) begin
        check_handshake(ar_edge);
        handshake_edge = ar_edge;
        txn_state = TXN_RESPONSE;
      end
    end

    if (txn_state == TXN_RESPONSE && ready_delay > 0 && c == handshake_edge + 2 + 2 * ready_delay) begin
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end

    // the master takes its reset at the slave's edge: a transfer past its readies is abandoned
    // with no response, while one still waiting for its readies keeps its valids and is served
    // after the reset
    if (slave_reset && txn_state == TXN_RESPONSE) begin
      if (!txn[139]) begin
        fail($sformatf("%s: cut by the AXI reset at core edge %0d, a response was expected", txn_name(), c));
      end
      abandoned_count++;
      finish_transaction();
    end

    if (txn_state == TXN_IDLE && txn_index < transaction_count) begin
      issue_transaction(c);
    end
  endtask

  task automatic drive_stimulus(int c);
    in_data = stimulus[c][191:0];
    in_valid = stimulus[c][192];
    rst_n = stimulus[c][193];
    axi_rst_n = stimulus[c][194];
    line_valid_before = stimulus[c][192];

    // a master reset at the pin drops its valids and its transfer as the pin falls
    if (!axi_rst_n && txn_state != TXN_IDLE && txn[140]) begin
      if (!txn[139]) begin
        fail($sformatf("%s: dropped by the master's reset in cycle %0d, a response was expected", txn_name(),
                       c));
      end else if (txn_state == TXN_ADDRESS && txn[138:107] != 32'd0) begin
        fail($sformatf("%s: dropped by the master's reset in cycle %0d, a handshake was expected at %0d",
                       txn_name(), c, int'(txn[138:107])));
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      aw_next = 1'b0;
      w_next = 1'b0;
      ar_next = 1'b0;
      ignore_responses = 1'b1;
      abandoned_count++;
      finish_transaction();
    end
    if (axi_rst_n) begin
      ignore_responses = 1'b0;
    end
  endtask

  // end of run
  task automatic finish_run();
    if (failures == 0 && mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "pol_tracker_tb: test %s failed", test_name);
    end
  endtask

  task automatic final_checks();
    real   symbols_per_clock;
    string spans;

    if (!outputs_known || judged_cycles == 0) begin
      fail("the core reset never reached the outputs, so nothing was compared");
    end
    $display("compared %0d cycles, %0d mismatching%s, %0d of %0d transactions finished, %0d of them cut",
             judged_cycles, mismatches, first_mismatch < 0 ? "" : $sformatf(" from cycle %0d", first_mismatch),
             txn_index, transaction_count, abandoned_count);
    if (span_count > 0) begin
      spans = "";
      for (int span = 0; span < span_count; span++) begin
        spans = {spans, $sformatf(" %0d-%0d", span_first[span], span_last[span])};
      end
      if (spans_dropped) begin
        spans = {spans, " and later"};
      end
      $display("mismatching cycles:%s", spans);
    end
    if (txn_index < transaction_count) begin
      txn = transactions[txn_index];
      if (txn_state == TXN_IDLE) begin
        fail($sformatf("%s was never issued", txn_name()));
      end else begin
        fail($sformatf("%s got no response", txn_name()));
      end
    end

    if (probe_line != 0) begin
      if (probe_output_cycle < 0) begin
        fail("the loop-probe word never reached the outputs");
      end else if (loop_cycles < 0) begin
        fail("no output changed after the loop-probe word");
      end else if (output_before_probe >= 0 && probe_output_cycle - output_before_probe < loop_cycles) begin
        fail("the loop probe does not follow a long enough idle time");
      end else if (mismatches == 0 || first_mismatch > probe_output_cycle + loop_cycles) begin
        $display("FIGURE tap_loop_cycles %0d", loop_cycles);
      end
    end

    if (window_last != 0) begin
      symbols_per_clock = 8.0 * window_outputs / (window_last - window_first + 1);
      $display("FIGURE symbols_per_clock %0.3f", symbols_per_clock);
    end
  endtask

  initial begin : watchdog
    wait (cycles > 0);
    #((cycles + 200) * period_ns);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    cycles = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
      finish_run();
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) begin
      fail("the clock period must be positive");
      finish_run();
    end
    load_case();
    if (failures != 0) begin
      finish_run();
    end
    $display("test %s: %0d cycles, %0d transactions, clk period %0.4f ns", test_name, cycles,
             transaction_count, period_ns);

    fork
      run_clocks();
    join_none

    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (cycle != c) begin
        fail($sformatf("falling edge in cycle %0d, expected %0d", cycle, c));
      end
      check_outputs(c);
      track_words(c);
      if (c % 2 == 1) begin
        sample_axi(c);
      end else begin
        update_axi(c);
      end
      drive_stimulus(c);
    end

    final_checks();
    finish_run();
  end

endmodule
