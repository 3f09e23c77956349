// Output egress

module nsr_egress (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [127:0] beat_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready,
  output logic         stall,
  output logic         egress_empty
);

  logic         rst_q;
  logic         ready_q;
  logic [1:0]   write_ptr_q;
  logic [1:0]   read_ptr_q;
  logic [1:0]   skid_count_q;
  logic         out_valid_q;
  logic [127:0] skid_q [3];
  logic         beat_push;
  logic         out_load;
  logic         skid_pop;
  logic         out_clk;

  // register reset and ready beside their pins
  // Keep this unit its own reset register: synthesis would otherwise
  // merge the units' equal reset registers into one flip-flop
  (* keep *) always_ff @(posedge clk) begin
    rst_q <= rst_in;
    ready_q <= out_ready;
  end

  // drive the stall root
  assign stall = ~ready_q;

  // accept beats while the skid buffer has room
  assign beat_ready = (skid_count_q != 2'd3);
  assign beat_push = beat_valid & beat_ready & ~stall;

  // refill the output register from the port's own ready
  assign out_load = ~out_valid_q | out_ready;
  assign skid_pop = out_load & (skid_count_q != 2'd0);

  // update pointers and occupancy
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_ptr_q <= 2'd0;
      read_ptr_q <= 2'd0;
      skid_count_q <= 2'd0;
      out_valid_q <= 1'b0;
    end else begin
      if (beat_push) begin
        write_ptr_q <= (write_ptr_q == 2'd2) ? 2'd0 : write_ptr_q + 2'd1;
      end
      if (skid_pop) begin
        read_ptr_q <= (read_ptr_q == 2'd2) ? 2'd0 : read_ptr_q + 2'd1;
      end
      if (beat_push & ~skid_pop) begin
        skid_count_q <= skid_count_q + 2'd1;
      end else if (skid_pop & ~beat_push) begin
        skid_count_q <= skid_count_q - 2'd1;
      end
      if (out_load) begin
        out_valid_q <= (skid_count_q != 2'd0);
      end
    end
  end

  // write skid entries
  for (genvar i = 0; i < 3; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    nsr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (beat_push & (write_ptr_q == 2'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= beat_data;
    end

    assign skid_q[i] = entry_q;
  end

  // load the output register
  nsr_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (skid_pop),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_q[read_ptr_q];
  end

  // hide a stale beat while the reset is reaching the flags
  assign out_valid = out_valid_q & ~rst_q;

  assign egress_empty = ~out_valid_q & (skid_count_q == 2'd0);

  // check the skid bound
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(beat_valid & ~stall & ~beat_ready))
        else $error("egress: beat offered with the skid buffer full");
    end
  end

endmodule
