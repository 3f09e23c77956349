// Feature assembly

module nsr_feature
  import nsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_in,
  input  logic                    stall,
  input  logic                    scan_en,

  input  logic                    tile_start,
  input  logic [ROW_BITS-1:0]     tile_rows,
  input  logic [ROW_BITS-1:0]     rows_done,
  input  logic [OUT_ROW_BITS-1:0] hist_rows_written,

  input  logic                    pix_valid,
  output logic                    pix_ready,
  input  logic [ROW_BITS-1:0]     pix_row,
  input  logic [6:0]              pix_col,
  input  logic [31:0]             pix_color,
  input  logic [31:0]             pix_motion,

  output logic                    fw_valid,
  input  logic                    fw_ready,
  output logic [8:0]              fw_u,
  output logic [11:0]             fw_v,
  output logic [7:0]              fw_mx,
  output logic [7:0]              fw_my,
  input  logic                    fw_rvalid,
  input  logic [29:0]             fw_color,

  output logic                    lbw_valid,
  input  logic                    lbw_ready,
  output logic [1:0]              lbw_slot,
  output logic [6:0]              lbw_col,
  output logic [63:0]             lbw_feat,
  output logic [31:0]             lbw_color,

  output logic [ROW_BITS-1:0]     feat_rows_written
);

  localparam int DEPTH = 4;
  localparam logic [6:0] LAST_COL = 7'(ROW_COLS - 1);

  // Clamp a motion component to -112..112
  function automatic logic [7:0] clamp_motion(input logic [15:0] motion);
    if ($signed(motion) > 16'sd112) begin
      clamp_motion = 8'sd112;
    end else if ($signed(motion) < -16'sd112) begin
      clamp_motion = -8'sd112;
    end else begin
      clamp_motion = motion[7:0];
    end
  endfunction

  logic rst_q;

  logic [OUT_ROW_BITS-1:0] two_h;
  logic [12:0] history_need;
  logic row_clear;
  logic history_clear;
  logic gate_open;
  logic [ROW_BITS-1:0] gate_row;

  logic accept;
  logic request_valid;
  logic request_clk;
  logic [7:0] motion_x;
  logic [7:0] motion_y;

  logic [1:0] alloc_ptr;
  logic [1:0] answer_ptr;
  logic [1:0] retire_ptr;
  logic [2:0] used;
  logic [2:0] answered;
  logic answer;
  logic retire;

  wire [29:0] entry_color [DEPTH];
  wire [7:0] entry_mx [DEPTH];
  wire [7:0] entry_my [DEPTH];
  wire [1:0] entry_slot [DEPTH];
  wire [6:0] entry_col [DEPTH];
  wire [20:0] entry_history [DEPTH];

  logic [29:0] head_color;
  logic [20:0] head_history;

  // Register the local reset
  // Keep this unit its own reset register: synthesis would otherwise
  // merge the units' equal reset registers into one flip-flop
  (* keep *) always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  // Check the row against rows done and history rows written
  assign history_need = {1'b0, pix_row, 1'b0} + 13'd10;
  assign row_clear = ({1'b0, pix_row} <= {1'b0, rows_done} + 12'd2);
  assign history_clear = ({1'b0, hist_rows_written} >= history_need) | (hist_rows_written >= two_h);

  // The gate is one cycle old, which is safe because rows done and history rows only grow inside a tile
  always_ff @(posedge clk) begin
    if (rst_q) begin
      two_h <= '0;
      gate_open <= 1'b0;
      gate_row <= '0;
    end else if (!stall) begin
      gate_open <= row_clear & history_clear & ~tile_start;
      gate_row <= pix_row;
      if (tile_start) begin
        two_h <= {tile_rows, 1'b0};
      end
    end
  end

  // Accept a pixel when its warp request and entry are free
  assign pix_ready = ~rst_q & gate_open & (gate_row == pix_row) & ~request_valid & ~used[2];
  assign accept = pix_valid & pix_ready & ~stall;
  assign motion_x = clamp_motion(pix_motion[15:0]);
  assign motion_y = clamp_motion(pix_motion[31:16]);

  // Request the warp at (2x, 2r)
  always_ff @(posedge clk) begin
    if (rst_q) begin
      request_valid <= 1'b0;
    end else if (!stall) begin
      request_valid <= accept | (request_valid & ~fw_ready);
    end
  end

  nsr_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (rst_q | accept),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    fw_u <= {1'b0, pix_col, 1'b0} - 9'd2;
    fw_v <= {pix_row, 1'b0};
    fw_mx <= motion_x;
    fw_my <= motion_y;
  end

  assign fw_valid = request_valid;

  // Hold each pixel until its warp returns
  assign answer = fw_rvalid & ~stall;
  assign retire = lbw_valid & lbw_ready & ~stall;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic alloc_load;
    logic answer_load;
    logic alloc_clk;
    logic answer_clk;
    logic [29:0] color_q;
    logic [7:0] mx_q;
    logic [7:0] my_q;
    logic [1:0] slot_q;
    logic [6:0] col_q;
    logic [20:0] history_q;

    assign alloc_load = accept & (alloc_ptr == i);
    assign answer_load = answer & (answer_ptr == i);

    nsr_clock_gate u_alloc_gate (
      .clk      (clk),
      .enable   (rst_q | alloc_load),
      .scan_en  (scan_en),
      .gated_clk(alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      color_q <= pix_color[29:0];
      mx_q <= motion_x;
      my_q <= motion_y;
      slot_q <= pix_row[1:0];
      col_q <= pix_col;
    end

    nsr_clock_gate u_answer_gate (
      .clk      (clk),
      .enable   (rst_q | answer_load),
      .scan_en  (scan_en),
      .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      history_q <= {fw_color[29:23], fw_color[19:13], fw_color[9:3]};
    end

    assign entry_color[i] = color_q;
    assign entry_mx[i] = mx_q;
    assign entry_my[i] = my_q;
    assign entry_slot[i] = slot_q;
    assign entry_col[i] = col_q;
    assign entry_history[i] = history_q;
  end

  // Advance the entry pointers
  always_ff @(posedge clk) begin
    if (rst_q) begin
      alloc_ptr <= '0;
      answer_ptr <= '0;
      retire_ptr <= '0;
      used <= '0;
      answered <= '0;
      feat_rows_written <= '0;
    end else if (!stall) begin
      if (accept) begin
        alloc_ptr <= alloc_ptr + 2'd1;
      end
      if (answer) begin
        answer_ptr <= answer_ptr + 2'd1;
      end
      if (retire) begin
        retire_ptr <= retire_ptr + 2'd1;
      end
      used <= used + {2'b00, accept} - {2'b00, retire};
      answered <= answered + {2'b00, answer} - {2'b00, retire};

      // Count rows whose last column is written
      if (retire && (lbw_col == LAST_COL)) begin
        feat_rows_written <= feat_rows_written + 1'b1;
      end
      if (tile_start) begin
        feat_rows_written <= '0;
      end
    end
  end

  // Write the oldest answered entry
  assign head_color = entry_color[retire_ptr];
  assign head_history = entry_history[retire_ptr];

  assign lbw_valid = (answered != 3'd0);
  assign lbw_slot = entry_slot[retire_ptr];
  assign lbw_col = entry_col[retire_ptr];
  assign lbw_color = {2'b00, head_color};
  assign lbw_feat = {
    entry_my[retire_ptr],
    entry_mx[retire_ptr],
    1'b0, head_history[6:0],
    1'b0, head_history[13:7],
    1'b0, head_history[20:14],
    1'b0, head_color[9:3],
    1'b0, head_color[19:13],
    1'b0, head_color[29:23]
  };

endmodule
