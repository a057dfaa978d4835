// REVISION and ERROR_STATUS testbench

module jaluit_sre_revision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [9:0] PASSES = 10'h005;
  localparam logic [9:0] STRENGTH = 10'h006;
  localparam logic [9:0] FRAMES_DONE = 10'h010;
  localparam logic [9:0] INPUT_ERRORS = 10'h011;
  localparam logic [9:0] CONFIG_ERRORS = 10'h012;
  localparam logic [9:0] ACCESS_ERRORS = 10'h013;
  localparam logic [9:0] BELOW_REVISION = 10'h014;
  localparam logic [9:0] REVISION = 10'h015;
  localparam logic [9:0] ERROR_STATUS = 10'h016;
  localparam logic [9:0] ABOVE_ERROR_STATUS = 10'h017;
  localparam logic [9:0] MATCH_VECTOR = 10'h100;
  localparam logic [9:0] MATCH_VECTOR_LAST = 10'h1FF;
  localparam int SHADOW_COUNT = 7;
  localparam int COUNT_MAX = 16'hFFFF;

  // revision fields
  localparam logic [15:0] BLOCK_CODE = 16'h4A53;
  localparam logic [7:0] BASE_LAYER_REVISION = 8'd6;

  // error status bits
  localparam logic [2:0] INPUT_ERROR = 3'b001;
  localparam logic [2:0] CONFIG_ERROR = 3'b010;
  localparam logic [2:0] ACCESS_ERROR = 3'b100;

  // stream geometry
  localparam int LINE_BEATS = 83;
  localparam int FRAME_LINES = 8;
  localparam int BLOCK_BEATS = 4;
  localparam int FRAME_PIXEL_BEATS = (FRAME_LINES / 4) * 240 * BLOCK_BEATS;
  localparam int ROW_PIXEL_BEATS = 240 * BLOCK_BEATS;

  // the last line leaves one beat every LINE_GAP cycles, so that it spans
  // the output of block row 0, and a read follows every READ_EVERY beats
  localparam int LINE_GAP = 256;
  localparam int READ_EVERY = 4;

  // error status stimulus sizes
  localparam int SATURATING_BEATS = 65_540;
  localparam int SHORT_LINE_BEATS = 40;
  localparam int LONG_LINE_BEATS = LINE_BEATS + 3;
  localparam int LAST_LINE_BEATS = 64;

  // config_errors run: CONFIG_ERRORS is deposited at CONFIG_START with no
  // frame open (+config_start=H, hexadecimal, 0 for no deposit), because
  // each refused set needs a frame, and each frame at least one block row
  // of about 23,600 cycles. Refused frames then count it to 0xFFFF and past
  // it. The watchdog allows CONFIG_FRAME_CYCLES for each frame. The deposit
  // is the one place where the bench reaches inside the design, so it is
  // built only with REVISION_TB_DEPOSIT defined: sign-off's benches must
  // not reach inside, and its mutants run on a flattened netlist.
  localparam int CONFIG_START = 16'hFFFD;
  localparam int CONFIG_SATURATED_FRAMES = 4;
  localparam int CONFIG_FRAME_CYCLES = 40000;

  // reset pulse, held reads and run limits
  localparam int RESET_CYCLES = 6;
  localparam int HELD_READS = 8;
  localparam int HOLD_CYCLES = 256;
  localparam int STALL_PERCENT = 20;
  localparam int STALL_MAX = 16;
  localparam int WAIT_LIMIT = 60000;
  localparam int REVISION_RUN_LIMIT = 150000;
  localparam int ERROR_STATUS_RUN_LIMIT = 340000;
  localparam int CONFIG_ERRORS_RUN_LIMIT = 60000;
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
  string step = "";
  int unsigned seed = 1;
  int unsigned metal_revision = 0;
  logic [31:0] revision_value;
  int run_limit = REVISION_RUN_LIMIT;

  // run state
  int edge_count = 0;
  int error_count = 0;
  int reads_checked = 0;
  int revisions_checked = 0;
  int statuses_checked = 0;

  // reset edges, A the first edge with rst_n low and B the first high after it
  bit reset_low = 1'b0;
  int first_edge_a = -1;
  int edge_a = -1;
  int edge_b = -1;
  int held_taken_edge = -1;

  // beats offered at once must be taken at the edge after the one before
  bit offer_at_once = 1'b0;
  int last_taken_edge = -1;

  // expected responses, in request order, with the step that sent each
  logic [42:0] expected [$];
  string expected_steps [$];

  // expected registers, from the beats taken so far
  logic [31:0] shadow [SHADOW_COUNT];
  logic [31:0] active [SHADOW_COUNT];
  logic [2:0] error_status = '0;
  int frames_done = 0;
  int input_errors = 0;
  int config_errors = 0;
  int access_errors = 0;

  // expected decoder state
  bit frame_open = 1'b0;
  int frame_lines = 0;
  int line_beats = 0;
  bit long_counted = 1'b0;

  // output position
  int pixel_allowance = 0;
  int frame_out_beats = FRAME_PIXEL_BEATS;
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

  task automatic begin_step(string name, string description);
    step = name;
    $display("[%0d] %s: %s", edge_count, name, description);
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

  // Reset values and field masks of the shadow set
  function automatic logic [31:0] reset_value(int index);
    case (index)
      0: return 32'h0000_4000;
      1: return 32'hFE10_36FC;
      2: return 32'hFC24_24FC;
      3: return 32'hFC36_10FE;
      4: return 32'h0818_1808;
      5: return 32'd2;
      default: return 32'd32;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(int index);
    case (index)
      5: return 32'h0000_0003;
      6: return 32'h0000_007F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Check the shadow set as an in_sof does
  function automatic bit shadow_passes();
    int sum;
    for (int phase = 0; phase < 5; phase++) begin
      sum = 0;
      for (int tap = 0; tap < 4; tap++)
        sum += int'(signed'(shadow[phase][8*tap +: 8]));
      if (sum != 64)
        return 1'b0;
    end
    return shadow[5] >= 1 && shadow[5] <= 3 && shadow[6] <= 64;
  endfunction

  function automatic int saturate(int count);
    return count > COUNT_MAX ? COUNT_MAX : count;
  endfunction

  task automatic reset_model();
    for (int index = 0; index < SHADOW_COUNT; index++) begin
      shadow[index] = reset_value(index);
      active[index] = reset_value(index);
    end
    error_status = '0;
    frames_done = 0;
    input_errors = 0;
    config_errors = 0;
    access_errors = 0;
    frame_open = 1'b0;
  endtask

  // Count an error and set its status bit, also on a saturated counter
  task automatic count_input_errors(int count);
    if (count == 0)
      return;
    input_errors = saturate(input_errors + count);
    error_status |= INPUT_ERROR;
  endtask

  task automatic count_config_error();
    config_errors = saturate(config_errors + 1);
    error_status |= CONFIG_ERROR;
  endtask

  task automatic count_access_error();
    access_errors = saturate(access_errors + 1);
    error_status |= ACCESS_ERROR;
  endtask

  // Expect what a read of this address returns after every earlier beat
  function automatic logic [42:0] expected_response(logic [9:0] address);
    if (address < 10'(SHADOW_COUNT))
      return {1'b0, address, shadow[address]};
    case (address)
      FRAMES_DONE: return {1'b0, address, 32'(frames_done)};
      INPUT_ERRORS: return {1'b0, address, 32'(input_errors)};
      CONFIG_ERRORS: return {1'b0, address, 32'(config_errors)};
      ACCESS_ERRORS: return {1'b0, address, 32'(access_errors)};
      REVISION: return {1'b0, address, revision_value};
      ERROR_STATUS: return {1'b0, address, 32'(error_status)};
      default: return {1'b1, address, 32'd0};
    endcase
  endfunction

  // Note a configuration beat that the block takes
  task automatic note_access(logic [119:0] data);
    logic [9:0] address;
    logic [31:0] value;
    logic [42:0] response;
    address = data[9:0];
    value = data[63:32];
    if (data[10]) begin
      if (address < 10'(SHADOW_COUNT))
        shadow[address] = value & field_mask(int'(address));
      else if (address == ERROR_STATUS)
        error_status &= ~value[2:0];
      else
        count_access_error();
      return;
    end
    if (address >= MATCH_VECTOR && address <= MATCH_VECTOR_LAST && !frame_open)
      finish_fail("a match record read outside a frame has undefined data, so the bench sends none");
    response = expected_response(address);
    if (response[42])
      count_access_error();
    expected.push_back(response);
    expected_steps.push_back(step);
  endtask

  // Open a frame, keeping or refusing the shadow set
  task automatic open_frame();
    bit passes;
    passes = shadow_passes();
    for (int index = 0; index < SHADOW_COUNT; index++) begin
      if (passes)
        active[index] = shadow[index];
      else
        shadow[index] = active[index];
    end
    if (!passes)
      count_config_error();
    frame_open = 1'b1;
    frame_lines = 0;
    line_beats = 0;
    long_counted = 1'b0;
  endtask

  // Note a pixel beat that the block takes, with the malformed cases that
  // the bench sends: no frame open, short and long lines, in_eof without
  // in_eol and the frame height
  task automatic note_pixel(logic sof, logic eol, logic eof);
    int count;
    if (!frame_open) begin
      if (!sof) begin
        count_input_errors(1);
        return;
      end
      open_frame();
    end else if (sof) begin
      finish_fail("the bench sends no in_sof inside a frame");
    end

    count = 0;
    if (line_beats < LINE_BEATS) begin
      line_beats++;
    end else if (!long_counted) begin
      count++;
      long_counted = 1'b1;
    end

    if (eol || eof) begin
      if (line_beats < LINE_BEATS)
        count++;
      if (eof && !eol)
        count++;
      frame_lines++;
      line_beats = 0;
      long_counted = 1'b0;
      if (eof) begin
        if (frame_lines % 4 != 0)
          count++;
        frame_open = 1'b0;
        frames_done++;
      end
    end
    count_input_errors(count);
  endtask

  // Check a response beat against the oldest read
  task automatic check_response();
    logic [42:0] want;
    logic [159:0] want_data;
    string label;
    string other;
    if (expected.size() == 0) begin
      report_error($sformatf("response for address 0x%03h with no read waiting", out_data[9:0]));
      return;
    end
    want = expected.pop_front();
    label = expected_steps.pop_front();
    want_data = '0;
    want_data[9:0] = want[41:32];
    want_data[10] = want[42];
    want_data[63:32] = want[31:0];
    if ({out_sof, out_eol, out_eof} !== 3'b000)
      report_error($sformatf("response for 0x%03h carries markers %b", want[41:32], {out_sof, out_eol, out_eof}));
    if (out_data !== want_data) begin
      other = "";
      if (out_data[9:0] !== want[41:32])
        other = $sformatf(", address 0x%03h", out_data[9:0]);
      if ({out_data[159:64], out_data[31:11]} !== '0)
        other = {other, ", bits outside the fields set"};
      report_error($sformatf("response for 0x%03h: expected error %b data 0x%08h, got error %b data 0x%08h%s (%s)",
                             want[41:32], want[42], want[31:0], out_data[10], out_data[63:32], other, label));
    end
    if (beat_in_block != 0)
      report_error($sformatf("response for 0x%03h between beats %0d and %0d of a block", want[41:32],
                             beat_in_block - 1, beat_in_block));
    reads_checked++;
    if (want[41:32] == REVISION)
      revisions_checked++;
    if (want[41:32] == ERROR_STATUS)
      statuses_checked++;
  endtask

  // Check a pixel beat's place in the frame
  task automatic check_pixel();
    if (pixel_allowance == 0) begin
      report_error("pixel beat with no frame expected");
      return;
    end
    if (out_sof !== (pixel_beats == 0))
      report_error($sformatf("pixel beat %0d: out_sof is %b", pixel_beats, out_sof));
    if (out_eof !== (pixel_beats == frame_out_beats - 1))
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
          if (offer_at_once && edge_count != last_taken_edge + 1)
            report_error($sformatf("beat taken at edge %0d, not at once after the beat taken at edge %0d (%s)",
                                   edge_count, last_taken_edge, step));
          last_taken_edge = edge_count;
          if (!reset_low) begin
            if (in_cfg)
              note_access(in_data);
            else
              note_pixel(in_sof, in_eol, in_eof);
          end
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
        expected_steps.delete();
        reset_model();
        held_taken = 0;
        pixel_allowance = 0;
        beat_in_block = 0;
      end
    end

    if (edge_count > run_limit)
      finish_fail($sformatf("no end after %0d cycles", run_limit));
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

  // A read with every ignored bit and marker set
  function automatic logic [123:0] noisy_read(logic [9:0] address);
    logic [119:0] data;
    data = '1;
    data[9:0] = address;
    data[10] = 1'b0;
    return {1'b1, 3'b111, data};
  endfunction

  function automatic logic [123:0] write_beat(logic [9:0] address, logic [31:0] value);
    logic [119:0] data;
    data = '0;
    data[9:0] = address;
    data[10] = 1'b1;
    data[63:32] = value;
    return {1'b1, 3'b000, data};
  endfunction

  function automatic logic [123:0] frame_beat(int line, int beat, logic sof, logic eol, logic eof);
    logic [119:0] data;
    int unsigned state;
    state = 32'h2545_F491 ^ (line * 32'h9E37_79B9) ^ (beat * 32'h85EB_CA6B);
    for (int k = 0; k < 12; k++) begin
      state = step_random(state | 1);
      data[10*k +: 10] = state[9:0];
    end

    // Make the beat read as a clearing write of ERROR_STATUS, which a pixel
    // beat must never be, because the block decodes the address field of
    // every beat.
    data[10:0] = {1'b1, ERROR_STATUS};
    data[63:32] = '1;
    return {1'b0, sof, eol, eof, data};
  endfunction

  function automatic logic [123:0] pixel_beat(int line, int beat);
    return frame_beat(line, beat, line == 0 && beat == 0, beat == LINE_BEATS - 1,
                      line == FRAME_LINES - 1 && beat == LINE_BEATS - 1);
  endfunction

  // A pixel beat with no markers, dropped and counted with no frame open
  function automatic logic [123:0] stray_beat();
    return frame_beat(FRAME_LINES, 0, 1'b0, 1'b0, 1'b0);
  endfunction

  task automatic drive(logic [123:0] beat);
    in_valid = 1'b1;
    {in_cfg, in_sof, in_eol, in_eof, in_data} = beat;
  endtask

  // Offer a beat at the next falling edge and hold it until taken
  task automatic offer(logic [123:0] beat, bit at_once);
    int waited;
    @(negedge clk);
    drive(beat);
    offer_at_once = at_once;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        finish_fail($sformatf("beat not taken in %0d cycles", WAIT_LIMIT));
    end while (in_ready !== 1'b1);
  endtask

  task automatic send(logic [123:0] beat);
    offer(beat, 1'b0);
  endtask

  task automatic send_at_once(logic [123:0] beat);
    offer(beat, 1'b1);
  endtask

  task automatic idle(int cycles);
    @(negedge clk);
    in_valid = 1'b0;
    offer_at_once = 1'b0;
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

  // Empty the input skid buffer and the response queue
  task automatic settle();
    idle(2);
    wait_for_responses();
  endtask

  // Pull rst_n low with the input idle, offer a beat from the falling edge
  // after A+2 if asked, and release rst_n. The monitor checks that the ports
  // stay closed and that the beat is taken at B+3.
  task automatic reset_block(string where, bit with_beat, logic [123:0] beat);
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b0;
    offer_at_once = 1'b0;
    repeat (3) @(negedge clk);
    if (with_beat)
      drive(beat);
    repeat (RESET_CYCLES - 3) @(negedge clk);
    held_taken_edge = -1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    in_valid = 1'b0;
    if (!with_beat)
      $display("[%0d] %s: reset with no beat offered", edge_count, where);
    else if (held_taken_edge != edge_b + 3)
      report_error($sformatf("%s: the beat offered through the reset was not taken at B+3", where));
    else
      $display("[%0d] %s: beat taken at B+3 (edge %0d)", edge_count, where, held_taken_edge);
  endtask

  task automatic reset_with_read(string where);
    begin_step(where, "reset, then a REVISION read in the first cycle after it");
    reset_block(where, 1'b1, read_beat(REVISION));
  endtask

  // Expect the output of a frame of this many pixel beats
  task automatic expect_frame(int beats);
    frame_out_beats = beats;
    pixel_allowance = beats;
    pixel_beats = 0;
    beat_in_block = 0;
  endtask

  task automatic wait_for_frame();
    int waited;
    waited = 0;
    while (pixel_allowance > 0) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT)
        finish_fail($sformatf("%0d pixel beats missing after %0d cycles", pixel_allowance, WAIT_LIMIT));
    end
  endtask

  // Send lines 0 to 6 at full rate, with a REVISION read after each line,
  // so that block row 0 starts
  task automatic send_first_lines();
    expect_frame(FRAME_PIXEL_BEATS);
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

  // REVISION test
  task automatic revision_test();
    if (!$value$plusargs("metal_revision=%d", metal_revision))
      finish_fail("run with +metal_revision=N, the metal revision of the release");
    revision_value = {BLOCK_CODE, BASE_LAYER_REVISION, 4'd0, 4'(metal_revision)};
    $display("[0] revision: expecting 0x%08h, seed %0d, period %0.4f ns", revision_value, seed, period_ns);

    // power-up reset
    reset_with_read("power-up");

    // read only, and unmapped on either side
    begin_step("idle", "reads and a write with no frame open");
    send(read_beat(REVISION));
    send(write_beat(REVISION, 32'hFFFF_FFFF));
    send(read_beat(REVISION));
    send(read_beat(ACCESS_ERRORS));
    send(read_beat(BELOW_REVISION));
    send(read_beat(ABOVE_ERROR_STATUS));
    send(write_beat(REVISION, 32'h0000_0000));
    send(read_beat(REVISION));
    send(read_beat(ACCESS_ERRORS));
    idle(1);
    wait_for_responses();

    // a whole frame with reads while its blocks leave
    begin_step("frame", $sformatf("%0d lines, reads while block row 0 leaves", FRAME_LINES));
    send_first_lines();
    send_last_line(LINE_BEATS);
    send(read_beat(REVISION));
    idle(1);
    wait_for_responses();
    while (pixel_allowance > 0)
      @(posedge clk);
    $display("[%0d] frame: %0d pixel beats out", edge_count, pixel_beats);

    // reset with no frame open
    reset_with_read("idle reset");
    send(read_beat(ACCESS_ERRORS));
    idle(1);
    wait_for_responses();

    // reset while a frame's blocks leave, then the held reads
    begin_step("traffic", "reset while block row 0 leaves");
    send_first_lines();
    send_last_line(LINE_BEATS / 2);
    if (pixel_beats == 0 || pixel_beats >= FRAME_PIXEL_BEATS)
      report_error($sformatf("%0d pixel beats out before the reset, some but not all expected", pixel_beats));
    $display("[%0d] traffic: %0d pixel beats out, reads in flight at the reset", edge_count, pixel_beats);
    send(read_beat(REVISION));
    send(read_beat(ACCESS_ERRORS));
    send(read_beat(REVISION));
    hold_output = 1'b1;
    reset_with_read("traffic reset");
    held_reads();
    send(read_beat(ACCESS_ERRORS));
    idle(1);
    wait_for_responses();
  endtask

  // Error status accesses
  task automatic read_register(logic [9:0] address);
    send(noisy_read(address));
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] value);
    send(write_beat(address, value));
  endtask

  task automatic read_counters();
    read_register(INPUT_ERRORS);
    read_register(CONFIG_ERRORS);
    read_register(ACCESS_ERRORS);
  endtask

  // Send beats first to beats-1 of a line of the given length, the last
  // with the given markers
  task automatic send_line(int line, int first, int beats, logic eol = 1'b1, logic eof = 1'b0);
    for (int beat = first; beat < beats; beat++)
      send(frame_beat(line, beat, 1'b0, eol && beat == beats - 1, eof && beat == beats - 1));
  endtask

  // Fill a saturating counter, one beat a cycle
  task automatic flood(string name, logic [123:0] beat);
    send(beat);
    for (int count = 1; count < SATURATING_BEATS; count++) begin
      send_at_once(beat);
      if (count % 16384 == 0)
        $display("[%0d] %s: %0d beats", edge_count, name, count);
    end
    idle(1);
    $display("[%0d] %s: %0d beats one a cycle", edge_count, name, SATURATING_BEATS);
  endtask

  // Write ERROR_STATUS and read it back
  task automatic write_status(logic [31:0] value);
    write_register(ERROR_STATUS, value);
    read_register(ERROR_STATUS);
  endtask

  // Write values that must leave a set bit, then one that clears it
  task automatic clear_alone(logic [2:0] status_bit);
    write_status(32'h0000_0000);
    write_status(32'hFFFF_FFF8);
    write_status(32'(~status_bit));
    write_status(32'(status_bit));
  endtask

  // Meet an error with a clear of its bit and with reads on consecutive
  // cycles, the tightest that the ports allow
  task automatic meet_at_once(logic [123:0] error, logic [2:0] status_bit);
    logic [123:0] clear;
    clear = write_beat(ERROR_STATUS, 32'(status_bit));

    // error, then at once a clear and a read
    send(error);
    send_at_once(clear);
    send_at_once(noisy_read(ERROR_STATUS));
    settle();

    // clear, then at once an error and a read
    send(clear);
    send_at_once(error);
    send_at_once(noisy_read(ERROR_STATUS));
    settle();

    // read, then at once an error and a read
    send(clear);
    settle();
    send(noisy_read(ERROR_STATUS));
    send_at_once(error);
    send_at_once(noisy_read(ERROR_STATUS));
    settle();

    // clear, then at once a read
    send(clear);
    send_at_once(noisy_read(ERROR_STATUS));
    settle();
  endtask

  // Clear bit 0 and send a frame of 4 lines that opens with a long line, and
  // whose last line has the given length and end markers
  task automatic long_first_frame(int last_beats, logic last_eol);
    write_register(ERROR_STATUS, 32'h0000_0001);
    expect_frame(ROW_PIXEL_BEATS);
    send(frame_beat(0, 0, 1'b1, 1'b0, 1'b0));
    send_line(0, 1, LINE_BEATS + 2);
    read_register(ERROR_STATUS);
    read_register(INPUT_ERRORS);
    send_line(1, 0, LINE_BEATS);
    send_line(2, 0, LINE_BEATS);
    send_line(3, 0, last_beats, last_eol, 1'b1);
    read_register(ERROR_STATUS);
    read_register(INPUT_ERRORS);
    settle();
    wait_for_frame();
  endtask

  // ERROR_STATUS test
  task automatic error_status_test();
    $display("[0] error_status: seed %0d, period %0.4f ns", seed, period_ns);

    // power-up reset
    begin_step("power-up", "reset, then an ERROR_STATUS read in the first cycle after it");
    reset_block("power-up", 1'b1, noisy_read(ERROR_STATUS));
    read_register(ACCESS_ERRORS);

    // reserved bits, and no access error from 0x016
    begin_step("reserved bits", "writes of ones to [31:3] and reads of 0x016 with no error set");
    write_status(32'hFFFF_FFF8);
    write_status(32'hFFFF_FFFF);
    read_register(ACCESS_ERRORS);
    settle();

    // input error bit alone
    begin_step("input error", "a pixel beat with no frame open, then writes that must leave the bit and one that clears it");
    send(stray_beat());
    read_register(ERROR_STATUS);
    read_register(INPUT_ERRORS);
    clear_alone(INPUT_ERROR);
    settle();

    // access error bit alone
    begin_step("access error", "a write to FRAMES_DONE and unmapped reads, then writes that leave and clear the bit");
    write_register(FRAMES_DONE, 32'h0000_0001);
    read_register(ERROR_STATUS);
    read_register(ACCESS_ERRORS);
    clear_alone(ACCESS_ERROR);
    read_register(ABOVE_ERROR_STATUS);
    read_register(ERROR_STATUS);
    write_register(ERROR_STATUS, 32'h0000_0004);
    read_register(BELOW_REVISION);
    read_register(ERROR_STATUS);
    write_status(32'h0000_0004);
    read_register(ACCESS_ERRORS);
    settle();

    // partial clears of two bits
    begin_step("partial clear", "input and access errors set together, cleared one at a time and by a partial mask");
    send(stray_beat());
    write_register(REVISION, 32'h0000_0000);
    read_register(ERROR_STATUS);
    write_status(32'h0000_0001);
    send(stray_beat());
    write_status(32'h0000_0004);
    write_status(32'h0000_0002);
    write_register(REVISION, 32'h0000_0000);
    write_status(32'hFFFF_FFFA);
    write_status(32'h0000_0005);
    read_counters();
    settle();

    // tightest meetings of an event and a clear at the ports
    begin_step("input at once", "a pixel beat with no frame open against clears and reads on consecutive cycles");
    meet_at_once(stray_beat(), INPUT_ERROR);
    begin_step("access at once", "a write to FRAMES_DONE and an unmapped read against clears and reads on consecutive cycles");
    meet_at_once(write_beat(FRAMES_DONE, 32'h0000_0000), ACCESS_ERROR);
    meet_at_once(noisy_read(ABOVE_ERROR_STATUS), ACCESS_ERROR);
    read_register(ACCESS_ERRORS);
    settle();

    // saturated INPUT_ERRORS
    begin_step("input saturation", "pixel beats with no frame open until INPUT_ERRORS holds 0xFFFF");
    flood("input saturation", stray_beat());
    read_register(INPUT_ERRORS);
    read_register(ERROR_STATUS);
    write_status(32'h0000_0001);
    send(stray_beat());
    read_register(ERROR_STATUS);
    meet_at_once(stray_beat(), INPUT_ERROR);
    read_register(INPUT_ERRORS);
    write_register(ERROR_STATUS, 32'h0000_0001);
    settle();

    // saturated ACCESS_ERRORS
    begin_step("access saturation", "writes to FRAMES_DONE until ACCESS_ERRORS holds 0xFFFF");
    flood("access saturation", write_beat(FRAMES_DONE, 32'h0000_0000));
    read_register(ACCESS_ERRORS);
    read_register(ERROR_STATUS);
    write_status(32'h0000_0004);
    write_status(32'h0000_0000);
    write_register(FRAMES_DONE, 32'h0000_0000);
    read_register(ERROR_STATUS);
    write_register(ERROR_STATUS, 32'h0000_0004);
    read_register(ABOVE_ERROR_STATUS);
    read_register(ERROR_STATUS);
    read_register(ACCESS_ERRORS);
    write_register(ERROR_STATUS, 32'h0000_0007);
    settle();

    // resets with no frame open
    begin_step("idle reset", "input and access errors set, then a reset with no beat offered");
    send(stray_beat());
    write_register(FRAMES_DONE, 32'h0000_0000);
    read_register(ERROR_STATUS);
    settle();
    reset_block("idle reset", 1'b0, stray_beat());
    read_register(ERROR_STATUS);
    read_counters();
    settle();

    begin_step("reset, read at B+3", "errors set, then a reset with an ERROR_STATUS read in the first cycle after it");
    send(stray_beat());
    write_register(FRAMES_DONE, 32'h0000_0000);
    settle();
    reset_block("reset, read at B+3", 1'b1, noisy_read(ERROR_STATUS));
    read_counters();
    settle();

    begin_step("reset, input error at B+3", "a pixel beat with no frame open in the first cycle after a reset");
    write_register(FRAMES_DONE, 32'h0000_0000);
    settle();
    reset_block("reset, input error at B+3", 1'b1, stray_beat());
    read_register(ERROR_STATUS);
    read_counters();
    settle();

    // frame cut by a reset: clear, then at once a refused in_sof
    begin_step("refused open", "a refused set opens a frame at once after a clear, then more errors and a reset inside the frame");
    write_register(ERROR_STATUS, 32'h0000_0007);
    write_register(STRENGTH, 32'd65);
    read_register(ERROR_STATUS);
    settle();
    send(write_beat(ERROR_STATUS, 32'h0000_0002));
    send_at_once(frame_beat(0, 0, 1'b1, 1'b0, 1'b0));
    read_register(ERROR_STATUS);
    read_register(CONFIG_ERRORS);
    read_register(STRENGTH);
    send_line(0, 1, LINE_BEATS);
    write_register(FRAMES_DONE, 32'h0000_0000);
    read_register(ERROR_STATUS);
    send_line(1, 0, SHORT_LINE_BEATS);
    read_register(ERROR_STATUS);
    read_register(INPUT_ERRORS);
    write_status(32'h0000_0000);
    write_status(32'hFFFF_FFF8);
    write_status(32'h0000_0005);
    read_register(MATCH_VECTOR + 10'd3);
    send_line(2, 0, SHORT_LINE_BEATS);
    read_register(ERROR_STATUS);
    read_counters();
    settle();
    reset_block("refused open", 1'b0, stray_beat());
    read_register(ERROR_STATUS);
    read_counters();
    read_register(STRENGTH);
    settle();

    // frame cut by a reset: a refused in_sof, then at once a clear
    begin_step("refused open, then clear", "a refused set opens a frame with the other bits set, and a clear of bit 1 follows at once");
    write_register(PASSES, 32'd0);
    send(stray_beat());
    write_register(FRAMES_DONE, 32'h0000_0000);
    settle();
    send(frame_beat(0, 0, 1'b1, 1'b0, 1'b0));
    send_at_once(write_beat(ERROR_STATUS, 32'h0000_0002));
    read_register(ERROR_STATUS);
    read_counters();
    read_register(PASSES);
    send_line(0, 1, LINE_BEATS);
    settle();
    reset_block("refused open, then clear", 1'b1, noisy_read(ERROR_STATUS));
    read_register(PASSES);
    settle();

    // whole frame with errors and clears between beats while blocks leave
    begin_step("frame", $sformatf("%0d lines under a valid set, with errors, reads and clears while block row 0 leaves",
                                  FRAME_LINES));
    write_register(STRENGTH, 32'd40);
    write_status(32'h0000_0007);
    settle();
    expect_frame(FRAME_PIXEL_BEATS);
    send(frame_beat(0, 0, 1'b1, 1'b0, 1'b0));
    read_register(ERROR_STATUS);
    read_register(CONFIG_ERRORS);
    send_line(0, 1, LINE_BEATS);
    write_register(FRAMES_DONE, 32'h0000_0000);
    read_register(ERROR_STATUS);
    write_status(32'h0000_0004);
    send_line(1, 0, LINE_BEATS);
    send_line(2, 0, SHORT_LINE_BEATS);
    read_register(ERROR_STATUS);

    // The clearing write is the last access before the long line, whose
    // beats after the counted one must not clear the bit again.
    write_register(ERROR_STATUS, 32'h0000_0001);
    send_line(3, 0, LINE_BEATS);
    send_line(4, 0, LONG_LINE_BEATS);
    read_register(ERROR_STATUS);
    read_register(INPUT_ERRORS);
    read_register(MATCH_VECTOR + 10'd5);
    read_register(ERROR_STATUS);
    write_register(ERROR_STATUS, 32'h0000_0005);
    send_line(5, 0, LINE_BEATS);
    send_line(6, 0, LINE_BEATS);
    read_register(ERROR_STATUS);

    // The last line is short and ends with in_eof alone, which counts 2
    // on one beat.
    for (int beat = 0; beat < LAST_LINE_BEATS; beat++) begin
      if (beat == LAST_LINE_BEATS - 1) begin
        write_status(32'h0000_0007);
      end
      send(frame_beat(FRAME_LINES - 1, beat, 1'b0, 1'b0, beat == LAST_LINE_BEATS - 1));
      if (beat % READ_EVERY == 0)
        read_register(ERROR_STATUS);
      if (beat % (4 * READ_EVERY) == 2) begin
        read_register(MATCH_VECTOR + 10'(beat));
        read_register(ERROR_STATUS);
        write_status(32'h0000_0004);
      end
      idle(LINE_GAP);
    end
    read_register(ERROR_STATUS);
    read_counters();
    read_register(FRAMES_DONE);
    read_register(STRENGTH);
    idle(1);
    wait_for_responses();
    while (pixel_allowance > 0)
      @(posedge clk);
    $display("[%0d] frame: %0d pixel beats out", edge_count, pixel_beats);

    // reset after the frame with an access error at B+3
    begin_step("reset, access error at B+3", "a write to FRAMES_DONE in the first cycle after a reset");
    reset_block("reset, access error at B+3", 1'b1, write_beat(FRAMES_DONE, 32'h0000_0000));
    read_register(ERROR_STATUS);
    read_counters();
    read_register(FRAMES_DONE);
    settle();

    // Long lines ended by their first extra beat. The count of such a line
    // must not carry over into the next line, in this frame or the next.
    begin_step("long line ended at once", "line 0 of 84 beats ends with in_eol on beat 83, then a clear of bit 0 and line 1 of 85 beats");
    write_status(32'h0000_0007);
    settle();
    expect_frame(ROW_PIXEL_BEATS);
    send(frame_beat(0, 0, 1'b1, 1'b0, 1'b0));
    send_line(0, 1, LINE_BEATS + 1);
    read_register(INPUT_ERRORS);
    write_register(ERROR_STATUS, 32'h0000_0001);
    send_line(1, 0, LINE_BEATS + 2);
    read_register(ERROR_STATUS);
    read_register(INPUT_ERRORS);
    send_line(2, 0, LINE_BEATS);
    send_line(3, 0, LINE_BEATS + 1, 1'b1, 1'b1);
    read_register(INPUT_ERRORS);
    settle();
    wait_for_frame();

    begin_step("long line after in_eof and in_eol", "a frame opens with a long line after line 3 of 84 beats ended the frame on beat 83");
    long_first_frame(LINE_BEATS + 1, 1'b0);
    begin_step("long line after in_eof alone", "a frame opens with a long line after line 3 of 84 beats ended the frame on beat 83 without in_eol");
    long_first_frame(LINE_BEATS, 1'b1);
    read_counters();
    read_register(FRAMES_DONE);
    settle();
  endtask

  // CONFIG_ERRORS saturation at the ports

  // Write a set that an in_sof refuses, one of four kinds in turn
  task automatic write_refused_set(int kind, output logic [9:0] address);
    case (kind % 4)
      0: begin address = STRENGTH; write_register(STRENGTH, 32'd65); end
      1: begin address = PASSES; write_register(PASSES, 32'd0); end
      2: begin address = 10'h002; write_register(10'h002, 32'hFC24_24FB); end
      default: begin address = 10'h004; write_register(10'h004, 32'h0818_1809); end
    endcase
  endtask

  // One frame of a single beat with in_sof, in_eol and in_eof. It counts a
  // short line and a height of 1, and its block row drains before the next
  // beat is taken.
  function automatic logic [123:0] single_beat_frame();
    return frame_beat(0, 0, 1'b1, 1'b1, 1'b1);
  endfunction

  // Clear every bit, refuse a set at the next in_sof, and read the count,
  // the status and the reloaded register after the frame
  task automatic refused_frame(int kind);
    logic [9:0] address;
    write_status(32'h0000_0007);
    write_refused_set(kind, address);
    expect_frame(ROW_PIXEL_BEATS);
    send(single_beat_frame());
    read_register(CONFIG_ERRORS);
    read_register(ERROR_STATUS);
    read_register(address);
    settle();
    wait_for_frame();
  endtask

  task automatic config_errors_test();
    int start;
    int frames;
    longint limit;
    start = CONFIG_START;
    void'($value$plusargs("config_start=%h", start));
    if (start < 0 || start > COUNT_MAX)
      finish_fail($sformatf("+config_start=%0h is not a 16-bit count", start));
    frames = COUNT_MAX - start + CONFIG_SATURATED_FRAMES;
    limit = CONFIG_ERRORS_RUN_LIMIT + longint'(frames) * CONFIG_FRAME_CYCLES;
    run_limit = limit > 32'h7FFF_0000 ? 32'h7FFF_0000 : int'(limit);
    $display("[0] config_errors: CONFIG_ERRORS from 0x%04h, %0d refused frames to 0xFFFF and %0d frames after, seed %0d, period %0.4f ns",
             start, COUNT_MAX - start, CONFIG_SATURATED_FRAMES, seed, period_ns);

    // power-up reset
    begin_step("power-up", "reset, then a CONFIG_ERRORS read in the first cycle after it");
    reset_block("power-up", 1'b1, noisy_read(CONFIG_ERRORS));
    read_register(ERROR_STATUS);
    settle();

    // The deposit stands in for the refused frames before it. No frame is
    // open and no set was refused, so the counter's clock is gated off.
    if (start > 0) begin
      begin_step("deposit", $sformatf("CONFIG_ERRORS set to 0x%04h inside the block, with no frame open", start));
`ifdef REVISION_TB_DEPOSIT
      @(negedge clk);
      dut.u_config_regs.config_errors = 16'(start);
      config_errors = start;
`else
      finish_fail("the deposit needs a build with REVISION_TB_DEPOSIT defined; +config_start=0 counts every refused set at the ports instead");
`endif
      read_register(CONFIG_ERRORS);
      read_register(ERROR_STATUS);
      settle();
    end

    // count up to saturation, one refused frame a count
    begin_step("config count", "refused frames through the ports until CONFIG_ERRORS holds 0xFFFF");
    for (int frame = 0; config_errors < COUNT_MAX; frame++) begin
      refused_frame(frame);
      if (frame % 1024 == 1023)
        $display("[%0d] config count: %0d refused frames, CONFIG_ERRORS 0x%04h", edge_count, frame + 1, config_errors);
    end
    $display("[%0d] config count: CONFIG_ERRORS 0x%04h", edge_count, config_errors);

    // a refused set on the saturated counter sets bit 1 again, and a clear
    // of bit 1 leaves the count
    begin_step("config saturated", "a refused frame on the saturated counter, then clears of bit 1 and bit 0");
    refused_frame(0);
    write_status(32'h0000_0002);
    read_register(CONFIG_ERRORS);
    write_status(32'h0000_0001);
    settle();

    // a clear of bit 1, then at once a refused in_sof: the bit is set
    begin_step("config saturated, clear then open", "a clear of bit 1, then at once a refused in_sof on the saturated counter");
    write_status(32'h0000_0007);
    write_register(PASSES, 32'd0);
    settle();
    expect_frame(ROW_PIXEL_BEATS);
    send(write_beat(ERROR_STATUS, 32'h0000_0002));
    send_at_once(single_beat_frame());
    read_register(ERROR_STATUS);
    read_counters();
    read_register(PASSES);
    settle();
    wait_for_frame();

    // a refused in_sof, then at once a clear of bit 1: the bit is clear, and
    // the rest of the frame sets it no more
    begin_step("config saturated, open then clear", "a refused in_sof on the saturated counter, then at once a clear of bit 1");
    write_status(32'h0000_0007);
    write_register(STRENGTH, 32'd65);
    settle();
    expect_frame(ROW_PIXEL_BEATS);
    send(frame_beat(0, 0, 1'b1, 1'b0, 1'b0));
    send_at_once(write_beat(ERROR_STATUS, 32'h0000_0002));
    read_register(ERROR_STATUS);
    read_register(CONFIG_ERRORS);
    read_register(STRENGTH);
    for (int beat = 1; beat < LINE_BEATS; beat++)
      send(frame_beat(0, beat, 1'b0, beat == LINE_BEATS - 1, beat == LINE_BEATS - 1));
    read_register(ERROR_STATUS);
    read_counters();
    settle();
    wait_for_frame();

    // a passing set on the saturated counter sets no bit 1
    begin_step("config saturated, passing open", "a frame under a passing set on the saturated counter");
    write_register(STRENGTH, 32'd40);
    write_status(32'h0000_0007);
    expect_frame(ROW_PIXEL_BEATS);
    send(single_beat_frame());
    read_register(ERROR_STATUS);
    read_counters();
    read_register(STRENGTH);
    settle();
    wait_for_frame();

    // a reset clears the saturated counter
    begin_step("config reset", "a reset with CONFIG_ERRORS saturated and a read of it in the first cycle after");
    write_register(FRAMES_DONE, 32'h0000_0000);
    settle();
    reset_block("config reset", 1'b1, noisy_read(CONFIG_ERRORS));
    read_register(ERROR_STATUS);
    read_counters();
    read_register(STRENGTH);
    settle();
  endtask

  // Script
  initial begin
    reset_model();
    if (!$value$plusargs("test=%s", test_name)
        || (test_name != "revision" && test_name != "error_status" && test_name != "config_errors")) begin
      test_name = "revision";
      finish_fail("run with +test=revision, +test=error_status or +test=config_errors");
    end
    void'($value$plusargs("seed=%d", seed));
    stall_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    if (stall_random == 0)
      stall_random = 1;

    if (test_name == "revision") begin
      revision_test();
    end else if (test_name == "error_status") begin
      run_limit = ERROR_STATUS_RUN_LIMIT;
      error_status_test();
    end else begin
      config_errors_test();
    end

    // watch an idle tail for stray beats
    repeat (TAIL_CYCLES) @(posedge clk);
    $display("[%0d] summary: %0d responses checked, %0d of them REVISION and %0d ERROR_STATUS, %0d errors",
             edge_count, reads_checked, revisions_checked, statuses_checked, error_count);
    if (error_count > 0)
      finish_fail($sformatf("%0d errors", error_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
