// Stripe control

module sre_stripe_control
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        logic_rst_n,

  input  logic [11:0] wr_line,
  input  logic [6:0]  wr_beat,
  input  logic        wr_take,
  output logic        wr_free,

  input  logic        frame_end,
  input  logic [11:0] frame_height,
  output logic        frame_drained,

  input  logic        block_done,
  input  logic        block_done_eof,

  output logic        rd_valid,
  output logic [3:0]  rd_slot,
  output logic [6:0]  rd_beat,
  output logic        rd_dest,
  output logic [7:0]  rd_block,
  output logic [3:0]  rd_row,
  output logic [1:0]  rd_word,
  output logic        rd_first,
  output logic        rd_last_row,

  output logic        slot_start
);

  localparam int LAST_INDEX = BLOCKS_PER_ROW + 1;
  localparam logic [6:0] LAST_CYCLE = 7'(SLOT_CYCLES - 1);
  localparam logic [6:0] LAST_BEAT = 7'(LINE_BEATS - 1);
  localparam logic [6:0] FUSION_LAST = 7'(FUSION_FETCH_FIRST + WINDOW_FETCH_CYCLES - 1);
  localparam logic [6:0] SEARCH_FIRST = 7'(SEARCH_FETCH_FIRST);
  localparam logic [6:0] SEARCH_LAST = 7'(SEARCH_FETCH_FIRST + WINDOW_FETCH_CYCLES - 1);
  localparam logic [3:0] LAST_SLOT = 4'(LINE_SLOTS - 1);
  localparam logic [2:0] CREDITS = 3'(OUTPUT_CREDITS);

  if (SLOT_CYCLES * LANES != CANDIDATES) begin : g_lanes_check
    $error("LANES must be %0d, because the fusion and refiner run on a slot of %0d cycles", CANDIDATES / SLOT_CYCLES, SLOT_CYCLES);
  end

  // Lines of the frame
  logic [11:0] lines_written;
  logic [3:0]  next_line_slot;
  logic [3:0]  last_line_slot;
  logic        frame_ended;
  logic [11:0] height;
  logic        line_complete;
  logic        drained;

  assign line_complete = wr_take & (wr_beat == LAST_BEAT);
  assign drained = block_done & block_done_eof;

  always_ff @(posedge clk) begin
    if (!logic_rst_n || drained) begin
      lines_written <= '0;
      next_line_slot <= '0;
      last_line_slot <= '0;
      frame_ended <= 1'b0;
      height <= '0;
    end else begin
      if (line_complete) begin
        lines_written <= lines_written + 12'd1;
        next_line_slot <= (next_line_slot == LAST_SLOT) ? 4'd0 : next_line_slot + 4'd1;
        last_line_slot <= next_line_slot;
      end
      if (frame_end) begin
        frame_ended <= 1'b1;
        height <= frame_height;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      frame_drained <= 1'b0;
    end else begin
      frame_drained <= drained;
    end
  end

  // Block rows
  logic [11:0] row_base;
  logic [11:0] row_release_full;
  logic [11:0] row_release_part;
  logic [3:0]  row_slot_base;
  logic        row_lines_ready;
  logic        row_end;

  assign row_lines_ready = frame_ended ? (row_base < height) : (lines_written >= row_base + 12'd7);

  always_ff @(posedge clk) begin
    if (!logic_rst_n || drained) begin
      row_base <= '0;
      row_release_full <= 12'd10;
      row_release_part <= 12'd14;
      row_slot_base <= '0;
    end else if (row_end) begin
      row_base <= row_base + 12'd4;
      row_release_full <= row_release_full + 12'd4;
      row_release_part <= row_release_part + 12'd4;
      row_slot_base <= (row_slot_base == 4'd8) ? 4'd0 : row_slot_base + 4'd4;
    end
  end

  // Slot of each window line, with the frame-edge clamps, in two stages
  logic [WINDOW_ROWS-1:0]      line_above;
  logic [WINDOW_ROWS-1:0]      line_below;
  logic [WINDOW_ROWS-1:0][3:0] line_slot;
  logic [WINDOW_ROWS-1:0][3:0] row_slots;

  always_ff @(posedge clk) begin
    for (int index = 0; index < WINDOW_ROWS; index++) begin
      logic [4:0] slot;
      slot = 5'(row_slot_base) + 5'(index) + 5'd10;
      if (slot >= 5'd24) begin
        slot = slot - 5'd24;
      end else if (slot >= 5'd12) begin
        slot = slot - 5'd12;
      end
      line_slot[index] <= slot[3:0];
      line_above[index] <= (row_base == 12'd0) & (index < 2);
      line_below[index] <= frame_ended & (row_base + 12'(index) >= height + 12'd2);
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < WINDOW_ROWS; index++) begin
      if (line_above[index]) begin
        row_slots[index] <= 4'd0;
      end else if (line_below[index]) begin
        row_slots[index] <= last_line_slot;
      end else begin
        row_slots[index] <= line_slot[index];
      end
    end
  end

  // A row starts once its lines have been ready for three cycles, by which
  // time the slot table above has followed the same inputs.
  logic [2:0] row_ready_history;

  always_ff @(posedge clk) begin
    if (!logic_rst_n || drained || row_end) begin
      row_ready_history <= '0;
    end else begin
      row_ready_history <= {row_ready_history[1:0], row_lines_ready};
    end
  end

  // Slots, run one cycle ahead of the slot start that leaves the unit, so
  // that each read request stands in the slot cycle that the schedule names
  logic       run_start;
  logic [6:0] run_cycle;
  logic [7:0] run_index;
  logic       run_last_row;
  logic       run_active;
  logic       slot_end;
  logic       slot_go;
  logic       slot_ready;
  logic [7:0] next_index;
  logic [2:0] outstanding;
  logic       hand_off;

  assign slot_end = run_active & (run_cycle == LAST_CYCLE);
  assign row_end = slot_end & (run_index == 8'(LAST_INDEX));

  always_comb begin
    if (next_index == 8'd0) begin
      slot_ready = ~run_active & (row_ready_history == 3'b111);
    end else if (next_index == 8'd1) begin
      slot_ready = 1'b1;
    end else begin
      slot_ready = (outstanding < CREDITS);
    end
  end

  assign slot_go = (~run_active | slot_end) & slot_ready;
  assign hand_off = slot_go & (next_index >= 8'd2);

  always_ff @(posedge clk) begin
    if (!logic_rst_n || drained) begin
      run_active <= 1'b0;
      run_start <= 1'b0;
      run_cycle <= '0;
      run_index <= '0;
      next_index <= '0;
      run_last_row <= 1'b0;
    end else begin
      run_start <= slot_go;
      if (slot_go) begin
        run_active <= 1'b1;
        run_cycle <= '0;
        run_index <= next_index;
        next_index <= (next_index == 8'(LAST_INDEX)) ? 8'd0 : next_index + 8'd1;
      end else if (slot_end) begin
        run_active <= 1'b0;
        run_cycle <= '0;
      end else if (run_active) begin
        run_cycle <= run_cycle + 7'd1;
      end
      if (slot_go & (next_index == 8'd0)) begin
        run_last_row <= frame_ended & (row_base + 12'd4 >= height);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n || drained) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= run_start;
    end
  end

  // Output credits
  always_ff @(posedge clk) begin
    if (!logic_rst_n || drained) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 3'(hand_off) - 3'(block_done);
    end
  end

  // Blocks of the running slot, counted in thirds for the first beat
  logic [6:0] search_third;
  logic [1:0] search_phase;
  logic [6:0] fusion_third;
  logic [1:0] fusion_phase;
  logic [6:0] search_beat;
  logic [6:0] fusion_beat;

  always_ff @(posedge clk) begin
    if (slot_go) begin
      if (next_index == 8'd0) begin
        search_third <= '0;
        search_phase <= '0;
      end else begin
        search_third <= search_third + 7'(search_phase == 2'd2);
        search_phase <= (search_phase == 2'd2) ? 2'd0 : search_phase + 2'd1;
      end
      if (next_index == 8'd2) begin
        fusion_third <= '0;
        fusion_phase <= '0;
      end else begin
        fusion_third <= fusion_third + 7'(fusion_phase == 2'd2);
        fusion_phase <= (fusion_phase == 2'd2) ? 2'd0 : fusion_phase + 2'd1;
      end
    end
  end

  // First beat floor((4c+7)/12) for the search, floor((4c+6)/12) for the fusion
  assign search_beat = search_third + 7'(search_phase == 2'd2);
  assign fusion_beat = fusion_third + 7'(fusion_phase == 2'd2);

  // Window fetches, rows outer and words inner. The fusion fetch opens the
  // slot, so its first step is set by the slot start.
  logic       fusion_fetch;
  logic       search_fetch;
  logic [3:0] fetch_row;
  logic [1:0] fetch_word;
  logic [7:0] fetch_block;

  assign fusion_fetch = run_active & (run_index >= 8'd2) & (run_cycle <= FUSION_LAST);
  assign search_fetch = run_active & (run_index < 8'(BLOCKS_PER_ROW)) & (run_cycle >= SEARCH_FIRST) & (run_cycle <= SEARCH_LAST);
  assign fetch_block = fusion_fetch ? run_index - 8'd2 : run_index;

  always_ff @(posedge clk) begin
    if (slot_go | (run_cycle == SEARCH_FIRST - 7'd1)) begin
      fetch_row <= 4'd0;
      fetch_word <= 2'd0;
    end else if (fetch_word == 2'd2) begin
      fetch_row <= fetch_row + 4'd1;
      fetch_word <= 2'd0;
    end else begin
      fetch_word <= fetch_word + 2'd1;
    end
  end

  // Read request to the line buffer
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= fusion_fetch | search_fetch;
    end
  end

  always_ff @(posedge clk) begin
    rd_dest <= fusion_fetch;
    rd_block <= fetch_block;
    rd_row <= fetch_row;
    rd_word <= fetch_word;
    rd_slot <= row_slots[fetch_row];
    rd_beat <= (fusion_fetch ? fusion_beat : search_beat) + 7'(fetch_word);
    rd_first <= (fetch_block == 8'd0);
    rd_last_row <= run_last_row;
  end

  // Release of the oldest lines

  // Beat j of the lines that this row reads last is free once the fusion
  // fetch of block 3j+1 has been issued, and the whole line at the row's end.
  logic [6:0] released;
  logic       fusion_done;

  assign fusion_done = rd_valid & rd_dest & (rd_row == 4'(WINDOW_ROWS - 1)) & (rd_word == 2'd2);

  always_ff @(posedge clk) begin
    if (!logic_rst_n || drained || row_end) begin
      released <= '0;
    end else if (fusion_done) begin
      if (rd_block == 8'(BLOCKS_PER_ROW - 1)) begin
        released <= 7'(LINE_BEATS);
      end else if (fusion_phase == 2'd1) begin
        released <= fusion_third + 7'd1;
      end
    end
  end

  assign wr_free = (wr_line < 12'(LINE_SLOTS))
                 | (wr_line < row_release_full)
                 | ((wr_line < row_release_part) & (wr_beat < released));

endmodule
