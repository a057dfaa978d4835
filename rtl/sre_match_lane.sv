// Match lane

module sre_match_lane
  import sre_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                logic_rst_n,
  input  logic                scan_en,
  input  logic                cand_valid,
  input  logic                cand_first,
  input  logic                cand_last,
  input  logic [6:0]          cand_step,
  input  logic [159:0]        patch,
  input  logic [159:0]        source,
  output logic                best_final,
  output logic [SAD_BITS-1:0] best1_sad,
  output logic [6:0]          best1_step,
  output logic [SAD_BITS-1:0] best2_sad,
  output logic [6:0]          best2_step
);

  // No SAD reaches this value, so it stands for an empty entry
  localparam logic [SAD_BITS-1:0] EMPTY_SAD = '1;

  // Mark candidates within one pixel of the block
  logic [5:0] offset;
  logic [1:0] vertical_integer;
  logic [3:0] horizontal_integer;
  logic [1:0] vertical_phase;
  logic [1:0] horizontal_phase;
  logic vertical_near;
  logic horizontal_near;
  logic excluded;

  assign offset = 6'(LANES * cand_step[2:0] + LANE);
  assign vertical_integer = offset[5:4];
  assign horizontal_integer = offset[3:0];
  assign horizontal_phase = cand_step[6:5];
  assign vertical_phase = cand_step[4:3];
  assign vertical_near = (vertical_integer == 2'd1) | (vertical_integer == 2'd0 & vertical_phase != 2'd0);
  assign horizontal_near = (horizontal_integer == 4'd8) | (horizontal_integer == 4'd7 & horizontal_phase != 2'd0);
  assign excluded = vertical_near & horizontal_near;

  // ---------------------------------------------------------------------
  // Stage 1: absolute differences

  logic difference_gated_clk;
  logic difference_valid;
  logic difference_first;
  logic difference_last;
  logic difference_excluded;
  logic [6:0] difference_step;
  logic [PIXEL_BITS-1:0] difference [16];

  sre_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (cand_valid),
    .scan_en   (scan_en),
    .gated_clk (difference_gated_clk)
  );

  // Subtract both ways at once and keep the one that did not borrow
  for (genvar s = 0; s < 16; s++) begin : g_difference
    logic [PIXEL_BITS-1:0] candidate;
    logic [PIXEL_BITS-1:0] reference;
    logic [PIXEL_BITS:0] forward;
    logic [PIXEL_BITS-1:0] backward;

    assign candidate = patch[PIXEL_BITS*s+:PIXEL_BITS];
    assign reference = source[PIXEL_BITS*s+:PIXEL_BITS];
    assign forward = {1'b0, candidate} - {1'b0, reference};
    assign backward = reference - candidate;

    always_ff @(posedge difference_gated_clk) begin
      difference[s] <= forward[PIXEL_BITS] ? backward : forward[PIXEL_BITS-1:0];
    end
  end

  always_ff @(posedge difference_gated_clk) begin
    difference_first <= cand_first;
    difference_last <= cand_last;
    difference_excluded <= excluded;
    difference_step <= cand_step;
  end

  // ---------------------------------------------------------------------
  // Stage 2: four sums of four

  logic partial_gated_clk;
  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic partial_excluded;
  logic [6:0] partial_step;
  logic [PIXEL_BITS+1:0] partial [4];

  sre_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_gated_clk)
  );

  for (genvar g = 0; g < 4; g++) begin : g_partial
    always_ff @(posedge partial_gated_clk) begin
      partial[g] <= 12'(difference[4*g]) + 12'(difference[4*g+1]) + 12'(difference[4*g+2]) + 12'(difference[4*g+3]);
    end
  end

  always_ff @(posedge partial_gated_clk) begin
    partial_first <= difference_first;
    partial_last <= difference_last;
    partial_excluded <= difference_excluded;
    partial_step <= difference_step;
  end

  // ---------------------------------------------------------------------
  // Stage 3: SAD

  logic sad_gated_clk;
  logic sad_valid;
  logic sad_first;
  logic sad_last;
  logic sad_excluded;
  logic [6:0] sad_step;
  logic [SAD_BITS-1:0] sad;

  sre_clock_gate u_sad_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (sad_gated_clk)
  );

  always_ff @(posedge sad_gated_clk) begin
    sad <= SAD_BITS'(partial[0]) + SAD_BITS'(partial[1]) + SAD_BITS'(partial[2]) + SAD_BITS'(partial[3]);
    sad_first <= partial_first;
    sad_last <= partial_last;
    sad_excluded <= partial_excluded;
    sad_step <= partial_step;
  end

  // Carry the valid bits with reset
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      sad_valid <= 1'b0;
      best_final <= 1'b0;
    end else begin
      difference_valid <= cand_valid;
      partial_valid <= difference_valid;
      sad_valid <= partial_valid;
      best_final <= sad_valid & sad_last;
    end
  end

  // ---------------------------------------------------------------------
  // Running best two

  // Candidates arrive in visiting order, so a strict compare keeps the
  // earlier of two equal SADs; this loop closes in one cycle by design.
  logic best_gated_clk;
  logic eligible;
  logic beats_first;
  logic beats_second;

  assign eligible = ~sad_excluded;
  assign beats_first = eligible & (sad_first | (sad < best1_sad));
  assign beats_second = eligible & (sad < best2_sad);

  sre_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (sad_valid),
    .scan_en   (scan_en),
    .gated_clk (best_gated_clk)
  );

  always_ff @(posedge best_gated_clk) begin
    if (beats_first) begin
      best1_sad <= sad;
      best1_step <= sad_step;
    end else if (sad_first) begin
      best1_sad <= EMPTY_SAD;
      best1_step <= sad_step;
    end
    if (sad_first) begin
      best2_sad <= EMPTY_SAD;
      best2_step <= sad_step;
    end else if (beats_first) begin
      best2_sad <= best1_sad;
      best2_step <= best1_step;
    end else if (beats_second) begin
      best2_sad <= sad;
      best2_step <= sad_step;
    end
  end

  // Check that each scored candidate that ranks reaches the best two at once
  property candidate_taken;
    @(posedge clk) disable iff (logic_rst_n !== 1'b1)
      sad_valid && eligible && (sad_first || sad < best2_sad) |=> (best1_sad == $past(sad) && best1_step == $past(sad_step)) || (best2_sad == $past(sad) && best2_step == $past(sad_step));
  endproperty

  assert property (candidate_taken)
    else $error("lane %0d: candidate step %0d did not reach the best two", LANE, $past(sad_step));

endmodule
