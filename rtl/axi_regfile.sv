module axi_regfile #(
  parameter int TAPS = pol_tracker_config::TAPS
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  input  logic                 core_busy,
  input  logic                 scan_en,

  // address bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]           s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]           s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  input  logic [TAPS*8*18-1:0] accumulator_q,
  input  logic                 overflow,
  input  logic                 underflow,
  output logic                 adapt,
  output logic                 mode,
  output logic                 hold,
  output logic [3:0]           step,
  output logic [5:0]           start_level,
  output logic                 tap_write,
  output logic [4:0]           tap_index,
  output logic [17:0]          tap_data
);

  localparam int COUNT = TAPS * 8;
  localparam logic [31:0] IDENTITY = 32'h5054_0100 + 32'(TAPS);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STEP = 6'h02;
  localparam logic [5:0] ADDRESS_START = 6'h03;
  localparam logic [5:0] ADDRESS_STATUS = 6'h04;
  localparam logic [5:0] ADDRESS_TAP = 6'h10;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_HANDSHAKE,
    STATE_WRITE_DONE,
    STATE_WRITE_RESPONSE,
    STATE_READ_HANDSHAKE,
    STATE_READ_DATA,
    STATE_READ_RESPONSE
  } state_type;

  state_type   state;
  logic        write_accept;
  logic        read_accept;
  logic        commit;
  logic [5:0]  address_q;
  logic [17:0] data_q;
  logic        start_valid_q;
  logic        is_id;
  logic        is_control;
  logic        is_step;
  logic        is_start;
  logic        is_status;
  logic        is_tap;
  logic [5:0]  tap_offset;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  logic [17:0] tap_value;
  logic        tap_command;
  logic        clear_command;
  logic        axi_tick;

  logic        control_clk;
  logic        step_clk;
  logic        start_clk;
  logic        adapt_q;
  logic        mode_q;
  logic        hold_q;
  logic [3:0]  step_q;
  logic [5:0]  start_q;

  logic        phase_q;
  logic        phase;
  logic [1:0]  clear;
  logic [1:0]  flag_q;

  // address decode
  assign is_id = (address_q == ADDRESS_ID);
  assign is_control = (address_q == ADDRESS_CONTROL);
  assign is_step = (address_q == ADDRESS_STEP);
  assign is_start = (address_q == ADDRESS_START);
  assign is_status = (address_q == ADDRESS_STATUS);
  assign tap_offset = address_q - ADDRESS_TAP;
  assign is_tap = (address_q >= ADDRESS_TAP) && (tap_offset < 6'(COUNT));

  // slave state
  assign write_accept = (state == STATE_IDLE) & ~core_busy & s_axi_awvalid & s_axi_wvalid;
  assign read_accept = (state == STATE_IDLE) & ~core_busy & ~(s_axi_awvalid & s_axi_wvalid) & s_axi_arvalid;
  // a master reset at the pin may drop its valids after the readies rise and before the slave's own
  // reset arrives, so the write acts only if both valids are still high at the handshake edge
  assign commit = (state == STATE_WRITE_HANDSHAKE) & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= STATE_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (write_accept) begin
            state <= STATE_WRITE_HANDSHAKE;
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
          end else if (read_accept) begin
            state <= STATE_READ_HANDSHAKE;
            s_axi_arready <= 1'b1;
          end
        end
        STATE_WRITE_HANDSHAKE: begin
          state <= commit ? STATE_WRITE_DONE : STATE_IDLE;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
        end
        STATE_WRITE_DONE: begin
          state <= STATE_WRITE_RESPONSE;
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= write_response;
        end
        STATE_WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= STATE_IDLE;
            s_axi_bvalid <= 1'b0;
          end
        end
        STATE_READ_HANDSHAKE: begin
          state <= STATE_READ_DATA;
          s_axi_arready <= 1'b0;
        end
        STATE_READ_DATA: begin
          state <= STATE_READ_RESPONSE;
          s_axi_rvalid <= 1'b1;
          s_axi_rresp <= read_response;
          s_axi_rdata <= read_value;
        end
        STATE_READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= STATE_IDLE;
            s_axi_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // address and data are stable while valid is high, so they are taken when the readies
  // rise and the handshake edge needs no input path
  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      address_q <= s_axi_awaddr[7:2];
      data_q <= s_axi_wdata[17:0];
      start_valid_q <= (s_axi_wdata[31:6] == 26'd0) && (s_axi_wdata[5:0] != 6'd0);
    end else if (read_accept) begin
      address_q <= s_axi_araddr[7:2];
    end
  end

  // responses
  always_comb begin
    if (is_id) begin
      write_response = SLVERR;
    end else if (is_start) begin
      write_response = start_valid_q ? OKAY : SLVERR;
    end else if (is_control || is_step || is_status || is_tap) begin
      write_response = OKAY;
    end else begin
      write_response = DECERR;
    end
  end

  always_comb begin
    tap_value = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (tap_offset == 6'(i)) begin
        tap_value = accumulator_q[18*i +: 18];
      end
    end
  end

  always_comb begin
    read_value = '0;
    read_response = OKAY;
    if (is_id) begin
      read_value = IDENTITY;
    end else if (is_control) begin
      read_value[2:0] = {hold_q, mode_q, adapt_q};
    end else if (is_step) begin
      read_value[3:0] = step_q;
    end else if (is_start) begin
      read_value[5:0] = start_q;
    end else if (is_status) begin
      read_value[1:0] = flag_q;
    end else if (is_tap) begin
      read_value = 32'(signed'(tap_value));
    end else begin
      read_response = DECERR;
    end
  end

  // settings
  clock_gate u_control_gate (
    .clk         (axi_clk),
    .enable      ((commit & is_control) | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!axi_rst_n) begin
      adapt_q <= 1'b1;
      mode_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      adapt_q <= data_q[0];
      mode_q <= data_q[1];
      hold_q <= data_q[2];
    end
  end

  clock_gate u_step_gate (
    .clk         (axi_clk),
    .enable      ((commit & is_step) | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!axi_rst_n) begin
      step_q <= 4'd8;
    end else begin
      step_q <= data_q[3:0];
    end
  end

  clock_gate u_start_gate (
    .clk         (axi_clk),
    .enable      ((commit & is_start & start_valid_q) | ~axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!axi_rst_n) begin
      start_q <= 6'd32;
    end else begin
      start_q <= data_q[5:0];
    end
  end

  // command levels, high for the one AXI cycle after the handshake
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      tap_command <= 1'b0;
      clear_command <= 1'b0;
      axi_tick <= 1'b0;
    end else begin
      tap_command <= commit & is_tap;
      clear_command <= commit & is_status;
      axi_tick <= ~axi_tick;
    end
  end

  // core copies and phase
  always_ff @(posedge clk) begin
    phase_q <= axi_tick;
    adapt <= adapt_q;
    mode <= mode_q;
    hold <= hold_q;
    step <= step_q;
    start_level <= start_q;
  end

  assign phase = phase_q ^ axi_tick;
  assign tap_write = tap_command & phase;
  assign tap_index = tap_offset[4:0];
  assign tap_data = data_q;
  assign clear = data_q[1:0] & {2{clear_command & phase}};

  // status flags, core domain
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flag_q <= 2'b00;
    end else begin
      flag_q <= {underflow, overflow} | (flag_q & ~clear);
    end
  end

endmodule
