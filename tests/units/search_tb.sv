// Search unit testbench: interpolator and match array over one block row

module search_tb;

  import sre_pkg::*;

  localparam int LANES = 8;
  localparam int SLOT = 96;
  localparam int WORDS = BLOCKS_PER_ROW * 27;

  logic clk;
  logic logic_rst_n;
  logic slot_start;
  logic win_valid;
  logic [BEAT_BITS-1:0] win_data;
  logic win_dest;
  logic [7:0] win_block;
  logic [3:0] win_row;
  logic [1:0] win_word;
  logic win_first;
  logic [3:0][3:0][COEF_BITS-1:0] cfg_coef;
  logic cand_valid;
  logic cand_first;
  logic cand_last;
  logic [6:0] cand_step;
  logic [7:0] cand_block;
  logic [159:0] cand_source;
  logic [LANES*160-1:0] cand_patch;
  logic mv_rd_en;
  logic [7:0] mv_rd_addr;
  logic [RECORD_BITS-1:0] mv_rd_data;
  logic rb_rd_en;
  logic [7:0] rb_rd_addr;
  logic [RECORD_BITS-1:0] rb_rd_data;

  logic [BEAT_BITS-1:0] words [WORDS];
  logic [127:0] coef_word [1];
  string folder;
  int gaps;
  int seed;
  int sad_file;
  int record_file;
  int fusion_file;

  sre_interpolator #(
    .LANES (LANES)
  ) u_interpolator (
    .clk         (clk),
    .logic_rst_n (logic_rst_n),
    .scan_en     (1'b0),
    .slot_start  (slot_start),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .win_dest    (win_dest),
    .win_block   (win_block),
    .win_row     (win_row),
    .win_word    (win_word),
    .win_first   (win_first),
    .cfg_coef    (cfg_coef),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .cand_step   (cand_step),
    .cand_block  (cand_block),
    .cand_source (cand_source),
    .cand_patch  (cand_patch)
  );

  sre_match_array #(
    .LANES (LANES)
  ) u_match_array (
    .clk         (clk),
    .logic_rst_n (logic_rst_n),
    .scan_en     (1'b0),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .cand_step   (cand_step),
    .cand_block  (cand_block),
    .cand_source (cand_source),
    .cand_patch  (cand_patch),
    .mv_rd_en    (mv_rd_en),
    .mv_rd_addr  (mv_rd_addr),
    .mv_rd_data  (mv_rd_data),
    .rb_rd_en    (rb_rd_en),
    .rb_rd_addr  (rb_rd_addr),
    .rb_rd_data  (rb_rd_data)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Dump every lane SAD with the block it belongs to
  logic [2:0][7:0] block_delay;

  always @(posedge clk) begin
    block_delay <= {block_delay[1:0], cand_block};
  end

  for (genvar l = 0; l < LANES; l++) begin : g_dump
    always @(posedge clk) begin
      if (u_match_array.g_lane[l].u_lane.sad_valid) begin
        $fdisplay(sad_file, "%0d %0d %0d %0d", block_delay[2], u_match_array.g_lane[l].u_lane.sad_step, l, u_match_array.g_lane[l].u_lane.sad);
      end
    end
  end

  // Check that each record is written within 30 cycles of its scoring slot's end
  int cycle_count;
  int slot_began [BLOCKS_PER_ROW + 2];
  int latest_write;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (u_match_array.ram_enable && u_match_array.ram_write) begin
      if (cycle_count - slot_began[u_match_array.ram_address + 1] > latest_write) begin
        latest_write <= cycle_count - slot_began[u_match_array.ram_address + 1];
      end
      if (cycle_count - slot_began[u_match_array.ram_address + 1] > SLOT + 30) begin
        $error("record %0d written %0d cycles after its scoring slot began", u_match_array.ram_address, cycle_count - slot_began[u_match_array.ram_address + 1]);
      end
    end
  end

  // Drive one slot at falling edges: fusion-bound words early, search words of block k late
  task automatic run_slot(int k);
    for (int cycle = 0; cycle < SLOT; cycle++) begin
      @(negedge clk);
      slot_start = cycle == 0;
      if (cycle == 0) begin
        slot_began[k] = cycle_count;
      end
      win_valid = 1'b0;
      win_dest = 1'b0;
      mv_rd_en = 1'b0;
      if (cycle >= 2 && cycle <= 28) begin
        win_valid = 1'b1;
        win_dest = 1'b1;
        win_data = {$urandom, $urandom, $urandom, $urandom};
        win_block = 8'($urandom);
        win_row = 4'((cycle - 2) / 3);
        win_word = 2'((cycle - 2) % 3);
        win_first = 1'($urandom);
      end
      if (k <= 239 && cycle >= 34 && cycle <= 60) begin
        win_valid = 1'b1;
        win_data = words[27 * k + cycle - 34];
        win_block = 8'(k);
        win_row = 4'((cycle - 34) / 3);
        win_word = 2'((cycle - 34) % 3);
        win_first = k == 0;
      end
      if (k >= 2 && cycle == FUSION_RECORD_READ_FIRST) begin
        mv_rd_en = 1'b1;
        mv_rd_addr = 8'(k - 2);
      end
      if (k >= 2 && cycle == FUSION_RECORD_READ_FIRST + 2) begin
        $fdisplay(fusion_file, "%0d %016x", k - 2, mv_rd_data);
      end
    end
    @(negedge clk);
    slot_start = 1'b0;
    win_valid = 1'b0;
    mv_rd_en = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      $fatal(1, "no +folder");
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 0;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/coef.hex"}, coef_word);
    cfg_coef = coef_word[0];
    sad_file = $fopen({folder, "/sads.txt"}, "w");
    record_file = $fopen({folder, "/records.txt"}, "w");
    fusion_file = $fopen({folder, "/fusion_reads.txt"}, "w");

    // Reset
    cycle_count = 0;
    latest_write = 0;
    logic_rst_n = 1'b0;
    slot_start = 1'b0;
    win_valid = 1'b0;
    win_dest = 1'b0;
    mv_rd_en = 1'b0;
    rb_rd_en = 1'b0;
    repeat (4) @(negedge clk);
    logic_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Run the 242 slots of the block row, with idle gaps between some
    for (int k = 0; k <= 241; k++) begin
      run_slot(k);
      if (gaps != 0) begin
        repeat ($urandom_range(0, 40)) @(negedge clk);
      end
      if (k % 60 == 59) begin
        $display("search: slot %0d done", k);
      end
    end
    repeat (200) @(negedge clk);

    // Read every record back through the readback port
    for (int c = 0; c < BLOCKS_PER_ROW; c++) begin
      rb_rd_en = 1'b1;
      rb_rd_addr = 8'(c);
      @(negedge clk);
      rb_rd_en = 1'b0;
      repeat (2) @(negedge clk);
      $fdisplay(record_file, "%0d %016x", c, rb_rd_data);
    end
    $fclose(sad_file);
    $fclose(record_file);
    $fclose(fusion_file);
    $display("search: records written up to %0d cycles after their scoring slot began", latest_write);
    $display("search: done");
    $finish;
  end

endmodule
