// Jaluit-SRE top-level testbench

module jaluit_sre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // vector memory size
  localparam int DEPTH = 1 << 17;
  localparam int MAX_SEGMENTS = 64;

  // stream geometry and throughput bound
  localparam int BEATS_PER_BLOCK = 4;
  localparam int PIXELS_PER_BEAT = 16;
  localparam int PIXELS_PER_ROW = 8;
  localparam real CYCLES_PER_BLOCK_BOUND = 128.0;

  // 4K60 pacing, and an output stall per block row below the 11,000 cycles
  // that the integration notes allow
  localparam int PACED_BEAT_CYCLES = 96;
  localparam int PACED_LINE_GAP = 832;
  localparam int PACED_ROW_STALL = 10000;

  // reset pulse and run limits
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_LIMIT = 50000;
  localparam int TAIL_CYCLES = 1000;

  // random stall lengths
  localparam int IN_GAP_MAX = 16;
  localparam int OUT_STALL_MAX = 32;

  // reads taken with out_ready held low and no frame open (interface example)
  localparam int HELD_READS = 8;
  localparam int HOLD_CYCLES = 256;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.8417;
  int cycle = 0;

  // input stream
  logic in_valid = 1'b0;
  logic in_ready;
  logic [119:0] in_data = '0;
  logic in_sof = 1'b0;
  logic in_eol = 1'b0;
  logic in_eof = 1'b0;
  logic in_cfg = 1'b0;

  // output stream
  logic out_valid;
  logic out_ready = 1'b1;
  logic [159:0] out_data;
  logic out_sof;
  logic out_eol;
  logic out_eof;
  logic out_cfg;

  // scan held off
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  jaluit_sre dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_sof    (in_sof),
    .in_eol    (in_eol),
    .in_eof    (in_eof),
    .in_cfg    (in_cfg),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_eof   (out_eof),
    .out_cfg   (out_cfg),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // test vectors, entry 0 holds the count
  logic [163:0] in_mem [DEPTH];
  logic [163:0] out_mem [DEPTH];
  logic [163:0] rsp_mem [DEPTH];
  int in_count = 0;
  int out_count = 0;
  int rsp_count = 0;

  // expected beats grouped by segment
  int segment_count = 0;
  int out_group_first [MAX_SEGMENTS + 1];
  int rsp_group_first [MAX_SEGMENTS + 1];

  // run settings
  string test_name = "";
  string case_dir = "tests/cases";
  bit paced = 1'b0;
  bit measure = 1'b0;
  bit reset_under_output = 1'b0;
  bit junk_when_idle = 1'b0;
  int in_gap_percent = 0;
  int out_stall_percent = 0;
  int row_stall_cycles = 0;
  int max_cycles = 0;
  int error_limit = 10;
  int unsigned seed = 1;
  int unsigned input_random = 0;
  int unsigned output_random = 0;

  // run state shared by driver and monitor
  bit tail = 1'b0;
  int error_count = 0;
  string first_error = "";
  int segment = 0;
  int out_next = 0;
  int out_end = 0;
  int rsp_next = 0;
  int rsp_end = 0;
  int pixel_beats_in_segment = 0;
  int responses_in_segment = 0;
  int beats_taken = 0;
  int pixel_beats_total = 0;
  int responses_total = 0;
  int last_progress = 0;
  bit hold_output = 1'b0;
  int held_taken = 0;
  bit pixels_done = 1'b0;
  int last_pixel_index = -1;
  int row_stall_left = 0;

  // reset tracking
  bit in_reset = 1'b1;
  bit released_once = 1'b0;
  int edge_a = 0;
  int edge_b = -1;
  int last_low_edge = 0;
  bit taken_since_release = 1'b0;

  // output position, from the expected markers
  int beat_in_block = 0;
  int block_in_row = 0;
  int row_in_frame = 0;
  int frame_in_segment = 0;
  int row_end_edge = 0;

  // throughput
  int first_row_end_edge = -1;
  int first_row_end_beats = 0;
  int last_row_end_edge = -1;
  int last_row_end_beats = 0;
  int first_block_end_edge = -1;
  int last_block_end_edge = 0;
  int blocks_out = 0;

  // previous output sample for the stall check
  bit previous_stalled = 1'b0;
  logic [163:0] previous_output = '0;

  // xorshift generators, one per stream so the two never share a sequence
  function automatic int unsigned step_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string hex_of(logic [163:0] value, int bits);
    return $sformatf("%0h", value & ((164'd1 << bits) - 1));
  endfunction

  // failure reporting
  task automatic finish_fail(string reason);
    $display("[%0d] BENCH FAIL: %s: %s", cycle, test_name, reason);
    $fatal(1, "%s: %s", test_name, reason);
  endtask

  task automatic report_error(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("[%0d] ERROR %s: %s", cycle, test_name, message);
    if (error_count >= error_limit)
      finish_fail($sformatf("%0d errors, first: %s", error_count, first_error));
  endtask

  // clock at +period_ns
  initial begin
    real high_ns;
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns <= 0.0))
      period_ns = 0.8417;
    high_ns = period_ns / 2.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Load a vector file over a fill of ones, which no real entry can hold
  // (bits that must be 0 are set), so a short or long file is caught.
  task automatic load_file(string path, logic [163:0] zero_bits, int least,
                           ref logic [163:0] memory [DEPTH], output int count);
    for (int i = 0; i < DEPTH; i++)
      memory[i] = '1;
    $readmemh(path, memory);
    if (memory[0][163:32] !== '0)
      finish_fail({"cannot read ", path});
    count = int'(memory[0][31:0]);
    if (count < least || count > DEPTH - 2)
      finish_fail($sformatf("%s holds %0d entries, %0d to %0d allowed", path, count, least, DEPTH - 2));
    for (int i = 1; i <= count; i++)
      if ($isunknown(memory[i]) || (memory[i] & zero_bits) !== '0)
        finish_fail($sformatf("%s: entry %0d missing or malformed", path, i - 1));
    if (memory[count + 1] !== '1)
      finish_fail($sformatf("%s holds more than its %0d entries", path, count));
  endtask

  task automatic load_vectors();
    string stem;
    stem = {case_dir, "/", test_name};
    load_file({stem, ".in"}, {37'h1F_FFFF_FFFF, 127'd0}, 1, in_mem, in_count);
    load_file({stem, ".out"}, '0, 0, out_mem, out_count);
    load_file({stem, ".rsp"}, {1'b0, 2'b11, 161'd0}, 0, rsp_mem, rsp_count);
  endtask

  // Split expected beats into one group per segment. An empty segment has no
  // beat to carry its start flag, so groups and segments must match one to
  // one wherever a file expects anything.
  task automatic group_segments(string path, ref logic [163:0] memory [DEPTH], input int count,
                                ref int first [MAX_SEGMENTS + 1]);
    int groups;
    groups = 0;
    for (int i = 1; i <= count; i++)
      if (i == 1 || memory[i][163]) begin
        if (groups == MAX_SEGMENTS)
          finish_fail({path, " has too many segments"});
        first[groups] = i;
        groups++;
      end
    first[groups] = count + 1;
    if (count > 0 && groups != segment_count)
      finish_fail($sformatf("%s has %0d segments, the input %0d", path, groups, segment_count));
  endtask

  task automatic find_segments();
    string stem;
    stem = {case_dir, "/", test_name};
    segment_count = 1;
    for (int i = 2; i <= in_count; i++)
      if (in_mem[i][124])
        segment_count++;
    if (segment_count > MAX_SEGMENTS)
      finish_fail($sformatf("%0d segments, at most %0d", segment_count, MAX_SEGMENTS));
    group_segments({stem, ".out"}, out_mem, out_count, out_group_first);
    group_segments({stem, ".rsp"}, rsp_mem, rsp_count, rsp_group_first);
  endtask

  // point the comparison at the expected beats of a segment
  task automatic open_segment(int index);
    segment = index;
    if (out_count > 0) begin
      out_next = out_group_first[index];
      out_end = out_group_first[index + 1];
    end else begin
      out_next = 1;
      out_end = 1;
    end
    if (rsp_count > 0) begin
      rsp_next = rsp_group_first[index];
      rsp_end = rsp_group_first[index + 1];
    end else begin
      rsp_next = 1;
      rsp_end = 1;
    end
    pixel_beats_in_segment = 0;
    responses_in_segment = 0;
    beat_in_block = 0;
    block_in_row = 0;
    row_in_frame = 0;
    frame_in_segment = 0;
    row_end_edge = cycle;
  endtask

  // choose the timing behaviour of the run
  task automatic configure_run();
    paced = test_name == "paced";
    measure = test_name == "workload";
    reset_under_output = test_name == "reset_output";
    in_gap_percent = 0;
    out_stall_percent = 0;
    if (test_name == "reset_output")
      out_stall_percent = 20;
    if (test_name == "random") begin
      in_gap_percent = 30;
      out_stall_percent = 20;
    end
    row_stall_cycles = paced ? PACED_ROW_STALL : 0;
    void'($value$plusargs("row_stall=%d", row_stall_cycles));
    void'($value$plusargs("in_gap_percent=%d", in_gap_percent));
    void'($value$plusargs("out_stall_percent=%d", out_stall_percent));
    junk_when_idle = in_gap_percent > 0 || out_stall_percent > 0;

    input_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    output_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    if (input_random == 0)
      input_random = 1;
    if (output_random == 0)
      output_random = 1;

    max_cycles = 100000 + 300 * in_count + 200 * out_count + 2000 * rsp_count;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
  endtask

  // Inputs change at the falling edge and are sampled at the rising edge, so
  // no bench process races the design for a value.
  task automatic drive_beat(logic [163:0] beat);
    in_data = beat[119:0];
    in_eof = beat[120];
    in_eol = beat[121];
    in_sof = beat[122];
    in_cfg = beat[123];
  endtask

  task automatic drive_idle();
    in_valid = 1'b0;
    if (junk_when_idle) begin
      input_random = step_random(input_random);
      in_data = {4{input_random[29:0]}};
      {in_sof, in_eol, in_eof, in_cfg} = input_random[31:28];
    end
  endtask

  // end a stretch with out_ready held low
  task automatic release_output();
    $display("[%0d] input: %0d beats taken while out_ready was held low", cycle, held_taken);
    if (held_taken != HELD_READS)
      report_error($sformatf("%0d beats taken while out_ready was held low, %0d expected",
                             held_taken, HELD_READS));
    hold_output = 1'b0;
  endtask

  // Offer a beat from edge earliest_edge on and hold it until taken. Edges
  // are counted from the falling edge, where cycle is settled. While
  // out_ready is held low, in_ready must stay low once the reads fill the
  // block, and HOLD_CYCLES of it end the stretch.
  task automatic offer_beat(logic [163:0] beat, int index, int earliest_edge,
                            output int offered_edge, output int taken_edge);
    int waited;
    @(negedge clk);
    while (cycle < earliest_edge) begin
      drive_idle();
      @(negedge clk);
    end
    in_valid = 1'b1;
    drive_beat(beat);
    offered_edge = cycle;
    waited = 0;
    forever begin
      @(posedge clk);
      if (in_ready === 1'b1)
        break;
      if (waited == 0 && paced && !beat[123] && !beat[122])
        report_error($sformatf("in_ready low when paced beat %0d was offered inside a line", index));
      waited++;
      if (hold_output && waited == HOLD_CYCLES)
        release_output();
    end
    taken_edge = offered_edge + waited;
  endtask

  // Pulse rst_n with the beat offered throughout. It must be taken in the
  // first cycle after the logic leaves reset.
  task automatic reset_and_offer(logic [163:0] beat, output int taken_edge);
    int release_edge;
    int waited;
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    drive_beat(beat);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    release_edge = cycle;
    waited = 0;
    forever begin
      @(posedge clk);
      if (in_ready === 1'b1 && waited > 0)
        break;
      waited++;
    end
    taken_edge = release_edge + waited;
  endtask

  // Wait until about half of the segment has left, then for a stalled beat,
  // so that the reset falls while blocks are still leaving.
  task automatic wait_for_output_in_flight();
    int expected;
    int target;
    expected = out_end - out_next + pixel_beats_in_segment;
    target = (expected / 2 / BEATS_PER_BLOCK) * BEATS_PER_BLOCK + 2;
    if (expected == 0)
      return;
    while (pixel_beats_in_segment < target)
      @(posedge clk);
    for (int i = 0; i < 256; i++) begin
      if (out_valid === 1'b1 && out_ready === 1'b0)
        break;
      @(posedge clk);
    end
    if (pixel_beats_in_segment >= expected)
      report_error("reset_output: the whole segment had left before the reset");
    $display("[%0d] reset while output leaves: %0d of %0d pixel beats of segment %0d out",
             cycle, pixel_beats_in_segment, expected, segment);
  endtask

  // note input progress
  int frames_in = 0;
  int lines_in = 0;
  task automatic note_taken(logic [163:0] beat);
    beats_taken++;
    if (hold_output)
      held_taken++;
    if (beat[123])
      return;
    if (beat[122]) begin
      $display("[%0d] input: frame %0d started", cycle, frames_in);
      lines_in = 0;
    end
    if (beat[121] || beat[120])
      lines_in++;
    if (beat[120]) begin
      $display("[%0d] input: frame %0d ended after %0d lines", cycle, frames_in, lines_in);
      frames_in++;
    end
  endtask

  // input driver and end of run
  initial begin
    logic [163:0] beat;
    int earliest_edge;
    int offered_edge;
    int taken_edge;
    int next_paced_edge;
    real cycles_per_block;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      finish_fail("no +test=NAME given");
    end
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    load_vectors();
    find_segments();
    configure_run();
    open_segment(0);
    for (int index = 0; index < in_count; index++)
      if (!in_mem[index + 1][123])
        last_pixel_index = index;
    $display("[%0d] %s: %0d input beats, %0d pixel beats and %0d responses expected, %0d segments, period %0.4f ns, seed %0d",
             cycle, test_name, in_count, out_count, rsp_count, segment_count, period_ns, seed);

    // beat 0 goes through the first reset, the others as the case says
    for (int index = 0; index < in_count; index++) begin
      beat = in_mem[index + 1];
      if (index > 0 && beat[124]) begin
        // let every response of the segment leave, so none goes unchecked
        while (rsp_next < rsp_end)
          @(posedge clk);
        if (reset_under_output)
          wait_for_output_in_flight();
      end
      if (beat[126]) begin
        $display("[%0d] input: out_ready held low from beat %0d", cycle, index);
        hold_output = 1'b1;
        held_taken = 0;
      end
      if (index == 0 || beat[124]) begin
        if (index > 0)
          $display("[%0d] input: reset before beat %0d", cycle, index);
        reset_and_offer(beat, taken_edge);
        next_paced_edge = taken_edge + PACED_BEAT_CYCLES;
      end else begin
        earliest_edge = taken_edge + 1;
        if (paced && !beat[123]) begin
          if (beat[125])
            next_paced_edge += PACED_LINE_GAP;
          earliest_edge = next_paced_edge;
        end else if (beat[125]) begin
          earliest_edge += PACED_LINE_GAP;
        end
        if (in_gap_percent > 0) begin
          input_random = step_random(input_random);
          if (int'(input_random % 100) < in_gap_percent)
            earliest_edge += 1 + int'((input_random >> 8) % IN_GAP_MAX);
        end
        offer_beat(beat, index, earliest_edge, offered_edge, taken_edge);
        if (!beat[123])
          next_paced_edge = offered_edge + PACED_BEAT_CYCLES;
      end
      note_taken(beat);
      if (index == last_pixel_index)
        pixels_done = 1'b1;
    end
    @(negedge clk);
    drive_idle();
    $display("[%0d] input: all %0d beats taken", cycle, in_count);
    if (hold_output)
      release_output();

    // wait for the last segment, then watch an idle tail for stray beats
    while (out_next < out_end || rsp_next < rsp_end)
      @(posedge clk);
    tail = 1'b1;
    repeat (TAIL_CYCLES) @(posedge clk);

    if (segment != segment_count - 1)
      report_error($sformatf("run ended in segment %0d of %0d", segment, segment_count));

    // throughput over whole block rows after the first
    if (measure) begin
      if (last_row_end_edge > first_row_end_edge && first_row_end_edge >= 0)
        cycles_per_block = real'(last_row_end_edge - first_row_end_edge) * BEATS_PER_BLOCK
                           / real'(last_row_end_beats - first_row_end_beats);
      else if (blocks_out > 1)
        cycles_per_block = real'(last_block_end_edge - first_block_end_edge) / real'(blocks_out - 1);
      else
        finish_fail("too few output blocks to measure the throughput");
      $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
      if (cycles_per_block > CYCLES_PER_BLOCK_BOUND)
        report_error($sformatf("%0.2f cycles per block, above the bound of %0.0f",
                               cycles_per_block, CYCLES_PER_BLOCK_BOUND));
    end

    $display("[%0d] summary: %0d input beats, %0d pixel beats, %0d responses, %0d segments, %0d errors",
             cycle, beats_taken, pixel_beats_total, responses_total, segment_count, error_count);
    if (error_count > 0)
      finish_fail($sformatf("%0d errors, first: %s", error_count, first_error));
    $display("BENCH PASS");
    $finish;
  end

  // output back-pressure
  int stall_left = 0;
  always @(negedge clk) begin
    if (hold_output) begin
      out_ready = 1'b0;
    end else if (row_stall_left > 0) begin
      out_ready = 1'b0;
      row_stall_left--;
    end else if (tail || out_stall_percent == 0) begin
      out_ready = 1'b1;
    end else if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else begin
      output_random = step_random(output_random);
      if (int'(output_random % 100) < out_stall_percent) begin
        out_ready = 1'b0;
        stall_left = int'((output_random >> 8) % OUT_STALL_MAX);
      end else begin
        out_ready = 1'b1;
      end
    end
  end

  // compare one pixel beat with the model
  task automatic check_pixel_beat();
    logic [163:0] expected;
    logic [162:0] actual;
    string where;

    actual = {out_sof, out_eol, out_eof, out_data};
    if (out_next >= out_end) begin
      report_error($sformatf("pixel beat %0d of segment %0d not expected, the segment holds %0d",
                             pixel_beats_in_segment, segment, out_end - out_group_first[segment]));
      pixel_beats_in_segment++;
      return;
    end
    expected = out_mem[out_next];
    where = $sformatf("segment %0d beat %0d (frame %0d block row %0d block %0d beat %0d)",
                      segment, pixel_beats_in_segment, frame_in_segment, row_in_frame,
                      block_in_row, beat_in_block);
    if (actual !== expected[162:0]) begin
      report_error($sformatf("pixel %s: expected sof/eol/eof %b data %s, got %b data %s",
                             where, expected[162:160], hex_of(expected, 160),
                             actual[162:160], hex_of({1'b0, actual}, 160)));
      for (int i = 0; i < PIXELS_PER_BEAT; i++)
        if (out_data[10*i +: 10] !== expected[10*i +: 10])
          $display("  output row %0d column %0d: expected %0d, got %0d",
                   2 * beat_in_block + i / PIXELS_PER_ROW, i % PIXELS_PER_ROW,
                   expected[10*i +: 10], out_data[10*i +: 10]);
    end

    // Stall the output after the first beat of a block row while pixel
    // beats still arrive, where the stall delays the release of window lines.
    if (beat_in_block == 0 && block_in_row == 0 && row_stall_cycles > 0 && !pixels_done) begin
      $display("[%0d] output: out_ready held low for %0d cycles in block row %0d", cycle,
               row_stall_cycles, row_in_frame);
      row_stall_left = row_stall_cycles;
    end

    // advance the position from the expected markers
    if (beat_in_block == BEATS_PER_BLOCK - 1) begin
      beat_in_block = 0;
      block_in_row++;
      blocks_out++;
      if (first_block_end_edge < 0)
        first_block_end_edge = cycle;
      last_block_end_edge = cycle;
    end else begin
      beat_in_block++;
    end
    if (expected[161]) begin
      $display("[%0d] output: block row %0d of frame %0d done in segment %0d, %0d blocks, %0d cycles",
               cycle, row_in_frame, frame_in_segment, segment, block_in_row, cycle - row_end_edge);
      if (segment == 0) begin
        if (first_row_end_edge < 0) begin
          first_row_end_edge = cycle;
          first_row_end_beats = pixel_beats_in_segment + 1;
        end else begin
          last_row_end_edge = cycle;
          last_row_end_beats = pixel_beats_in_segment + 1;
        end
      end
      row_end_edge = cycle;
      block_in_row = 0;
      row_in_frame++;
    end
    if (expected[160]) begin
      $display("[%0d] output: frame %0d of segment %0d complete", cycle, frame_in_segment, segment);
      frame_in_segment++;
      row_in_frame = 0;
    end
    out_next++;
    pixel_beats_in_segment++;
    pixel_beats_total++;
  endtask

  // compare one readback response with the model
  task automatic check_response();
    logic [163:0] expected;
    string where;

    where = $sformatf("segment %0d response %0d", segment, responses_in_segment);
    if (beat_in_block != 0)
      report_error($sformatf("%s left inside a block, after beat %0d of block %0d of block row %0d",
                             where, beat_in_block - 1, block_in_row, row_in_frame));
    if ({out_sof, out_eol, out_eof} !== 3'b000)
      report_error($sformatf("%s carries sof/eol/eof %b", where, {out_sof, out_eol, out_eof}));
    if (rsp_next >= rsp_end) begin
      report_error($sformatf("%s not expected, data %0h", where, out_data));
    end else begin
      expected = rsp_mem[rsp_next];
      if (expected[160]) begin
        if (out_data[10:0] !== expected[10:0] || out_data[31:11] !== '0 || out_data[159:96] !== '0)
          report_error($sformatf("%s: expected address and flag %0h with data not compared, got %0h",
                                 where, expected[10:0], out_data));
      end else if (out_data !== expected[159:0]) begin
        report_error($sformatf("%s: expected %s, got %0h", where, hex_of(expected, 160), out_data));
      end
      rsp_next++;
    end
    responses_in_segment++;
    responses_total++;
  endtask

  // monitor: reset timing, handshake rules and output comparison
  always @(posedge clk) begin
    bit port_closed;

    // reset edges A (first low sample) and B (first high sample after it)
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        edge_a = cycle;
      end
      last_low_edge = cycle;
    end else if (in_reset) begin
      in_reset = 1'b0;
      edge_b = cycle;
      taken_since_release = 1'b0;
      if (released_once) begin
        $display("[%0d] reset: segment %0d ended with %0d of %0d pixel beats and %0d of %0d responses out",
                 cycle, segment, pixel_beats_in_segment,
                 out_end - out_next + pixel_beats_in_segment, responses_in_segment,
                 rsp_end - rsp_next + responses_in_segment);
        if (segment + 1 >= segment_count)
          report_error("more resets than the case has segments");
        else
          open_segment(segment + 1);
      end else begin
        $display("[%0d] reset: released", cycle);
      end
      released_once = 1'b1;
      last_progress = cycle;
    end

    // ports closed from A+3 while rst_n is low up to B+2
    port_closed = (in_reset && cycle >= edge_a + 3) || (!in_reset && cycle <= edge_b + 2);
    if (port_closed && in_ready !== 1'b0)
      report_error($sformatf("in_ready %b during reset (A at %0d, B at %0d)", in_ready, edge_a, edge_b));
    if (port_closed && out_valid !== 1'b0)
      report_error($sformatf("out_valid %b during reset (A at %0d, B at %0d)", out_valid, edge_a, edge_b));
    if (!in_reset && cycle == edge_b + 3 && in_ready !== 1'b1)
      report_error($sformatf("in_ready %b in the first cycle after reset (B at %0d)", in_ready, edge_b));

    // no unknown control output once the first reset has acted
    if (cycle >= 3 && $isunknown({in_ready, out_valid}))
      report_error($sformatf("in_ready %b out_valid %b unknown", in_ready, out_valid));
    if (cycle >= 4 && $isunknown({out_sof, out_eol, out_eof, out_cfg}))
      report_error($sformatf("out_sof/eol/eof/cfg %b unknown", {out_sof, out_eol, out_eof, out_cfg}));

    // nothing can leave before something was taken after reset
    if (!in_reset && released_once && out_valid === 1'b1 && !taken_since_release)
      report_error("out_valid before any beat was taken after reset");

    // a stalled output beat holds still unless a reset intervened
    if (previous_stalled && !in_reset && cycle - last_low_edge > 3) begin
      if (out_valid !== 1'b1)
        report_error("out_valid dropped while out_ready was low");
      else if ({out_cfg, out_sof, out_eol, out_eof, out_data} !== previous_output)
        report_error("out_data or a marker changed while out_ready was low");
    end
    previous_stalled = out_valid === 1'b1 && out_ready === 1'b0;
    previous_output = {out_cfg, out_sof, out_eol, out_eof, out_data};

    // transfers
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      last_progress = cycle;
      if (!in_reset && cycle > edge_b)
        taken_since_release = 1'b1;
    end
    // The first reset has closed the ports from edge 3 on; a transfer
    // before that comes from the undefined start state and is not compared.
    if (out_valid === 1'b1 && out_ready === 1'b1 && cycle >= 3) begin
      last_progress = cycle;
      if (out_cfg === 1'b1)
        check_response();
      else
        check_pixel_beat();
    end

    // watchdog
    if (cycle - last_progress > IDLE_LIMIT)
      finish_fail($sformatf("no transfer for %0d cycles, %0d of %0d input beats taken, waiting for pixel beat %0d and response %0d of segment %0d",
                            IDLE_LIMIT, beats_taken, in_count, pixel_beats_in_segment,
                            responses_in_segment, segment));
    if (cycle > max_cycles)
      finish_fail($sformatf("run longer than %0d cycles", max_cycles));
  end

endmodule
