// Line buffer banks

module nsr_linebuf (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        stall,
  input  logic        scan_en,
  input  logic        lbw_valid,
  output logic        lbw_ready,
  input  logic [1:0]  lbw_slot,
  input  logic [6:0]  lbw_col,
  input  logic [63:0] lbw_feat,
  input  logic [31:0] lbw_color,
  input  logic [1:0]  win_en,
  input  logic [7:0]  win_addr0,
  input  logic [7:0]  win_addr1,
  output logic [63:0] win_data0,
  output logic [63:0] win_data1,
  input  logic        rr_valid,
  output logic        rr_ready,
  input  logic        rr_bank,
  input  logic [7:0]  rr_addr,
  output logic        rr_rvalid,
  output logic [63:0] rr_data
);

  logic        rst_q;
  logic        control_clk;
  logic        write_clk;
  logic        pending_q;
  logic        color_phase_q;
  logic        bank_q;
  logic        color_write_q;
  logic        lone_q;
  logic [7:0]  feat_addr_q;
  // color addresses run from 132 to 214, so bit 7 is always 1 and not
  // stored
  logic [6:0]  color_addr_q;
  logic [63:0] feat_q;
  logic [31:0] color_q;
  logic [31:0] hold_q [2];
  logic        read_q;
  logic        read_bank_q;
  logic        accept;
  logic [5:0]  index;
  logic [7:0]  feat_addr;
  logic [7:0]  color_addr;
  logic        write_grant;
  logic [63:0] color_word;
  logic [63:0] write_data;
  logic [7:0]  write_addr;
  logic [7:0]  win_addr [2];
  logic [1:0]  read_sel;
  logic [1:0]  write_sel;
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];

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

  // take one pixel at a time into the write stage
  assign lbw_ready = ~pending_q;
  assign accept = lbw_valid & lbw_ready & ~stall;

  // place the pixel's feature and color words
  assign index = lbw_col[6:1];
  assign feat_addr = {1'b0, lbw_slot, 5'd0} + {6'd0, lbw_slot} + {2'd0, index};
  assign color_addr = 8'd132 + {2'd0, lbw_slot, 4'd0} + {6'd0, lbw_slot} + {3'd0, index[5:1]};

  // serve window loads first, then resolve, then the write stage
  assign rr_ready = ~win_en[rr_bank];
  assign read_sel[0] = rr_valid & ~rr_bank & ~win_en[0];
  assign read_sel[1] = rr_valid & rr_bank & ~win_en[1];
  assign write_grant = pending_q & ~win_en[bank_q] & ~(rr_valid & (rr_bank == bank_q));
  assign write_sel[0] = write_grant & ~bank_q;
  assign write_sel[1] = write_grant & bank_q;

  // pair colors; index 32 has no partner and goes out alone
  assign color_word = lone_q ? {32'd0, color_q} : {color_q, hold_q[bank_q]};
  assign write_data = color_phase_q ? color_word : feat_q;
  assign write_addr = color_phase_q ? {1'b1, color_addr_q} : feat_addr_q;

  always_ff @(posedge control_clk) begin
    if (rst_q) begin
      pending_q <= 1'b0;
      read_q <= 1'b0;
    end else begin

      // step the write stage
      if (accept) begin
        pending_q <= 1'b1;
        color_phase_q <= 1'b0;
      end else if (write_grant) begin
        pending_q <= ~color_phase_q & color_write_q;
        color_phase_q <= 1'b1;
      end

      // mark resolve's read data for the next cycle
      read_q <= rr_valid & rr_ready;
      if (rr_valid & rr_ready) begin
        read_bank_q <= rr_bank;
      end
    end
  end

  // capture the pixel
  nsr_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_q <= lbw_col[0];
    feat_addr_q <= feat_addr;
    color_addr_q <= color_addr[6:0];
    feat_q <= lbw_feat;
    color_q <= lbw_color;
    color_write_q <= index[0] | (index == 6'd32);
    lone_q <= (index == 6'd32);
  end

  // hold the even color of each bank for its partner
  for (genvar b = 0; b < 2; b++) begin : g_hold
    logic        hold_clk;
    logic [31:0] even_q;

    nsr_clock_gate u_hold_gate (
      .clk      (clk),
      .enable   (accept & (lbw_col[0] == 1'(b)) & ~index[0]),
      .scan_en  (scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      even_q <= lbw_color;
    end

    assign hold_q[b] = even_q;
  end

  assign win_addr[0] = win_addr0;
  assign win_addr[1] = win_addr1;

  // drive the two banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b] = win_en[b] | read_sel[b] | write_sel[b];
    assign bank_we[b] = write_sel[b];
    assign bank_addr[b] = win_en[b] ? win_addr[b] : (read_sel[b] ? rr_addr : write_addr);
  end

  nsr_sram_256x64 u_bank0 (
    .clk    (clk),
    .rst    (rst_q),
    .stall  (stall),
    .scan_en(scan_en),
    .ce     (bank_ce[0]),
    .we     (bank_we[0]),
    .addr   (bank_addr[0]),
    .wdata  (write_data),
    .rdata  (bank_rdata[0])
  );

  nsr_sram_256x64 u_bank1 (
    .clk    (clk),
    .rst    (rst_q),
    .stall  (stall),
    .scan_en(scan_en),
    .ce     (bank_ce[1]),
    .we     (bank_we[1]),
    .addr   (bank_addr[1]),
    .wdata  (write_data),
    .rdata  (bank_rdata[1])
  );

  // return read data straight from the macros
  assign win_data0 = bank_rdata[0];
  assign win_data1 = bank_rdata[1];
  assign rr_rvalid = read_q & ~stall;
  assign rr_data = read_bank_q ? bank_rdata[1] : bank_rdata[0];

  // check the bank map
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      assert (!(accept & (lbw_col > 7'd65)))
        else $error("linebuf: column beyond the halo");
      assert (!(|write_sel & (write_addr >= 8'd200)))
        else $error("linebuf: write beyond the 200 words in use");
    end
  end

endmodule
