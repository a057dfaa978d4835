// Radix-4 Booth multiplier

// The selectors, the hot-two terms and the directly complemented last row
// follow "Well-Structured Modified Booth Multiplier and Its Application to
// Reconfigurable MAC Design", Sect. 3.1 and 3.2.
module sre_booth_multiplier #(
  parameter int MULTIPLICAND_BITS = 10,
  parameter bit MULTIPLICAND_SIGNED = 1'b0
) (
  input  logic [MULTIPLICAND_BITS-1:0]      multiplicand,
  input  logic signed [7:0]                 coefficient,
  output logic signed [MULTIPLICAND_BITS+8:0] product
);

  // Sizes
  localparam int VALUE_BITS = MULTIPLICAND_SIGNED ? MULTIPLICAND_BITS : MULTIPLICAND_BITS + 1;
  localparam int ROW_BITS = VALUE_BITS + 1;
  localparam int LAST_ROW_BITS = VALUE_BITS + 2;
  localparam int PRODUCT_BITS = MULTIPLICAND_BITS + 9;
  localparam int LAST_ROW_OFFSET = 6;

  // The inverted sign bit of every row stands for its negative weight, and
  // this constant takes that weight back off the sum.
  localparam longint SIGN_WEIGHTS = (64'sd1 <<< VALUE_BITS) + (64'sd1 <<< (VALUE_BITS + 2)) + (64'sd1 <<< (VALUE_BITS + 4)) + (64'sd1 <<< (LAST_ROW_OFFSET + LAST_ROW_BITS - 1));
  localparam longint SIGN_CONSTANT_WIDE = -SIGN_WEIGHTS;
  localparam logic [PRODUCT_BITS-1:0] SIGN_CONSTANT = SIGN_CONSTANT_WIDE[PRODUCT_BITS-1:0];

  // Keep the hot-two bits below the constant, because they share one operand
  if (VALUE_BITS < 6) begin : g_size_check
    $error("sre_booth_multiplier needs at least 6 multiplicand bits");
  end

  // Extend the multiplicand
  logic [LAST_ROW_BITS-1:0] extended;
  logic extension_bit;

  assign extension_bit = MULTIPLICAND_SIGNED ? multiplicand[MULTIPLICAND_BITS-1] : 1'b0;
  assign extended = {{(LAST_ROW_BITS - MULTIPLICAND_BITS){extension_bit}}, multiplicand};

  // Append the implicit zero below the coefficient
  logic [8:0] digits;

  assign digits = {coefficient, 1'b0};

  // Encode the three upper digits
  logic [2:0] positive;
  logic [2:0] negative;
  logic [2:0] one;
  logic [2:0] two;

  for (genvar i = 0; i < 3; i++) begin : g_encoder
    logic high;
    logic middle;
    logic low;

    assign high = digits[2*i+2];
    assign middle = digits[2*i+1];
    assign low = digits[2*i];
    assign positive[i] = ~high & (middle | low);
    assign negative[i] = high & ~(middle & low);
    assign one[i] = middle ^ low;
    assign two[i] = (high & ~middle & ~low) | (~high & middle & low);
  end

  // Select the one's complement rows and their hot-two terms
  logic [ROW_BITS-1:0] row [3];
  logic [2:0] hot_two;

  for (genvar i = 0; i < 3; i++) begin : g_row
    logic [ROW_BITS-1:0] selected;

    assign selected[0] = extended[0] & one[i];
    for (genvar j = 1; j < ROW_BITS; j++) begin : g_bit
      assign selected[j] = ((extended[j] & positive[i]) | (~extended[j] & negative[i])) & one[i] | ((extended[j-1] & positive[i]) | (~extended[j-1] & negative[i])) & two[i];
    end

    assign row[i] = {~selected[ROW_BITS-1], selected[ROW_BITS-2:0]};
    assign hot_two[i] = negative[i] & (two[i] | ~extended[0]);
  end

  // Encode the last digit for the five-way selector
  logic last_plus_one;
  logic last_plus_two;
  logic last_minus_one;
  logic last_minus_two;

  assign last_plus_one = ~digits[8] & (digits[7] ^ digits[6]);
  assign last_plus_two = ~digits[8] & digits[7] & digits[6];
  assign last_minus_one = digits[8] & (digits[7] ^ digits[6]);
  assign last_minus_two = digits[8] & ~digits[7] & ~digits[6];

  // Complement the multiplicand by prefix OR, so the last row needs no hot one
  logic [LAST_ROW_BITS-1:0] lower_any;
  logic [LAST_ROW_BITS-1:0] complement;

  assign lower_any[0] = 1'b0;
  for (genvar j = 1; j < LAST_ROW_BITS; j++) begin : g_prefix
    assign lower_any[j] = lower_any[j-1] | extended[j-1];
  end
  assign complement = extended ^ lower_any;

  // Select the last row in two's complement
  logic [LAST_ROW_BITS-1:0] last_selected;
  logic [LAST_ROW_BITS-1:0] last_row;

  assign last_selected[0] = (extended[0] & last_plus_one) | (complement[0] & last_minus_one);
  for (genvar j = 1; j < LAST_ROW_BITS; j++) begin : g_last_bit
    assign last_selected[j] = (extended[j] & last_plus_one) | (extended[j-1] & last_plus_two) | (complement[j] & last_minus_one) | (complement[j-1] & last_minus_two);
  end
  assign last_row = {~last_selected[LAST_ROW_BITS-1], last_selected[LAST_ROW_BITS-2:0]};

  // Align the rows
  logic [PRODUCT_BITS-1:0] aligned [4];
  logic [PRODUCT_BITS-1:0] correction;

  assign aligned[0] = PRODUCT_BITS'(row[0]);
  assign aligned[1] = PRODUCT_BITS'(row[1]) << 2;
  assign aligned[2] = PRODUCT_BITS'(row[2]) << 4;
  assign aligned[3] = PRODUCT_BITS'(last_row) << LAST_ROW_OFFSET;
  assign correction = SIGN_CONSTANT | PRODUCT_BITS'({hot_two[2], 1'b0, hot_two[1], 1'b0, hot_two[0], 1'b0});

  // Add the partial products
  assign product = aligned[0] + aligned[1] + aligned[2] + aligned[3] + correction;

endmodule
