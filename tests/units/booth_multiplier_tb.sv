// Booth multiplier exhaustive testbench

module booth_multiplier_tb;

  logic clk;
  logic [19:0] pair = '0;
  logic done = 1'b0;
  int errors = 0;
  int checked = 0;

  logic [9:0] unsigned_multiplicand;
  logic [11:0] signed_multiplicand;
  logic signed [7:0] coefficient;
  logic signed [18:0] unsigned_product;
  logic signed [20:0] signed_product;
  logic [3:0][19:0] wide_rows;
  logic [19:0] wide_correction;
  logic signed [19:0] wide_sum;
  int unsigned_expected;
  int signed_expected;

  sre_booth_multiplier #(
    .MULTIPLICAND_BITS(10),
    .MULTIPLICAND_SIGNED(1'b0)
  ) u_unsigned (
    .multiplicand(unsigned_multiplicand),
    .coefficient(coefficient),
    .rows(),
    .correction(),
    .product(unsigned_product)
  );

  sre_booth_multiplier #(
    .MULTIPLICAND_BITS(12),
    .MULTIPLICAND_SIGNED(1'b1)
  ) u_signed (
    .multiplicand(signed_multiplicand),
    .coefficient(coefficient),
    .rows(),
    .correction(),
    .product(signed_product)
  );

  // Take the rows of the 10-bit product into a 20-bit sum, as the pixel
  // filter does with four of them
  sre_booth_multiplier #(
    .MULTIPLICAND_BITS(10),
    .MULTIPLICAND_SIGNED(1'b0),
    .SUM_BITS(20)
  ) u_wide (
    .multiplicand(unsigned_multiplicand),
    .coefficient(coefficient),
    .rows(wide_rows),
    .correction(wide_correction),
    .product()
  );

  assign wide_sum = wide_rows[0] + wide_rows[1] + wide_rows[2] + wide_rows[3] + wide_correction;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Walk every coefficient and 12-bit multiplicand, the 10-bit one in its low bits
  assign coefficient = pair[19:12];
  assign signed_multiplicand = pair[11:0];
  assign unsigned_multiplicand = pair[9:0];
  assign unsigned_expected = int'(unsigned_multiplicand) * int'(coefficient);
  assign signed_expected = int'($signed(signed_multiplicand)) * int'(coefficient);

  // Compare the products and the wide row sum
  always @(posedge clk) begin
    if (!done) begin
      if (int'(unsigned_product) != unsigned_expected) begin
        if (errors < 10) $display("unsigned %0d x %0d gave %0d", unsigned_multiplicand, coefficient, unsigned_product);
        errors <= errors + 1;
      end
      if (int'(signed_product) != signed_expected) begin
        if (errors < 10) $display("signed %0d x %0d gave %0d", $signed(signed_multiplicand), coefficient, signed_product);
        errors <= errors + 1;
      end
      if (int'(wide_sum) != unsigned_expected) begin
        if (errors < 10) $display("wide rows %0d x %0d gave %0d", unsigned_multiplicand, coefficient, wide_sum);
        errors <= errors + 1;
      end
      checked <= checked + 1;
      pair <= pair + 1'b1;
      if (pair[17:0] == '1) $display("coefficients up to %0d done", coefficient);
      if (pair == '1) done <= 1'b1;
    end
  end

  // Report
  always @(posedge clk) begin
    if (done) begin
      if (errors == 0) begin
        $display("booth_multiplier: %0d pairs, 1 passed, 0 failed", checked);
      end else begin
        $display("booth_multiplier: %0d pairs with errors, 0 passed, 1 failed", errors);
        $fatal(1, "booth multiplier mismatch");
      end
      $finish;
    end
  end

endmodule
