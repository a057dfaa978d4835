// Refiner unit testbench

module refiner_tb;

  localparam int BLOCKS_MAX = 64;
  localparam int HEADER = 7;
  localparam int BLOCK_LINES = 22;
  localparam int LEAD = 97;

  logic clk = 1'b0;
  logic logic_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Stimulus and expected beats from the case file
  logic [159:0] case_words [HEADER + BLOCKS_MAX * BLOCK_LINES];
  string        case_file;
  int           ready_percent;

  logic [3:0][3:0][7:0] cfg_coef;
  logic [3:0][7:0]      cfg_down;
  logic [1:0]           cfg_passes;
  int                   blocks;
  int                   start_cycle [BLOCKS_MAX];

  initial begin
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "refiner_tb: +case=FILE missing");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    $readmemh(case_file, case_words);
    for (int p = 0; p < 4; p++) begin
      cfg_coef[p] = case_words[p][31:0];
    end
    cfg_down = case_words[4][31:0];
    cfg_passes = case_words[5][1:0];
    blocks = int'(case_words[6]);
    start_cycle[0] = 200;
    for (int b = 1; b < blocks; b++) begin
      start_cycle[b] = start_cycle[b-1] + int'(case_words[HEADER + b * BLOCK_LINES]);
    end
  end

  function automatic logic [159:0] line_of(int b, int offset);
    return case_words[HEADER + b * BLOCK_LINES + offset];
  endfunction

  // Device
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

  sre_refiner dut (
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

  // Drive the estimate stream as the fusion does: pending from 97 cycles
  // before the first word, then a word every other cycle
  int cycle = 0;

  always @(posedge clk) begin
    int offset;
    cycle <= cycle + 1;
    if (cycle == 5) begin
      logic_rst_n <= 1'b1;
    end
    est_pending <= 1'b0;
    est_valid <= 1'b0;
    est_first <= 1'b0;
    est_sof <= 1'b0;
    est_eol <= 1'b0;
    est_eof <= 1'b0;
    for (int b = 0; b < blocks; b++) begin
      offset = cycle + 1 - start_cycle[b];
      if (offset >= -LEAD && offset < 0) begin
        est_pending <= 1'b1;
      end
      if (offset == -LEAD) begin
        cfg_passes <= line_of(b, 1)[5:4];
      end
      if (offset >= 0 && offset < 32 && offset % 2 == 0) begin
        est_valid <= 1'b1;
        est_first <= (offset == 0);
        est_data <= line_of(b, 2 + offset / 2)[39:0];
        est_source <= line_of(b, 2 + offset / 2)[49:40];
        if (offset == 0) begin
          est_sof <= line_of(b, 1)[0];
          est_eol <= line_of(b, 1)[1];
          est_eof <= line_of(b, 1)[2];
        end
      end
    end
    blk_ready <= ($urandom_range(99) < ready_percent);
  end

  // Compare every beat with the model
  int beats = 0;
  int failures = 0;

  always @(posedge clk) begin
    if (blk_valid && blk_ready) begin
      int b;
      int k;
      logic [159:0] expected;
      b = beats / 4;
      k = beats % 4;
      expected = line_of(b, 18 + k);
      if (blk_data !== expected || blk_last !== (k == 3) || blk_sof !== (k == 0 && line_of(b, 1)[0])
          || blk_eol !== (k == 3 && line_of(b, 1)[1]) || blk_eof !== (k == 3 && line_of(b, 1)[2])) begin
        failures++;
        if (failures <= 5) begin
          $display("refiner_tb: block %0d beat %0d: got %h markers %b%b%b%b, expected %h", b, k, blk_data,
                   blk_sof, blk_eol, blk_eof, blk_last, expected);
        end
      end
      beats++;
      if (beats % 16 == 0) begin
        $display("- %0d blocks compared", beats / 4);
      end
    end
  end

  initial begin
    wait (blocks > 0);
    wait (beats == 4 * blocks || cycle > start_cycle[blocks-1] + 2000);
    repeat (5) @(posedge clk);
    if (beats != 4 * blocks) begin
      $display("refiner_tb: %0d of %0d beats arrived", beats, 4 * blocks);
      failures++;
    end
    $display("refiner_tb: %0d blocks, %0d failed beats", blocks, failures);
    if (failures != 0) begin
      $error("refiner_tb failed");
    end
    $finish;
  end

endmodule
