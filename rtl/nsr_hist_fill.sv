// History fill

module nsr_hist_fill
  import nsr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_in,
  input  logic                    stall,
  input  logic                    scan_en,

  input  logic                    hist_valid,
  input  logic [127:0]            hist_data,
  output logic                    hist_ready,

  input  logic                    tile_start,
  input  logic [ROW_BITS-1:0]     tile_rows,
  input  logic [12:0]             hist_row_limit,

  output logic                    fill_valid,
  input  logic                    fill_ready,
  output logic                    fill_bank_y,
  output logic [7:0]              fill_addr,
  output logic [127:0]            fill_even,
  output logic [127:0]            fill_odd,

  output logic [OUT_ROW_BITS-1:0] hist_rows_written
);

  localparam int DEPTH = 4;
  localparam logic [4:0] LAST_PAIR = 5'd17;
  localparam logic [7:0] LAST_WORD = 8'd215;

  logic rst_q;

  logic [1:0] write_ptr;
  logic read_pair;
  logic [2:0] count;
  logic push;
  logic pop;
  wire [127:0] buffer [DEPTH];
  logic [127:0] beat_low;
  logic [127:0] beat_high;

  logic active;
  logic [OUT_ROW_BITS-1:0] row;
  logic [OUT_ROW_BITS-1:0] row_end;
  logic [4:0] pair;
  logic [7:0] addr;
  logic write;

  // Register the local reset
  // Keep this unit its own reset register: synthesis would otherwise
  // merge the units' equal reset registers into one flip-flop
  (* keep *) always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  // Write the input buffer regardless of the stall
  assign hist_ready = ~rst_q & ~count[2];
  assign push = hist_valid & hist_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;
    logic [127:0] entry_q;

    // Load the free slot in every cycle, pushed or not, so that the gate's
    // enable comes from registers and not from the port's valid, which
    // arrives late in the cycle. Only a push moves the write pointer on.
    assign entry_load = ~count[2] & (write_ptr == i);

    nsr_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (rst_q | entry_load),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= hist_data;
    end

    assign buffer[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      count <= count + {2'b00, push} - {pop, 1'b0};
    end
  end

  // Pair beats 2k and 2k + 1 into even and odd pixel words
  assign beat_low = buffer[{read_pair, 1'b0}];
  assign beat_high = buffer[{read_pair, 1'b1}];
  assign fill_even = {beat_high[95:64], beat_high[31:0], beat_low[95:64], beat_low[31:0]};
  assign fill_odd = {beat_high[127:96], beat_high[63:32], beat_low[127:96], beat_low[63:32]};

  // Write when the pair is complete and the row is inside the limit
  assign fill_valid = active & (count >= 3'd2) & ({1'b0, row} <= hist_row_limit);
  assign write = fill_valid & fill_ready & ~stall;
  assign pop = write;
  assign fill_bank_y = row[0];
  assign fill_addr = addr;
  assign hist_rows_written = row;

  // Count rows and words
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_pair <= 1'b0;
      active <= 1'b0;
      row <= '0;
      row_end <= '0;
      pair <= '0;
      addr <= '0;
    end else if (!stall) begin
      if (write) begin
        read_pair <= ~read_pair;
        pair <= pair + 5'd1;
        addr <= addr + 8'd1;
        if (pair == LAST_PAIR) begin
          pair <= '0;
          row <= row + 1'b1;
          if (row + 1'b1 == row_end) begin
            active <= 1'b0;
          end
          // Odd rows advance to the next bank row, even rows return to their own
          if (!row[0]) begin
            addr <= addr - 8'd17;
          end else if (addr == LAST_WORD) begin
            addr <= '0;
          end
        end
      end

      if (tile_start) begin
        active <= (tile_rows != '0);
        row <= '0;
        row_end <= {tile_rows, 1'b0};
        pair <= '0;
        addr <= '0;
      end
    end
  end

endmodule
