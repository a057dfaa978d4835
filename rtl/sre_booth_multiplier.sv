// Radix-4 Booth multiplier

// The selectors, the hot-two terms and the directly complemented last row
// follow "Well-Structured Modified Booth Multiplier and Its Application to
// Reconfigurable MAC Design", Sect. 3.1 and 3.2.
module sre_booth_multiplier #(
  parameter int MULTIPLICAND_BITS = 10,
  parameter bit MULTIPLICAND_SIGNED = 1'b0,
  parameter int SUM_BITS = MULTIPLICAND_BITS + 9
) (
  input  logic [MULTIPLICAND_BITS-1:0]        multiplicand,
  input  logic signed [7:0]                   coefficient,
  output logic [3:0][SUM_BITS-1:0]            rows,
  output logic [SUM_BITS-1:0]                 correction,
  output logic signed [MULTIPLICAND_BITS+8:0] product
);

  // Sizes
  localparam int VALUE_BITS = MULTIPLICAND_SIGNED ? MULTIPLICAND_BITS : MULTIPLICAND_BITS + 1;
  localparam int ROW_BITS = VALUE_BITS + 1;
  localparam int LAST_ROW_BITS = VALUE_BITS + 2;
  localparam int PRODUCT_BITS = MULTIPLICAND_BITS + 9;
  localparam int LAST_ROW_OFFSET = 6;

  // The inverted sign bit of every row stands for its negative weight, and
  // this constant takes that weight back off the sum. It is formed at the
  // width of the sum that the rows go into, so that a wider sum of several
  // products stays exact.
  localparam longint SIGN_WEIGHTS = (64'sd1 <<< VALUE_BITS) + (64'sd1 <<< (VALUE_BITS + 2)) + (64'sd1 <<< (VALUE_BITS + 4)) + (64'sd1 <<< (LAST_ROW_OFFSET + LAST_ROW_BITS - 1));
  localparam longint SIGN_CONSTANT_WIDE = -SIGN_WEIGHTS;
  localparam logic [SUM_BITS-1:0] SIGN_CONSTANT = SIGN_CONSTANT_WIDE[SUM_BITS-1:0];

  // Keep the hot-two bits below the next row and the rows inside the sum
  if (VALUE_BITS < 6) begin : g_size_check
    $error("sre_booth_multiplier needs at least 6 multiplicand bits");
  end
  if (SUM_BITS < PRODUCT_BITS) begin : g_sum_check
    $error("sre_booth_multiplier needs a sum at least as wide as the product");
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
    logic [ROW_BITS-1:0] signed_value;
    logic [ROW_BITS-1:0] selected;

    assign signed_value = (extended[ROW_BITS-1:0] & {ROW_BITS{positive[i]}}) | (~extended[ROW_BITS-1:0] & {ROW_BITS{negative[i]}});
    assign selected[0] = extended[0] & one[i];
    assign selected[ROW_BITS-1:1] = (signed_value[ROW_BITS-1:1] & {(ROW_BITS - 1){one[i]}}) | (signed_value[ROW_BITS-2:0] & {(ROW_BITS - 1){two[i]}});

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

  always_comb begin
    lower_any = extended << 1;
    for (int span = 1; span < LAST_ROW_BITS; span = 2 * span) begin
      lower_any = lower_any | (lower_any << span);
    end
  end

  assign complement = extended ^ lower_any;

  // Select the last row in two's complement
  logic [LAST_ROW_BITS-1:0] last_selected;
  logic [LAST_ROW_BITS-1:0] last_row;

  assign last_selected = (extended & {LAST_ROW_BITS{last_plus_one}}) | ((extended << 1) & {LAST_ROW_BITS{last_plus_two}}) | (complement & {LAST_ROW_BITS{last_minus_one}}) | ((complement << 1) & {LAST_ROW_BITS{last_minus_two}});
  assign last_row = {~last_selected[LAST_ROW_BITS-1], last_selected[LAST_ROW_BITS-2:0]};

  // Align the rows, each hot-two bit in the free place below the next row
  assign rows[0] = SUM_BITS'(row[0]);
  assign rows[1] = SUM_BITS'({row[1], hot_two[0], 1'b0});
  assign rows[2] = SUM_BITS'({row[2], hot_two[1], 3'b000});
  assign rows[3] = SUM_BITS'({last_row, hot_two[2], 5'b00000});
  assign correction = SIGN_CONSTANT;

  // Add the partial products
  logic [SUM_BITS-1:0] sum;

  assign sum = rows[0] + rows[1] + rows[2] + rows[3] + correction;
  assign product = sum[PRODUCT_BITS-1:0];

endmodule
