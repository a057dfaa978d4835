// Fusion and refiner unit testbench

module fusion_tb;

  localparam int BLOCKS_MAX = 64;
  localparam int HEADER = 8;
  localparam int BLOCK_LINES = 50;
  localparam int STREAM_DELAY = 100;

  logic clk = 1'b0;
  logic logic_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Stimulus and expected words from the case file
  logic [159:0] case_words [HEADER + BLOCKS_MAX * BLOCK_LINES];
  string        case_file;

  logic [3:0][3:0][7:0] cfg_coef;
  logic [6:0]           cfg_strength;
  logic [3:0][7:0]      cfg_down;
  logic [1:0]           cfg_passes;
  int                   ready_percent;
  int                   reset_block;
  int                   blocks;
  int                   slot_cycle_start [BLOCKS_MAX];

  function automatic logic [159:0] line_of(int b, int offset);
    return case_words[HEADER + b * BLOCK_LINES + offset];
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "fusion_tb: +case=FILE missing");
    end
    $readmemh(case_file, case_words);
    for (int p = 0; p < 4; p++) begin
      cfg_coef[p] = case_words[p][31:0];
    end
    cfg_strength = case_words[4][6:0];
    cfg_down = case_words[5][31:0];
    cfg_passes = case_words[6][1:0];
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("reset_before=%d", reset_block)) begin
      reset_block = 0;
    end
    blocks = int'(case_words[7]);
    slot_cycle_start[0] = 50;
    for (int b = 1; b < blocks; b++) begin
      slot_cycle_start[b] = slot_cycle_start[b-1] + int'(line_of(b, 0));
    end
  end

  // Device
  logic         win_valid;
  logic [119:0] win_data;
  logic         win_dest;
  logic [7:0]   win_block;
  logic [3:0]   win_row;
  logic [1:0]   win_word;
  logic         win_first;
  logic         win_last_row;
  logic         mv_rd_en;
  logic [7:0]   mv_rd_addr;
  logic [63:0]  mv_rd_data;
  logic         est_pending;
  logic         est_valid;
  logic         est_first;
  logic [39:0]  est_data;
  logic [9:0]   est_source;
  logic         est_sof;
  logic         est_eol;
  logic         est_eof;
  logic         blk_valid;
  logic         blk_ready;
  logic [159:0] blk_data;
  logic         blk_sof;
  logic         blk_eol;
  logic         blk_eof;
  logic         blk_last;

  sre_fusion dut (
    .clk          (clk),
    .logic_rst_n  (logic_rst_n),
    .scan_en      (1'b0),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_dest     (win_dest),
    .win_block    (win_block),
    .win_row      (win_row),
    .win_word     (win_word),
    .win_first    (win_first),
    .win_last_row (win_last_row),
    .mv_rd_en     (mv_rd_en),
    .mv_rd_addr   (mv_rd_addr),
    .mv_rd_data   (mv_rd_data),
    .cfg_coef     (cfg_coef),
    .cfg_strength (cfg_strength),
    .est_pending  (est_pending),
    .est_valid    (est_valid),
    .est_first    (est_first),
    .est_data     (est_data),
    .est_source   (est_source),
    .est_sof      (est_sof),
    .est_eol      (est_eol),
    .est_eof      (est_eof)
  );

  sre_refiner u_refiner (
    .clk         (clk),
    .logic_rst_n (logic_rst_n),
    .scan_en     (1'b0),
    .cfg_coef    (cfg_coef),
    .cfg_down    (cfg_down),
    .cfg_passes  (cfg_passes),
    .est_pending (est_pending),
    .est_valid   (est_valid),
    .est_first   (est_first),
    .est_data    (est_data),
    .est_source  (est_source),
    .est_sof     (est_sof),
    .est_eol     (est_eol),
    .est_eof     (est_eof),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_data    (blk_data),
    .blk_sof     (blk_sof),
    .blk_eol     (blk_eol),
    .blk_eof     (blk_eof),
    .blk_last    (blk_last)
  );

  // Drive the window bus as the line buffer does: fusion words in bus
  // cycles 0 to 26 and search words in 32 to 58, two cycles late
  int cycle = 0;
  int failures = 0;
  logic [63:0] record_pipe;
  logic        record_valid;

  always @(posedge clk) begin
    int slot;
    cycle <= cycle + 1;
    if (cycle == 5) begin
      logic_rst_n <= 1'b1;
    end
    if (reset_block > 0 && cycle == slot_cycle_start[reset_block] - 30) begin
      logic_rst_n <= 1'b0;
    end
    if (reset_block > 0 && cycle == slot_cycle_start[reset_block] - 25) begin
      logic_rst_n <= 1'b1;
    end
    blk_ready <= ($urandom_range(99) < ready_percent);
    win_valid <= 1'b0;
    win_data <= {4{30'h2aaa_aaaa}};
    for (int b = 0; b < blocks; b++) begin
      slot = cycle + 1 - slot_cycle_start[b];
      if (slot >= 2 && slot < 2 + 27) begin
        win_valid <= 1'b1;
        win_dest <= 1'b1;
        win_data <= line_of(b, 3 + slot - 2)[119:0];
        win_row <= 4'((slot - 2) / 3);
        win_word <= 2'((slot - 2) % 3);
        win_block <= line_of(b, 1)[7:0];
        win_first <= line_of(b, 1)[8];
        win_last_row <= line_of(b, 1)[9];
      end else if (slot >= 34 && slot < 34 + 27) begin
        win_valid <= 1'b1;
        win_dest <= 1'b0;
        win_data <= {4{$urandom()}};
        win_row <= 4'((slot - 34) / 3);
        win_word <= 2'((slot - 34) % 3);
        win_block <= 8'($urandom());
      end
    end

    // Answer record reads two cycles later, at slot cycle 40 or after
    record_valid <= mv_rd_en;
    record_pipe <= 64'hx;
    mv_rd_data <= record_valid ? record_pipe : 64'hx;
    if (mv_rd_en) begin
      for (int b = 0; b < blocks; b++) begin
        slot = cycle - slot_cycle_start[b];
        if (slot >= 0 && (b == blocks - 1 || cycle < slot_cycle_start[b+1])) begin
          record_pipe <= line_of(b, 2)[63:0];
          if (slot < 40 || mv_rd_addr != line_of(b, 1)[7:0]) begin
            failures++;
            $display("fusion_tb: record read of block %0d at slot cycle %0d, address %0d", b, slot, mv_rd_addr);
          end
        end
      end
    end
  end

  // Compare every word with the model, and the stream's place in time;
  // after a reset the comparison restarts at the first block after it
  int words = 0;
  int beats = 0;

  always @(negedge logic_rst_n) begin
    if (cycle > 10) begin
      $display("- reset before block %0d, after %0d words and %0d beats", reset_block, words, beats);
      words = 16 * reset_block;
      beats = 4 * reset_block;
    end
  end

  always @(posedge clk) begin
    if (logic_rst_n) begin
      for (int b = 0; b < blocks; b++) begin
        int offset;
        offset = cycle - slot_cycle_start[b];
        if (b >= reset_block && offset >= 3 && offset < STREAM_DELAY && !est_pending) begin
          failures++;
          $display("fusion_tb: block %0d: no pending estimate %0d cycles after its slot", b, offset);
        end
      end
    end
    if (est_valid) begin
      int b;
      int w;
      logic [159:0] expected;
      b = words / 16;
      w = words % 16;
      expected = line_of(b, 30 + w);
      if (est_data !== expected[39:0] || est_source !== expected[49:40] || est_first !== (w == 0)
          || cycle - slot_cycle_start[b] != STREAM_DELAY + 2 * w
          || (w == 0 && {est_sof, est_eol, est_eof} !== {line_of(b, 1)[10], line_of(b, 1)[11], line_of(b, 1)[12]})) begin
        failures++;
        if (failures <= 8) begin
          $display("fusion_tb: block %0d word %0d at slot cycle %0d: got %h/%h markers %b%b%b, expected %h/%h", b, w,
                   cycle - slot_cycle_start[b], est_source, est_data, est_sof, est_eol, est_eof,
                   expected[49:40], expected[39:0]);
        end
      end
      words++;
      if (words % 64 == 0) begin
        $display("- %0d blocks compared", words / 16);
      end
    end
  end

  // Compare every output beat of the refiner with the model
  always @(posedge clk) begin
    if (blk_valid && blk_ready) begin
      int b;
      int k;
      logic [159:0] expected;
      b = beats / 4;
      k = beats % 4;
      expected = line_of(b, 46 + k);
      if (blk_data !== expected || blk_last !== (k == 3) || blk_sof !== (k == 0 && line_of(b, 1)[10])
          || blk_eol !== (k == 3 && line_of(b, 1)[11]) || blk_eof !== (k == 3 && line_of(b, 1)[12])) begin
        failures++;
        if (failures <= 8) begin
          $display("fusion_tb: block %0d beat %0d: got %h markers %b%b%b%b, expected %h", b, k, blk_data,
                   blk_sof, blk_eol, blk_eof, blk_last, expected);
        end
      end
      beats++;
    end
  end

  initial begin
    wait (blocks > 0);
    wait (beats == 4 * blocks || cycle > slot_cycle_start[blocks-1] + 1500);
    repeat (5) @(posedge clk);
    if (words != 16 * blocks || beats != 4 * blocks) begin
      $display("fusion_tb: %0d of %0d words and %0d of %0d beats arrived", words, 16 * blocks, beats, 4 * blocks);
      failures++;
    end
    $display("fusion_tb: %0d blocks, %0d failures", blocks, failures);
    if (failures != 0) begin
      $error("fusion_tb failed");
    end
    $finish;
  end

endmodule
