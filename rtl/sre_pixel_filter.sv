// Four-tap pixel filter

module sre_pixel_filter (
  input  logic        clk,
  input  logic [39:0] samples,
  input  logic [31:0] taps,
  output logic [9:0]  result
);

  // Multiply each sample by its tap
  logic signed [18:0] product [4];

  for (genvar t = 0; t < 4; t++) begin : g_tap
    sre_booth_multiplier #(
      .MULTIPLICAND_BITS(10),
      .MULTIPLICAND_SIGNED(1'b0)
    ) u_multiplier (
      .multiplicand(samples[10*t+:10]),
      .coefficient(taps[8*t+:8]),
      .product(product[t])
    );
  end

  // Add the products in pairs
  logic signed [19:0] near_sum;
  logic signed [19:0] far_sum;

  always_ff @(posedge clk) begin
    near_sum <= 20'(product[0]) + 20'(product[1]);
    far_sum <= 20'(product[2]) + 20'(product[3]);
  end

  // Round and shift
  logic signed [20:0] total;
  logic signed [14:0] shifted;

  assign total = 21'(near_sum) + 21'(far_sum) + 21'sd32;
  assign shifted = 15'(total >>> 6);

  // Clamp to the pixel range
  logic [9:0] clamped;

  assign clamped = shifted[14] ? 10'd0 : (|shifted[13:10] ? 10'd1023 : shifted[9:0]);

  always_ff @(posedge clk) begin
    result <= clamped;
  end

endmodule
