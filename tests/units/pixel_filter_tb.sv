// Pixel filter testbench: extreme taps and samples, then random ones

module pixel_filter_tb;

  localparam int VECTORS = 1000000;
  localparam int LATENCY = 2;

  logic clk;
  logic [39:0] samples;
  logic [31:0] taps;
  logic [9:0] result;
  int expected [LATENCY + 1];
  int errors;

  sre_pixel_filter u_filter (
    .clk     (clk),
    .samples (samples),
    .taps    (taps),
    .result  (result)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Round, shift and clamp the exact sum
  function automatic int reference(logic [39:0] pixels, logic [31:0] coefficients);
    int total = 32;
    for (int t = 0; t < 4; t++) begin
      total += int'(pixels[10*t+:10]) * int'($signed(coefficients[8*t+:8]));
    end
    total = total >>> 6;
    return total < 0 ? 0 : (total > 1023 ? 1023 : total);
  endfunction

  // Pick a tap set: every tap at one end of the range, alternating ends, or random
  function automatic logic [31:0] pick_taps(int kind);
    case (kind)
      0: return {4{8'h80}};
      1: return {4{8'h7f}};
      2: return {8'h7f, 8'h80, 8'h7f, 8'h80};
      3: return {8'h80, 8'h7f, 8'h80, 8'h7f};
      default: return $urandom;
    endcase
  endfunction

  // Pick samples: all at full scale, all zero, each at a random end, or random
  function automatic logic [39:0] pick_samples(int kind);
    logic [39:0] pixels;
    case (kind)
      0: pixels = {4{10'd1023}};
      1: pixels = '0;
      2: begin
        for (int t = 0; t < 4; t++) begin
          pixels[10*t+:10] = $urandom_range(1, 0) == 1 ? 10'd1023 : 10'd0;
        end
      end
      default: pixels = 40'({$urandom, $urandom});
    endcase
    return pixels;
  endfunction

  initial begin
    errors = 0;
    for (int n = 0; n < VECTORS; n++) begin
      samples = pick_samples(n < 1000 ? n % 4 : 3);
      taps = pick_taps(n < 1000 ? (n / 4) % 5 : 4);
      expected[0] = reference(samples, taps);
      @(posedge clk);
      for (int d = LATENCY; d > 0; d--) begin
        expected[d] = expected[d-1];
      end
      #0.5;
      if (n >= LATENCY && int'(result) != expected[LATENCY]) begin
        if (errors < 10) $display("pixel_filter: vector %0d gave %0d, expected %0d", n - LATENCY, result, expected[LATENCY]);
        errors++;
      end
      if ((n + 1) % 250000 == 0) $display("pixel_filter: %0d vectors done", n + 1);
    end

    if (errors == 0) begin
      $display("pixel_filter: %0d vectors, 1 passed, 0 failed", VECTORS - LATENCY);
    end else begin
      $display("pixel_filter: %0d mismatches, 0 passed, 1 failed", errors);
      $fatal(1, "pixel filter mismatch");
    end
    $finish;
  end

endmodule
