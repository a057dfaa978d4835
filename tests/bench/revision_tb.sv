// REVISION register testbench

module jaluit_sre_revision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [9:0] REVISION = 10'h015;
  localparam logic [9:0] ACCESS_ERRORS = 10'h013;
  localparam logic [9:0] BELOW_REVISION = 10'h014;
  localparam logic [9:0] ABOVE_REVISION = 10'h016;

  // revision fields
  localparam logic [15:0] BLOCK_CODE = 16'h4A53;
  localparam logic [7:0] BASE_LAYER_REVISION = 8'd3;

  // stream geometry
  localparam int LINE_BEATS = 83;
  localparam int FRAME_LINES = 8;
  localparam int BLOCK_BEATS = 4;
  localparam int FRAME_PIXEL_BEATS = (FRAME_LINES / 4) * 240 * BLOCK_BEATS;

  // the last line leaves one beat every LINE_GAP cycles, so that it spans
  // the output of block row 0, and a read follows every READ_EVERY beats
  localparam int LINE_GAP = 256;
  localparam int READ_EVERY = 4;

  // reset pulse, held reads and run limits
  localparam int RESET_CYCLES = 6;
  localparam int HELD_READS = 8;
  localparam int HOLD_CYCLES = 256;
  localparam int STALL_PERCENT = 20;
  localparam int STALL_MAX = 16;
  localparam int WAIT_LIMIT = 60000;
  localparam int RUN_LIMIT = 300000;
  localparam int TAIL_CYCLES = 500;

  // clock, reset and streams
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.8417;

  logic in_valid = 1'b0;
  logic in_ready;
  logic [119:0] in_data = '0;
  logic in_sof = 1'b0;
  logic in_eol = 1'b0;
  logic in_eof = 1'b0;
  logic in_cfg = 1'b0;

  logic out_valid;
  logic out_ready = 1'b1;
  logic [159:0] out_data;
  logic out_sof;
  logic out_eol;
  logic out_eof;
  logic out_cfg;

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

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  int unsigned metal_revision = 0;
  logic [31:0] revision_value;

  // run state
  int edge_count = 0;
  int error_count = 0;
  int reads_checked = 0;
  int revisions_checked = 0;

  // reset edges, A the first edge with rst_n low and B the first high after it
  bit reset_low = 1'b0;
  int first_edge_a = -1;
  int edge_a = -1;
  int edge_b = -1;
  int held_taken_edge = -1;

  // expected responses, in request order
  logic [42:0] expected [$];
  int access_errors = 0;

  // output position
  int pixel_allowance = 0;
  int pixel_beats = 0;
  int beat_in_block = 0;

  // output back-pressure
  bit hold_output = 1'b0;
  int held_taken = 0;
  int unsigned stall_random = 0;
  int stall_left = 0;

  function automatic int unsigned step_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic finish_fail(string reason);
    $display("[%0d] BENCH FAIL: %s: %s", edge_count, test_name, reason);
    $fatal(1, "%s: %s", test_name, reason);
  endtask

  task automatic report_error(string message);
    error_count++;
    $display("[%0d] ERROR %s: %s", edge_count, test_name, message);
    if (error_count >= 10)
      finish_fail($sformatf("%0d errors, last: %s", error_count, message));
  endtask

  // clock at +period_ns
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns <= 0.0))
      period_ns = 0.8417;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Expect what a read of this address returns after every earlier beat
  function automatic logic [42:0] expected_response(logic [9:0] address);
    if (address == REVISION)
      return {1'b0, address, revision_value};
    if (address == ACCESS_ERRORS)
      return {1'b0, address, 32'(access_errors)};
    return {1'b1, address, 32'd0};
  endfunction

  // Note an input beat that the block takes
  task automatic note_input(logic cfg, logic [119:0] data);
    if (!cfg)
      return;
    if (data[10]) begin
      if (data[9:0] > 10'h006)
        access_errors++;
    end else begin
      if (data[9:0] != REVISION && data[9:0] != ACCESS_ERRORS)
        access_errors++;
      expected.push_back(expected_response(data[9:0]));
    end
  endtask

  // Check a response beat against the oldest read
  task automatic check_response();
    logic [42:0] want;
    logic [159:0] want_data;
    if (expected.size() == 0) begin
      report_error($sformatf("response for address 0x%03h with no read waiting", out_data[9:0]));
      return;
    end
    want = expected.pop_front();
    want_data = '0;
    want_data[9:0] = want[41:32];
    want_data[10] = want[42];
    want_data[63:32] = want[31:0];
    if ({out_sof, out_eol, out_eof} !== 3'b000)
      report_error($sformatf("response for 0x%03h carries markers %b", want[41:32], {out_sof, out_eol, out_eof}));
    if (out_data !== want_data)
      report_error($sformatf("response for 0x%03h: expected %h, got %h", want[41:32], want_data[95:0], out_data[95:0]));
    if (beat_in_block != 0)
      report_error($sformatf("response for 0x%03h between beats %0d and %0d of a block", want[41:32],
                             beat_in_block - 1, beat_in_block));
    reads_checked++;
    if (want[41:32] == REVISION)
      revisions_checked++;
  endtask

  // Check a pixel beat's place in the frame
  task automatic check_pixel();
    if (pixel_allowance == 0) begin
      report_error("pixel beat with no frame expected");
      return;
    end
    if (out_sof !== (pixel_beats == 0))
      report_error($sformatf("pixel beat %0d: out_sof is %b", pixel_beats, out_sof));
    if (out_eof !== (pixel_beats == FRAME_PIXEL_BEATS - 1))
      report_error($sformatf("pixel beat %0d: out_eof is %b", pixel_beats, out_eof));
    pixel_beats++;
    pixel_allowance--;
    beat_in_block = (beat_in_block + 1) % BLOCK_BEATS;
  endtask

  // Monitor. Outputs are registered, so at the edge they still hold the
  // values that the edge samples.
  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0 && !reset_low) begin
      reset_low = 1'b1;
      edge_a = edge_count;
      if (first_edge_a < 0)
        first_edge_a = edge_count;
    end else if (rst_n === 1'b1 && reset_low) begin
      reset_low = 1'b0;
      edge_b = edge_count;
    end

    if (first_edge_a >= 0 && edge_count > first_edge_a + 2) begin
      if ((reset_low && edge_count > edge_a + 2) || (!reset_low && edge_count <= edge_b + 2)) begin
        // ports closed from A+3 to B+2
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          report_error($sformatf("edge %0d of a reset (A=%0d): in_ready %b, out_valid %b", edge_count, edge_a,
                                 in_ready, out_valid));
      end else begin
        if (!reset_low && edge_count == edge_b + 3 && in_valid === 1'b1) begin
          if (in_ready !== 1'b1)
            report_error($sformatf("beat offered after B+2 not taken at B+3 (B=%0d)", edge_b));
          else
            held_taken_edge = edge_count;
        end
        if ($isunknown({in_ready, out_valid}))
          report_error($sformatf("in_ready %b, out_valid %b after reset", in_ready, out_valid));
        if (in_valid === 1'b1 && in_ready === 1'b1) begin
          if (!reset_low)
            note_input(in_cfg, in_data);
          if (hold_output)
            held_taken++;
        end
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
          if (out_cfg === 1'b1)
            check_response();
          else
            check_pixel();
        end
      end

      // Discard every beat taken up to A+2 and all output not yet sent
      if (reset_low && edge_count == edge_a + 2) begin
        if (expected.size() > 0)
          $display("[%0d] reset: %0d reads discarded", edge_count, expected.size());
        expected.delete();
        access_errors = 0;
        held_taken = 0;
        pixel_allowance = 0;
        beat_in_block = 0;
      end
    end

    if (edge_count > RUN_LIMIT)
      finish_fail($sformatf("no end after %0d cycles", RUN_LIMIT));
  end

  // Stall the output at random, or hold it for the held reads
  always @(negedge clk) begin
    if (hold_output) begin
      out_ready = 1'b0;
    end else if (stall_left > 0) begin
      out_ready = 1'b0;
      stall_left--;
    end else begin
      stall_random = step_random(stall_random);
      out_ready = int'(stall_random % 100) >= STALL_PERCENT;
      if (!out_ready)
        stall_left = int'((stall_random >> 8) % STALL_MAX);
    end
  end

  // Drivers. Inputs change at the falling edge.
  function automatic logic [123:0] read_beat(logic [9:0] address);
    return {1'b1, 3'b000, 120'(address)};
  endfunction

  function automatic logic [123:0] write_beat(logic [9:0] address, logic [31:0] value);
    logic [119:0] data;
    data = '0;
    data[9:0] = address;
    data[10] = 1'b1;
    data[63:32] = value;
    return {1'b1, 3'b000, data};
  endfunction

  function automatic logic [123:0] pixel_beat(int line, int beat);
    logic [119:0] data;
    int unsigned state;
    state = 32'h2545_F491 ^ (line * 32'h9E37_79B9) ^ (beat * 32'h85EB_CA6B);
    for (int k = 0; k < 12; k++) begin
      state = step_random(state | 1);
      data[10*k +: 10] = state[9:0];
    end
    return {1'b0, line == 0 && beat == 0, beat == LINE_BEATS - 1,
            line == FRAME_LINES - 1 && beat == LINE_BEATS - 1, data};
  endfunction

  task automatic drive(logic [123:0] beat);
    in_valid = 1'b1;
    {in_cfg, in_sof, in_eol, in_eof, in_data} = beat;
  endtask

  // Offer a beat at the next falling edge and hold it until taken
  task automatic send(logic [123:0] beat);
    int waited;
    @(negedge clk);
    drive(beat);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        finish_fail($sformatf("beat not taken in %0d cycles", WAIT_LIMIT));
    end while (in_ready !== 1'b1);
  endtask

  task automatic idle(int cycles);
    @(negedge clk);
    in_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_for_responses();
    int waited;
    waited = 0;
    while (expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        finish_fail($sformatf("%0d responses missing after %0d cycles", expected.size(), WAIT_LIMIT));
    end
  endtask

  // Pull rst_n low with the input idle, offer a REVISION read from the
  // falling edge after A+2, and release rst_n. The monitor checks that the
  // ports stay closed and that the read is taken at B+3.
  task automatic reset_with_read(string where);
    $display("[%0d] %s: reset, then a REVISION read in the first cycle after it", edge_count, where);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    repeat (3) @(negedge clk);
    drive(read_beat(REVISION));
    repeat (RESET_CYCLES - 3) @(negedge clk);
    held_taken_edge = -1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    in_valid = 1'b0;
    if (held_taken_edge != edge_b + 3)
      report_error($sformatf("%s: the read offered through the reset was not taken at B+3", where));
    else
      $display("[%0d] %s: read taken at B+3 (edge %0d)", edge_count, where, held_taken_edge);
  endtask

  // Send lines 0 to 6 at full rate, with a REVISION read after each line,
  // so that block row 0 starts
  task automatic send_first_lines();
    pixel_allowance = FRAME_PIXEL_BEATS;
    pixel_beats = 0;
    beat_in_block = 0;
    for (int line = 0; line < FRAME_LINES - 1; line++) begin
      for (int beat = 0; beat < LINE_BEATS; beat++)
        send(pixel_beat(line, beat));
      send(read_beat(REVISION));
    end
  endtask

  // Send the last line slowly, with reads between its beats, while block
  // row 0 leaves. Stop after the given number of beats.
  task automatic send_last_line(int beats);
    for (int beat = 0; beat < beats; beat++) begin
      send(pixel_beat(FRAME_LINES - 1, beat));
      if (beat % READ_EVERY == 0) begin
        send(read_beat(REVISION));
        if (beat % (4 * READ_EVERY) == 0)
          send(read_beat(ACCESS_ERRORS));
      end
      idle(LINE_GAP);
    end
  endtask

  // Offer reads back to back with out_ready held low after the read taken
  // at B+3. 8 are taken in all, then in_ready stays low until out_ready rises.
  task automatic held_reads();
    int quiet;
    $display("[%0d] held: %0d more REVISION reads with out_ready low", edge_count, HELD_READS);
    for (int i = 0; i < HELD_READS; i++) begin
      @(negedge clk);
      drive(read_beat(REVISION));
      quiet = 0;
      do begin
        @(posedge clk);
        quiet = in_ready === 1'b1 ? 0 : quiet + 1;
      end while (in_ready !== 1'b1 && quiet < HOLD_CYCLES);
      if (quiet == HOLD_CYCLES)
        break;
    end
    if (held_taken != HELD_READS)
      report_error($sformatf("%0d reads taken while out_ready was low, %0d expected", held_taken, HELD_READS));
    $display("[%0d] held: %0d reads taken, in_ready low for %0d cycles", edge_count, held_taken, quiet);
    @(negedge clk);
    hold_output = 1'b0;
    do @(posedge clk); while (in_ready !== 1'b1);
    idle(1);
  endtask

  // Script
  initial begin
    if (!$value$plusargs("test=%s", test_name) || test_name != "revision") begin
      test_name = "revision";
      finish_fail("run with +test=revision");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("metal_revision=%d", metal_revision));
    revision_value = {BLOCK_CODE, BASE_LAYER_REVISION, 4'd0, 4'(metal_revision)};
    stall_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    if (stall_random == 0)
      stall_random = 1;
    $display("[0] revision: expecting 0x%08h, seed %0d, period %0.4f ns", revision_value, seed, period_ns);

    // power-up reset
    reset_with_read("power-up");

    // read only, and unmapped on either side
    $display("[%0d] idle: reads and a write with no frame open", edge_count);
    send(read_beat(REVISION));
    send(write_beat(REVISION, 32'hFFFF_FFFF));
    send(read_beat(REVISION));
    send(read_beat(ACCESS_ERRORS));
    send(read_beat(BELOW_REVISION));
    send(read_beat(ABOVE_REVISION));
    send(write_beat(REVISION, 32'h0000_0000));
    send(read_beat(REVISION));
    send(read_beat(ACCESS_ERRORS));
    idle(1);
    wait_for_responses();

    // a whole frame with reads while its blocks leave
    $display("[%0d] frame: %0d lines, reads while block row 0 leaves", edge_count, FRAME_LINES);
    send_first_lines();
    send_last_line(LINE_BEATS);
    send(read_beat(REVISION));
    idle(1);
    wait_for_responses();
    while (pixel_allowance > 0)
      @(posedge clk);
    $display("[%0d] frame: %0d pixel beats out", edge_count, pixel_beats);

    // reset with no frame open
    reset_with_read("idle");
    send(read_beat(ACCESS_ERRORS));
    idle(1);
    wait_for_responses();

    // reset while a frame's blocks leave, then the held reads
    $display("[%0d] frame: reset while block row 0 leaves", edge_count);
    send_first_lines();
    send_last_line(LINE_BEATS / 2);
    if (pixel_beats == 0 || pixel_beats >= FRAME_PIXEL_BEATS)
      report_error($sformatf("%0d pixel beats out before the reset, some but not all expected", pixel_beats));
    $display("[%0d] frame: %0d pixel beats out, reads in flight at the reset", edge_count, pixel_beats);
    send(read_beat(REVISION));
    send(read_beat(ACCESS_ERRORS));
    send(read_beat(REVISION));
    hold_output = 1'b1;
    reset_with_read("traffic");
    held_reads();
    send(read_beat(ACCESS_ERRORS));
    idle(1);
    wait_for_responses();

    // watch an idle tail for stray beats
    repeat (TAIL_CYCLES) @(posedge clk);
    $display("[%0d] summary: %0d responses checked, %0d of them REVISION, %0d errors", edge_count,
             reads_checked, revisions_checked, error_count);
    if (error_count > 0)
      finish_fail($sformatf("%0d errors", error_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
