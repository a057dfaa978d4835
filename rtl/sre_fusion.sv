// Fusion of the interpolation and the matched patches

module sre_fusion
  import sre_pkg::*;
(
  input  logic                           clk,
  input  logic                           logic_rst_n,
  input  logic                           scan_en,

  input  logic                           win_valid,
  input  logic [BEAT_BITS-1:0]           win_data,
  input  logic                           win_dest,
  input  logic [7:0]                     win_block,
  input  logic [3:0]                     win_row,
  input  logic [1:0]                     win_word,
  input  logic                           win_first,
  input  logic                           win_last_row,

  output logic                           mv_rd_en,
  output logic [7:0]                     mv_rd_addr,
  input  logic [RECORD_BITS-1:0]         mv_rd_data,

  input  logic [3:0][3:0][COEF_BITS-1:0] cfg_coef,
  input  logic [6:0]                     cfg_strength,

  output logic                           est_pending,
  output logic                           est_valid,
  output logic                           est_first,
  output logic [39:0]                    est_data,
  output logic [9:0]                     est_source,
  output logic                           est_sof,
  output logic                           est_eol,
  output logic                           est_eof
);

  // Block cycles, counted from the cycle in which the entry register holds
  // row 0 word 0 of the window. The record is read at 37, which is slot
  // cycle 40 with the two cycles of bus latency and the entry register.
  localparam int RECORD_READ = 37;
  localparam int RECORD_TAKE = RECORD_READ + 2;
  localparam int SWEEP_FIRST = RECORD_TAKE + 3;
  localparam int STREAM_START = 77;
  // The block counter runs until the stream side holds est_pending
  localparam int BLOCK_END = 94;
  localparam int LAST_BLOCK = BLOCKS_PER_ROW - 1;

  // The stream side counts from cycle 78, where the vertical filters start;
  // the first word leaves at 97, so that a refiner period that starts while
  // the fusion is idle always ends before this block's words arrive.
  localparam int STREAM_WORD_FIRST = 19;
  localparam int STREAM_CYCLES = STREAM_WORD_FIRST + 31;
  localparam int ROUNDS = 9;

  // Enter the window words
  logic                 ent_clk;
  logic                 ent_valid;
  logic [BEAT_BITS-1:0] ent_data;
  logic [7:0]           ent_block;
  logic [3:0]           ent_row;
  logic [1:0]           ent_word;
  logic                 ent_first;
  logic                 ent_last_row;
  logic                 window_start;

  sre_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (win_valid & win_dest),
    .scan_en   (scan_en),
    .gated_clk (ent_clk)
  );

  always_ff @(posedge ent_clk) begin
    ent_data <= win_data;
    ent_block <= win_block;
    ent_row <= win_row;
    ent_word <= win_word;
    ent_first <= win_first;
    ent_last_row <= win_last_row;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      ent_valid <= 1'b0;
    end else begin
      ent_valid <= win_valid & win_dest;
    end
  end

  assign window_start = win_valid & win_dest & (win_row == 4'd0) & (win_word == 2'd0);

  // Block counter
  logic       block_active;
  logic [6:0] block_cycle;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      block_active <= 1'b0;
      block_cycle <= 7'd0;
    end else if (window_start) begin
      block_active <= 1'b1;
      block_cycle <= 7'd0;
    end else if (block_active) begin
      block_active <= (block_cycle != 7'(BLOCK_END));
      block_cycle <= block_cycle + 7'd1;
    end
  end

  // Align the window: buffer column x holds stripe column 16+4c-10+x, which
  // is lane (x+offset) mod 12 of the fetched words, offset = (4c+6) mod 12
  logic [1:0]      align;
  logic [23:0][9:0] image;
  logic [BEAT_BITS/PIXEL_BITS-1:0][9:0] ent_pixel;

  assign ent_pixel = ent_data;

  always_comb begin
    case (ent_block % 8'd3)
      8'd0: align = 2'd1;
      8'd1: align = 2'd2;
      default: align = 2'd0;
    endcase
  end

  for (genvar x = 0; x < 24; x++) begin : g_image
    assign image[x] = (align == 2'd0) ? ent_pixel[(x + 2) % 12] : (align == 2'd1) ? ent_pixel[(x + 6) % 12] : ent_pixel[(x + 10) % 12];
  end

  // Window rows: words enter row 8 and every row moves up at the start of
  // the next line and at every step of the sweep. The sweep leaves row 8 as
  // it is, so that row 0 holds window row k after k steps. The rows keep
  // their values true: a bare flip-flop to flip-flop move between two
  // row gates missed hold and took more buffers than it saved inverters.
  localparam logic [6:0][1:0] GROUP_WORD_2 = {2'd2, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [6:0][1:0] GROUP_WORD_6 = {2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd0, 2'd0};
  localparam logic [6:0][1:0] GROUP_WORD_10 = {2'd2, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd0};
  localparam int GROUP_FIRST [8] = '{0, 2, 6, 10, 14, 18, 22, 24};

  logic             rotate;
  logic             line_shift;
  logic [8:0][239:0] window_row;
  logic [7:0]       row_clk;
  logic [6:0]       group_clk;

  assign line_shift = ent_valid & (ent_word == 2'd0);

  for (genvar y = 0; y < 8; y++) begin : g_row
    logic [239:0] pixels;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_shift | rotate),
      .scan_en   (scan_en),
      .gated_clk (row_clk[y])
    );

    always_ff @(posedge row_clk[y]) begin
      pixels <= window_row[y+1];
    end

    assign window_row[y] = pixels;
  end

  for (genvar g = 0; g < 7; g++) begin : g_group
    localparam int FIRST = GROUP_FIRST[g];
    localparam int WIDTH = 10 * (GROUP_FIRST[g+1] - GROUP_FIRST[g]);

    logic [1:0]       word;
    logic [WIDTH-1:0] pixels;

    assign word = (align == 2'd0) ? GROUP_WORD_2[g] : (align == 2'd1) ? GROUP_WORD_6[g] : GROUP_WORD_10[g];

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (ent_valid & (ent_word == word)),
      .scan_en   (scan_en),
      .gated_clk (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      pixels <= image[GROUP_FIRST[g+1]-1:FIRST];
    end

    assign window_row[8][10*FIRST+:WIDTH] = pixels;
  end

  // Read the match record and keep its offsets and weights; patch 0 is the
  // interpolation at offset zero, patches 1 and 2 the best and second match
  logic            params_clk;
  logic [3:0][5:0] patch_dh;
  logic [3:0][3:0] patch_dv;
  logic [1:0][5:0] match_dh;
  logic [1:0][3:0] match_dv;
  logic [6:0]      weight_first;
  logic [6:0]      weight_second;

  assign mv_rd_en = block_active & (block_cycle == 7'(RECORD_READ));
  assign mv_rd_addr = ent_block;

  sre_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (block_active & (block_cycle == 7'(RECORD_TAKE))),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    match_dh <= {mv_rd_data[43:38], mv_rd_data[33:28]};
    match_dv <= {mv_rd_data[47:44], mv_rd_data[37:34]};
    weight_first <= mv_rd_data[54:48];
    weight_second <= mv_rd_data[61:55];
  end

  assign patch_dh = {6'd0, match_dh, 6'd0};
  assign patch_dv = {4'd0, match_dv, 4'd0};

  // Horizontal geometry of each patch: even output columns take taps from
  // buffer column shift + v/2, odd ones from one column further when the
  // quarter-pixel fraction is 0 or 3
  logic [3:0][4:0] even_shift;
  logic [3:0]      odd_step;
  logic [3:0][1:0] even_phase;
  logic [3:0][1:0] odd_phase;

  for (genvar p = 0; p < 4; p++) begin : g_geometry
    logic [3:0] column;
    logic [1:0] fraction;

    assign column = {~patch_dh[p][5], patch_dh[p][4:2]};
    assign fraction = patch_dh[p][1:0];
    assign even_shift[p] = 5'(column) + 5'(fraction != 2'd0);
    assign odd_step[p] = (fraction == 2'd0) | (fraction == 2'd3);
    assign even_phase[p] = 2'd3 + fraction;
    assign odd_phase[p] = 2'd1 + fraction;
  end

  // Vertical geometry: a patch uses window rows from base to base+7, clamped
  // to the window, so row 0 or row 8 may be needed twice
  logic [3:0][4:0] first_position;
  logic [3:0][1:0] first_row;

  for (genvar p = 0; p < 4; p++) begin : g_rows
    assign first_position[p] = 5'd7 + 5'(signed'(patch_dv[p]));
    assign first_row[p] = first_position[p][3:2];
  end

  // Sweep the window rows once, each step a job for every patch that uses
  // the row at the top
  logic       sweep_active;
  logic [3:0] sweep_row;
  logic [1:0] sweep_patch;
  logic       sweep_job;
  logic       sweep_twice;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      sweep_active <= 1'b0;
      sweep_row <= 4'd0;
      sweep_patch <= 2'd0;
    end else if (block_active && block_cycle == 7'(SWEEP_FIRST - 1)) begin
      sweep_active <= 1'b1;
      sweep_row <= 4'd0;
      sweep_patch <= 2'd0;
    end else if (sweep_active) begin
      if (sweep_patch == 2'd2) begin
        sweep_patch <= 2'd0;
        sweep_row <= sweep_row + 4'd1;
        sweep_active <= (sweep_row != 4'd8);
      end else begin
        sweep_patch <= sweep_patch + 2'd1;
      end
    end
  end

  assign rotate = sweep_active & (sweep_patch == 2'd2);

  // Rows used by the swept patch: base = first_row - 1, clamped into 0..8
  always_comb begin
    logic [3:0] low;
    logic [3:0] high;
    logic [1:0] row;
    row = first_row[sweep_patch];
    low = (row == 2'd0) ? 4'd0 : 4'(row) - 4'd1;
    high = 4'(row) + 4'd6;
    sweep_job = sweep_active & (sweep_row >= low) & (sweep_row <= high);
    sweep_twice = ((row == 2'd0) & (sweep_row == 4'd0)) | ((row == 2'd3) & (sweep_row == 4'd8));
  end

  // Stream side counter
  logic       stream_active;
  logic [5:0] stream_cycle;
  logic       stream_sof;
  logic       stream_eol;
  logic       stream_eof;
  logic       frame_start;
  logic       block_eol;
  logic       block_eof;
  logic       stream_take;

  assign stream_take = block_active & (block_cycle == 7'(STREAM_START));
  assign block_eol = (ent_block == 8'(LAST_BLOCK));
  assign block_eof = block_eol & ent_last_row;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      stream_active <= 1'b0;
      stream_cycle <= 6'd0;
      stream_sof <= 1'b0;
      stream_eol <= 1'b0;
      stream_eof <= 1'b0;
      frame_start <= 1'b1;
    end else begin
      if (stream_take) begin
        stream_active <= 1'b1;
        stream_cycle <= 6'd0;
        stream_sof <= frame_start & ent_first;
        stream_eol <= block_eol;
        stream_eof <= block_eof;
        if (block_eof) begin
          frame_start <= 1'b1;
        end else if (ent_first) begin
          frame_start <= 1'b0;
        end
      end else if (stream_active) begin
        stream_active <= (stream_cycle != 6'(STREAM_CYCLES - 1));
        stream_cycle <= stream_cycle + 6'd1;
      end
    end
  end

  // Output rows in rounds of five pool jobs: round u filters row u of the
  // best match, the second match and the interpolation vertically, blends
  // row u-1 into the estimate and blends the two matches of row u. Round 8
  // only blends row 7.
  logic       round_active;
  logic [3:0] round;
  logic [2:0] round_step;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      round_active <= 1'b0;
      round <= 4'd0;
      round_step <= 3'd0;
    end else if (stream_take) begin
      round_active <= 1'b1;
      round <= 4'd0;
      round_step <= 3'd0;
    end else if (round_active) begin
      if (round_step == 3'd4) begin
        round_step <= 3'd0;
        round <= round + 4'd1;
        round_active <= (round != 4'(ROUNDS - 1));
      end else begin
        round_step <= round_step + 3'd1;
      end
    end
  end

  logic       vertical_job;
  logic [2:0] vertical_u;
  logic [1:0] vertical_patch;
  logic [4:0] vertical_position;
  logic [1:0] vertical_phase;
  logic       match_blend_job;
  logic       estimate_blend_job;
  logic       park_step;

  assign vertical_u = round[2:0];
  assign vertical_patch = (round_step == 3'd0) ? 2'd1 : (round_step == 3'd1) ? 2'd2 : 2'd0;
  assign vertical_job = round_active & ~round[3] & (round_step <= 3'd2);
  assign estimate_blend_job = round_active & (round != 4'd0) & (round_step == 3'd3);
  assign match_blend_job = round_active & ~round[3] & (round_step == 3'd4);
  assign park_step = round_active & (round_step == 3'd3);
  assign vertical_position = first_position[vertical_patch] + {1'b0, vertical_u, 1'b0};
  assign vertical_phase = vertical_position[1:0];

  // Horizontal taps from the top window row, shifted per patch
  logic [239:0]    top_row;
  logic [7:0][9:0] shifted_taps;
  logic [6:0][9:0] even_taps;
  logic [6:0][9:0] odd_taps;

  assign top_row = window_row[0];

  function automatic logic [79:0] shift_columns(logic [239:0] row, logic [4:0] amount);
    logic [239:0] shifted;
    shifted = row;
    for (int k = 0; k < 5; k++) begin
      if (amount[k]) begin
        shifted = shifted >> (10 * (1 << k));
      end
    end
    return shifted[79:0];
  endfunction

  assign shifted_taps = shift_columns(top_row, even_shift[sweep_patch]);
  assign even_taps = shifted_taps[6:0];
  assign odd_taps = odd_step[sweep_patch] ? shifted_taps[7:1] : shifted_taps[6:0];

  // Patch stores: eight rows of horizontal results per patch, filled from
  // the bottom by the sweep and read from the top by the vertical jobs
  logic [2:0][7:0][79:0] store;

  // Select the taps of the next job
  logic [3:0][79:0] vertical_store;

  always_comb begin
    case (vertical_patch)
      2'd1: vertical_store = store[1][3:0];
      2'd2: vertical_store = store[2][3:0];
      default: vertical_store = store[0][3:0];
    endcase
  end

  logic [7:0][39:0] select_taps;
  logic [7:0][39:0] filter_samples;
  logic [1:0]       select_even_phase;
  logic [1:0]       select_odd_phase;
  logic [7:0][9:0]  interpolated_row;
  logic [7:0][9:0]  matched_row;
  logic [7:0][9:0]  filter_result;
  logic [6:0]       strength;
  logic [31:0]      match_weights;
  logic [31:0]      estimate_weights;

  // Blends are two-tap jobs on the same filters: taps 2 and 3 are zero.
  // Step 3 also parks the best match row, which arrives then, in tap 2 of
  // the samples, where the match blend of step 4 picks it up.
  assign strength = cfg_strength;
  assign match_weights = {16'd0, 1'b0, weight_second, 1'b0, weight_first};
  assign estimate_weights = {16'd0, 1'b0, strength, 8'(7'd64 - strength)};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      select_taps[2*m] = {even_taps[m+3], even_taps[m+2], even_taps[m+1], even_taps[m]};
      select_taps[2*m+1] = {odd_taps[m+3], odd_taps[m+2], odd_taps[m+1], odd_taps[m]};
    end
    select_even_phase = even_phase[sweep_patch];
    select_odd_phase = odd_phase[sweep_patch];
    if (vertical_job) begin
      for (int v = 0; v < 8; v++) begin
        select_taps[v] = {vertical_store[3][10*v+:10], vertical_store[2][10*v+:10], vertical_store[1][10*v+:10], vertical_store[0][10*v+:10]};
      end
      select_even_phase = vertical_phase;
      select_odd_phase = vertical_phase;
    end
    if (match_blend_job) begin
      for (int v = 0; v < 8; v++) begin
        select_taps[v] = {20'd0, filter_result[v], filter_samples[v][29:20]};
      end
    end
    if (park_step) begin
      for (int v = 0; v < 8; v++) begin
        select_taps[v] = {10'd0, filter_result[v], matched_row[v], interpolated_row[v]};
      end
    end
  end

  logic [31:0]      even_coef;
  logic [31:0]      odd_coef;

  always_ff @(posedge clk) begin
    filter_samples <= select_taps;
    if (match_blend_job) begin
      even_coef <= match_weights;
      odd_coef <= match_weights;
    end else if (estimate_blend_job) begin
      even_coef <= estimate_weights;
      odd_coef <= estimate_weights;
    end else begin
      even_coef <= cfg_coef[select_even_phase];
      odd_coef <= cfg_coef[select_odd_phase];
    end
  end

  // Eight pixel filters, one per output column

  for (genvar v = 0; v < 8; v++) begin : g_filter
    sre_pixel_filter u_filter (
      .clk     (clk),
      .samples (filter_samples[v]),
      .taps    (v % 2 == 0 ? even_coef : odd_coef),
      .result  (filter_result[v])
    );
  end

  // Follow each job to its result three cycles later
  logic [2:0]      job_horizontal;
  logic [2:0]      job_interpolated;
  logic [2:0]      job_matched;
  logic [2:0]      job_estimate;
  logic [2:0]      job_twice;
  logic [2:0][1:0] job_patch;
  logic [2:0][2:0] job_row;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      job_horizontal <= '0;
      job_interpolated <= '0;
      job_matched <= '0;
      job_estimate <= '0;
    end else begin
      job_horizontal <= {job_horizontal[1:0], sweep_job};
      job_interpolated <= {job_interpolated[1:0], vertical_job & (vertical_patch == 2'd0)};
      job_matched <= {job_matched[1:0], match_blend_job};
      job_estimate <= {job_estimate[1:0], estimate_blend_job};
    end
  end

  always_ff @(posedge clk) begin
    job_twice <= {job_twice[1:0], sweep_twice};
    job_patch <= {job_patch[1:0], sweep_patch};
    job_row <= {job_row[1:0], 3'(round - 4'd1)};
  end

  // Push horizontal results, and push a clamped edge row a second time in
  // the following cycle
  logic [2:0] push;
  logic [2:0] repeat_push;
  logic [2:0] advance;

  // The bottom row and the odd upper rows store their pixels inverted, so
  // that each shift takes the flip-flop outputs of the row below without
  // inverters
  localparam logic [6:0][79:0] UPPER_INVERTED = {80'd0, {80{1'b1}}, 80'd0, {80{1'b1}}, 80'd0, {80{1'b1}}, 80'd0};

  for (genvar p = 0; p < 3; p++) begin : g_store
    logic        shift_clk;
    logic        bottom_clk;
    logic        shift;
    logic [6:0][79:0] upper;
    logic [79:0] bottom;

    assign push[p] = job_horizontal[2] & (job_patch[2] == 2'(p));

    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        repeat_push[p] <= 1'b0;
      end else begin
        repeat_push[p] <= push[p] & job_twice[2];
      end
    end

    // Move each row up after the vertical job of a row whose phase crosses
    // into the next window row
    assign advance[p] = vertical_job & (vertical_patch == 2'(p)) & vertical_phase[1];
    assign shift = push[p] | repeat_push[p] | advance[p];

    sre_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (shift),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    sre_clock_gate u_bottom_gate (
      .clk       (clk),
      .enable    (push[p]),
      .scan_en   (scan_en),
      .gated_clk (bottom_clk)
    );

    always_ff @(posedge shift_clk) begin
      upper <= UPPER_INVERTED ^ store[p][7:1];
    end

    always_ff @(posedge bottom_clk) begin
      bottom <= ~filter_result;
    end

    assign store[p] = {~bottom, UPPER_INVERTED ^ upper};
  end

  // Hold the rows that the estimate blend reads
  logic [1:0] hold_clk;

  sre_clock_gate u_interpolated_gate (
    .clk       (clk),
    .enable    (job_interpolated[2]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk[0])
  );

  sre_clock_gate u_matched_gate (
    .clk       (clk),
    .enable    (job_matched[2]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk[1])
  );

  always_ff @(posedge hold_clk[0]) begin
    interpolated_row <= filter_result;
  end

  always_ff @(posedge hold_clk[1]) begin
    matched_row <= filter_result;
  end

  // Keep the last two estimate rows. Row u is written at cycle 89 + 5u and
  // its second word leaves at 99 + 4u, the last cycle before row u+2
  // replaces it.
  logic [1:0][79:0] estimate_rows;

  for (genvar k = 0; k < 2; k++) begin : g_estimate_row
    logic        estimate_clk;
    logic [79:0] pixels;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (job_estimate[2] & (job_row[2][0] == 1'(k))),
      .scan_en   (scan_en),
      .gated_clk (estimate_clk)
    );

    always_ff @(posedge estimate_clk) begin
      pixels <= filter_result;
    end

    assign estimate_rows[k] = pixels;
  end

  // Take the source block with the record, before the sweep moves the
  // rows. At the closest window spacing the previous block's last word
  // leaves at cycle 31, so its source is no longer needed.
  logic [15:0][9:0] source;

  always_ff @(posedge params_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        source[4*i+j] <= window_row[2+i][10*(10+j)+:10];
      end
    end
  end

  // Stream the estimate, a word every other cycle
  logic [3:0] stream_word;

  assign stream_word = 4'((stream_cycle - 6'(STREAM_WORD_FIRST)) >> 1);
  assign est_valid = stream_active & (stream_cycle >= 6'(STREAM_WORD_FIRST)) & stream_cycle[0];
  assign est_first = est_valid & (stream_cycle == 6'(STREAM_WORD_FIRST));
  assign est_data = stream_word[0] ? estimate_rows[stream_word[1]][79:40] : estimate_rows[stream_word[1]][39:0];
  assign est_source = source[stream_word];
  assign est_sof = stream_sof;
  assign est_eol = stream_eol;
  assign est_eof = stream_eof;
  assign est_pending = block_active | (stream_active & (stream_cycle < 6'(STREAM_WORD_FIRST)));

`ifndef SYNTHESIS
  // Check the window order and spacing that the schedule relies on
  always_ff @(posedge clk) begin
    if (logic_rst_n === 1'b1) begin
      assert (!(window_start && block_active))
        else $error("fusion: window of block %0d came before the previous block ended", win_block);
      assert (!(ent_valid && block_active && block_cycle != 7'(3 * ent_row + ent_word)))
        else $error("fusion: window word out of order");
      assert (!(stream_take && stream_active))
        else $error("fusion: estimate stream still busy");
    end
  end
`endif

endmodule
