// Four-tap residual filter

module sre_residual_filter (
  input  logic        clk,
  input  logic [47:0] samples,
  input  logic [31:0] taps,
  output logic [11:0] result
);

  // Multiply each signed sample by its tap
  logic signed [20:0] product [4];

  for (genvar t = 0; t < 4; t++) begin : g_tap
    sre_booth_multiplier #(
      .MULTIPLICAND_BITS(12),
      .MULTIPLICAND_SIGNED(1'b1)
    ) u_multiplier (
      .multiplicand(samples[12*t+:12]),
      .coefficient(taps[8*t+:8]),
      .product(product[t])
    );
  end

  // Add the products in pairs
  logic signed [21:0] near_sum;
  logic signed [21:0] far_sum;

  always_ff @(posedge clk) begin
    near_sum <= 22'(product[0]) + 22'(product[1]);
    far_sum <= 22'(product[2]) + 22'(product[3]);
  end

  // Round and shift arithmetically
  logic signed [22:0] total;
  logic signed [16:0] shifted;

  assign total = 23'(near_sum) + 23'(far_sum) + 23'sd32;
  assign shifted = total[22:6];

  // Saturate to the residual range
  logic [11:0] saturated;
  logic        overflow;

  assign overflow = (shifted[16:11] != {6{shifted[16]}});
  assign saturated = overflow ? {shifted[16], {11{~shifted[16]}}} : shifted[11:0];

  always_ff @(posedge clk) begin
    result <= saturated;
  end

endmodule
