// Four-tap residual filter

// The taps and the products are registered, because one radix-4 multiply
// of a 12-bit residual fills a whole stage. The result follows the samples
// by three cycles.
module sre_residual_filter (
  input  logic        clk,
  input  logic [47:0] samples,
  input  logic [31:0] taps,
  output logic [11:0] result
);

  // Take the samples and taps
  logic [47:0] samples_held;
  logic [31:0] taps_held;

  always_ff @(posedge clk) begin
    samples_held <= samples;
    taps_held <= taps;
  end

  // Multiply each signed sample by its tap
  logic signed [20:0] product [4];
  logic signed [20:0] product_held [4];

  for (genvar t = 0; t < 4; t++) begin : g_tap
    sre_booth_multiplier #(
      .MULTIPLICAND_BITS(12),
      .MULTIPLICAND_SIGNED(1'b1)
    ) u_multiplier (
      .multiplicand(samples_held[12*t+:12]),
      .coefficient(taps_held[8*t+:8]),
      .product(product[t])
    );

    always_ff @(posedge clk) begin
      product_held[t] <= product[t];
    end
  end

  // Round and shift arithmetically
  logic signed [22:0] total;
  logic signed [16:0] shifted;

  assign total = 23'(product_held[0]) + 23'(product_held[1]) + 23'(product_held[2]) + 23'(product_held[3]) + 23'sd32;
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
