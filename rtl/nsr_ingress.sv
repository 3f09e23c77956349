// Ingress

module nsr_ingress
  import nsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_in,
  input  logic                stall,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic [127:0]        in_data,
  output logic                in_ready,

  input  logic                drained,
  output logic                tile_start,
  output logic [ROW_BITS-1:0] tile_rows,
  output logic                tile_open,

  output logic                pix_valid,
  input  logic                pix_ready,
  output logic [ROW_BITS-1:0] pix_row,
  output logic [6:0]          pix_col,
  output logic [31:0]         pix_color,
  output logic [31:0]         pix_motion,

  output logic                cfg_valid,
  output logic [2:0]          cfg_sel,
  output logic [15:0]         cfg_addr,
  output logic [63:0]         cfg_data
);

  localparam int DEPTH = 4;
  localparam logic [5:0] ROW_BEATS = 6'd33;

  typedef enum logic [2:0] {
    PARSE_HEADER,
    PARSE_CONFIG,
    PARSE_ROW,
    PARSE_SKIP,
    PARSE_FILL
  } parse_state_t;

  logic rst_q;

  logic [1:0] write_ptr;
  logic [1:0] read_ptr;
  logic [2:0] count;
  logic push;
  logic pop;
  wire [127:0] buffer [DEPTH];
  logic [127:0] head;
  logic head_valid;

  parse_state_t state;
  logic [15:0] remaining;
  logic [5:0] beat_index;
  logic pixel_half;
  logic [ROW_BITS-1:0] row_count;
  logic [ROW_BITS-1:0] tile_rows_q;
  logic tile_open_q;
  logic tile_start_q;
  logic cfg_valid_q;
  logic [2:0] dest_sel_q;
  logic cfg_clk;

  logic [7:0] head_kind;
  logic [7:0] head_dest;
  logic [15:0] head_length;
  logic [ROW_BITS-1:0] head_height;
  logic [2:0] head_sel;
  logic held_kind;
  logic header_take;
  logic start_apply;
  logic payload_take;
  logic last_payload;
  logic row_beat_has_pixels;
  logic last_pixel_beat;
  logic fill_row;
  logic fill_done;
  logic row_done;
  logic pix_take;
  logic cfg_issue;
  parse_state_t header_next;

  // Register the local reset
  // Keep this unit its own reset register: synthesis would otherwise
  // merge the units' equal reset registers into one flip-flop
  (* keep *) always_ff @(posedge clk) begin
    rst_q <= rst_in;
  end

  // Write the input buffer regardless of the stall
  assign in_ready = ~rst_q & ~count[2];
  assign push = in_valid & in_ready;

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
      entry_q <= in_data;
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
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head = buffer[read_ptr];
  assign head_valid = (count != 3'd0);

  // Split the header
  assign head_kind = head[127:120];
  assign head_dest = head[119:112];
  assign head_length = head[111:96];
  assign head_height = head[ROW_BITS-1:0];

  // Decode the destination
  always_comb begin
    case (head_dest)
      DEST_CONV:     head_sel = 3'b001;
      DEST_BLEND:    head_sel = 3'b010;
      DEST_KERNEL:   head_sel = 3'b100;
      GROUP_SIGMOID: head_sel = 3'b110;
      GROUP_ALL:     head_sel = 3'b111;
      default:       head_sel = 3'b000;
    endcase
  end

  // Hold configuration and tile starts until drained, and drop them inside an open tile
  assign held_kind = (head_kind == KIND_CONFIG) | (head_kind == KIND_TILE_START);
  assign header_take = (state == PARSE_HEADER) & head_valid & ~stall & (~held_kind | tile_open_q | drained);
  assign start_apply = header_take & (head_kind == KIND_TILE_START) & ~tile_open_q & (head_height != '0);

  // Choose the payload handling
  always_comb begin
    header_next = PARSE_SKIP;
    if ((head_kind == KIND_CONFIG) && !tile_open_q && (head_sel != 3'b000)) begin
      header_next = PARSE_CONFIG;
    end
    if ((head_kind == KIND_SAMPLE_ROW) && tile_open_q) begin
      header_next = PARSE_ROW;
    end
    if (head_length == 16'd0) begin
      header_next = PARSE_HEADER;
    end
  end

  // Send two pixels from each row beat. After the last beat of a row
  // shorter than 33 beats, send the columns that it does not carry as
  // color 0 and motion 0, without taking beats from the buffer.
  assign row_beat_has_pixels = (beat_index != ROW_BEATS);
  assign last_pixel_beat = (beat_index == ROW_BEATS - 6'd1);
  assign pix_valid = ((state == PARSE_ROW) & head_valid & row_beat_has_pixels) | (state == PARSE_FILL);
  assign pix_take = pix_valid & pix_ready & ~stall;
  assign pix_row = row_count;
  assign pix_col = {beat_index, pixel_half};
  assign pix_color = (state == PARSE_FILL) ? 32'd0 : (pixel_half ? head[95:64] : head[31:0]);
  assign pix_motion = (state == PARSE_FILL) ? 32'd0 : (pixel_half ? head[127:96] : head[63:32]);

  // Consume payload beats
  always_comb begin
    payload_take = 1'b0;
    case (state)
      PARSE_CONFIG: payload_take = head_valid & ~stall;
      PARSE_SKIP:   payload_take = head_valid & ~stall;
      PARSE_ROW:    payload_take = row_beat_has_pixels ? (pix_take & pixel_half) : (head_valid & ~stall);
      default:      payload_take = 1'b0;
    endcase
  end

  assign last_payload = (remaining == 16'd1);
  assign fill_row = row_beat_has_pixels & ~last_pixel_beat;
  assign fill_done = (state == PARSE_FILL) & pix_take & pixel_half & last_pixel_beat;
  assign row_done = ((state == PARSE_ROW) & payload_take & last_payload & ~fill_row) | fill_done;
  assign cfg_issue = (state == PARSE_CONFIG) & payload_take;
  assign pop = header_take | payload_take;

  // Advance the parser
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_ptr <= '0;
      state <= PARSE_HEADER;
      remaining <= '0;
      beat_index <= '0;
      pixel_half <= 1'b0;
      row_count <= '0;
      tile_rows_q <= '0;
      tile_open_q <= 1'b0;
      tile_start_q <= 1'b0;
      cfg_valid_q <= 1'b0;
    end else if (!stall) begin
      tile_start_q <= start_apply;
      cfg_valid_q <= cfg_issue;

      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end

      if (pix_take) begin
        pixel_half <= ~pixel_half;
      end

      if (header_take) begin
        state <= header_next;
        remaining <= head_length;
        beat_index <= '0;
        pixel_half <= 1'b0;
      end

      if (payload_take) begin
        remaining <= remaining - 16'd1;
        if (row_beat_has_pixels) begin
          beat_index <= beat_index + 6'd1;
        end
        if (last_payload) begin
          state <= parse_state_t'(((state == PARSE_ROW) && fill_row) ? PARSE_FILL : PARSE_HEADER);
        end
      end

      if ((state == PARSE_FILL) && pix_take && pixel_half) begin
        beat_index <= beat_index + 6'd1;
        if (last_pixel_beat) begin
          state <= PARSE_HEADER;
        end
      end

      // Count rows, once all 66 columns have gone to feature assembly, and
      // close the tile after its last row
      if (row_done) begin
        row_count <= row_count + 1'b1;
        if (row_count + 1'b1 == tile_rows_q) begin
          tile_open_q <= 1'b0;
        end
      end

      if (start_apply) begin
        tile_rows_q <= head_height;
        tile_open_q <= 1'b1;
        row_count <= '0;
      end
    end
  end

  // Show the pulse only in an unstalled cycle, so that every unit sees it once
  assign tile_start = tile_start_q & ~stall;
  assign tile_rows = tile_rows_q;
  assign tile_open = tile_open_q;

  // Keep the destination for the payload
  always_ff @(posedge clk) begin
    if (header_take) begin
      dest_sel_q <= head_sel;
    end
  end

  // Register the configuration write
  nsr_clock_gate u_cfg_gate (
    .clk      (clk),
    .enable   (rst_q | cfg_issue),
    .scan_en  (scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_sel <= dest_sel_q;
    cfg_addr <= head[127:112];
    cfg_data <= head[63:0];
  end

  assign cfg_valid = cfg_valid_q;

endmodule
