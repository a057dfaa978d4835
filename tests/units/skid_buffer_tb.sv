// Skid buffer random testbench

module skid_buffer_tb;

  localparam int WIDTH = 16;
  localparam int BEATS = 20000;

  logic             clk = 1'b0;
  logic             port_rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;
  logic [WIDTH-1:0] expected = '0;
  int               errors = 0;
  int               taken = 0;
  int               stalls = 0;

  sre_skid_buffer #(
    .WIDTH (WIDTH)
  ) dut (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data)
  );

  always #1 clk = ~clk;

  // Count up on the input side, at random rates on both sides
  always @(posedge clk) begin
    if (port_rst_n) begin
      if (in_valid && in_ready) in_data <= in_data + 1'b1;
      if (!in_valid || in_ready) in_valid <= ($urandom_range(0, 3) != 0);
      out_ready <= ($urandom_range(0, 2) != 0);
      if (!in_ready) stalls <= stalls + 1;
    end
  end

  // Check order and count
  always @(posedge clk) begin
    if (port_rst_n && out_valid && out_ready) begin
      if (out_data != expected) begin
        if (errors < 10) $display("beat %0d: got %0d, expected %0d", taken, out_data, expected);
        errors <= errors + 1;
      end
      expected <= expected + 1'b1;
      taken <= taken + 1;
    end
  end

  initial begin
    // Check the handshake in reset
    repeat (3) @(posedge clk);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      $display("handshake open in reset");
      errors = errors + 1;
    end
    @(negedge clk);
    port_rst_n = 1'b1;
    @(posedge clk);
    #0.5;
    if (in_ready !== 1'b1) begin
      $display("in_ready low in the first cycle after reset");
      errors = errors + 1;
    end
    wait (taken == BEATS);
    $display("skid_buffer: %0d beats, %0d stall cycles", taken, stalls);
    if (errors == 0 && stalls > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "skid buffer mismatch");
    end
    $finish;
  end

endmodule
