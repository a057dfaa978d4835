// Four-tap pixel filter

module sre_pixel_filter (
  input  logic        clk,
  input  logic [39:0] samples,
  input  logic [31:0] taps,
  output logic [9:0]  result
);

  // Four products of 1023 and -128 with the rounding term still fit 20 bits
  localparam int SUM_BITS = 20;
  localparam int ROWS = 17;
  localparam int LEVELS = 6;
  localparam int LEVEL_ROWS [LEVELS + 1] = '{17, 12, 8, 6, 4, 3, 2};

  // Form the Booth rows of the four products
  logic [SUM_BITS-1:0] level [LEVELS + 1][ROWS] /* verilator split_var */;
  logic [SUM_BITS-1:0] correction [4];

  for (genvar t = 0; t < 4; t++) begin : g_tap
    logic [3:0][SUM_BITS-1:0] rows;

    sre_booth_multiplier #(
      .MULTIPLICAND_BITS(10),
      .MULTIPLICAND_SIGNED(1'b0),
      .SUM_BITS(SUM_BITS)
    ) u_multiplier (
      .multiplicand(samples[10*t+:10]),
      .coefficient(taps[8*t+:8]),
      .rows(rows),
      .correction(correction[t]),
      .product()
    );

    for (genvar i = 0; i < 4; i++) begin : g_row
      assign level[0][4*t+i] = rows[i];
    end
  end

  // Merge the sign corrections with the rounding term
  assign level[0][16] = correction[0] + correction[1] + correction[2] + correction[3] + SUM_BITS'(32);

  // Reduce the rows by full adders, three rows into two at every level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int GROUPS = LEVEL_ROWS[l] / 3;
    localparam int LEFT = LEVEL_ROWS[l] % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [SUM_BITS-1:0] a;
      logic [SUM_BITS-1:0] b;
      logic [SUM_BITS-1:0] c;

      assign a = level[l][3*g];
      assign b = level[l][3*g+1];
      assign c = level[l][3*g+2];
      assign level[l+1][2*g] = a ^ b ^ c;
      assign level[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar k = 0; k < LEFT; k++) begin : g_left
      assign level[l+1][2*GROUPS+k] = level[l][3*GROUPS+k];
    end
  end

  // Register the upper bits of the two rows and the carry out of the six
  // bits that the shift drops
  logic [13:0] upper_sum;
  logic [13:0] upper_carry;
  logic        lower_carry;
  logic [6:0]  lower;

  assign lower = {1'b0, level[LEVELS][0][5:0]} + {1'b0, level[LEVELS][1][5:0]};

  always_ff @(posedge clk) begin
    upper_sum <= level[LEVELS][0][SUM_BITS-1:6];
    upper_carry <= level[LEVELS][1][SUM_BITS-1:6];
    lower_carry <= lower[6];
  end

  // Add the two rows, already shifted
  logic [13:0] shifted;

  assign shifted = upper_sum + upper_carry + 14'(lower_carry);

  // Clamp to the pixel range
  logic [9:0] clamped;

  assign clamped = shifted[13] ? 10'd0 : (|shifted[12:10] ? 10'd1023 : shifted[9:0]);

  always_ff @(posedge clk) begin
    result <= clamped;
  end

endmodule
