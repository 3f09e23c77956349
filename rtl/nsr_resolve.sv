// Resolve

module nsr_resolve
  import nsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_in,
  input  logic                stall,
  input  logic                scan_en,
  input  logic                tile_start,
  input  logic [ROW_BITS-1:0] tile_rows,
  input  logic                cfg_valid,
  input  logic [2:0]          cfg_sel,
  input  logic [15:0]         cfg_addr,
  input  logic [63:0]         cfg_data,
  input  logic                l2_valid,
  output logic                l2_ready,
  input  logic [ROW_BITS-1:0] l2_row,
  input  logic [5:0]          l2_x,
  input  logic [80*LANES-1:0] l2_data,
  output logic                rr_valid,
  input  logic                rr_ready,
  output logic                rr_bank,
  output logic [7:0]          rr_addr,
  input  logic                rr_rvalid,
  input  logic [63:0]         rr_data,
  output logic                bw_valid,
  input  logic                bw_ready,
  output logic [8:0]          bw_u,
  output logic [11:0]         bw_v,
  output logic [7:0]          bw_mx,
  output logic [7:0]          bw_my,
  input  logic                bw_rvalid,
  input  logic [29:0]         bw_color,
  output logic                res_row_done,
  output logic                beat_valid,
  input  logic                beat_ready,
  output logic [127:0]        beat_data
);

  localparam int COUNT_BITS = $clog2(LANES);
  localparam int G_DEPTH = 8;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_SETUP,
    FETCH_COLOR,
    FETCH_MOTION,
    FETCH_PUSH
  } fetch_state_t;

  // reset and control clock
  logic                  rst_q;
  logic                  control_clk;

  // tile
  logic [ROW_BITS-1:0]   last_row_q;

  // segment buffer
  logic                  loaded_q;
  logic [79:0]           lane_q [1:LANES-1];
  logic [LANES-1:0]      lane_sel_q;
  logic [79:0]           following;
  logic                  pixel_clk;
  logic [79:0]           pixel_q;
  logic                  l2_take;
  logic                  next_pixel;

  // fetch cursor and requests
  fetch_state_t          fetch_state_q;
  logic [5:0]            fetch_x_q;
  logic [ROW_BITS-1:0]   fetch_row_q;
  logic                  fetch_first_q;
  logic                  fetch_last_q;
  logic [COUNT_BITS-1:0] fetch_count_q;
  logic                  fetch_avail_q;
  logic [1:0]            column_q;
  logic [1:0]            tap_row_q;
  // column bases run from 132 to 163, so bit 7 is always 1 and not stored
  logic [6:0]            base_q [3];
  logic [2:0]            half_q;
  logic [2:0]            bank_q;
  logic [5:0]            slot17_q [3];
  logic [7:0]            motion_addr_q;
  logic                  motion_bank_q;
  logic                  req_valid_q;
  logic                  req_motion_q;
  logic                  req_bank_q;
  logic [7:0]            req_addr_q;
  logic                  ret_valid_q;
  logic                  ret_motion_q;
  logic [1:0]            ret_row_q;
  logic                  ret_half_q;
  logic [6:0]            column [3];
  logic [7:0]            column_base [3];
  logic [1:0]            slot [3];
  logic [5:0]            slot17 [3];
  logic [7:0]            motion_addr;
  logic [1:0]            first_column;
  logic                  seg_end;
  logic                  rr_take;
  logic                  push;

  // staging column and window
  logic [29:0]           stage_q [3];
  logic [29:0]           return_color;
  logic [29:0]           win_q [3][3];
  logic                  win_clk;
  logic                  win_valid_q;
  logic                  win_row_end_q;
  logic                  win_seg_end_q;

  // motion and blend warps
  logic                  motion_clk;
  logic                  mot_valid_q;
  logic [7:0]            mot_mx_q;
  logic [7:0]            mot_my_q;
  logic [5:0]            mot_x_q;
  logic [ROW_BITS-1:0]   mot_row_q;
  logic [1:0]            warp_index_q;
  logic [3:0]            credit_q;
  logic                  bw_take;

  // warped history queue
  logic [29:0]           g_q [G_DEPTH];
  logic [2:0]            g_write_q;
  logic [2:0]            g_read_q;
  logic [3:0]            g_count_q;
  logic                  g_push;
  logic                  g_pop;
  logic [29:0]           g_head;

  // sigmoid and filter pipeline
  logic                  filter_hold;
  logic                  filter_step;
  logic                  issue;
  logic [3:0]            tap_q;
  logic [8:0]            tap_select_q;
  logic [7:0]            kernel_in;
  logic [7:0]            kernel_tap;
  logic [7:0]            blend_weight;
  logic [29:0]           tap_color;
  logic                  v1_q;
  logic                  first1_q;
  logic                  last1_q;
  logic                  v2_q;
  logic                  first2_q;
  logic                  v3_q;
  logic                  first3_q;
  logic                  last3_q;
  logic                  last2_q;
  logic                  acc_done_q;
  logic                  col1_clk;
  logic                  center_clk;
  logic                  col2_clk;
  logic                  product_clk;
  logic                  sum_clk;
  logic [29:0]           col1_q;
  logic [29:0]           col2_q;
  logic [29:0]           center_q;
  logic                  row_end_q;
  logic [17:0]           product_q [3];
  logic [7:0]            tap3_q;
  logic [21:0]           weighted_q [3];
  logic [11:0]           kernel_sum_q;

  // normalization
  logic                  norm_free;
  logic                  norm_take;
  logic                  norm_busy_q;
  logic                  norm_issue_q;
  logic [2:0]            norm_step_q;
  logic                  norm_op_clk;
  logic                  norm_product_clk;
  logic                  norm_acc_clk;
  logic                  norm_shift_clk;
  logic [3:0]            exponent;
  logic [4:0]            fraction;
  logic [15:0]           recip;
  logic [21:0]           w_op_q [3];
  // every reciprocal is at least 2^22 / 127 = 33,026, so bit 15 is always
  // 1 and not stored
  logic [14:0]           recip_q;
  logic [7:0]            recip_byte;
  logic [3:0]            exp_q;
  logic                  zero_q;
  logic [29:0]           center_op_q;
  logic [7:0]            b_op_q;
  logic                  row_end_op_q;
  logic [21:0]           norm_operand;
  logic [25:0]           nibble_low_q;
  logic [25:0]           nibble_high_q;
  logic                  p_valid_q;
  logic                  p_high_q;
  logic [1:0]            p_channel_q;
  logic [37:0]           norm_acc_q;
  logic                  a_valid_q;
  logic [1:0]            a_channel_q;
  logic [22:0]           shifted_q;
  logic                  s_valid_q;
  logic [1:0]            s_channel_q;
  logic [23:0]           rounded;
  logic [9:0]            filtered;

  // filtered pixel handed to the blend
  logic                  hn_tail_clk;
  logic                  hn_valid_q;
  logic [9:0]            hn_f_q [3];
  logic [7:0]            hn_b_q;
  logic                  hn_row_end_q;

  // blend
  logic                  blend_start;
  logic                  blend_busy_q;
  logic [2:0]            blend_index_q;
  logic                  blend_issue;
  logic                  blend_op_clk;
  logic                  blend_d_clk;
  logic                  blend_p_clk;
  logic [9:0]            f_op_q [3];
  logic [7:0]            bb_q;
  logic                  brow_end_q;
  logic [10:0]           d_q [3];
  logic                  d_valid_q;
  logic [1:0]            d_index_q;
  logic [18:0]           bp_q [3];
  logic                  bp_valid_q;
  logic [1:0]            bp_index_q;
  logic [29:0]           beat_q [4];
  logic                  beat_valid_q;
  logic                  beat_row_end_q;
  logic                  beat_take;

  // Keep this unit its own reset register: synthesis would otherwise
  // merge the units' equal reset registers into one flip-flop
  (* keep *) always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  nsr_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (rst_q | ~stall),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  // Segment buffer

  assign l2_ready = ~loaded_q;
  assign l2_take = l2_valid & l2_ready & ~stall;

  // step to the next pixel once its taps have been issued
  assign next_pixel = issue & (tap_q == 4'd8);

  // keep lanes 1 and up where the array left them
  for (genvar l = 1; l < LANES; l++) begin : g_lane
    logic        lane_clk;
    logic [79:0] results_q;

    nsr_clock_gate u_lane_gate (
      .clk      (clk),
      .enable   (l2_take),
      .scan_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      results_q <= l2_data[80*l +: 80];
    end

    assign lane_q[l] = results_q;
  end

  // select the following lane with a one-hot pointer
  always_comb begin
    following = '0;
    for (int l = 1; l < LANES; l++) begin
      following = following | (lane_q[l] & {80{lane_sel_q[l-1]}});
    end
  end

  // load the pixel's results, lane 0 straight from the array
  nsr_clock_gate u_pixel_gate (
    .clk      (clk),
    .enable   (l2_take | next_pixel),
    .scan_en  (scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel_q <= l2_take ? l2_data[79:0] : following;
  end

  // Line-buffer fetch

  // locate the three columns and the motion word of the pixel
  for (genvar k = 0; k < 3; k++) begin : g_column
    assign column[k] = {1'b0, fetch_x_q} + 7'(k);
    assign column_base[k] = 8'd132 + {3'd0, column[k][6:2]};
  end

  // rows r - 1, r and r + 1, clamped to the tile
  assign slot[1] = fetch_row_q[1:0];
  assign slot[0] = fetch_first_q ? slot[1] : slot[1] - 2'd1;
  assign slot[2] = fetch_last_q ? slot[1] : slot[1] + 2'd1;

  for (genvar ky = 0; ky < 3; ky++) begin : g_slot
    assign slot17[ky] = {slot[ky], 4'd0} + {4'd0, slot[ky]};
  end

  assign motion_addr = {1'b0, slot[1], 5'd0} + {6'd0, slot[1]} + {2'd0, column[1][6:1]};

  // a row start needs all three columns, any other pixel only the right one
  assign first_column = (fetch_x_q == 6'd0) ? 2'd0 : 2'd2;

  assign seg_end = (fetch_count_q == COUNT_BITS'(LANES - 1)) | (fetch_last_q & (fetch_x_q == 6'd63));

  // hold the motion read while the previous pixel's warps are still queued
  assign rr_valid = req_valid_q & ~(req_motion_q & mot_valid_q);
  assign rr_bank = req_bank_q;
  assign rr_addr = req_addr_q;
  assign rr_take = rr_valid & rr_ready & ~stall;

  assign push = (fetch_state_q == FETCH_PUSH) & ~ret_valid_q & ~win_valid_q & ~stall;

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      fetch_state_q <= FETCH_IDLE;
      fetch_avail_q <= 1'b0;
      req_valid_q <= 1'b0;
      req_bank_q <= 1'b0;
      ret_valid_q <= 1'b0;
      loaded_q <= 1'b0;
      win_valid_q <= 1'b0;
    end else begin

      // restart the cursor with a tile
      if (tile_start) begin
        last_row_q <= tile_rows - ROW_BITS'(1);
        fetch_x_q <= 6'd0;
        fetch_row_q <= '0;
        fetch_first_q <= 1'b1;
        fetch_last_q <= (tile_rows == ROW_BITS'(1));
      end

      // take a segment's layer-two results
      if (l2_take) begin
        loaded_q <= 1'b1;
        fetch_avail_q <= 1'b1;
        fetch_count_q <= '0;
      end else if (next_pixel & win_seg_end_q) begin
        loaded_q <= 1'b0;
      end
      if (l2_take) begin
        lane_sel_q <= LANES'(1);
      end else if (next_pixel) begin
        lane_sel_q <= lane_sel_q << 1;
      end

      // tag the read data due next cycle
      ret_valid_q <= rr_take;
      if (rr_take) begin
        ret_motion_q <= req_motion_q;
        ret_row_q <= tap_row_q;
        ret_half_q <= half_q[column_q];
      end

      case (fetch_state_q)
        FETCH_IDLE: begin
          if (fetch_avail_q) begin
            fetch_state_q <= FETCH_SETUP;
          end
        end

        // latch the pixel's addresses and request the first color
        FETCH_SETUP: begin
          for (int k = 0; k < 3; k++) begin
            base_q[k] <= column_base[k][6:0];
            half_q[k] <= column[k][1];
            bank_q[k] <= column[k][0];
            slot17_q[k] <= slot17[k];
          end
          motion_addr_q <= motion_addr;
          motion_bank_q <= column[1][0];
          column_q <= first_column;
          tap_row_q <= 2'd0;
          req_valid_q <= 1'b1;
          req_motion_q <= 1'b0;
          req_bank_q <= column[first_column][0];
          req_addr_q <= column_base[first_column] + {2'd0, slot17[0]};
          fetch_state_q <= FETCH_COLOR;
        end

        // read one color from each of the three rows
        FETCH_COLOR: begin
          if (rr_take) begin
            if (tap_row_q != 2'd2) begin
              tap_row_q <= tap_row_q + 2'd1;
              req_addr_q <= {1'b1, base_q[column_q]} + {2'd0, slot17_q[tap_row_q + 2'd1]};
            end else if (column_q == 2'd2) begin
              req_motion_q <= 1'b1;
              req_bank_q <= motion_bank_q;
              req_addr_q <= motion_addr_q;
              fetch_state_q <= FETCH_MOTION;
            end else begin
              req_valid_q <= 1'b0;
              fetch_state_q <= FETCH_PUSH;
            end
          end
        end

        // read the motion from the center pixel's features
        FETCH_MOTION: begin
          if (rr_take) begin
            req_valid_q <= 1'b0;
            fetch_state_q <= FETCH_PUSH;
          end
        end

        // shift the column into the window once the filter has let it go
        FETCH_PUSH: begin
          if (push) begin
            if (column_q != 2'd2) begin
              column_q <= column_q + 2'd1;
              tap_row_q <= 2'd0;
              req_valid_q <= 1'b1;
              req_motion_q <= 1'b0;
              req_bank_q <= bank_q[column_q + 2'd1];
              req_addr_q <= {1'b1, base_q[column_q + 2'd1]} + {2'd0, slot17_q[0]};
              fetch_state_q <= FETCH_COLOR;
            end else begin
              win_valid_q <= 1'b1;
              win_row_end_q <= (fetch_x_q == 6'd63);
              win_seg_end_q <= seg_end;
              fetch_x_q <= fetch_x_q + 6'd1;
              fetch_count_q <= fetch_count_q + COUNT_BITS'(1);
              if (fetch_x_q == 6'd63) begin
                fetch_row_q <= fetch_row_q + ROW_BITS'(1);
                fetch_first_q <= 1'b0;
                fetch_last_q <= (fetch_row_q + ROW_BITS'(1) == last_row_q);
              end
              if (seg_end) begin
                fetch_avail_q <= 1'b0;
                fetch_state_q <= FETCH_IDLE;
              end else begin
                fetch_state_q <= FETCH_SETUP;
              end
            end
          end
        end

        default: begin
          fetch_state_q <= FETCH_IDLE;
        end
      endcase

      // release the window after the last tap is issued
      if (issue & (tap_q == 4'd8)) begin
        win_valid_q <= 1'b0;
      end
    end
  end

  // catch each returned color in its row of the staging column
  assign return_color = ret_half_q ? rr_data[61:32] : rr_data[29:0];

  for (genvar ky = 0; ky < 3; ky++) begin : g_stage
    logic        stage_clk;
    logic [29:0] color_q;

    nsr_clock_gate u_stage_gate (
      .clk      (clk),
      .enable   (rr_rvalid & ~stall & ~ret_motion_q & (ret_row_q == 2'(ky))),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      color_q <= return_color;
    end

    assign stage_q[ky] = color_q;
  end

  // shift the window left by one column
  nsr_clock_gate u_win_gate (
    .clk      (clk),
    .enable   (push),
    .scan_en  (scan_en),
    .gated_clk(win_clk)
  );

  always_ff @(posedge win_clk) begin
    for (int ky = 0; ky < 3; ky++) begin
      win_q[ky][0] <= win_q[ky][1];
      win_q[ky][1] <= win_q[ky][2];
      win_q[ky][2] <= stage_q[ky];
    end
  end

  // Blend warp requests

  nsr_clock_gate u_motion_gate (
    .clk      (clk),
    .enable   (rr_rvalid & ~stall & ret_motion_q),
    .scan_en  (scan_en),
    .gated_clk(motion_clk)
  );

  // f6 and f7 hold the clamped motion
  always_ff @(posedge motion_clk) begin
    mot_mx_q <= rr_data[55:48];
    mot_my_q <= rr_data[63:56];
    mot_x_q <= fetch_x_q;
    mot_row_q <= fetch_row_q;
  end

  // issue the four output pixels in beat order while credit lasts
  assign bw_valid = mot_valid_q & (credit_q != 4'd0);
  assign bw_take = bw_valid & bw_ready & ~stall;
  assign bw_u = {2'd0, mot_x_q, warp_index_q[0]};
  assign bw_v = {mot_row_q, warp_index_q[1]};
  assign bw_mx = mot_mx_q;
  assign bw_my = mot_my_q;

  assign g_push = bw_rvalid & ~stall;
  assign g_head = g_q[g_read_q];

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      mot_valid_q <= 1'b0;
      warp_index_q <= 2'd0;
      credit_q <= 4'(G_DEPTH);
      g_write_q <= 3'd0;
      g_read_q <= 3'd0;
      g_count_q <= 4'd0;
    end else begin
      if (rr_rvalid & ret_motion_q) begin
        mot_valid_q <= 1'b1;
      end else if (bw_take & (warp_index_q == 2'd3)) begin
        mot_valid_q <= 1'b0;
      end
      if (bw_take) begin
        warp_index_q <= warp_index_q + 2'd1;
      end

      // one credit for each queue entry, returned when the blend takes it
      if (bw_take & ~g_pop) begin
        credit_q <= credit_q - 4'd1;
      end else if (g_pop & ~bw_take) begin
        credit_q <= credit_q + 4'd1;
      end

      if (g_push) begin
        g_write_q <= g_write_q + 3'd1;
      end
      if (g_pop) begin
        g_read_q <= g_read_q + 3'd1;
      end
      if (g_push & ~g_pop) begin
        g_count_q <= g_count_q + 4'd1;
      end else if (g_pop & ~g_push) begin
        g_count_q <= g_count_q - 4'd1;
      end
    end
  end

  for (genvar i = 0; i < G_DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [29:0] color_q;

    nsr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (g_push & (g_write_q == 3'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      color_q <= bw_color;
    end

    assign g_q[i] = color_q;
  end

  // Sigmoids and 3x3 filter

  // hold the whole filter pipeline while its result waits for the normalizer
  assign norm_free = ~norm_busy_q & ~hn_valid_q;
  assign filter_hold = acc_done_q & ~norm_free;
  assign filter_step = ~stall & ~filter_hold;
  assign issue = win_valid_q & filter_step;

  // select the kernel input by a one-hot tap, which keeps the sigmoid's compare off a wide mux
  always_comb begin
    kernel_in = 8'd0;
    for (int i = 0; i < 9; i++) begin
      kernel_in = kernel_in | (pixel_q[8*i + 8 +: 8] & {8{tap_select_q[i]}});
    end
  end

  nsr_sigmoid #(
    .SELECT_BIT(1)
  ) u_blend_sigmoid (
    .clk        (clk),
    .stall      (stall),
    .scan_en    (scan_en),
    .cfg_valid  (cfg_valid),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .load_input (issue & (tap_q == 4'd8)),
    .value      (pixel_q[7:0]),
    .load_output(filter_step & v1_q & last1_q),
    .result     (blend_weight)
  );

  nsr_sigmoid #(
    .SELECT_BIT(2)
  ) u_kernel_sigmoid (
    .clk        (clk),
    .stall      (stall),
    .scan_en    (scan_en),
    .cfg_valid  (cfg_valid),
    .cfg_sel    (cfg_sel),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .load_input (issue),
    .value      (kernel_in),
    .load_output(filter_step & v1_q),
    .result     (kernel_tap)
  );

  // tap 3 * ky + kx weighs window row ky, column kx
  always_comb begin
    case (tap_q)
      4'd0: tap_color = win_q[0][0];
      4'd1: tap_color = win_q[0][1];
      4'd2: tap_color = win_q[0][2];
      4'd3: tap_color = win_q[1][0];
      4'd4: tap_color = win_q[1][1];
      4'd5: tap_color = win_q[1][2];
      4'd6: tap_color = win_q[2][0];
      4'd7: tap_color = win_q[2][1];
      default: tap_color = win_q[2][2];
    endcase
  end

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      tap_q <= 4'd0;
      tap_select_q <= 9'd1;
      v1_q <= 1'b0;
      v2_q <= 1'b0;
      v3_q <= 1'b0;
      acc_done_q <= 1'b0;
    end else begin
      if (filter_step) begin
        if (issue) begin
          tap_q <= (tap_q == 4'd8) ? 4'd0 : tap_q + 4'd1;
          tap_select_q <= {tap_select_q[7:0], tap_select_q[8]};
        end
        v1_q <= issue;
        first1_q <= (tap_q == 4'd0);
        last1_q <= (tap_q == 4'd8);
        v2_q <= v1_q;
        first2_q <= first1_q;
        last2_q <= last1_q;
        v3_q <= v2_q;
        first3_q <= first2_q;
        last3_q <= last2_q;
      end
      if (filter_step & v3_q & last3_q) begin
        acc_done_q <= 1'b1;
      end else if (norm_take) begin
        acc_done_q <= 1'b0;
      end
    end
  end

  // carry the tap's colors alongside the sigmoid
  nsr_clock_gate u_col1_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(col1_clk)
  );

  always_ff @(posedge col1_clk) begin
    col1_q <= tap_color;
  end

  nsr_clock_gate u_col2_gate (
    .clk      (clk),
    .enable   (filter_step & v1_q),
    .scan_en  (scan_en),
    .gated_clk(col2_clk)
  );

  always_ff @(posedge col2_clk) begin
    col2_q <= col1_q;
  end

  // keep the center sample for a zero kernel sum
  nsr_clock_gate u_center_gate (
    .clk      (clk),
    .enable   (issue & (tap_q == 4'd8)),
    .scan_en  (scan_en),
    .gated_clk(center_clk)
  );

  always_ff @(posedge center_clk) begin
    center_q <= win_q[1][1];
    row_end_q <= win_row_end_q;
  end

  // multiply each channel by the tap
  nsr_clock_gate u_product_gate (
    .clk      (clk),
    .enable   (filter_step & v2_q),
    .scan_en  (scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int c = 0; c < 3; c++) begin
      product_q[c] <= kernel_tap * col2_q[10*c +: 10];
    end
    tap3_q <= kernel_tap;
  end

  // accumulate the weighted sums and the kernel sum
  nsr_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (filter_step & v3_q),
    .scan_en  (scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 3; c++) begin
      weighted_q[c] <= (first3_q ? 22'd0 : weighted_q[c]) + {4'd0, product_q[c]};
    end
    kernel_sum_q <= (first3_q ? 12'd0 : kernel_sum_q) + {4'd0, tap3_q};
  end

  // Kernel normalization

  assign norm_take = acc_done_q & norm_free & ~stall;

  // find the leading one of the kernel sum and the five bits below it
  always_comb begin
    exponent = 4'd0;
    for (int i = 1; i < 12; i++) begin
      if (kernel_sum_q[i]) begin
        exponent = 4'(i);
      end
    end
    fraction = 5'({kernel_sum_q, 5'd0} >> exponent);
  end

  // RECIP[q] = floor(2^22 / (2q + 65))
  always_comb begin
    case (fraction)
      5'd0: recip = 16'd64527;
      5'd1: recip = 16'd62601;
      5'd2: recip = 16'd60787;
      5'd3: recip = 16'd59074;
      5'd4: recip = 16'd57456;
      5'd5: recip = 16'd55924;
      5'd6: recip = 16'd54471;
      5'd7: recip = 16'd53092;
      5'd8: recip = 16'd51781;
      5'd9: recip = 16'd50533;
      5'd10: recip = 16'd49344;
      5'd11: recip = 16'd48210;
      5'd12: recip = 16'd47127;
      5'd13: recip = 16'd46091;
      5'd14: recip = 16'd45100;
      5'd15: recip = 16'd44150;
      5'd16: recip = 16'd43240;
      5'd17: recip = 16'd42366;
      5'd18: recip = 16'd41527;
      5'd19: recip = 16'd40721;
      5'd20: recip = 16'd39945;
      5'd21: recip = 16'd39199;
      5'd22: recip = 16'd38479;
      5'd23: recip = 16'd37786;
      5'd24: recip = 16'd37117;
      5'd25: recip = 16'd36472;
      5'd26: recip = 16'd35848;
      5'd27: recip = 16'd35246;
      5'd28: recip = 16'd34663;
      5'd29: recip = 16'd34100;
      5'd30: recip = 16'd33554;
      default: recip = 16'd33026;
    endcase
  end

  // take the filter result and free the filter pipeline
  nsr_clock_gate u_norm_op_gate (
    .clk      (clk),
    .enable   (norm_take),
    .scan_en  (scan_en),
    .gated_clk(norm_op_clk)
  );

  always_ff @(posedge norm_op_clk) begin
    for (int c = 0; c < 3; c++) begin
      w_op_q[c] <= weighted_q[c];
    end
    recip_q <= recip[14:0];
    exp_q <= exponent;
    zero_q <= (kernel_sum_q == 12'd0);
    center_op_q <= center_q;
    b_op_q <= blend_weight;
    row_end_op_q <= row_end_q;
  end

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      norm_busy_q <= 1'b0;
      norm_issue_q <= 1'b0;
      p_valid_q <= 1'b0;
      a_valid_q <= 1'b0;
      s_valid_q <= 1'b0;
      hn_valid_q <= 1'b0;
    end else begin

      // step through low and high recip bytes of the three channels
      if (norm_take) begin
        norm_busy_q <= 1'b1;
        norm_issue_q <= 1'b1;
        norm_step_q <= 3'd0;
      end else if (norm_issue_q) begin
        norm_step_q <= norm_step_q + 3'd1;
        if (norm_step_q == 3'd5) begin
          norm_issue_q <= 1'b0;
        end
      end

      p_valid_q <= norm_issue_q;
      p_high_q <= norm_step_q[0];
      p_channel_q <= norm_step_q[2:1];
      a_valid_q <= p_valid_q & p_high_q;
      a_channel_q <= p_channel_q;
      s_valid_q <= a_valid_q;
      s_channel_q <= a_channel_q;

      // hand the three channels to the blend
      if (s_valid_q & (s_channel_q == 2'd2)) begin
        norm_busy_q <= 1'b0;
        hn_valid_q <= 1'b1;
      end else if (blend_start) begin
        hn_valid_q <= 1'b0;
      end
    end
  end

  // multiply by the two nibbles of one recip byte
  assign recip_byte = norm_step_q[0] ? {1'b1, recip_q[14:8]} : recip_q[7:0];
  assign norm_operand = w_op_q[norm_step_q[2:1]];

  nsr_clock_gate u_norm_product_gate (
    .clk      (clk),
    .enable   (norm_issue_q & ~stall),
    .scan_en  (scan_en),
    .gated_clk(norm_product_clk)
  );

  always_ff @(posedge norm_product_clk) begin
    nibble_low_q <= norm_operand * recip_byte[3:0];
    nibble_high_q <= norm_operand * recip_byte[7:4];
  end

  // add both nibble products, the high byte's above the low byte's
  nsr_clock_gate u_norm_acc_gate (
    .clk      (clk),
    .enable   (p_valid_q & ~stall),
    .scan_en  (scan_en),
    .gated_clk(norm_acc_clk)
  );

  always_ff @(posedge norm_acc_clk) begin
    if (p_high_q) begin
      norm_acc_q <= norm_acc_q + {4'd0, nibble_low_q, 8'd0} + {nibble_high_q, 12'd0};
    end else begin
      norm_acc_q <= {12'd0, nibble_low_q} + {8'd0, nibble_high_q, 4'd0};
    end
  end

  // scale by the kernel sum's exponent, keeping one bit for rounding
  nsr_clock_gate u_norm_shift_gate (
    .clk      (clk),
    .enable   (a_valid_q & ~stall),
    .scan_en  (scan_en),
    .gated_clk(norm_shift_clk)
  );

  always_ff @(posedge norm_shift_clk) begin
    shifted_q <= norm_acc_q[37:15] >> exp_q;
  end

  // round half up and saturate
  assign rounded = ({1'b0, shifted_q} + 24'd1) >> 1;
  assign filtered = (rounded > 24'd1023) ? 10'd1023 : rounded[9:0];

  for (genvar c = 0; c < 3; c++) begin : g_filtered
    logic       channel_clk;
    logic [9:0] channel_q;

    nsr_clock_gate u_hn_gate (
      .clk      (clk),
      .enable   (s_valid_q & ~stall & (s_channel_q == 2'(c))),
      .scan_en  (scan_en),
      .gated_clk(channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_q <= zero_q ? center_op_q[10*c +: 10] : filtered;
    end

    assign hn_f_q[c] = channel_q;
  end

  nsr_clock_gate u_hn_tail_gate (
    .clk      (clk),
    .enable   (s_valid_q & ~stall & (s_channel_q == 2'd2)),
    .scan_en  (scan_en),
    .gated_clk(hn_tail_clk)
  );

  always_ff @(posedge hn_tail_clk) begin
    hn_b_q <= b_op_q;
    hn_row_end_q <= row_end_op_q;
  end

  // Blend and output beat

  assign blend_start = hn_valid_q & ~blend_busy_q & ~beat_valid_q & ~stall;
  assign blend_issue = blend_busy_q & (blend_index_q != 3'd4) & (g_count_q != 4'd0) & ~stall;
  assign g_pop = blend_issue;
  assign beat_take = beat_valid_q & beat_ready & ~stall;

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      blend_busy_q <= 1'b0;
      d_valid_q <= 1'b0;
      bp_valid_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      if (blend_start) begin
        blend_busy_q <= 1'b1;
        blend_index_q <= 3'd0;
      end else if (blend_issue) begin
        blend_index_q <= blend_index_q + 3'd1;
      end

      d_valid_q <= blend_issue;
      d_index_q <= blend_index_q[1:0];
      bp_valid_q <= d_valid_q;
      bp_index_q <= d_index_q;

      // the beat is complete with its fourth output pixel
      if (bp_valid_q & (bp_index_q == 2'd3)) begin
        blend_busy_q <= 1'b0;
        beat_valid_q <= 1'b1;
        beat_row_end_q <= brow_end_q;
      end else if (beat_take) begin
        beat_valid_q <= 1'b0;
      end
    end
  end

  nsr_clock_gate u_blend_op_gate (
    .clk      (clk),
    .enable   (blend_start),
    .scan_en  (scan_en),
    .gated_clk(blend_op_clk)
  );

  always_ff @(posedge blend_op_clk) begin
    for (int c = 0; c < 3; c++) begin
      f_op_q[c] <= hn_f_q[c];
    end
    bb_q <= hn_b_q;
    brow_end_q <= hn_row_end_q;
  end

  // offset the difference by 1024 to keep the product unsigned
  nsr_clock_gate u_blend_d_gate (
    .clk      (clk),
    .enable   (blend_issue),
    .scan_en  (scan_en),
    .gated_clk(blend_d_clk)
  );

  always_ff @(posedge blend_d_clk) begin
    for (int c = 0; c < 3; c++) begin
      d_q[c] <= g_head[10*c +: 10] + 11'd1024 - {1'b0, f_op_q[c]};
    end
  end

  // weigh the difference by the blend weight
  nsr_clock_gate u_blend_p_gate (
    .clk      (clk),
    .enable   (d_valid_q & ~stall),
    .scan_en  (scan_en),
    .gated_clk(blend_p_clk)
  );

  always_ff @(posedge blend_p_clk) begin
    for (int c = 0; c < 3; c++) begin
      bp_q[c] <= bb_q * d_q[c];
    end
  end

  // out = ((256 f + b (g - f + 1024) + 128) >> 8) - 4 b
  for (genvar i = 0; i < 4; i++) begin : g_beat
    logic        out_clk;
    logic [29:0] out_q;

    nsr_clock_gate u_beat_gate (
      .clk      (clk),
      .enable   (bp_valid_q & ~stall & (bp_index_q == 2'(i))),
      .scan_en  (scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      for (int c = 0; c < 3; c++) begin
        out_q[10*c +: 10] <= 10'((({2'd0, f_op_q[c], 8'd128} + {1'b0, bp_q[c]}) >> 8) - {10'd0, bb_q, 2'd0});
      end
    end

    assign beat_q[i] = out_q;
  end

  assign beat_valid = beat_valid_q;
  assign beat_data = {2'd0, beat_q[3], 2'd0, beat_q[2], 2'd0, beat_q[1], 2'd0, beat_q[0]};
  assign res_row_done = beat_take & beat_row_end_q;

  // Checks

  always_ff @(posedge clk) begin
    if (!rst_q && !stall) begin
      assert (!(l2_take & ((l2_x != fetch_x_q) | (l2_row != fetch_row_q))))
        else $error("resolve: segment out of raster order");
      assert (rr_rvalid == ret_valid_q)
        else $error("resolve: read data without a request");
      assert (!(g_push & (g_count_q == 4'(G_DEPTH))))
        else $error("resolve: warp result with the queue full");
    end
  end

endmodule
