// History warp

module nsr_warp
  import nsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_in,
  input  logic                stall,
  input  logic                scan_en,

  input  logic                tile_start,
  input  logic [ROW_BITS-1:0] tile_rows,

  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic                fill_bank_y,
  input  logic [7:0]          fill_addr,
  input  logic [127:0]        fill_even,
  input  logic [127:0]        fill_odd,

  input  logic                fw_valid,
  output logic                fw_ready,
  input  logic [8:0]          fw_u,
  input  logic [11:0]         fw_v,
  input  logic [7:0]          fw_mx,
  input  logic [7:0]          fw_my,

  input  logic                bw_valid,
  output logic                bw_ready,
  input  logic [8:0]          bw_u,
  input  logic [11:0]         bw_v,
  input  logic [7:0]          bw_mx,
  input  logic [7:0]          bw_my,

  output logic                fw_rvalid,
  output logic [29:0]         fw_color,
  output logic                bw_rvalid,
  output logic [29:0]         bw_color
);

  localparam logic signed [13:0] X_MIN = -14'sd128;
  localparam logic signed [13:0] X_MAX = 14'sd2159;

  // Fold a 9-bit value modulo 3 through its base-4 digit sum
  function automatic logic [1:0] mod3(input logic [8:0] value);
    logic [3:0] digit_sum;
    logic [2:0] folded;
    digit_sum = {2'b00, value[1:0]} + {2'b00, value[3:2]} + {2'b00, value[5:4]} + {2'b00, value[7:6]} + {3'b000, value[8]};
    folded = {1'b0, digit_sum[3:2]} + {1'b0, digit_sum[1:0]};
    case (folded)
      3'd0, 3'd3, 3'd6: mod3 = 2'd0;
      3'd1, 3'd4:       mod3 = 2'd1;
      default:          mod3 = 2'd2;
    endcase
  endfunction

  // Weigh two 10-bit pixels, a * (16 - f) + b * f
  function automatic logic [13:0] weigh_pixels(input logic [9:0] a, input logic [9:0] b, input logic [3:0] f);
    logic [13:0] sum;
    sum = {4'd0, a};
    for (int i = 0; i < 4; i++) begin
      sum = sum + ({4'd0, f[i] ? b : a} << i);
    end
    weigh_pixels = sum;
  endfunction

  // Weigh two 14-bit rows, a * (16 - f) + b * f
  function automatic logic [17:0] weigh_rows(input logic [13:0] a, input logic [13:0] b, input logic [3:0] f);
    logic [17:0] sum;
    sum = {4'd0, a};
    for (int i = 0; i < 4; i++) begin
      sum = sum + ({4'd0, f[i] ? b : a} << i);
    end
    weigh_rows = sum;
  endfunction

  logic rst_q;
  logic [15:0] y_max;
  logic [10:0] y_max_rows_q;

  logic blend_held;
  logic feature_held;
  logic feature_take;
  logic issue;
  logic [8:0] blend_request_u;
  logic [11:0] blend_request_v;
  logic [7:0] blend_request_mx;
  logic [7:0] blend_request_my;
  logic [8:0] feature_request_u;
  logic [11:0] feature_request_v;
  logic [7:0] feature_request_mx;
  logic [7:0] feature_request_my;

  logic [8:0] request_u;
  logic [11:0] request_v;
  logic [7:0] request_mx;
  logic [7:0] request_my;
  logic signed [13:0] position_x;
  logic signed [17:0] position_y;
  logic signed [12:0] clamp_x;
  logic [15:0] clamp_y;

  logic position_valid;
  logic position_blend;
  logic [8:0] position_x0;
  logic [3:0] position_fx;
  logic [11:0] position_y0;
  logic [3:0] position_fy;

  logic [6:0] half_odd;
  logic [6:0] half_even;
  logic [10:0] bank_row;
  logic [3:0] row_odd;
  logic [3:0] row_even;
  logic [7:0] base_odd;
  logic [7:0] base_even;

  logic addr_valid;
  logic addr_blend;
  logic [3:0][7:0] addr_bank;
  logic [1:0] addr_lane_even;
  logic [1:0] addr_lane_odd;
  logic addr_x_odd;
  logic addr_y_odd;
  logic [3:0] addr_fx;
  logic [3:0] addr_fy;

  logic read_valid;
  logic read_blend;
  logic [1:0] read_lane_even;
  logic [1:0] read_lane_odd;
  logic read_x_odd;
  logic read_y_odd;
  logic [3:0] read_fx;
  logic [3:0] read_fy;
  wire [3:0] bank_ce;
  wire [3:0] bank_we;
  wire [7:0] bank_addr [4];
  wire [127:0] bank_rdata [4];
  wire [29:0] bank_pixel [4];

  logic pick_valid;
  logic pick_blend;
  logic [29:0] pick_p00;
  logic [29:0] pick_p10;
  logic [29:0] pick_p01;
  logic [29:0] pick_p11;
  logic [3:0] pick_fx;
  logic [3:0] pick_fy;

  logic horizontal_valid;
  logic horizontal_blend;
  logic [2:0][13:0] horizontal_top;
  logic [2:0][13:0] horizontal_bottom;
  logic [3:0] horizontal_fy;

  logic result_valid;
  logic result_blend;
  logic [29:0] result_color;

  logic blend_request_clk;
  logic feature_request_clk;
  logic position_clk;
  logic addr_clk;
  logic read_clk;
  logic pick_clk;
  logic horizontal_clk;
  logic result_clk;

  // Register the local reset
  // Keep this unit its own reset register: synthesis would otherwise
  // merge the units' equal reset registers into one flip-flop
  (* keep *) always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  // Set the row clamp of the frame: 32 * tile_rows - 17, whose low five
  // bits are always 01111, so only the rows are registered
  always_ff @(posedge clk) begin
    if (tile_start && !stall) begin
      y_max_rows_q <= tile_rows - 11'd1;
    end
  end
  assign y_max = {y_max_rows_q, 5'b01111};

  // Hold requests, blend warps first
  assign bw_ready = ~rst_q;
  assign fw_ready = ~rst_q & (~feature_held | ~blend_held);
  assign feature_take = fw_valid & fw_ready & ~stall;
  assign issue = blend_held | feature_held;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      blend_held <= 1'b0;
      feature_held <= 1'b0;
    end else if (!stall) begin
      blend_held <= bw_valid;
      feature_held <= (feature_held & blend_held) | (fw_valid & fw_ready);
    end
  end

  nsr_clock_gate u_blend_request_gate (
    .clk      (clk),
    .enable   (rst_q | (bw_valid & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(blend_request_clk)
  );

  always_ff @(posedge blend_request_clk) begin
    blend_request_u <= bw_u;
    blend_request_v <= bw_v;
    blend_request_mx <= bw_mx;
    blend_request_my <= bw_my;
  end

  nsr_clock_gate u_feature_request_gate (
    .clk      (clk),
    .enable   (rst_q | feature_take),
    .scan_en  (scan_en),
    .gated_clk(feature_request_clk)
  );

  always_ff @(posedge feature_request_clk) begin
    feature_request_u <= fw_u;
    feature_request_v <= fw_v;
    feature_request_mx <= fw_mx;
    feature_request_my <= fw_my;
  end

  // Select the issuing request
  assign request_u = blend_held ? blend_request_u : feature_request_u;
  assign request_v = blend_held ? blend_request_v : feature_request_v;
  assign request_mx = blend_held ? blend_request_mx : feature_request_mx;
  assign request_my = blend_held ? blend_request_my : feature_request_my;

  // Clamp the sample position to the window
  assign position_x = {request_u[8], request_u, 4'd0} + {{6{request_mx[7]}}, request_mx};
  assign position_y = {2'b00, request_v, 4'd0} + {{10{request_my[7]}}, request_my};

  always_comb begin
    clamp_x = position_x[12:0];
    if (position_x < X_MIN) begin
      clamp_x = X_MIN[12:0];
    end
    if (position_x > X_MAX) begin
      clamp_x = X_MAX[12:0];
    end
  end

  always_comb begin
    clamp_y = position_y[15:0];
    if (position_y[17]) begin
      clamp_y = '0;
    end else if (position_y[16:0] > {1'b0, y_max}) begin
      clamp_y = y_max;
    end
  end

  // Register the position
  always_ff @(posedge clk) begin
    if (rst_q) begin
      position_valid <= 1'b0;
    end else if (!stall) begin
      position_valid <= issue;
    end
  end

  nsr_clock_gate u_position_gate (
    .clk      (clk),
    .enable   (rst_q | (issue & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_blend <= blend_held;
    position_x0 <= clamp_x[12:4];
    position_fx <= clamp_x[3:0];
    position_y0 <= clamp_y[15:4];
    position_fy <= clamp_y[3:0];
  end

  // Find the footprint columns, counted in pairs of cu = x + 8
  assign half_odd = position_x0[7:1] + 7'd4;
  assign half_even = half_odd + {6'd0, position_x0[0]};

  // Find the bank rows, (y >> 1) mod 12
  assign bank_row = position_y0[11:1];
  assign row_odd = {mod3(bank_row[10:2]), bank_row[1:0]};

  always_comb begin
    row_even = row_odd;
    if (position_y0[0]) begin
      row_even = (row_odd == 4'd11) ? 4'd0 : row_odd + 4'd1;
    end
  end

  // Form the row bases, 18 words a row
  assign base_even = {row_even, 4'd0} + {3'd0, row_even, 1'b0};
  assign base_odd = {row_odd, 4'd0} + {3'd0, row_odd, 1'b0};

  // Register the bank addresses
  always_ff @(posedge clk) begin
    if (rst_q) begin
      addr_valid <= 1'b0;
    end else if (!stall) begin
      addr_valid <= position_valid;
    end
  end

  nsr_clock_gate u_addr_gate (
    .clk      (clk),
    .enable   (rst_q | (position_valid & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_blend <= position_blend;
    addr_bank[0] <= base_even + {3'd0, half_even[6:2]};
    addr_bank[1] <= base_even + {3'd0, half_odd[6:2]};
    addr_bank[2] <= base_odd + {3'd0, half_even[6:2]};
    addr_bank[3] <= base_odd + {3'd0, half_odd[6:2]};
    addr_lane_even <= half_even[1:0];
    addr_lane_odd <= half_odd[1:0];
    addr_x_odd <= position_x0[0];
    addr_y_odd <= position_y0[0];
    addr_fx <= position_fx;
    addr_fy <= position_fy;
  end

  // Drive the banks, reads take all four and the fill two
  assign fill_ready = ~rst_q & ~addr_valid;

  for (genvar i = 0; i < 4; i++) begin : g_bank_pins
    localparam logic BANK_Y = (i / 2) == 1;
    logic fill_hit;

    assign fill_hit = fill_valid & ~addr_valid & (fill_bank_y == BANK_Y);
    assign bank_ce[i] = addr_valid | fill_hit;
    assign bank_we[i] = fill_hit;
    assign bank_addr[i] = addr_valid ? addr_bank[i] : fill_addr;
  end

  nsr_sram_256x128 u_bank0 (
    .clk    (clk),
    .rst    (rst_q),
    .stall  (stall),
    .scan_en(scan_en),
    .ce     (bank_ce[0]),
    .we     (bank_we[0]),
    .addr   (bank_addr[0]),
    .wdata  (fill_even),
    .rdata  (bank_rdata[0])
  );

  nsr_sram_256x128 u_bank1 (
    .clk    (clk),
    .rst    (rst_q),
    .stall  (stall),
    .scan_en(scan_en),
    .ce     (bank_ce[1]),
    .we     (bank_we[1]),
    .addr   (bank_addr[1]),
    .wdata  (fill_odd),
    .rdata  (bank_rdata[1])
  );

  nsr_sram_256x128 u_bank2 (
    .clk    (clk),
    .rst    (rst_q),
    .stall  (stall),
    .scan_en(scan_en),
    .ce     (bank_ce[2]),
    .we     (bank_we[2]),
    .addr   (bank_addr[2]),
    .wdata  (fill_even),
    .rdata  (bank_rdata[2])
  );

  nsr_sram_256x128 u_bank3 (
    .clk    (clk),
    .rst    (rst_q),
    .stall  (stall),
    .scan_en(scan_en),
    .ce     (bank_ce[3]),
    .we     (bank_we[3]),
    .addr   (bank_addr[3]),
    .wdata  (fill_odd),
    .rdata  (bank_rdata[3])
  );

  // Carry the footprint through the read
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
    end else if (!stall) begin
      read_valid <= addr_valid;
    end
  end

  nsr_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (rst_q | (addr_valid & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_blend <= addr_blend;
    read_lane_even <= addr_lane_even;
    read_lane_odd <= addr_lane_odd;
    read_x_odd <= addr_x_odd;
    read_y_odd <= addr_y_odd;
    read_fx <= addr_fx;
    read_fy <= addr_fy;
  end

  // Select each bank's lane
  for (genvar i = 0; i < 4; i++) begin : g_lane
    localparam logic BANK_X = (i % 2) == 1;
    logic [1:0] lane;

    assign lane = BANK_X ? read_lane_odd : read_lane_even;
    assign bank_pixel[i] = bank_rdata[i][32 * lane +: 30];
  end

  // Order the footprint by bank parity
  always_ff @(posedge clk) begin
    if (rst_q) begin
      pick_valid <= 1'b0;
    end else if (!stall) begin
      pick_valid <= read_valid;
    end
  end

  nsr_clock_gate u_pick_gate (
    .clk      (clk),
    .enable   (rst_q | (read_valid & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_blend <= read_blend;
    pick_p00 <= bank_pixel[{read_y_odd, read_x_odd}];
    pick_p10 <= bank_pixel[{read_y_odd, ~read_x_odd}];
    pick_p01 <= bank_pixel[{~read_y_odd, read_x_odd}];
    pick_p11 <= bank_pixel[{~read_y_odd, ~read_x_odd}];
    pick_fx <= read_fx;
    pick_fy <= read_fy;
  end

  // Filter along x
  always_ff @(posedge clk) begin
    if (rst_q) begin
      horizontal_valid <= 1'b0;
    end else if (!stall) begin
      horizontal_valid <= pick_valid;
    end
  end

  nsr_clock_gate u_horizontal_gate (
    .clk      (clk),
    .enable   (rst_q | (pick_valid & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    horizontal_blend <= pick_blend;
    horizontal_fy <= pick_fy;
    for (int c = 0; c < 3; c++) begin
      horizontal_top[c] <= weigh_pixels(pick_p00[10 * c +: 10], pick_p10[10 * c +: 10], pick_fx);
      horizontal_bottom[c] <= weigh_pixels(pick_p01[10 * c +: 10], pick_p11[10 * c +: 10], pick_fx);
    end
  end

  // Filter along y and round
  always_ff @(posedge clk) begin
    if (rst_q) begin
      result_valid <= 1'b0;
    end else if (!stall) begin
      result_valid <= horizontal_valid;
    end
  end

  nsr_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (rst_q | (horizontal_valid & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_blend <= horizontal_blend;
    for (int c = 0; c < 3; c++) begin
      result_color[10 * c +: 10] <= 10'((weigh_rows(horizontal_top[c], horizontal_bottom[c], horizontal_fy) + 18'd128) >> 8);
    end
  end

  // Return responses in unstalled cycles only
  assign fw_rvalid = result_valid & ~result_blend & ~stall;
  assign bw_rvalid = result_valid & result_blend & ~stall;
  assign fw_color = result_color;
  assign bw_color = result_color;

endmodule
