module error_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_mode,
  input  logic [31:0]          out_data,
  input  logic                 out_valid,
  output logic [3:0][1:0][7:0] error_out,
  output logic                 error_valid
);

  // mode 0 rail radius and mode 1 ring decision
  localparam logic [14:0] RAIL_RADIUS = 15'd9472;

  function automatic logic [14:0] ring_radius(input logic [15:0] magnitude);
    if (magnitude >= 16'd22016) begin
      ring_radius = 15'd25088;
    end else if (magnitude >= 16'd16896) begin
      ring_radius = 15'd18944;
    end else if (magnitude >= 16'd13824) begin
      ring_radius = 15'd14848;
    end else if (magnitude >= 16'd10752) begin
      ring_radius = 15'd12800;
    end else if (magnitude >= 16'd7680) begin
      ring_radius = 15'd8704;
    end else if (magnitude >= 16'd5632) begin
      ring_radius = 15'd6656;
    end else if (magnitude >= 16'd3584) begin
      ring_radius = 15'd4608;
    end else if (magnitude >= 16'd1536) begin
      ring_radius = 15'd2560;
    end else begin
      ring_radius = 15'd512;
    end
  endfunction

  logic mode_q;

  always_ff @(posedge clk) begin
    mode_q <= cfg_mode;
  end

  // stage 6: squares
  logic [3:0][7:0]  stage6_output_q;
  logic [3:0][14:0] square_next;
  logic [3:0][14:0] square_q;
  logic             square_valid_q;

  for (genvar component = 0; component < 4; component++) begin : g_square
    logic signed [7:0] value;
    logic [14:0]       square;

    assign value = out_data[8*component +: 8];
    assign square = value * value;
    assign square_next[component] = square;
  end

  always_ff @(posedge clk) begin
    stage6_output_q <= out_data;
    square_q <= square_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid_q <= 1'b0;
    end else begin
      square_valid_q <= out_valid;
    end
  end

  // stage 7: radius distance
  logic [3:0][7:0]  stage7_output_q;
  logic [3:0][14:0] distance_next;
  logic [3:0][14:0] distance_q;
  logic             distance_valid_q;

  for (genvar pol = 0; pol < 2; pol++) begin : g_distance
    logic [15:0] magnitude;
    logic [14:0] ring_distance;
    logic [14:0] rail_distance_re;
    logic [14:0] rail_distance_im;

    assign magnitude = {1'b0, square_q[2*pol]} + {1'b0, square_q[2*pol+1]};
    // every distance fits 15 bits, so the carry out of bit 14 is not needed
    assign ring_distance = magnitude[14:0] - ring_radius(magnitude);
    assign rail_distance_re = square_q[2*pol] - RAIL_RADIUS;
    assign rail_distance_im = square_q[2*pol+1] - RAIL_RADIUS;

    assign distance_next[2*pol] = mode_q ? ring_distance : rail_distance_re;
    assign distance_next[2*pol+1] = mode_q ? ring_distance : rail_distance_im;
  end

  always_ff @(posedge clk) begin
    stage7_output_q <= stage6_output_q;
    distance_q <= distance_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      distance_valid_q <= 1'b0;
    end else begin
      distance_valid_q <= square_valid_q;
    end
  end

  // stage 8: error, one copy per gradient group
  logic [3:0][7:0] error_next;
  logic [1:0][7:0] error_xx_q;
  logic [1:0][7:0] error_xy_q;
  logic [1:0][7:0] error_yx_q;
  logic [1:0][7:0] error_yy_q;
  logic            error_valid_q;

  for (genvar component = 0; component < 4; component++) begin : g_error
    logic signed [7:0]  value;
    logic signed [14:0] distance;
    logic signed [22:0] product;

    assign value = stage7_output_q[component];
    assign distance = distance_q[component];
    assign product = value * distance;

    round_sat #(
      .IN_W  (23),
      .FRAC  (12),
      .OUT_W (8)
    ) u_round (
      .value  (product),
      .result (error_next[component])
    );
  end

  always_ff @(posedge clk) begin
    error_xx_q <= error_next[1:0];
    error_xy_q <= error_next[1:0];
    error_yx_q <= error_next[3:2];
    error_yy_q <= error_next[3:2];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= distance_valid_q;
    end
  end

  assign error_out[0] = error_xx_q;
  assign error_out[1] = error_xy_q;
  assign error_out[2] = error_yx_q;
  assign error_out[3] = error_yy_q;
  assign error_valid = error_valid_q;

endmodule
