// Match array

module sre_match_array
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     logic_rst_n,
  input  logic                     scan_en,
  input  logic                     cand_valid,
  input  logic                     cand_first,
  input  logic                     cand_last,
  input  logic [6:0]               cand_step,
  input  logic [7:0]               cand_block,
  input  logic [159:0]             cand_source,
  input  logic [LANES*160-1:0]     cand_patch,
  input  logic                     mv_rd_en,
  input  logic [7:0]               mv_rd_addr,
  output logic [RECORD_BITS-1:0]   mv_rd_data,
  input  logic                     rb_rd_en,
  input  logic [7:0]               rb_rd_addr,
  output logic [RECORD_BITS-1:0]   rb_rd_data
);

  // ---------------------------------------------------------------------
  // Lanes

  logic [LANES-1:0] lane_final;
  logic [LANES-1:0][SAD_BITS-1:0] lane_best1_sad;
  logic [LANES-1:0][6:0] lane_best1_step;
  logic [LANES-1:0][SAD_BITS-1:0] lane_best2_sad;
  logic [LANES-1:0][6:0] lane_best2_step;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sre_match_lane #(
      .LANE  (l),
      .LANES (LANES)
    ) u_lane (
      .clk         (clk),
      .logic_rst_n (logic_rst_n),
      .scan_en     (scan_en),
      .cand_valid  (cand_valid),
      .cand_first  (cand_first),
      .cand_last   (cand_last),
      .cand_step   (cand_step),
      .patch       (cand_patch[160*l+:160]),
      .source      (cand_source),
      .best_final  (lane_final[l]),
      .best1_sad   (lane_best1_sad[l]),
      .best1_step  (lane_best1_step[l]),
      .best2_sad   (lane_best2_sad[l]),
      .best2_step  (lane_best2_step[l])
    );
  end

  // Keep the block index until its record is written
  logic block_gated_clk;
  logic [7:0] record_block;

  sre_clock_gate u_block_gate (
    .clk       (clk),
    .enable    (cand_valid & cand_last),
    .scan_en   (scan_en),
    .gated_clk (block_gated_clk)
  );

  always_ff @(posedge block_gated_clk) begin
    record_block <= cand_block;
  end

  // ---------------------------------------------------------------------
  // Merge and weights

  logic merged;
  logic [SAD_BITS-1:0] best1_sad;
  logic [6:0] best1_step;
  logic [3:0] best1_lane;
  logic [SAD_BITS-1:0] best2_sad;
  logic [6:0] best2_step;
  logic [3:0] best2_lane;

  sre_match_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk             (clk),
    .logic_rst_n     (logic_rst_n),
    .scan_en         (scan_en),
    .start           (lane_final[0]),
    .lane_best1_sad  (lane_best1_sad),
    .lane_best1_step (lane_best1_step),
    .lane_best2_sad  (lane_best2_sad),
    .lane_best2_step (lane_best2_step),
    .done            (merged),
    .best1_sad       (best1_sad),
    .best1_step      (best1_step),
    .best1_lane      (best1_lane),
    .best2_sad       (best2_sad),
    .best2_step      (best2_step),
    .best2_lane      (best2_lane)
  );

  logic weighed;
  logic [6:0] first_weight;
  logic [6:0] second_weight;

  sre_weight_divider u_divider (
    .clk           (clk),
    .logic_rst_n   (logic_rst_n),
    .scan_en       (scan_en),
    .start         (merged),
    .first_sad     (best1_sad),
    .second_sad    (best2_sad),
    .done          (weighed),
    .first_weight  (first_weight),
    .second_weight (second_weight)
  );

  // Hold the two matches while the divider runs
  logic match_gated_clk;
  logic [SAD_BITS-1:0] match1_sad;
  logic [SAD_BITS-1:0] match2_sad;
  logic [9:0] match1_offset;
  logic [9:0] match2_offset;

  sre_clock_gate u_match_gate (
    .clk       (clk),
    .enable    (merged),
    .scan_en   (scan_en),
    .gated_clk (match_gated_clk)
  );

  // Turn (step, lane) into {dv4, dh4}: the offset o = LANES * k + lane holds
  // iv + 1 in o[5:4] and ih + 8 in o[3:0], the pair holds p and q.
  function automatic logic [9:0] match_offset(logic [6:0] step, logic [3:0] lane);
    logic [5:0] integer_offset;
    logic [3:0] vertical;
    logic [5:0] horizontal;
    integer_offset = 6'(LANES * int'(step[2:0]) + int'(lane));
    vertical = {integer_offset[5:4], step[4:3]} - 4'd4;
    horizontal = {~integer_offset[3], integer_offset[2:0], step[6:5]};
    return {vertical, horizontal};
  endfunction

  always_ff @(posedge match_gated_clk) begin
    match1_sad <= best1_sad;
    match2_sad <= best2_sad;
    match1_offset <= match_offset(best1_step, best1_lane);
    match2_offset <= match_offset(best2_step, best2_lane);
  end

  // ---------------------------------------------------------------------
  // Match vector memory: the record write first, then the two read ports

  logic [RECORD_BITS-1:0] record;
  logic ram_enable;
  logic ram_write;
  logic [7:0] ram_address;
  logic [RECORD_BITS-1:0] ram_read_data;
  logic read_pending;
  logic read_gated_clk;
  logic [RECORD_BITS-1:0] read_data;

  assign record = {2'b00, second_weight, first_weight, match2_offset[9:6], match2_offset[5:0], match1_offset[9:6], match1_offset[5:0], match2_sad, match1_sad};
  assign ram_enable = weighed | mv_rd_en | rb_rd_en;
  assign ram_write = weighed;
  assign ram_address = weighed ? record_block : (mv_rd_en ? mv_rd_addr : rb_rd_addr);

  sre_ram_256x64 u_vector_ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (record),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ~weighed & (mv_rd_en | rb_rd_en);
    end
  end

  sre_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (read_gated_clk)
  );

  always_ff @(posedge read_gated_clk) begin
    read_data <= ram_read_data;
  end

  assign mv_rd_data = read_data;
  assign rb_rd_data = read_data;

  // Check that the schedule keeps the ports apart and the lanes together
  property no_read_at_write;
    @(posedge clk) disable iff (logic_rst_n !== 1'b1) weighed |-> !mv_rd_en && !rb_rd_en;
  endproperty

  property lanes_in_step;
    @(posedge clk) disable iff (logic_rst_n !== 1'b1) lane_final == '0 || lane_final == '1;
  endproperty

  property one_read_port;
    @(posedge clk) disable iff (logic_rst_n !== 1'b1) !(mv_rd_en && rb_rd_en);
  endproperty

  assert property (no_read_at_write)
    else $error("match vector read in the cycle of the record write");

  assert property (one_read_port)
    else $error("both match vector read ports used in one cycle");

  assert property (lanes_in_step)
    else $error("lanes finished a block in different cycles");

endmodule
