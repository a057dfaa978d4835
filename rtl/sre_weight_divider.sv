// Serial weight divider

module sre_weight_divider
  import sre_pkg::*;
(
  input  logic                clk,
  input  logic                logic_rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic [SAD_BITS-1:0] first_sad,
  input  logic [SAD_BITS-1:0] second_sad,
  output logic                done,
  output logic [6:0]          first_weight,
  output logic [6:0]          second_weight
);

  // The quotient is below 128, so seven steps of restoring division suffice
  localparam int QUOTIENT_BITS = 7;
  localparam int SUM_BITS = SAD_BITS + 1;
  localparam int NUMERATOR_BITS = SUM_BITS + 6;

  logic [SUM_BITS-1:0] sum;
  logic [NUMERATOR_BITS-1:0] numerator;

  assign sum = SUM_BITS'(first_sad) + SUM_BITS'(second_sad);
  assign numerator = {second_sad, 6'd0} + NUMERATOR_BITS'(sum >> 1);

  // Step control
  logic busy;
  logic [2:0] step;
  logic finish;

  assign finish = busy & (step == 3'(QUOTIENT_BITS - 1));

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        busy <= ~finish;
        step <= step + 3'd1;
      end
    end
  end

  // Shift the numerator's low bits into the remainder, one quotient bit per
  // step; the remainder stays below the divisor, so it fits the sum's width
  logic gated_clk;
  logic [SUM_BITS-1:0] divisor;
  logic [SUM_BITS-1:0] remainder;
  logic [QUOTIENT_BITS-1:0] pending;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic zero_sum;
  logic [SUM_BITS:0] shifted;
  logic [SUM_BITS+1:0] trial;

  assign shifted = {remainder, pending[QUOTIENT_BITS-1]};
  assign trial = {1'b0, shifted} - {2'b0, divisor};

  sre_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Hold the divisor from the start
  logic divisor_gated_clk;

  sre_clock_gate u_divisor_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (divisor_gated_clk)
  );

  always_ff @(posedge divisor_gated_clk) begin
    divisor <= sum;
    zero_sum <= sum == '0;
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      remainder <= SUM_BITS'(numerator >> QUOTIENT_BITS);
      pending <= numerator[QUOTIENT_BITS-1:0];
      quotient <= '0;
    end else begin
      remainder <= trial[SUM_BITS+1] ? shifted[SUM_BITS-1:0] : trial[SUM_BITS-1:0];
      pending <= pending << 1;
      quotient <= {quotient[QUOTIENT_BITS-2:0], ~trial[SUM_BITS+1]};
    end
  end

  // An all-zero pair of SADs splits the weight evenly
  assign first_weight = zero_sum ? 7'd32 : quotient;
  assign second_weight = 7'd64 - first_weight;

endmodule
