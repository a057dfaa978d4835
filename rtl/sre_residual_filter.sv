// Four-tap residual filter

// The sixteen radix-4 Booth rows of the four products are reduced together
// to two rows, and only their upper bits and the carry out of the six bits
// that the shift drops are registered. The result follows the samples by
// three cycles.
module sre_residual_filter (
  input  logic        clk,
  input  logic [47:0] samples,
  input  logic [31:0] taps,
  output logic [11:0] result
);

  localparam int SUM_BITS = 23;
  localparam int ROWS = 17;
  localparam int LEVELS = 6;
  localparam int LEVEL_ROWS [LEVELS + 1] = '{17, 13, 9, 6, 4, 3, 2};
  localparam int LEVEL_GROUPS [LEVELS] = '{4, 4, 3, 2, 1, 1};

  // Each row carries its sign inverted, and this constant takes the weight
  // of those signs back off the sum, together with the rounding term.
  localparam logic [SUM_BITS-1:0] ROW_SIGNS = (23'd1 << 12) + (23'd1 << 14) + (23'd1 << 16) + (23'd1 << 19);
  localparam logic [SUM_BITS-1:0] CONSTANT = 23'd32 - (ROW_SIGNS << 2);

  // Take the samples and taps
  logic [47:0] samples_held;
  logic [31:0] taps_held;

  always_ff @(posedge clk) begin
    samples_held <= samples;
    taps_held <= taps;
  end

  // Form the Booth rows of every tap
  logic [ROWS-1:0][SUM_BITS-1:0] rows;

  for (genvar t = 0; t < 4; t++) begin : g_tap
    logic [13:0] value;
    logic [8:0]  digits;
    logic [3:0]  negative;
    logic [3:0]  one;
    logic [3:0]  two;

    assign value = {{2{samples_held[12*t+11]}}, samples_held[12*t+:12]};
    assign digits = {taps_held[8*t+:8], 1'b0};

    for (genvar i = 0; i < 4; i++) begin : g_digit
      assign negative[i] = digits[2*i+2] & ~(digits[2*i+1] & digits[2*i]);
      assign one[i] = digits[2*i+1] ^ digits[2*i];
      assign two[i] = (digits[2*i+2] & ~digits[2*i+1] & ~digits[2*i]) | (~digits[2*i+2] & digits[2*i+1] & digits[2*i]);
    end

    // Select the first three rows in one's complement; each negative row
    // gets its missing one in a free low bit of the row after it
    logic [2:0][12:0] selected;

    for (genvar i = 0; i < 3; i++) begin : g_row
      assign selected[i] = ((value[12:0] & {13{one[i]}}) | ({value[11:0], 1'b0} & {13{two[i]}})) ^ {13{negative[i]}};
    end

    assign rows[3*t] = SUM_BITS'({~selected[0][12], selected[0][11:0]});
    assign rows[3*t+1] = SUM_BITS'({~selected[1][12], selected[1][11:0], 1'b0, negative[0]});
    assign rows[3*t+2] = SUM_BITS'({~selected[2][12], selected[2][11:0], 1'b0, negative[1], 2'b00});

    // Select the last row in two's complement, negated by prefix OR
    logic [13:0] lower_any;
    logic [13:0] negated;
    logic [13:0] last;
    logic        plus_one;
    logic        plus_two;
    logic        minus_one;
    logic        minus_two;

    assign lower_any[0] = 1'b0;
    for (genvar j = 1; j < 14; j++) begin : g_prefix
      assign lower_any[j] = lower_any[j-1] | value[j-1];
    end
    assign negated = value ^ lower_any;

    assign plus_one = ~digits[8] & one[3];
    assign plus_two = ~digits[8] & two[3];
    assign minus_one = digits[8] & one[3];
    assign minus_two = digits[8] & two[3];
    assign last = (value & {14{plus_one}}) | ({value[12:0], 1'b0} & {14{plus_two}}) | (negated & {14{minus_one}}) | ({negated[12:0], 1'b0} & {14{minus_two}});

    assign rows[13+t] = SUM_BITS'({~last[13], last[12:0], 1'b0, negative[2], 4'b0000});
  end

  assign rows[12] = CONSTANT;

  // Reduce the rows by full adders, three rows into two. The last rows,
  // which wait for their negation, join one level later than the others.
  function automatic logic [1:0][SUM_BITS-1:0] reduce_rows(logic [ROWS-1:0][SUM_BITS-1:0] heap);
    logic [ROWS-1:0][SUM_BITS-1:0] current;
    logic [ROWS-1:0][SUM_BITS-1:0] next;
    current = heap;
    for (int l = 0; l < LEVELS; l++) begin
      next = '0;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < LEVEL_GROUPS[l]) begin
          next[2*g] = current[3*g] ^ current[3*g+1] ^ current[3*g+2];
          next[2*g+1] = ((current[3*g] & current[3*g+1]) | (current[3*g] & current[3*g+2]) | (current[3*g+1] & current[3*g+2])) << 1;
        end
      end
      for (int k = 0; k < ROWS; k++) begin
        if (k < LEVEL_ROWS[l] - 3 * LEVEL_GROUPS[l]) begin
          next[2*LEVEL_GROUPS[l]+k] = current[3*LEVEL_GROUPS[l]+k];
        end
      end
      current = next;
    end
    return current[1:0];
  endfunction

  logic [1:0][SUM_BITS-1:0] reduced;

  assign reduced = reduce_rows(rows);

  // Keep the upper bits of the two rows and the carry out of the lower six
  logic [16:0] upper_sum;
  logic [16:0] upper_carry;
  logic        lower_carry;
  logic [6:0]  lower;

  assign lower = {1'b0, reduced[0][5:0]} + {1'b0, reduced[1][5:0]};

  always_ff @(posedge clk) begin
    upper_sum <= reduced[0][22:6];
    upper_carry <= reduced[1][22:6];
    lower_carry <= lower[6];
  end

  // Add and shift arithmetically
  logic [16:0] shifted;

  assign shifted = upper_sum + upper_carry + 17'(lower_carry);

  // Saturate to the residual range
  logic [11:0] saturated;
  logic        overflow;

  assign overflow = (shifted[16:11] != {6{shifted[16]}});
  assign saturated = overflow ? {shifted[16], {11{~shifted[16]}}} : shifted[11:0];

  always_ff @(posedge clk) begin
    result <= saturated;
  end

endmodule
