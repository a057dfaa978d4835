// Packet decoder

module sre_packet_decoder
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 logic_rst_n,
  input  logic                 scan_en,

  input  logic                 beat_valid,
  output logic                 beat_ready,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_sof,
  input  logic                 beat_eol,
  input  logic                 beat_eof,
  input  logic                 beat_cfg,

  output logic                 cmd_take,
  input  logic                 cmd_ready,

  output logic                 frame_open,
  output logic                 frame_busy,
  output logic                 frame_end,
  output logic [11:0]          frame_height,
  input  logic                 frame_drained,
  output logic                 frame_done,
  output logic [1:0]           input_error_add,

  output logic                 wr_valid,
  input  logic                 wr_ready,
  output logic [11:0]          wr_line,
  output logic [3:0]           wr_slot,
  output logic [6:0]           wr_beat,
  output logic [BEAT_BITS-1:0] wr_data
);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    PAD,
    CLOSE,
    DRAIN
  } state_t;

  localparam logic [6:0] LAST_BEAT = 7'(LINE_BEATS - 1);
  localparam logic [6:0] FULL_LINE = 7'(LINE_BEATS);
  localparam logic [11:0] LINE_LIMIT = 12'(MAX_LINES);
  localparam logic [3:0] LAST_SLOT = 4'(LINE_SLOTS - 1);

  state_t                 state;
  state_t                 state_next;
  logic                   opening;
  logic                   closing;
  logic                   closing_next;
  logic [11:0]            line_count;
  logic [3:0]             line_slot;
  logic [6:0]             beat_count;
  logic                   line_long;
  logic                   lines_over;
  logic                   lines_over_counted;

  logic                   write_free;
  logic                   accepting;
  logic                   pixel_beat;
  logic                   config_beat;
  logic                   drop_idle;
  logic                   start_frame;
  logic                   end_in_frame;
  logic                   beat_to_line;
  logic                   beat_over;
  logic                   beat_long;
  logic                   pixel_take;
  logic                   beat_ends_line;
  logic                   short_line;
  logic                   pad_write;
  logic                   pad_last;
  logic                   line_done;
  logic                   load_write;
  logic                   close_now;
  logic                   line_partial;
  logic                   eof_alone;
  logic [1:0]             error_count;
  logic                   set_long;
  logic                   set_over_count;
  logic                   clear_frame;

  // Take a beat for the line buffer only into an empty write register, so
  // that the skid buffer's ready does not wait for the line buffer's answer.
  // Half rate is ample, because the schedule drains four lines a row.
  assign write_free = ~wr_valid;

  // Head of the input skid buffer
  assign accepting = ((state == IDLE) | (state == OPEN)) & ~opening;
  assign pixel_beat = beat_valid & ~beat_cfg & accepting;
  assign config_beat = beat_valid & beat_cfg & accepting;
  assign beat_ends_line = beat_eol | beat_eof;

  // Classify a pixel beat
  assign drop_idle = pixel_beat & (state == IDLE) & ~beat_sof;
  assign start_frame = pixel_beat & (state == IDLE) & beat_sof & write_free;
  assign end_in_frame = pixel_beat & (state == OPEN) & beat_sof;
  assign beat_over = pixel_beat & (state == OPEN) & ~beat_sof & lines_over;
  assign beat_long = pixel_beat & (state == OPEN) & ~beat_sof & ~lines_over & (beat_count == FULL_LINE);
  assign beat_to_line = start_frame | (pixel_beat & (state == OPEN) & ~beat_sof & ~lines_over & (beat_count != FULL_LINE) & write_free);
  assign pixel_take = drop_idle | beat_over | beat_long | beat_to_line;

  // Handshakes
  assign cmd_take = config_beat & cmd_ready;
  assign beat_ready = accepting & (beat_cfg ? cmd_ready : (pixel_take | ~beat_valid));

  // Line ends and padding
  assign short_line = beat_to_line & beat_ends_line & (beat_count != LAST_BEAT);
  assign pad_write = (state == PAD) & write_free;
  assign pad_last = pad_write & (beat_count == LAST_BEAT);
  assign line_done = pad_last
                   | (beat_to_line & beat_ends_line & ~short_line)
                   | (beat_long & beat_ends_line)
                   | (end_in_frame & (beat_count == FULL_LINE));
  assign line_partial = (beat_count != 7'd0) & (beat_count != FULL_LINE);
  assign load_write = beat_to_line | pad_write;
  assign close_now = (state == CLOSE) & ~wr_valid;
  assign clear_frame = (state == DRAIN) & frame_drained;
  assign set_long = beat_long & ~line_long;
  assign set_over_count = beat_over & ~lines_over_counted;
  assign eof_alone = (beat_to_line | beat_long | beat_over) & beat_eof & ~beat_eol;

  // Errors counted on this beat
  always_comb begin
    error_count = 2'd0;
    if (drop_idle | set_long | set_over_count | short_line | end_in_frame) begin
      error_count = 2'd1;
    end
    if (eof_alone | (end_in_frame & line_partial)) begin
      error_count = error_count + 2'd1;
    end
    if (close_now & (line_count[1:0] != 2'd0)) begin
      error_count = 2'd1;
    end
  end

  // Frame state
  always_comb begin
    state_next = state;
    closing_next = closing;
    case (state)
      IDLE: begin
        if (start_frame) begin
          state_next = short_line ? PAD : OPEN;
          closing_next = beat_eof;
        end
      end
      OPEN: begin
        if (end_in_frame) begin
          closing_next = 1'b1;
          state_next = line_partial ? PAD : CLOSE;
        end else if (short_line) begin
          closing_next = beat_eof;
          state_next = PAD;
        end else if ((beat_to_line | beat_long | beat_over) & beat_eof) begin
          state_next = CLOSE;
        end
      end
      PAD: begin
        if (pad_last) begin
          state_next = closing ? CLOSE : OPEN;
        end
      end
      CLOSE: begin
        if (close_now) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (frame_drained) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      state <= IDLE;
      closing <= 1'b0;
      opening <= 1'b0;
    end else begin
      state <= state_next;
      closing <= closing_next;
      opening <= start_frame;
    end
  end

  // Line and beat counters
  always_ff @(posedge clk) begin
    if (!logic_rst_n || clear_frame) begin
      line_count <= '0;
      line_slot <= '0;
      lines_over <= 1'b0;
      lines_over_counted <= 1'b0;
    end else begin
      if (line_done) begin
        line_count <= line_count + 12'd1;
        line_slot <= (line_slot == LAST_SLOT) ? 4'd0 : line_slot + 4'd1;
        lines_over <= (line_count == LINE_LIMIT - 12'd1);
      end
      if (set_over_count) begin
        lines_over_counted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      beat_count <= '0;
      line_long <= 1'b0;
    end else begin
      if (line_done) begin
        beat_count <= '0;
        line_long <= 1'b0;
      end else begin
        if (load_write) begin
          beat_count <= beat_count + 7'd1;
        end
        if (set_long) begin
          line_long <= 1'b1;
        end
      end
    end
  end

  // Write register to the line buffer

  // A pad beat repeats pixel 11 of the beat before it, which the register
  // still holds, so no separate pad value is kept.
  logic write_clk;

  sre_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (load_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_line <= line_count;
    wr_slot <= line_slot;
    wr_beat <= beat_count;
    wr_data <= beat_to_line ? beat_data : {BEAT_PIXELS{wr_data[BEAT_BITS-1 -: PIXEL_BITS]}};
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= load_write | (wr_valid & ~wr_ready);
    end
  end

  // Events for the registers and the stripe control
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      frame_open <= 1'b0;
      frame_end <= 1'b0;
      frame_done <= 1'b0;
      input_error_add <= '0;
    end else begin
      frame_open <= start_frame;
      frame_end <= close_now;
      frame_done <= clear_frame;
      input_error_add <= error_count;
    end
  end

  assign frame_busy = (state != IDLE);
  assign frame_height = line_count;

endmodule
