// Best-two merge tree

module sre_match_merge
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                             clk,
  input  logic                             logic_rst_n,
  input  logic                             scan_en,
  input  logic                             start,
  input  logic [LANES-1:0][SAD_BITS-1:0]   lane_best1_sad,
  input  logic [LANES-1:0][6:0]            lane_best1_step,
  input  logic [LANES-1:0][SAD_BITS-1:0]   lane_best2_sad,
  input  logic [LANES-1:0][6:0]            lane_best2_step,
  output logic                             done,
  output logic [SAD_BITS-1:0]              best1_sad,
  output logic [6:0]                       best1_step,
  output logic [3:0]                       best1_lane,
  output logic [SAD_BITS-1:0]              best2_sad,
  output logic [6:0]                       best2_step,
  output logic [3:0]                       best2_lane
);

  // A key orders candidates by SAD, then by visiting index (step, lane)
  localparam int KEY_BITS = SAD_BITS + 7 + 4;
  localparam int LEVELS = $clog2(LANES);
  localparam int LEAVES = 1 << LEVELS;

  logic [KEY_BITS-1:0] first_key [LEVELS+1][LEAVES];
  logic [KEY_BITS-1:0] second_key [LEVELS+1][LEAVES];
  logic [LEVELS:0] level_valid;

  // Form the leaf keys, padding missing lanes with keys that never win
  for (genvar l = 0; l < LEAVES; l++) begin : g_leaf
    if (l < LANES) begin : g_lane
      assign first_key[0][l] = {lane_best1_sad[l], lane_best1_step[l], 4'(l)};
      assign second_key[0][l] = {lane_best2_sad[l], lane_best2_step[l], 4'(l)};
    end else begin : g_pad
      assign first_key[0][l] = '1;
      assign second_key[0][l] = '1;
    end
  end

  assign level_valid[0] = start;

  // Merge two sorted pairs per node, one registered level per cycle
  for (genvar v = 1; v <= LEVELS; v++) begin : g_level
    localparam int NODES = LEAVES >> v;

    // Even levels store their runner-up keys inverted, so that each level
    // selects the flip-flop outputs of the level before it without inverters
    localparam logic [KEY_BITS-1:0] INVERTED = (v % 2 == 0) ? '1 : '0;

    logic gated_clk;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (level_valid[v-1]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    for (genvar n = 0; n < NODES; n++) begin : g_node
      logic [KEY_BITS-1:0] left_first;
      logic [KEY_BITS-1:0] left_second;
      logic [KEY_BITS-1:0] right_first;
      logic [KEY_BITS-1:0] right_second;
      logic left_wins;
      logic [KEY_BITS-1:0] left_runner;
      logic [KEY_BITS-1:0] right_runner;
      logic [KEY_BITS-1:0] merged_first;
      logic [KEY_BITS-1:0] merged_second;

      assign left_first = first_key[v-1][2*n];
      assign left_second = second_key[v-1][2*n];
      assign right_first = first_key[v-1][2*n+1];
      assign right_second = second_key[v-1][2*n+1];
      assign left_wins = left_first < right_first;
      assign left_runner = (left_second < right_first) ? left_second : right_first;
      assign right_runner = (right_second < left_first) ? right_second : left_first;
      assign merged_first = left_wins ? left_first : right_first;
      assign merged_second = left_wins ? left_runner : right_runner;

      logic [KEY_BITS-1:0] first_value;
      logic [KEY_BITS-1:0] second_value;

      always_ff @(posedge gated_clk) begin
        first_value <= merged_first;
        second_value <= INVERTED ^ merged_second;
      end

      assign first_key[v][n] = first_value;
      assign second_key[v][n] = INVERTED ^ second_value;
    end

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        level_valid[v] <= 1'b0;
      end else begin
        level_valid[v] <= level_valid[v-1];
      end
    end
  end

  // Split the root keys
  assign done = level_valid[LEVELS];
  assign {best1_sad, best1_step, best1_lane} = first_key[LEVELS][0];
  assign {best2_sad, best2_step, best2_lane} = second_key[LEVELS][0];

endmodule
