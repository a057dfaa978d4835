// Weight divider testbench: edge pairs, then random pairs

module weight_divider_tb;

  localparam int PAIRS = 200000;

  logic clk;
  logic logic_rst_n;
  logic start;
  logic [13:0] first_sad;
  logic [13:0] second_sad;
  logic done;
  logic [6:0] first_weight;
  logic [6:0] second_weight;
  int errors;
  int expected;

  sre_weight_divider u_divider (
    .clk           (clk),
    .logic_rst_n   (logic_rst_n),
    .scan_en       (1'b0),
    .start         (start),
    .first_sad     (first_sad),
    .second_sad    (second_sad),
    .done          (done),
    .first_weight  (first_weight),
    .second_weight (second_weight)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Divide one pair and compare with the formula
  task automatic divide(int first, int second);
    int sum;
    sum = first + second;
    expected = (sum == 0) ? 32 : (64 * second + sum / 2) / sum;
    @(negedge clk);
    first_sad = 14'(first);
    second_sad = 14'(second);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done) begin
      @(negedge clk);
    end
    if (int'(first_weight) != expected || int'(second_weight) != 64 - expected) begin
      if (errors < 10) begin
        $display("weight_divider: %0d and %0d gave %0d and %0d, expected %0d", first, second, first_weight, second_weight, expected);
      end
      errors = errors + 1;
    end
  endtask

  initial begin
    errors = 0;
    start = 1'b0;
    logic_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    logic_rst_n = 1'b1;

    // Edge pairs: zeros, equal, extremes
    divide(0, 0);
    divide(0, 1);
    divide(0, 16368);
    divide(1, 1);
    divide(16368, 16368);
    divide(1, 16368);
    divide(16367, 16368);
    $display("weight_divider: edge pairs done, %0d errors", errors);

    // Random pairs with the smaller SAD first, as the merge delivers them
    for (int n = 0; n < PAIRS; n++) begin
      int a;
      int b;
      a = $urandom_range(0, 16368);
      b = $urandom_range(0, 16368);
      if (n % 4 == 0) begin
        b = a + $urandom_range(0, 3);
        if (b > 16368) b = 16368;
      end
      if (a <= b) begin
        divide(a, b);
      end else begin
        divide(b, a);
      end
      if (n % 50000 == 49999) begin
        $display("weight_divider: %0d random pairs done, %0d errors", n + 1, errors);
      end
    end
    if (errors == 0) begin
      $display("weight_divider: 1 passed, 0 failed");
    end else begin
      $display("weight_divider: 0 passed, 1 failed");
      $fatal(1, "weight divider mismatch");
    end
    $finish;
  end

endmodule
