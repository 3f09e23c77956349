// Survivor margin probe

`timescale 1ns / 1ps

module survivor_probe_tb;

  londrina_nsr_tb bench ();

  // unstalled cycles, the time base of every figure
  longint unstalled = 0;
  longint take_cycle = 0;
  longint last_results = -1;
  int resolve_segment_max = 0;
  int array_gap_min = 1000000;
  int offered_busy = 0;
  int hold_cycles = 0;
  int done_while_busy = 0;
  int slot_changed = 0;
  int take_at_write = 0;
  int bank0_reset_reads = 0;
  int bank0_reset_writes = 0;

  always @(posedge bench.clk) begin
    if (!bench.dut.u_resolve.rst_q && !bench.dut.u_egress.stall) begin
      unstalled <= unstalled + 1;

      // resolve: from taking a segment to the last tap of its last pixel
      if (bench.dut.u_resolve.l2_take) begin
        take_cycle <= unstalled;
      end
      if (bench.dut.u_resolve.next_pixel && bench.dut.u_resolve.win_seg_end_q
          && unstalled - take_cycle > longint'(resolve_segment_max)) begin
        resolve_segment_max <= int'(unstalled - take_cycle);
      end

      // array: between two sets of layer-two results
      if (bench.dut.u_conv_array.stage7_final) begin
        if (last_results >= 0 && unstalled - last_results < longint'(array_gap_min)) begin
          array_gap_min <= int'(unstalled - last_results);
        end
        last_results <= unstalled;
      end

      // results offered while resolve holds a segment
      if (bench.dut.u_resolve.l2_valid && !bench.dut.u_resolve.l2_ready) begin
        offered_busy <= offered_busy + 1;
      end
      if (bench.dut.u_conv_array.hold) begin
        hold_cycles <= hold_cycles + 1;
      end

      // mutant 103: a filter result waiting while the normalizer is busy
      if (bench.dut.u_resolve.acc_done_q && bench.dut.u_resolve.norm_busy_q) begin
        done_while_busy <= done_while_busy + 1;
      end

      // mutant 102: the row-above slot changed between setup and its use
      if (bench.dut.u_resolve.push && bench.dut.u_resolve.column_q != 2'd2
          && bench.dut.u_resolve.slot17_q[0] != bench.dut.u_resolve.slot17[0]) begin
        slot_changed <= slot_changed + 1;
      end

      // mutant 9: a take at the end of a pass-2 write in lane 10
      if (bench.dut.u_resolve.l2_take && bench.dut.u_conv_array.g_lane[10].u_lane.result_write[6]) begin
        take_at_write <= take_at_write + 1;
      end
    end

    // mutant 14: bank 0 addressed while the warp is in reset
    if (bench.dut.u_warp.rst_q && bench.dut.u_warp.bank_ce[0]) begin
      if (bench.dut.u_warp.bank_we[0]) begin
        bank0_reset_writes <= bank0_reset_writes + 1;
      end else begin
        bank0_reset_reads <= bank0_reset_reads + 1;
      end
    end
  end

  final begin
    $display("PROBE resolve_segment_max %0d array_gap_min %0d offered_busy %0d hold %0d",
             resolve_segment_max, array_gap_min, offered_busy, hold_cycles);
    $display("PROBE done_while_busy %0d slot_changed %0d take_at_write %0d bank0_reset_reads %0d bank0_reset_writes %0d",
             done_while_busy, slot_changed, take_at_write, bank0_reset_reads, bank0_reset_writes);
  end

endmodule
