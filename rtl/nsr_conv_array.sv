// Convolution array

module nsr_conv_array
  import nsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_in,
  input  logic                stall,
  input  logic                scan_en,

  input  logic                tile_start,
  input  logic [ROW_BITS-1:0] tile_rows,
  input  logic [ROW_BITS-1:0] rows_done,

  input  logic                cfg_valid,
  input  logic [2:0]          cfg_sel,
  input  logic [15:0]         cfg_addr,
  input  logic [63:0]         cfg_data,

  input  logic                seg_valid,
  output logic                seg_ready,
  input  logic [ROW_BITS-1:0] seg_row,
  input  logic [5:0]          seg_x,
  input  logic                seg_last,

  output logic [1:0]          win_en,
  output logic [7:0]          win_addr0,
  output logic [7:0]          win_addr1,
  input  logic [63:0]         win_data0,
  input  logic [63:0]         win_data1,

  output logic                l2_valid,
  input  logic                l2_ready,
  output logic [ROW_BITS-1:0] l2_row,
  output logic [5:0]          l2_x,
  output logic [80*LANES-1:0] l2_data
);

  localparam int PAIRS = (WINDOW_COLS + 1) / 2;
  localparam int LOAD_STEPS = 3 * PAIRS;
  localparam int GROUPS = 4;
  localparam logic [8:0] LAST_CYCLE = 9'd327;
  localparam logic [8:0] LAYER_TWO_CYCLE = 9'd288;
  localparam logic [8:0] ACCEPT_CYCLE = 9'd284;
  localparam logic [6:0] WEIGHT_WORDS = 7'd82;
  localparam logic [4:0] LAST_PAIR = 5'(PAIRS - 1);
  localparam logic [6:0] ROW_END_COLUMN = 7'd66;
  localparam logic [5:0] ROW_END_INDEX = 6'd33;
  localparam logic [5:0] NARROW_COLS = 6'(LANES + 2);

  logic rst_q;
  logic control_clk;

  logic cfg_write;
  logic weight_write;
  logic [7:0][23:0] bias1;
  logic [9:0][23:0] bias2;
  logic [4:0] s1;
  logic [4:0] s2;
  logic [4:0] s1_limited;
  logic [4:0] s2_limited;
  logic [ROW_BITS-1:0] frame_rows;

  logic issuing;
  logic [8:0] seg_cycle;
  logic [3:0] pass;
  logic [1:0] kx;
  logic [1:0] ky;
  logic [2:0] ci;
  logic layer_two;
  logic first;
  logic last;
  logic hold;
  logic issue;
  logic segment_end;
  logic start;
  logic busy;
  logic [ROW_BITS-1:0] current_row;
  logic [5:0] current_x;
  logic [LANES-1:0] next_row_lane;

  logic [7:1] stage_valid;
  logic [5:1][3:0] stage_pass;
  logic [2:1] stage_first;
  logic [5:1] stage_last;
  logic [1:0] stage1_kx;
  logic [2:0] stage1_ci;
  logic [2:1][1:0] stage_phase;
  logic [8:0] stage6_write;
  logic stage6_final;
  logic stage7_final;

  logic weight_read;
  logic [63:0] weight_data;
  logic weight_clk;
  logic [3:0][15:0] weight_word;
  logic [8:0][1:0][23:0] bias_table;
  logic [1:0][23:0] bias_pair;
  logic [8:0] write_onehot;

  logic accept;
  logic load_busy;
  logic window_ready;
  logic [ROW_BITS-1:0] load_row;
  logic [5:0] load_x;
  logic setup_valid;
  logic last_row;
  logic near_last_row;
  logic [3:0][1:0] slot;
  logic load_cross;
  logic request_active;
  logic [4:0] request_pair;
  logic [1:0] request_word;
  logic [6:0] request_column;
  logic [1:0] request_needed;
  logic [1:0][7:0] request_address;
  logic [1:0] win_en_q;
  logic [7:0] win_addr0_q;
  logic [7:0] win_addr1_q;
  logic fetch_valid;
  logic fetch_first;
  logic return_valid;
  logic return_first;
  logic capture_clk;
  logic [63:0] capture_even;
  logic [63:0] capture_odd;
  logic [LOAD_STEPS-1:0] write_hot;

  logic [WINDOW_COLS-1:0][2:0][63:0] window;
  logic [WINDOW_COLS-1:0][7:0] column_byte;

  logic [GROUPS-1:0] group_clk;
  logic [23:0] column_onehot;
  logic [GROUPS-1:0][23:0] column_select;
  logic [GROUPS-1:0][2:0] window_select;
  logic [GROUPS-1:0][7:0] layer_one_select;
  logic [GROUPS-1:0][1:0][7:0] lane_weight;
  logic [GROUPS-1:0] lane_first;
  logic [GROUPS-1:0][1:0][23:0] lane_bias;
  logic [GROUPS-1:0][4:0] lane_shift;
  logic [GROUPS-1:0] lane_relu;
  logic [GROUPS-1:0] lane_odd;
  logic [GROUPS-1:0][8:0] lane_write;

  logic l2_valid_q;
  logic l2_take;

  // Local reset
  // Keep this unit its own reset register: synthesis would otherwise
  // merge the units' equal reset registers into one flip-flop
  (* keep *) always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  // Gate the control registers with the stall
  nsr_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (rst_q | ~stall),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  // Decode configuration writes
  assign cfg_write = cfg_valid & cfg_sel[0] & ~stall & ~rst_q;
  assign weight_write = cfg_write & (cfg_addr[15:7] == '0) & (cfg_addr[6:0] < WEIGHT_WORDS);

  // Configuration registers
  // Their gates leave the reset out, because configuration must survive a reset.
  for (genvar k = 0; k < 8; k++) begin : g_bias1
    logic bias_clk;
    logic [23:0] bias_q;

    nsr_clock_gate u_bias_gate (
      .clk      (clk),
      .enable   (cfg_write & (cfg_addr == 16'h0100 + 16'(k))),
      .scan_en  (scan_en),
      .gated_clk(bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      bias_q <= cfg_data[23:0];
    end

    assign bias1[k] = bias_q;
  end

  for (genvar k = 0; k < 10; k++) begin : g_bias2
    logic bias_clk;
    logic [23:0] bias_q;

    nsr_clock_gate u_bias_gate (
      .clk      (clk),
      .enable   (cfg_write & (cfg_addr == 16'h0110 + 16'(k))),
      .scan_en  (scan_en),
      .gated_clk(bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      bias_q <= cfg_data[23:0];
    end

    assign bias2[k] = bias_q;
  end

  for (genvar k = 0; k < 2; k++) begin : g_shift
    logic shift_clk;
    logic [4:0] shift_q;

    nsr_clock_gate u_shift_gate (
      .clk      (clk),
      .enable   (cfg_write & (cfg_addr == 16'h0120 + 16'(k))),
      .scan_en  (scan_en),
      .gated_clk(shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      shift_q <= cfg_data[4:0];
    end
  end

  assign s1 = g_shift[0].shift_q;
  assign s2 = g_shift[1].shift_q;

  // Limit the shifts to 23
  assign s1_limited = (s1 > 5'd23) ? 5'd23 : s1;
  assign s2_limited = (s2 > 5'd23) ? 5'd23 : s2;

  // Keep the frame height
  always_ff @(posedge control_clk) begin
    if (tile_start) begin
      frame_rows <= tile_rows;
    end
  end

  // Issue conditions
  // Layer two waits while resolve has not taken the previous results, since its writes would replace them.
  assign ci = seg_cycle[2:0];
  assign layer_two = (pass >= 4'd4);
  assign hold = (seg_cycle == LAYER_TWO_CYCLE) & l2_valid_q & ~l2_ready;
  assign issue = issuing & ~hold;
  assign segment_end = issue & (seg_cycle == LAST_CYCLE);
  assign start = window_ready & (~issuing | segment_end);
  assign first = (ci == 3'd0) & (layer_two | ((kx == 2'd0) & (ky == 2'd0)));
  assign last = (ci == 3'd7) & (layer_two | ((kx == 2'd2) & (ky == 2'd2)));

  // Step the segment counters
  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      issuing <= 1'b0;
      seg_cycle <= '0;
      pass <= '0;
      kx <= '0;
      ky <= '0;
    end else begin
      if (issue) begin
        seg_cycle <= seg_cycle + 9'd1;
        if (last) begin
          pass <= pass + 4'd1;
          kx <= '0;
          ky <= '0;
        end else if ((ci == 3'd7) && (kx == 2'd2)) begin
          kx <= '0;
          ky <= ky + 2'd1;
        end else if (ci == 3'd7) begin
          kx <= kx + 2'd1;
        end
      end

      if (segment_end) begin
        issuing <= 1'b0;
        seg_cycle <= '0;
        pass <= '0;
        kx <= '0;
        ky <= '0;
      end

      if (start) begin
        issuing <= 1'b1;
      end
    end
  end

  // Take over the loaded segment
  always_ff @(posedge control_clk) begin
    if (start) begin
      current_row <= load_row;
      current_x <= load_x;
    end
  end

  // Mark lanes past the row end
  for (genvar l = 0; l < LANES; l++) begin : g_cross
    always_ff @(posedge control_clk) begin
      if (start) begin
        next_row_lane[l] <= ({1'b0, load_x} + 7'(l)) >= 7'd64;
      end
    end
  end

  // Control pipeline
  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      stage_valid <= '0;
      stage6_write <= '0;
      stage6_final <= 1'b0;
      stage7_final <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:1], issue};
      stage6_write <= write_onehot;
      stage6_final <= stage_valid[5] & stage_last[5] & (stage_pass[5] == 4'd8);
      stage7_final <= stage6_final;
    end
  end

  always_ff @(posedge control_clk) begin
    stage_pass[1] <= pass;
    stage_first[1] <= first;
    stage_last[1] <= last;
    stage1_kx <= kx;
    stage1_ci <= ci;
    stage_phase[1] <= seg_cycle[1:0];
    for (int s = 2; s <= 5; s++) begin
      stage_pass[s] <= stage_pass[s - 1];
      stage_last[s] <= stage_last[s - 1];
    end
    stage_first[2] <= stage_first[1];
    stage_phase[2] <= stage_phase[1];
  end

  assign busy = issuing | (|stage_valid);

  // Weight memory, read once in four cycles
  assign weight_read = issuing & (seg_cycle[1:0] == 2'd0);

  nsr_sram_128x64 u_weights (
    .clk    (clk),
    .rst    (rst_q),
    .stall  (stall),
    .scan_en(scan_en),
    .ce     (weight_read | weight_write),
    .we     (weight_write),
    .addr   (weight_write ? cfg_addr[6:0] : seg_cycle[8:2]),
    .wdata  (cfg_data),
    .rdata  (weight_data)
  );

  // Capture the weight word
  nsr_clock_gate u_weight_gate (
    .clk      (clk),
    .enable   (rst_q | (stage_valid[1] & (stage_phase[1] == 2'd0) & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_word <= weight_data;
  end

  // Select the bias pair of the pass
  // Pass p of layer one uses bias1 pair p and pass 4 + q of layer two bias2 pair q, so the two tables line up.
  assign bias_table = {bias2, bias1};
  assign bias_pair = bias_table[stage_pass[3]];

  // Decode the result pair written at the end of a pass
  assign write_onehot = (stage_valid[5] & stage_last[5]) ? (9'd1 << stage_pass[5]) : 9'd0;

  // Broadcast registers, one copy for each quarter of the strip
  // The copies end the weight and select wires within a quarter, since the broadcast crosses the whole strip.
  for (genvar h = 0; h < GROUPS; h++) begin : g_group
    logic [23:0] column_select_q;
    logic [2:0] window_select_q;
    logic [7:0] layer_one_select_q;
    logic [1:0][7:0] weight_q;
    logic first_q;
    logic [1:0][23:0] bias_q;
    logic [4:0] shift_q;
    logic relu_q;
    logic odd_q;
    logic [8:0] write_q;

    nsr_clock_gate u_group_gate (
      .clk      (clk),
      .enable   (rst_q | (busy & ~stall)),
      .scan_en  (scan_en),
      .gated_clk(group_clk[h])
    );

    always_ff @(posedge group_clk[h]) begin
      column_select_q <= column_onehot;
      window_select_q <= (stage_pass[1] >= 4'd4) ? 3'd0 : (3'd1 << stage1_kx);
      layer_one_select_q <= (stage_pass[1] >= 4'd4) ? (8'd1 << stage1_ci) : 8'd0;
      weight_q <= stage_valid[2] ? weight_word[stage_phase[2]] : '0;
      first_q <= stage_valid[2] & stage_first[2];
      bias_q <= bias_pair;
      shift_q <= (stage_pass[4] >= 4'd4) ? s2_limited : s1_limited;
      relu_q <= (stage_pass[4] < 4'd4);
      odd_q <= stage_valid[4] & stage_last[4];
    end

    always_ff @(posedge group_clk[h]) begin
      if (rst_q) begin
        write_q <= '0;
      end else begin
        write_q <= stage6_write;
      end
    end

    assign column_select[h] = column_select_q;
    assign window_select[h] = window_select_q;
    assign layer_one_select[h] = layer_one_select_q;
    assign lane_weight[h] = weight_q;
    assign lane_first[h] = first_q;
    assign lane_bias[h] = bias_q;
    assign lane_shift[h] = shift_q;
    assign lane_relu[h] = relu_q;
    assign lane_odd[h] = odd_q;
    assign lane_write[h] = write_q;
  end

  // Accept a segment once its window load can start
  // From cycle 284 on, the first window write comes after the last layer-one read of the window.
  assign seg_ready = ~rst_q & ~load_busy & ~window_ready & (~issuing | (seg_cycle >= ACCEPT_CYCLE));
  assign accept = seg_valid & seg_ready & ~stall;

  // Window load state
  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      load_busy <= 1'b0;
      window_ready <= 1'b0;
      setup_valid <= 1'b0;
      request_active <= 1'b0;
      win_en_q <= '0;
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      return_valid <= 1'b0;
      return_first <= 1'b0;
      write_hot <= '0;
    end else begin
      setup_valid <= accept;
      fetch_valid <= request_active;
      fetch_first <= request_active & (request_pair == '0) & (request_word == '0);
      return_valid <= fetch_valid;
      return_first <= fetch_first;
      win_en_q[0] <= request_active & (load_x[0] ? request_needed[1] : request_needed[0]);
      win_en_q[1] <= request_active & (load_x[0] ? request_needed[0] : request_needed[1]);

      if (return_first) begin
        write_hot <= LOAD_STEPS'(1);
      end else begin
        write_hot <= write_hot << 1;
      end

      if (accept) begin
        load_busy <= 1'b1;
      end

      if (setup_valid) begin
        request_active <= 1'b1;
      end else if (request_active && (request_word == 2'd2) && (request_pair == LAST_PAIR)) begin
        request_active <= 1'b0;
      end

      if (write_hot[LOAD_STEPS-1]) begin
        load_busy <= 1'b0;
        window_ready <= 1'b1;
      end

      if (start) begin
        window_ready <= 1'b0;
      end
    end
  end

  // Latch the accepted segment
  always_ff @(posedge control_clk) begin
    if (accept) begin
      load_row <= seg_row;
      load_x <= seg_x;
    end
  end

  // Find the frame's last rows
  assign last_row = ({1'b0, load_row} + 12'd1 >= {1'b0, frame_rows});
  assign near_last_row = ({1'b0, load_row} + 12'd2 >= {1'b0, frame_rows});

  // Set up the row slots and the first request
  // Slot m holds row rowc(row - 1 + m), so a column past the row end uses slots 1 to 3.
  always_ff @(posedge control_clk) begin
    if (setup_valid) begin
      slot[0] <= (load_row == '0) ? load_row[1:0] : load_row[1:0] - 2'd1;
      slot[1] <= load_row[1:0];
      slot[2] <= last_row ? load_row[1:0] : load_row[1:0] + 2'd1;
      slot[3] <= last_row ? load_row[1:0] : near_last_row ? load_row[1:0] + 2'd1 : load_row[1:0] + 2'd2;
      load_cross <= ({1'b0, load_x} + 7'(LANES)) > 7'd64;
      request_pair <= '0;
      request_word <= '0;
      request_column <= {1'b0, load_x};
    end else if (request_active) begin
      if (request_word == 2'd2) begin
        request_word <= '0;
        request_pair <= request_pair + 5'd1;
        request_column <= request_column + 7'd2;
      end else begin
        request_word <= request_word + 2'd1;
      end
    end
  end

  // Address both columns of the pair
  for (genvar b = 0; b < 2; b++) begin : g_request
    logic [6:0] column;
    logic [5:0] window_column;
    logic past_end;
    logic [5:0] index;
    logic [1:0] row_slot;

    assign column = request_column + 7'(b);
    assign window_column = {request_pair, 1'b0} + 6'(b);
    assign past_end = (column >= ROW_END_COLUMN);
    assign index = past_end ? column[6:1] - ROW_END_INDEX : column[6:1];
    assign row_slot = slot[request_word + {1'b0, past_end}];
    assign request_address[b] = {row_slot, 5'd0} + {6'd0, row_slot} + {2'd0, index};
    assign request_needed[b] = (window_column < 6'(WINDOW_COLS)) & (load_cross | (window_column < NARROW_COLS));
  end

  // Send window reads to the bank of each column
  always_ff @(posedge control_clk) begin
    if (request_active) begin
      win_addr0_q <= load_x[0] ? request_address[1] : request_address[0];
      win_addr1_q <= load_x[0] ? request_address[0] : request_address[1];
    end
  end

  assign win_en = win_en_q & {2{~rst_q}};
  assign win_addr0 = win_addr0_q;
  assign win_addr1 = win_addr1_q;

  // Capture the returned words in column order
  nsr_clock_gate u_capture_gate (
    .clk      (clk),
    .enable   (rst_q | (return_valid & ~stall)),
    .scan_en  (scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_even <= load_x[0] ? win_data1 : win_data0;
    capture_odd <= load_x[0] ? win_data0 : win_data1;
  end

  // Window words, one gate for each load step
  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    for (genvar k = 0; k < 3; k++) begin : g_word
      logic word_clk;
      logic [63:0] even_q;

      nsr_clock_gate u_word_gate (
        .clk      (clk),
        .enable   (rst_q | (write_hot[3 * i + k] & ~stall)),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        even_q <= capture_even;
      end

      assign window[2 * i][k] = even_q;

      if (2 * i + 1 < WINDOW_COLS) begin : g_odd
        logic [63:0] odd_q;

        always_ff @(posedge word_clk) begin
          odd_q <= capture_odd;
        end

        assign window[2 * i + 1][k] = odd_q;
      end
    end
  end

  // Pick the byte of the current row offset and channel in every column
  // The select is one-hot over the 24 bytes of a column, so an AND-OR replaces the multiplexers.
  assign column_onehot = 24'd1 << {ky, ci};

  for (genvar c = 0; c < WINDOW_COLS; c++) begin : g_column
    localparam int H = c * GROUPS / WINDOW_COLS;

    logic [23:0][7:0] column_bytes;
    logic [7:0] picked;
    logic [7:0] byte_q;

    assign column_bytes = window[c];

    for (genvar b = 0; b < 8; b++) begin : g_pick
      logic [23:0] terms;

      for (genvar i = 0; i < 24; i++) begin : g_term
        assign terms[i] = column_bytes[i][b] & column_select[H][i];
      end

      assign picked[b] = |terms;
    end

    always_ff @(posedge group_clk[H]) begin
      byte_q <= picked;
    end

    assign column_byte[c] = byte_q;
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int H = l * GROUPS / LANES;

    nsr_conv_lane u_lane (
      .clk             (clk),
      .rst             (rst_q),
      .stall           (stall),
      .scan_en         (scan_en),
      .active          (busy),
      .window_bytes    (column_byte[l+4:l]),
      .next_row        (next_row_lane[l]),
      .window_select   (window_select[H]),
      .layer_one_select(layer_one_select[H]),
      .weight          (lane_weight[H]),
      .pass_start      (lane_first[H]),
      .bias            (lane_bias[H]),
      .pass_shift      (lane_shift[H]),
      .pass_relu       (lane_relu[H]),
      .odd_turn        (lane_odd[H]),
      .result_write    (lane_write[H]),
      .result          (l2_data[80*l+79:80*l])
    );
  end

  // Hand the layer-two results to resolve
  assign l2_valid = l2_valid_q & ~rst_q;
  assign l2_take = l2_valid & l2_ready & ~stall;

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      l2_valid_q <= 1'b0;
    end else if (stage7_final) begin
      l2_valid_q <= 1'b1;
    end else if (l2_take) begin
      l2_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (issue && (seg_cycle == LAYER_TWO_CYCLE)) begin
      l2_row <= current_row;
      l2_x <= current_x;
    end
  end

  // Check the sequencer's segment against the row release and the tile end
  always_ff @(posedge clk) begin
    if (accept) begin
      assert (((seg_row == '0) && (rows_done <= 11'd1)) || (seg_row >= rows_done));
      assert (seg_last == ({seg_row, 6'd0} + 17'(seg_x) + 17'(LANES) >= {frame_rows, 6'd0}));
    end
  end

  // Check that window writes wait for the layer-one reads
  always_ff @(posedge clk) begin
    if (!rst_q && !stall && (write_hot != '0)) begin
      assert (!issuing || (seg_cycle >= LAYER_TWO_CYCLE));
    end
  end

endmodule
