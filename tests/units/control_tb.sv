// Control side testbench with a stand-in datapath

module control_tb;

  import sre_pkg::*;

  localparam int PACED_BEAT = 96;
  localparam int PACED_GAP = 832;
  localparam int MAX_BEATS = 1 << 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [119:0] in_data = '0;
  logic         in_sof = 1'b0;
  logic         in_eol = 1'b0;
  logic         in_eof = 1'b0;
  logic         in_cfg = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [159:0] out_data;
  logic         out_sof;
  logic         out_eol;
  logic         out_eof;
  logic         out_cfg;

  always #1 clk = ~clk;

  // Control side as wired in the top
  logic                 port_rst_n;
  logic                 logic_rst_n;
  logic                 beat_valid;
  logic                 beat_ready;
  logic [119:0]         beat_data;
  logic                 beat_sof;
  logic                 beat_eol;
  logic                 beat_eof;
  logic                 beat_cfg;
  logic                 cmd_take;
  logic                 cmd_ready;
  logic                 frame_open;
  logic                 frame_busy;
  logic                 frame_end;
  logic [11:0]          frame_height;
  logic                 frame_drained;
  logic                 frame_done;
  logic [1:0]           input_error_add;
  logic                 wr_valid;
  logic                 wr_ready;
  logic                 wr_free;
  logic                 wr_take;
  logic [11:0]          wr_line;
  logic [3:0]           wr_slot;
  logic [6:0]           wr_beat;
  logic [119:0]         wr_data;
  logic [3:0][3:0][7:0] cfg_coef;
  logic [3:0][7:0]      cfg_down;
  logic [1:0]           cfg_passes;
  logic [6:0]           cfg_strength;
  logic                 rb_rd_en;
  logic [7:0]           rb_rd_addr;
  logic [63:0]          rb_rd_data;
  logic                 rsp_valid;
  logic                 rsp_ready;
  logic [159:0]         rsp_data;
  logic                 block_done;
  logic                 block_done_eof;
  logic                 rd_valid;
  logic [3:0]           rd_slot;
  logic [6:0]           rd_beat;
  logic                 rd_dest;
  logic [7:0]           rd_block;
  logic [3:0]           rd_row;
  logic [1:0]           rd_word;
  logic                 rd_first;
  logic                 rd_last_row;
  logic                 slot_start;
  logic [6:0]           slot_cycle;
  logic [7:0]           slot_index;
  logic                 slot_first_row;
  logic                 win_valid;
  logic [119:0]         win_data;
  logic                 win_dest;
  logic [7:0]           win_block;
  logic [3:0]           win_row;
  logic [1:0]           win_word;
  logic                 win_first;
  logic                 win_last_row;
  logic                 blk_valid;
  logic                 blk_ready;
  logic [159:0]         blk_data;
  logic                 blk_sof;
  logic                 blk_eol;
  logic                 blk_eof;
  logic                 blk_last;
  logic                 fmt_valid;
  logic                 fmt_ready;
  logic [159:0]         fmt_data;
  logic                 fmt_sof;
  logic                 fmt_eol;
  logic                 fmt_eof;
  logic                 fmt_cfg;

  sre_reset_sync u_reset_sync (
    .clk (clk), .rst_n (rst_n), .port_rst_n (port_rst_n), .logic_rst_n (logic_rst_n)
  );

  sre_skid_buffer #(.WIDTH (124), .MARKER_BITS (4)) u_in_skid (
    .clk (clk), .port_rst_n (port_rst_n),
    .in_valid (in_valid), .in_ready (in_ready), .in_data ({in_cfg, in_sof, in_eol, in_eof, in_data}),
    .out_valid (beat_valid), .out_ready (beat_ready), .out_data ({beat_cfg, beat_sof, beat_eol, beat_eof, beat_data})
  );

  sre_packet_decoder u_packet_decoder (
    .clk (clk), .logic_rst_n (logic_rst_n), .scan_en (1'b0),
    .beat_valid (beat_valid), .beat_ready (beat_ready), .beat_data (beat_data),
    .beat_sof (beat_sof), .beat_eol (beat_eol), .beat_eof (beat_eof), .beat_cfg (beat_cfg),
    .cmd_take (cmd_take), .cmd_ready (cmd_ready),
    .frame_open (frame_open), .frame_busy (frame_busy), .frame_end (frame_end), .frame_height (frame_height),
    .frame_drained (frame_drained), .frame_done (frame_done), .input_error_add (input_error_add),
    .wr_valid (wr_valid), .wr_ready (wr_ready), .wr_line (wr_line), .wr_slot (wr_slot), .wr_beat (wr_beat), .wr_data (wr_data)
  );

  sre_config_regs u_config_regs (
    .clk (clk), .logic_rst_n (logic_rst_n), .scan_en (1'b0),
    .cmd_take (cmd_take), .cmd_ready (cmd_ready),
    .cmd_address (beat_data[9:0]), .cmd_write (beat_data[10]), .cmd_value (beat_data[63:32]),
    .frame_open (frame_open), .frame_busy (frame_busy), .frame_done (frame_done), .input_error_add (input_error_add),
    .rb_rd_en (rb_rd_en), .rb_rd_addr (rb_rd_addr), .rb_rd_data (rb_rd_data),
    .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_data (rsp_data),
    .cfg_coef (cfg_coef), .cfg_down (cfg_down), .cfg_passes (cfg_passes), .cfg_strength (cfg_strength)
  );

  sre_stripe_control u_stripe_control (
    .clk (clk), .logic_rst_n (logic_rst_n),
    .wr_line (wr_line), .wr_beat (wr_beat), .wr_take (wr_take), .wr_free (wr_free),
    .frame_end (frame_end), .frame_height (frame_height), .frame_drained (frame_drained),
    .block_done (block_done), .block_done_eof (block_done_eof),
    .rd_valid (rd_valid), .rd_slot (rd_slot), .rd_beat (rd_beat), .rd_dest (rd_dest), .rd_block (rd_block),
    .rd_row (rd_row), .rd_word (rd_word), .rd_first (rd_first), .rd_last_row (rd_last_row),
    .slot_start (slot_start)
  );

  // Slot counters as the datapath sees them, one cycle behind stripe control
  always @(posedge clk) begin
    slot_cycle <= u_stripe_control.run_cycle;
    slot_index <= u_stripe_control.run_index;
    slot_first_row <= (u_stripe_control.row_base == 12'd0);
  end

  sre_line_buffer u_line_buffer (
    .clk (clk), .logic_rst_n (logic_rst_n), .scan_en (1'b0),
    .wr_valid (wr_valid), .wr_ready (wr_ready), .wr_free (wr_free), .wr_take (wr_take),
    .wr_slot (wr_slot), .wr_beat (wr_beat), .wr_data (wr_data),
    .rd_valid (rd_valid), .rd_slot (rd_slot), .rd_beat (rd_beat), .rd_dest (rd_dest), .rd_block (rd_block),
    .rd_row (rd_row), .rd_word (rd_word), .rd_first (rd_first), .rd_last_row (rd_last_row),
    .win_valid (win_valid), .win_data (win_data), .win_dest (win_dest), .win_block (win_block),
    .win_row (win_row), .win_word (win_word), .win_first (win_first), .win_last_row (win_last_row)
  );

  control_datapath u_datapath (
    .clk (clk), .logic_rst_n (logic_rst_n),
    .slot_start (slot_start), .slot_index (slot_index), .slot_first_row (slot_first_row),
    .win_valid (win_valid), .win_data (win_data), .win_dest (win_dest), .win_block (win_block),
    .win_row (win_row), .win_word (win_word), .win_first (win_first), .win_last_row (win_last_row),
    .rb_rd_en (rb_rd_en), .rb_rd_addr (rb_rd_addr), .rb_rd_data (rb_rd_data),
    .blk_valid (blk_valid), .blk_ready (blk_ready), .blk_data (blk_data),
    .blk_sof (blk_sof), .blk_eol (blk_eol), .blk_eof (blk_eof), .blk_last (blk_last)
  );

  sre_output_formatter u_output_formatter (
    .clk (clk), .logic_rst_n (logic_rst_n),
    .blk_valid (blk_valid), .blk_ready (blk_ready), .blk_data (blk_data),
    .blk_sof (blk_sof), .blk_eol (blk_eol), .blk_eof (blk_eof), .blk_last (blk_last),
    .rsp_valid (rsp_valid), .rsp_ready (rsp_ready), .rsp_data (rsp_data),
    .fmt_valid (fmt_valid), .fmt_ready (fmt_ready), .fmt_data (fmt_data),
    .fmt_sof (fmt_sof), .fmt_eol (fmt_eol), .fmt_eof (fmt_eof), .fmt_cfg (fmt_cfg),
    .block_done (block_done), .block_done_eof (block_done_eof)
  );

  sre_skid_buffer #(.WIDTH (164), .MARKER_BITS (4)) u_out_skid (
    .clk (clk), .port_rst_n (port_rst_n),
    .in_valid (fmt_valid), .in_ready (fmt_ready), .in_data ({fmt_cfg, fmt_sof, fmt_eol, fmt_eof, fmt_data}),
    .out_valid (out_valid), .out_ready (out_ready), .out_data ({out_cfg, out_sof, out_eol, out_eof, out_data})
  );

  // Options
  logic [127:0] beats [0:MAX_BEATS-1];
  int           beat_count;
  int           paced;
  int           valid_gaps;
  int           ready_gaps;
  int           long_stalls;
  int           hold_output = 0;
  int           expect_held = -1;
  int           stall_left = 0;
  int           dump;
  int           errors = 0;
  int           cycle = 0;
  int           next_beat = 0;
  int           pixel_beats_out = 0;
  int           first_block_cycle = -1;
  int           last_block_cycle = -1;
  int           blocks_out = 0;
  int           paced_stalls = 0;
  int           resets = 0;
  int           reset_transfers = 0;
  int           blocked_cycles = 0;
  string        case_path;
  string        dump_path;

  initial begin
    if (!$value$plusargs("cases=%s", case_path)) $fatal(1, "no +cases file");
    if (!$value$plusargs("dump=%s", dump_path)) $fatal(1, "no +dump file");
    paced = $test$plusargs("paced");
    valid_gaps = $test$plusargs("valid_gaps");
    ready_gaps = $test$plusargs("ready_gaps");
    long_stalls = $test$plusargs("long_stalls");
    void'($value$plusargs("hold_output=%d", hold_output));
    void'($value$plusargs("expect_held=%d", expect_held));
    $readmemh(case_path, beats);
    beat_count = int'(beats[0]);
    dump = $fopen(dump_path, "w");
    $display("control_tb: %0d beats from %s%s%s%s", beat_count, case_path,
             paced ? ", paced" : "", valid_gaps ? ", input gaps" : "", ready_gaps ? ", output stalls" : "");
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Reset, then offer the beats on the falling edge
  initial begin
    logic [127:0] word;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    while (next_beat < beat_count) begin
      word = beats[next_beat + 1];

      // Reset in mid-traffic. The beat after it is offered from the cycle
      // after A+2 on, so that a transfer in reset would be seen, and must be
      // taken in the first cycle after B+2.
      if (word[124]) begin
        @(negedge clk);
        rst_n = 1'b0;
        $fdisplay(dump, "R");
        repeat (3) @(negedge clk);
        in_valid = 1'b1;
        in_data = word[119:0];
        in_eof = word[120];
        in_eol = word[121];
        in_sof = word[122];
        in_cfg = word[123];
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk);
        resets = resets + 1;
        if (!in_ready) begin
          $display("in_ready low in the first cycle after reset %0d", resets);
          reset_transfers = reset_transfers + 1;
        end
      end else begin
        if (paced) begin
          repeat (word[125] ? PACED_GAP + PACED_BEAT - 1 : PACED_BEAT - 1) @(posedge clk);
        end else if (valid_gaps) begin
          repeat ($urandom_range(0, 2)) @(posedge clk);
        end
        @(negedge clk);
        in_valid = 1'b1;
        in_data = word[119:0];
        in_eof = word[120];
        in_eol = word[121];
        in_sof = word[122];
        in_cfg = word[123];
      end
      while (!in_ready) begin
        blocked_cycles = blocked_cycles + 1;
        if (paced && !word[123] && !word[122]) paced_stalls = paced_stalls + 1;
        @(negedge clk);
      end
      @(posedge clk);
      next_beat = next_beat + 1;
      @(negedge clk);
      in_valid = 1'b0;
    end
  end

  // No transfer on either stream while the logic is in reset
  always @(posedge clk) begin
    if (!logic_rst_n && rst_n !== 1'bx && ((in_valid && in_ready) || (out_valid && out_ready))) begin
      reset_transfers <= reset_transfers + 1;
    end
  end

  // Take the output
  always @(posedge clk) begin
    if (long_stalls && stall_left == 0 && $urandom_range(0, 999) == 0) begin
      stall_left <= $urandom_range(100, 3000);
    end else if (stall_left > 0) begin
      stall_left <= stall_left - 1;
    end
    out_ready <= (!ready_gaps || ($urandom_range(0, 2) != 0)) && stall_left == 0 && cycle >= hold_output;
    if (hold_output > 0 && cycle == hold_output) begin
      $display("control_tb: %0d beats taken while the output was held", next_beat);
      if (expect_held >= 0 && next_beat != expect_held) begin
        $error("%0d beats taken while the output was held, expected %0d", next_beat, expect_held);
      end
    end
    if (out_valid && out_ready) begin
      $fdisplay(dump, "O %0d %0d %0d %0d %h", out_cfg, out_sof, out_eol, out_eof, out_data);
      if (!out_cfg) begin
        pixel_beats_out <= pixel_beats_out + 1;
        if (pixel_beats_out % 4 == 3) begin
          if (first_block_cycle < 0) first_block_cycle <= cycle;
          last_block_cycle <= cycle;
          blocks_out <= blocks_out + 1;
        end
      end
    end
  end

  // Record the window bus and check it against the slot cycle
  always @(posedge clk) begin
    if (win_valid) begin
      int step;
      int first;
      step = 3 * int'(win_row) + int'(win_word);
      first = win_dest ? FUSION_FETCH_FIRST : SEARCH_FETCH_FIRST;
      if (int'(slot_cycle) != first + 2 + step || int'(win_block) != int'(slot_index) - (win_dest ? 2 : 0)) begin
        if (errors < 10) $display("window word of block %0d at slot %0d cycle %0d", win_block, slot_index, slot_cycle);
        errors <= errors + 1;
      end
      $fdisplay(dump, "W %0d %0d %0d %0d %h", win_dest, win_block, win_row, win_word, win_data);
    end
  end

  // Finish when the input is used up and the block is idle again
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (next_beat >= beat_count && !out_valid && u_packet_decoder.state == 3'd0 && !rsp_valid) begin
      idle_cycles <= idle_cycles + 1;
    end else begin
      idle_cycles <= 0;
    end
    if (idle_cycles == 2000) begin
      if (blocks_out > 1) begin
        $display("FIGURE cycles_per_block %.2f", real'(last_block_cycle - first_block_cycle) / real'(blocks_out - 1));
      end
      $display("control_tb: %0d cycles, %0d blocks out, input blocked in %0d cycles, %0d paced stalls, %0d resets",
               cycle, blocks_out, blocked_cycles, paced_stalls, resets);
      $fclose(dump);
      if (reset_transfers > 0) begin
        $error("%0d transfers in reset or refusals after it", reset_transfers);
      end
      if (errors > 0) begin
        $error("%0d window words off the slot schedule", errors);
      end
      if (paced && paced_stalls > 0) begin
        $error("input waited inside a line at 4K60 pacing");
      end
      $finish;
    end
    if (cycle > 20_000_000) begin
      $fatal(1, "watchdog: %0d of %0d beats taken", next_beat, beat_count);
    end
  end

endmodule
