// Tile and segment sequencer

module nsr_sequencer
  import nsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_in,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        tile_start,
  input  logic [10:0] tile_rows,
  input  logic        tile_open,
  output logic        drained,
  input  logic [11:0] hist_rows_written,
  output logic [12:0] hist_row_limit,
  input  logic [10:0] feat_rows_written,
  output logic [10:0] rows_done,
  output logic        seg_valid,
  input  logic        seg_ready,
  output logic [10:0] seg_row,
  output logic [5:0]  seg_x,
  output logic        seg_last,
  input  logic        res_row_done,
  input  logic        egress_empty
);

  logic        rst_q;
  logic        control_clk;
  logic [10:0] rows_q;
  logic [10:0] last_row_q;
  logic [10:0] rows_done_q;
  logic [12:0] limit_q;
  logic        pending_q;
  logic        settled_q;
  logic [10:0] row_q;
  logic [5:0]  x_q;
  logic        last_q;
  logic [10:0] need_q;
  logic        take;
  logic [6:0]  x_end;
  logic        crosses;
  logic [11:0] need_rows;

  // Keep this unit its own reset register: synthesis would otherwise
  // merge the units' equal reset registers into one flip-flop
  (* keep *) always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  // gate the control registers with the stall
  nsr_clock_gate u_control_gate (
    .clk      (clk),
    .enable   (rst_q | ~stall),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  // find where the current segment ends
  assign x_end = {1'b0, x_q} + 7'(LANES);
  assign crosses = (x_end > 7'd64);

  // rows whose features the window needs, clipped to the tile
  assign need_rows = {1'b0, row_q} + 12'd2 + {11'd0, crosses};

  assign take = seg_valid & seg_ready & ~stall;

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      rows_q <= 11'd0;
      rows_done_q <= 11'd0;
      limit_q <= 13'd16;
      pending_q <= 1'b0;
      settled_q <= 1'b0;
      row_q <= 11'd0;
      x_q <= 6'd0;
      last_q <= 1'b0;
    end else begin

      // restart the counters with a tile
      if (tile_start) begin
        rows_q <= tile_rows;
        last_row_q <= tile_rows - 11'd1;
        rows_done_q <= 11'd0;
        limit_q <= 13'd16;
        pending_q <= 1'b1;
        settled_q <= 1'b0;
        row_q <= 11'd0;
        x_q <= 6'd0;
      end else begin

        // count rows that resolve has finished
        if (res_row_done) begin
          rows_done_q <= rows_done_q + 11'd1;
          limit_q <= limit_q + 13'd2;
        end

        // step to the next segment in raster order
        if (take) begin
          pending_q <= ~last_q;
          settled_q <= 1'b0;
          x_q <= x_end[5:0];
          row_q <= row_q + {10'd0, x_end[6]};
        end else if (!settled_q) begin
          settled_q <= 1'b1;
          last_q <= (row_q == last_row_q) & x_end[6];
          need_q <= (need_rows > {1'b0, rows_q}) ? rows_q : need_rows[10:0];
        end
      end
    end
  end

  // offer a segment once flow-control rule 3 holds
  assign seg_valid = pending_q & settled_q & (feat_rows_written >= need_q);
  assign seg_row = row_q;
  assign seg_x = x_q;
  assign seg_last = last_q;

  assign rows_done = rows_done_q;
  assign hist_row_limit = limit_q;

  // report an idle pipeline to the ingress
  assign drained = ~tile_open & egress_empty & (rows_done_q == rows_q);

  // check the pulses and the history limit
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(tile_start & stall))
        else $error("sequencer: tile start during a stall");
      assert (!(res_row_done & stall))
        else $error("sequencer: row done during a stall");
      assert ({1'b0, hist_rows_written} <= limit_q + 13'd1)
        else $error("sequencer: history row written beyond its limit");
    end
  end

endmodule
