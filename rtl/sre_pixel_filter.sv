// Four-tap pixel filter

module sre_pixel_filter (
  input  logic        clk,
  input  logic [39:0] samples,
  input  logic [31:0] taps,
  output logic [9:0]  result
);

  // Multiply each sample by its tap
  logic signed [18:0] product [4];
  logic signed [18:0] product_stage [4];

  for (genvar t = 0; t < 4; t++) begin : g_tap
    sre_booth_multiplier #(
      .MULTIPLICAND_BITS(10),
      .MULTIPLICAND_SIGNED(1'b0)
    ) u_multiplier (
      .multiplicand(samples[10*t+:10]),
      .coefficient(taps[8*t+:8]),
      .product(product[t])
    );

    always_ff @(posedge clk) begin
      product_stage[t] <= product[t];
    end
  end

  // Add, round and shift
  logic signed [20:0] total;
  logic signed [14:0] shifted;

  assign total = 21'(product_stage[0]) + 21'(product_stage[1]) + 21'(product_stage[2]) + 21'(product_stage[3]) + 21'sd32;
  assign shifted = 15'(total >>> 6);

  // Clamp to the pixel range
  logic [9:0] clamped;

  assign clamped = shifted[14] ? 10'd0 : (|shifted[13:10] ? 10'd1023 : shifted[9:0]);

  always_ff @(posedge clk) begin
    result <= clamped;
  end

endmodule
