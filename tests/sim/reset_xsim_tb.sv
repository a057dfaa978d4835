// Reset of jaluit_sre from an unknown state

`timescale 1ns/1ps

module reset_xsim_tb;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [119:0] in_data;
  logic         in_sof;
  logic         in_eol;
  logic         in_eof;
  logic         in_cfg;
  logic         out_valid;
  logic         out_ready;
  logic [159:0] out_data;
  logic         out_sof;
  logic         out_eol;
  logic         out_eof;
  logic         out_cfg;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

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

  localparam logic [9:0] READ_ADDRESS = 10'h006;
  localparam logic [31:0] READ_VALUE = 32'd32;

  int     unknown_cycles = 3;
  int     reset_cycles = 8;
  int     idle_cycles = 500;
  int     failures = 0;
  int     unknown_reports = 0;
  int     edge_count = 0;
  int     edge_a = -1;
  int     edge_b = -1;
  int     checked_cycles = 0;
  bit     idle_unknown = 1'b0;
  bit     checking = 1'b0;
  bit     response_seen = 1'b0;
  logic [22:0] control;

  // Clock at the functional period
  always #0.42085 clk = ~clk;

  // Count edges and find A and B
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (edge_a < 0 && rst_n === 1'b0) begin
      edge_a <= edge_count;
    end
    if (edge_a >= 0 && edge_b < 0 && rst_n === 1'b1) begin
      edge_b <= edge_count;
    end
  end

  assign control = {scan_out, out_cfg, out_eof, out_eol, out_sof, out_valid, in_ready};

  function automatic string control_text();
    return $sformatf("in_ready %b out_valid %b out_sof %b out_eol %b out_eof %b out_cfg %b scan_out %b",
                     in_ready, out_valid, out_sof, out_eol, out_eof, out_cfg, scan_out);
  endfunction

  task automatic fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("reset_xsim_tb: FAIL after edge %0d: %s", edge_count - 1, text);
    end
  endtask

  // Check the control outputs in the middle of every cycle once checking starts
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_reports++;
        fail($sformatf("unknown control output: %s", control_text()));
      end else if (edge_b < 0 || edge_count - 1 < edge_b + 2) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || {out_sof, out_eol, out_eof, out_cfg} !== 4'b0) begin
          fail($sformatf("port not closed in reset: %s", control_text()));
        end
      end else if (edge_count - 1 == edge_b + 2 && in_ready !== 1'b1) begin
        fail($sformatf("in_ready is not 1 after edge B+2: %s", control_text()));
      end
    end
  end

  // Watch for the read response
  always @(negedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (out_cfg !== 1'b1) begin
        fail($sformatf("output beat that is no read response: %s", control_text()));
      end else if (response_seen) begin
        fail("a second read response");
      end else begin
        response_seen = 1'b1;
        if ($isunknown(out_data)) begin
          fail($sformatf("read response with unknown bits: %h", out_data));
        end else if (out_data !== {64'b0, 32'b0, READ_VALUE, 21'b0, 1'b0, READ_ADDRESS}) begin
          fail($sformatf("read response %h, expected address %h and data %0d", out_data, READ_ADDRESS, READ_VALUE));
        end else begin
          $display("reset_xsim_tb: read response taken at edge %0d (B+%0d): address %h, data %0d, all bits known",
                   edge_count, edge_count - edge_b, out_data[9:0], out_data[63:32]);
        end
      end
    end
  end

  // Hold the beat fields at 0, or unknown with +idle_data=unknown
  task automatic idle_inputs();
    logic idle_level;
    idle_level = idle_unknown ? 1'bx : 1'b0;
    in_valid = 1'b0;
    in_data = {120{idle_level}};
    in_sof = idle_level;
    in_eol = idle_level;
    in_eof = idle_level;
    in_cfg = idle_level;
  endtask

  // Keep the design's assertions off until the logic reset has acted at
  // edge A+3, since the state before the first reset is undefined
  initial begin
    $assertoff(0, dut);
    wait (edge_a >= 0 && edge_count > edge_a + 3);
    #0.01;
    $asserton(0, dut);
    $display("reset_xsim_tb: design assertions on from edge A+3 (edge %0d)", edge_a + 3);
  end

  // Stimulus
  initial begin
    void'($value$plusargs("unknown_cycles=%d", unknown_cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    idle_unknown = $test$plusargs("idle_data=unknown");
    if (reset_cycles < 3) begin
      $fatal(1, "reset_xsim_tb: a reset must be sampled low on at least 3 edges");
    end

    // Leave the pin unknown, as at power-up
    rst_n = 1'bx;
    idle_inputs();
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    $display("reset_xsim_tb: rst_n unknown for %0d cycles, low for %0d, then idle for %0d, idle beat fields %s",
             unknown_cycles, reset_cycles, idle_cycles, idle_unknown ? "unknown" : "0");
    repeat (unknown_cycles) @(negedge clk);

    // Assert the reset and start checking after edge A+2
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    #0.01;
    checking = 1'b1;
    $display("reset_xsim_tb: checking from edge A+2 (edge %0d)", edge_a + 2);
    repeat (reset_cycles - 2) @(negedge clk);

    // Release, then offer a read in the first cycle after edge B+2
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    $display("reset_xsim_tb: released at edge B (edge %0d), read of %h offered after edge B+2", edge_b, READ_ADDRESS);
    #0.01;
    in_valid = 1'b1;
    in_cfg = 1'b1;
    in_data[9:0] = READ_ADDRESS;
    in_data[10] = 1'b0;
    @(negedge clk);
    for (int wait_cycles = 0; in_ready !== 1'b1 && wait_cycles < 100; wait_cycles++) begin
      @(negedge clk);
    end
    if (in_ready === 1'b1) begin
      @(posedge clk);
      $display("reset_xsim_tb: read taken at edge %0d (B+%0d)", edge_count, edge_count - edge_b);
      #0.01;
    end else begin
      fail("the read was not taken in 100 cycles");
    end
    idle_inputs();

    // Stay idle and keep checking
    repeat (idle_cycles) @(negedge clk);
    if (!response_seen) begin
      fail("no read response");
    end
    $display("reset_xsim_tb: %0d cycles checked, %0d with an unknown control output", checked_cycles, unknown_reports);
    if (failures == 0) begin
      $display("reset_xsim_tb: PASS");
    end else begin
      $display("reset_xsim_tb: FAIL, %0d findings", failures);
      $error("reset_xsim_tb failed");
    end
    $finish;
  end

endmodule
