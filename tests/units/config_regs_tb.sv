// Configuration register unit testbench

module config_regs_tb;

  import sre_pkg::*;

  // register map
  localparam logic [9:0] STRENGTH = 10'h006;
  localparam logic [9:0] FRAMES_DONE = 10'h010;
  localparam logic [9:0] INPUT_ERRORS = 10'h011;
  localparam logic [9:0] CONFIG_ERRORS = 10'h012;
  localparam logic [9:0] ACCESS_ERRORS = 10'h013;
  localparam logic [9:0] ERROR_STATUS = 10'h016;
  localparam logic [31:0] COUNT_MAX = 32'h0000_FFFF;

  // run sizes
  localparam int SATURATING_OPENS = 65_540;
  localparam int CYCLE_LIMIT = 400_000;
  localparam int RESPONSE_WAIT = 100;

  logic                    clk = 1'b0;
  logic                    logic_rst_n = 1'b0;
  logic                    cmd_take = 1'b0;
  logic                    cmd_ready;
  logic [ADDRESS_BITS-1:0] cmd_address = '0;
  logic                    cmd_write = 1'b0;
  logic [31:0]             cmd_value = '0;
  logic                    frame_open = 1'b0;
  logic [1:0]              input_error_add = '0;
  logic                    rb_rd_en;
  logic [7:0]              rb_rd_addr;
  logic                    rsp_valid;
  logic [OUT_BITS-1:0]     rsp_data;
  logic [3:0][3:0][COEF_BITS-1:0] cfg_coef;
  logic [3:0][COEF_BITS-1:0]      cfg_down;
  logic [1:0]              cfg_passes;
  logic [6:0]              cfg_strength;

  sre_config_regs dut (
    .clk (clk), .logic_rst_n (logic_rst_n), .scan_en (1'b0),
    .cmd_take (cmd_take), .cmd_ready (cmd_ready), .cmd_address (cmd_address), .cmd_write (cmd_write),
    .cmd_value (cmd_value),
    .frame_open (frame_open), .frame_busy (1'b0), .frame_done (1'b0), .input_error_add (input_error_add),
    .rb_rd_en (rb_rd_en), .rb_rd_addr (rb_rd_addr), .rb_rd_data ('0),
    .rsp_valid (rsp_valid), .rsp_ready (1'b1), .rsp_data (rsp_data),
    .cfg_coef (cfg_coef), .cfg_down (cfg_down), .cfg_passes (cfg_passes), .cfg_strength (cfg_strength)
  );

  always #1 clk = ~clk;

  // expected responses, in request order
  logic [41:0] expected [$];
  string       labels [$];
  string       test = "";
  int          cycles = 0;
  int          checked = 0;
  int          failures = 0;
  int          passed = 0;
  int          failed = 0;
  int          test_failures = 0;

  task automatic fail(string message);
    failures++;
    $display("config_regs: ERROR %s", message);
  endtask

  // Check each response against the oldest read
  always @(posedge clk) begin
    logic [41:0] want;
    string       label;
    cycles++;
    if (cycles > CYCLE_LIMIT)
      $fatal(1, "config_regs: no end after %0d cycles", CYCLE_LIMIT);
    if (logic_rst_n && rsp_valid === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("response for 0x%03h with no read waiting", rsp_data[9:0]));
      end else begin
        want = expected.pop_front();
        label = labels.pop_front();
        if (rsp_data[9:0] !== want[41:32] || rsp_data[10] !== 1'b0 || rsp_data[63:32] !== want[31:0]
            || rsp_data[OUT_BITS-1:64] !== '0 || rsp_data[31:11] !== '0)
          fail($sformatf("response for 0x%03h (%s): expected error 0 data 0x%08h, got address 0x%03h error %b data 0x%08h",
                         want[41:32], label, want[31:0], rsp_data[9:0], rsp_data[10], rsp_data[63:32]));
        checked++;
      end
    end
  end

  // Drive the inputs of one cycle from a falling edge to the next. A read
  // takes its value in the second cycle after its take, a write clears in
  // the cycle after its take, and input_error_add and the reload act in the
  // cycle in which they are high.
  task automatic cycle(bit take, logic write, logic [9:0] address, logic [31:0] value, bit open, logic [1:0] add);
    @(negedge clk);
    if (take && cmd_ready !== 1'b1)
      fail($sformatf("cmd_ready low for a take of 0x%03h (%s)", address, test));
    cmd_take = take;
    cmd_write = write;
    cmd_address = address;
    cmd_value = value;

    // Offer a clearing write of all bits without the take, as the decoder
    // does with a pixel beat, because the address is decoded in every cycle.
    if (!take) begin
      cmd_write = 1'b1;
      cmd_address = ERROR_STATUS;
      cmd_value = 32'hFFFF_FFFF;
    end
    frame_open = open;
    input_error_add = add;
  endtask

  task automatic quiet(int count);
    repeat (count) cycle(1'b0, 1'b0, '0, '0, 1'b0, 2'd0);
  endtask

  task automatic write(logic [9:0] address, logic [31:0] value);
    cycle(1'b1, 1'b1, address, value, 1'b0, 2'd0);
  endtask

  // A read with ones in its ignored value field, which must clear nothing
  task automatic read(logic [9:0] address, logic [31:0] value, string label);
    expected.push_back({address, value});
    labels.push_back(label);
    cycle(1'b1, 1'b0, address, 32'hFFFF_FFFF, 1'b0, 2'd0);
  endtask

  task automatic wait_for_responses();
    int waited;
    quiet(1);
    waited = 0;
    while (expected.size() > 0 && waited < RESPONSE_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d responses missing (%s)", expected.size(), test));
      expected.delete();
      labels.delete();
    end
  endtask

  task automatic begin_test(string name);
    test = name;
    test_failures = failures;
    $display("config_regs: %s", name);
  endtask

  task automatic end_test();
    wait_for_responses();
    if (failures == test_failures) begin
      passed++;
      $display("config_regs: %s: pass", test);
    end else begin
      failed++;
      $display("config_regs: %s: FAIL", test);
    end
  endtask

  task automatic reset_unit();
    @(negedge clk);
    logic_rst_n = 1'b0;
    cmd_take = 1'b0;
    frame_open = 1'b0;
    input_error_add = '0;
    quiet(4);
    @(negedge clk);
    logic_rst_n = 1'b1;
    quiet(2);
  endtask

  // Write a set that an open refuses, and give the check two cycles to see it
  task automatic refuse_next_open();
    write(STRENGTH, 32'd65);
    quiet(2);
  endtask

  // Offsets of an event from its clear, in cycles: -1 before, 0 in the same
  // cycle, +1 after
  int offsets [3] = '{-1, 0, 1};
  int input_count = 0;
  int config_count = 0;

  initial begin
    reset_unit();

    begin_test("reset");
    read(ERROR_STATUS, 32'd0, "after reset");
    read(INPUT_ERRORS, 32'd0, "after reset");
    read(CONFIG_ERRORS, 32'd0, "after reset");
    read(ACCESS_ERRORS, 32'd0, "after reset");
    end_test();

    // The clearing write is taken in cycle T and clears in T+1, where an
    // input error in the same cycle must win.
    begin_test("input error meets its clear");
    foreach (offsets[index]) begin
      cycle(1'b0, 1'b0, '0, '0, 1'b0, 2'd1);
      quiet(1);
      cycle(1'b1, 1'b1, ERROR_STATUS, 32'h0000_0001, 1'b0, offsets[index] == -1 ? 2'd1 : 2'd0);
      cycle(1'b0, 1'b0, '0, '0, 1'b0, offsets[index] == 0 ? 2'd1 : 2'd0);
      cycle(1'b0, 1'b0, '0, '0, 1'b0, offsets[index] == 1 ? 2'd1 : 2'd0);
      quiet(1);
      read(ERROR_STATUS, offsets[index] == -1 ? 32'd0 : 32'd1, $sformatf("input error at offset %0d from its clear", offsets[index]));
      quiet(2);
      input_count += 2;
    end
    write(ERROR_STATUS, 32'h0000_0001);
    quiet(2);
    cycle(1'b0, 1'b0, '0, '0, 1'b0, 2'd2);
    quiet(1);
    read(ERROR_STATUS, 32'd1, "an input error count of 2");
    input_count += 2;
    read(INPUT_ERRORS, 32'(input_count), "input errors counted");
    write(ERROR_STATUS, 32'h0000_0001);
    end_test();

    // frame_open reaches the register as a reload one cycle later, so
    // frame_open in cycle T meets the clear of a write taken in T. The lag
    // of the reload is taken from the RTL (open_pending), because the port
    // list does not give it.
    begin_test("config error meets its clear");
    foreach (offsets[index]) begin
      refuse_next_open();
      cycle(1'b0, 1'b0, '0, '0, offsets[index] == -1, 2'd0);
      cycle(1'b1, 1'b1, ERROR_STATUS, 32'h0000_0002, offsets[index] == 0, 2'd0);
      cycle(1'b0, 1'b0, '0, '0, offsets[index] == 1, 2'd0);
      quiet(2);
      read(ERROR_STATUS, offsets[index] == -1 ? 32'd0 : 32'd2, $sformatf("refused open at offset %0d from its clear", offsets[index]));
      config_count++;
    end
    read(CONFIG_ERRORS, 32'(config_count), "refused opens counted");
    read(STRENGTH, 32'd32, "shadow set reloaded");
    write(ERROR_STATUS, 32'h0000_0002);
    end_test();

    begin_test("access error beside its clear");
    $display("config_regs: an access error can't meet its own clear in one cycle, even at this level, because both come from the one command held in the command stage");
    write(FRAMES_DONE, 32'd0);
    write(ERROR_STATUS, 32'h0000_0004);
    quiet(1);
    read(ERROR_STATUS, 32'd0, "access error, then at once its clear");
    write(ERROR_STATUS, 32'h0000_0004);
    write(FRAMES_DONE, 32'd0);
    quiet(1);
    read(ERROR_STATUS, 32'd4, "clear, then at once an access error");
    read(ACCESS_ERRORS, 32'd2, "access errors counted");
    write(ERROR_STATUS, 32'h0000_0004);
    end_test();

    // An event in the cycle in which a read takes its value is left to the
    // next read.
    begin_test("read meets an event");
    cycle(1'b1, 1'b0, ERROR_STATUS, 32'hFFFF_FFFF, 1'b0, 2'd0);
    expected.push_back({ERROR_STATUS, 32'd1});
    labels.push_back("input error in the cycle after the read's take");
    cycle(1'b0, 1'b0, '0, '0, 1'b0, 2'd1);
    quiet(2);
    write(ERROR_STATUS, 32'h0000_0001);
    quiet(1);
    cycle(1'b1, 1'b0, ERROR_STATUS, 32'hFFFF_FFFF, 1'b0, 2'd0);
    expected.push_back({ERROR_STATUS, 32'd0});
    labels.push_back("input error in the cycle in which the read takes its value");
    quiet(1);
    cycle(1'b0, 1'b0, '0, '0, 1'b0, 2'd1);
    read(ERROR_STATUS, 32'd1, "the read after it");
    write(ERROR_STATUS, 32'h0000_0001);
    read(ERROR_STATUS, 32'd0, "a clear, then at once a read");
    input_count += 2;
    read(INPUT_ERRORS, 32'(input_count), "input errors counted");
    end_test();

    begin_test("saturated CONFIG_ERRORS");
    for (int count = 1; count <= SATURATING_OPENS; count++) begin
      refuse_next_open();
      cycle(1'b0, 1'b0, '0, '0, 1'b1, 2'd0);
      if (count % 16384 == 0)
        $display("config_regs: %0d refused opens", count);
    end
    quiet(2);
    read(CONFIG_ERRORS, COUNT_MAX, "CONFIG_ERRORS after the refused opens");
    read(ERROR_STATUS, 32'd2, "CONFIG_ERRORS saturated");
    write(ERROR_STATUS, 32'h0000_0002);
    read(ERROR_STATUS, 32'd0, "a clear on a saturated counter");
    refuse_next_open();
    cycle(1'b0, 1'b0, '0, '0, 1'b1, 2'd0);
    quiet(2);
    read(ERROR_STATUS, 32'd2, "a refused open on a saturated counter");
    write(ERROR_STATUS, 32'h0000_0002);
    refuse_next_open();
    cycle(1'b1, 1'b1, ERROR_STATUS, 32'h0000_0002, 1'b1, 2'd0);
    quiet(2);
    read(ERROR_STATUS, 32'd2, "a refused open meeting its clear on a saturated counter");
    read(CONFIG_ERRORS, COUNT_MAX, "CONFIG_ERRORS held");
    end_test();

    begin_test("reset clears the bits");
    refuse_next_open();
    cycle(1'b0, 1'b0, '0, '0, 1'b1, 2'd1);
    write(FRAMES_DONE, 32'd0);
    quiet(1);
    read(ERROR_STATUS, 32'd7, "all three set");
    wait_for_responses();
    reset_unit();
    read(ERROR_STATUS, 32'd0, "after a reset");
    read(CONFIG_ERRORS, 32'd0, "after a reset");
    end_test();

    $display("config_regs: %0d responses checked, %0d errors", checked, failures);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "config_regs: %0d tests failed", failed);
    $finish;
  end

endmodule
