// Sub-pixel interpolator

module sre_interpolator
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                             clk,
  input  logic                             logic_rst_n,
  input  logic                             scan_en,
  input  logic                             slot_start,
  input  logic                             win_valid,
  input  logic [BEAT_BITS-1:0]             win_data,
  input  logic                             win_dest,
  input  logic [7:0]                       win_block,
  input  logic [3:0]                       win_row,
  input  logic [1:0]                       win_word,
  input  logic                             win_first,
  input  logic [3:0][3:0][COEF_BITS-1:0]   cfg_coef,
  output logic                             cand_valid,
  output logic                             cand_first,
  output logic                             cand_last,
  output logic [6:0]                       cand_step,
  output logic [7:0]                       cand_block,
  output logic [159:0]                     cand_source,
  output logic [LANES*160-1:0]             cand_patch
);

  // Window, plane and schedule sizes
  localparam int RAW_COLUMNS = 22;
  localparam int PLANE_COLUMNS = 19;
  localparam int NEW_COLUMNS = 4;
  localparam int VERTICAL_ROWS = 6;
  localparam int BUILD_STEPS = RAW_COLUMNS;
  localparam int LAST_TICK = 95;
  localparam int PAIR_CYCLES = INTEGER_OFFSETS / LANES;
  localparam int SCORE_STEPS = PHASE_PAIRS * PAIR_CYCLES;
  localparam int BAND_DELAY = 6;
  localparam int TAP_COPIES = 4;
  localparam int BAND_COLUMNS = LANES + 3;
  localparam bit SHARED_BAND = (16 % LANES) == 0;

  // Slot ticks of the horizontal builds and plane transfers
  localparam int BUILD_PHASE1_TICK = 0;
  localparam int BUILD_PHASE2_TICK = 24;
  localparam int BUILD_PHASE3_TICK = 48;
  localparam int BUILD_PHASE0_TICK = 70;
  localparam int TRANSFER_PHASE1_TICK = 23;
  localparam int TRANSFER_PHASE2_TICK = 47;
  localparam int TRANSFER_PHASE3_TICK = 71;
  localparam int TRANSFER_PHASE0_TICK = 95;

  // ---------------------------------------------------------------------
  // Window entry register

  logic search_word;
  logic entry_gated_clk;
  logic entry_valid;
  logic [BEAT_BITS-1:0] entry_data;
  logic [7:0] entry_block;
  logic [3:0] entry_row;
  logic [1:0] entry_word;
  logic entry_first;
  logic [1:0] entry_residue;
  logic [PIXEL_BITS-1:0] entry_pixel [BEAT_PIXELS];

  assign search_word = win_valid & ~win_dest;

  sre_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (search_word),
    .scan_en   (scan_en),
    .gated_clk (entry_gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= search_word;
    end
  end

  always_ff @(posedge entry_gated_clk) begin
    entry_data <= win_data;
    entry_block <= win_block;
    entry_row <= win_row;
    entry_word <= win_word;
    entry_first <= win_first;
  end

  // Take the block index modulo 3, which places the window in the beats.
  // It is formed behind the entry register, so the long bus path into the
  // register carries no logic.
  assign entry_residue = 2'(entry_block % 8'd3);

  for (genvar k = 0; k < BEAT_PIXELS; k++) begin : g_entry_pixel
    assign entry_pixel[k] = entry_data[PIXEL_BITS*k+:PIXEL_BITS];
  end

  // ---------------------------------------------------------------------
  // Slot ticks

  logic ticking;
  logic [6:0] tick;
  logic [6:0] next_tick;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      ticking <= 1'b0;
      tick <= '0;
    end else if (slot_start) begin
      ticking <= 1'b1;
      tick <= '0;
    end else if (ticking) begin
      ticking <= tick != 7'(LAST_TICK);
      tick <= tick + 7'd1;
    end
  end

  assign next_tick = slot_start ? 7'd0 : tick + 7'd1;

  // ---------------------------------------------------------------------
  // Window arrival and scoring state

  logic last_word;
  logic window_ready;
  logic [7:0] ready_block;
  logic scoring;
  logic [7:0] score_block;

  assign last_word = entry_valid & (entry_row == 4'(WINDOW_ROWS - 1)) & (entry_word == 2'(WINDOW_WORDS - 1));

  // Mark a complete window, then score it from the next slot start
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      window_ready <= 1'b0;
      scoring <= 1'b0;
    end else begin
      if (slot_start) begin
        scoring <= window_ready;
      end
      if (last_word) begin
        window_ready <= 1'b1;
      end else if (slot_start) begin
        window_ready <= 1'b0;
      end
    end
  end

  logic ready_gated_clk;
  logic score_gated_clk;

  sre_clock_gate u_ready_gate (
    .clk       (clk),
    .enable    (last_word),
    .scan_en   (scan_en),
    .gated_clk (ready_gated_clk)
  );

  always_ff @(posedge ready_gated_clk) begin
    ready_block <= entry_block;
  end

  sre_clock_gate u_score_gate (
    .clk       (clk),
    .enable    (slot_start),
    .scan_en   (scan_en),
    .gated_clk (score_gated_clk)
  );

  always_ff @(posedge score_gated_clk) begin
    score_block <= ready_block;
  end

  // ---------------------------------------------------------------------
  // Horizontal build sequencer

  logic build_start;
  logic build_on;
  logic build_slide;
  logic [4:0] build_step;
  logic build_issue;
  logic [1:0] build_issue_delay;
  logic next_write;

  // Start phase 1 to 3 of the scored block and phase 0 of the fetched one
  assign build_start = ticking & ((scoring & (tick == 7'(BUILD_PHASE1_TICK) | tick == 7'(BUILD_PHASE2_TICK) | tick == 7'(BUILD_PHASE3_TICK))) | (window_ready & tick == 7'(BUILD_PHASE0_TICK)));

  // Rotate the ring one position per step, from the tick after the start
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      build_on <= 1'b0;
      build_step <= '0;
      build_slide <= 1'b0;
    end else if (build_start) begin
      build_on <= 1'b1;
      build_step <= '0;
      build_slide <= tick == 7'(BUILD_PHASE3_TICK);
    end else if (build_on) begin
      build_on <= build_step != 5'(BUILD_STEPS - 1);
      build_step <= build_step + 5'd1;
    end
  end

  assign build_issue = build_on & (build_step < 5'(PLANE_COLUMNS));

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      build_issue_delay <= '0;
    end else begin
      build_issue_delay <= {build_issue_delay[0], build_issue};
    end
  end

  assign next_write = build_issue_delay[1];

  // Select the taps of the phase that the next tick builds
  logic [1:0] build_phase;
  logic [31:0] horizontal_taps [3];

  always_comb begin
    if (!ticking && !slot_start) begin
      build_phase = 2'd1;
    end else if (next_tick <= 7'(BUILD_PHASE2_TICK)) begin
      build_phase = 2'd1;
    end else if (next_tick <= 7'(BUILD_PHASE3_TICK)) begin
      build_phase = 2'd2;
    end else if (next_tick <= 7'(BUILD_PHASE0_TICK)) begin
      build_phase = 2'd3;
    end else begin
      build_phase = 2'd0;
    end
  end

  // Keep one copy for each group of three rows to cut the fanout
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      horizontal_taps[c] <= cfg_coef[build_phase];
    end
  end

  // ---------------------------------------------------------------------
  // Raw window ring, staging of the new columns and the source block.
  // The ring stores even positions and the staging inverted, so that every
  // rotation takes its neighbour's flip-flop output without an inverter.

  logic [PIXEL_BITS-1:0] ring [WINDOW_ROWS][RAW_COLUMNS];
  logic [PIXEL_BITS-1:0] staging [WINDOW_ROWS][NEW_COLUMNS];
  logic [PIXEL_BITS-1:0] source_staging [4][4];
  logic [PIXEL_BITS-1:0] horizontal_result [WINDOW_ROWS];

  for (genvar y = 0; y < WINDOW_ROWS; y++) begin : g_window_row
    logic row_word;

    assign row_word = entry_valid & (entry_row == 4'(y));

    // Load the first window of a row in full, word by word
    for (genvar w = 0; w < WINDOW_WORDS; w++) begin : g_word
      localparam int FIRST = (w == 0) ? 0 : 12 * w - 7;
      localparam int LAST = (w == WINDOW_WORDS - 1) ? RAW_COLUMNS - 1 : 12 * w + 4;

      logic load;
      logic gated_clk;

      assign load = row_word & entry_first & (entry_word == 2'(w));

      sre_clock_gate u_gate (
        .clk       (clk),
        .enable    (build_on | load),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      for (genvar i = FIRST; i <= LAST; i++) begin : g_position
        logic [PIXEL_BITS-1:0] rotated;

        if (i < RAW_COLUMNS - 1) begin : g_inner
          assign rotated = ring[y][i+1];
        end else begin : g_end
          logic [PIXEL_BITS-1:0] slid;

          // Drop the four oldest columns and append the staged ones
          assign slid = (build_step < 5'(BUILD_STEPS - NEW_COLUMNS)) ? ring[y][NEW_COLUMNS] : staging[y][2'(build_step - 5'(BUILD_STEPS - NEW_COLUMNS))];
          assign rotated = build_slide ? slid : ring[y][0];
        end

        localparam logic [PIXEL_BITS-1:0] INVERTED = (i % 2 == 0) ? '1 : '0;

        logic [PIXEL_BITS-1:0] value;

        always_ff @(posedge gated_clk) begin
          value <= INVERTED ^ (load ? entry_pixel[i + 7 - 12 * w] : rotated);
        end

        assign ring[y][i] = INVERTED ^ value;
      end
    end

    // Stage the newest four columns of a later block; residues 0, 1 and 2
    // start them at beat offsets 25, 29 and 21 of the window
    for (genvar j = 0; j < NEW_COLUMNS; j++) begin : g_staging
      logic in_word1;
      logic stage;
      logic gated_clk;
      logic [PIXEL_BITS-1:0] value;

      assign in_word1 = (entry_residue == 2'd2) & (j < 3);
      assign stage = row_word & ~entry_first & (entry_word == (in_word1 ? 2'd1 : 2'd2));

      sre_clock_gate u_gate (
        .clk       (clk),
        .enable    (stage),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        case (entry_residue)
          2'd0: value <= ~entry_pixel[1 + j];
          2'd1: value <= ~entry_pixel[5 + j];
          default: value <= ~entry_pixel[(9 + j) % BEAT_PIXELS];
        endcase
      end

      assign staging[y][j] = ~value;
    end

    // Filter the row at ring positions 0 to 3
    logic [39:0] row_samples;

    assign row_samples = {ring[y][3], ring[y][2], ring[y][1], ring[y][0]};

    sre_pixel_filter u_filter (
      .clk     (clk),
      .samples (row_samples),
      .taps    (horizontal_taps[y / 3]),
      .result  (horizontal_result[y])
    );
  end

  // Stage the source block from word 1 of window rows 2 to 5
  for (genvar i = 0; i < 4; i++) begin : g_source_row
    logic stage;
    logic gated_clk;

    assign stage = entry_valid & (entry_row == 4'(i + 2)) & (entry_word == 2'd1);

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    for (genvar j = 0; j < 4; j++) begin : g_sample
      logic [PIXEL_BITS-1:0] value;

      // Residues 0, 1 and 2 place the block at beat offsets 4, 8 and 0.
      // Store the samples inverted, so that the active copy takes them
      // without inverters.
      always_ff @(posedge gated_clk) begin
        case (entry_residue)
          2'd0: value <= ~entry_pixel[4 + j];
          2'd1: value <= ~entry_pixel[8 + j];
          default: value <= ~entry_pixel[j];
        endcase
      end

      assign source_staging[i][j] = ~value;
    end
  end

  // ---------------------------------------------------------------------
  // Horizontal planes: the next one fills while the current one is read.
  // The next plane stores even columns inverted and the current plane odd
  // columns, so that the shift and the transfer need no inverters.

  logic [PIXEL_BITS-1:0] next_plane [WINDOW_ROWS][PLANE_COLUMNS];
  logic [PIXEL_BITS-1:0] current_plane [WINDOW_ROWS][PLANE_COLUMNS];
  logic transfer;

  assign transfer = ticking & ((scoring & (tick == 7'(TRANSFER_PHASE1_TICK) | tick == 7'(TRANSFER_PHASE2_TICK) | tick == 7'(TRANSFER_PHASE3_TICK))) | (window_ready & tick == 7'(TRANSFER_PHASE0_TICK)));

  for (genvar y = 0; y < WINDOW_ROWS; y++) begin : g_plane_row
    logic next_gated_clk;
    logic current_gated_clk;

    sre_clock_gate u_next_gate (
      .clk       (clk),
      .enable    (next_write),
      .scan_en   (scan_en),
      .gated_clk (next_gated_clk)
    );

    sre_clock_gate u_current_gate (
      .clk       (clk),
      .enable    (transfer),
      .scan_en   (scan_en),
      .gated_clk (current_gated_clk)
    );

    // Shift each new column in at the right
    for (genvar x = 0; x < PLANE_COLUMNS; x++) begin : g_plane_column
      localparam logic [PIXEL_BITS-1:0] NEXT_INVERTED = (x % 2 == 0) ? '1 : '0;
      localparam logic [PIXEL_BITS-1:0] CURRENT_INVERTED = ~NEXT_INVERTED;

      logic [PIXEL_BITS-1:0] next_value;
      logic [PIXEL_BITS-1:0] current_value;

      if (x == PLANE_COLUMNS - 1) begin : g_right
        always_ff @(posedge next_gated_clk) begin
          next_value <= NEXT_INVERTED ^ horizontal_result[y];
        end
      end else begin : g_inner
        always_ff @(posedge next_gated_clk) begin
          next_value <= NEXT_INVERTED ^ next_plane[y][x+1];
        end
      end

      always_ff @(posedge current_gated_clk) begin
        current_value <= CURRENT_INVERTED ^ next_plane[y][x];
      end

      assign next_plane[y][x] = NEXT_INVERTED ^ next_value;
      assign current_plane[y][x] = CURRENT_INVERTED ^ current_value;
    end
  end

  // ---------------------------------------------------------------------
  // Vertical filters, one row of 19 columns per tick

  logic [2:0] vertical_row;
  logic [3:0] vertical_pair;
  logic [31:0] vertical_taps [TAP_COPIES];
  logic [VERTICAL_ROWS-1:0] row_select;

  always_ff @(posedge clk) begin
    if (!logic_rst_n || slot_start) begin
      vertical_row <= '0;
      vertical_pair <= '0;
    end else if (vertical_row == 3'(VERTICAL_ROWS - 1)) begin
      vertical_row <= '0;
      vertical_pair <= vertical_pair + 4'd1;
    end else begin
      vertical_row <= vertical_row + 3'd1;
    end
  end

  // Take the taps of the row selected in this tick, one copy for each group
  // of five columns to cut the fanout
  always_ff @(posedge clk) begin
    for (int c = 0; c < TAP_COPIES; c++) begin
      vertical_taps[c] <= cfg_coef[vertical_pair[1:0]];
    end
  end

  // Rotate a one-hot copy of the row count for the input selects
  always_comb begin
    if (slot_start) begin
      row_select = VERTICAL_ROWS'(1);
    end else if (vertical_row == 3'(VERTICAL_ROWS - 1)) begin
      row_select = VERTICAL_ROWS'(1);
    end else begin
      row_select = VERTICAL_ROWS'(1) << (vertical_row + 3'd1);
    end
  end

  logic [PIXEL_BITS-1:0] vertical_result [PLANE_COLUMNS];

  for (genvar x = 0; x < PLANE_COLUMNS; x++) begin : g_vertical
    logic [VERTICAL_ROWS-1:0] select;
    logic [PIXEL_BITS-1:0] newest;
    logic [39:0] column_stage;

    // Keep a select per column, because one copy would drive 760 mux inputs
    always_ff @(posedge clk) begin
      select <= row_select;
    end

    // Pick plane row m + 3 for the newest tap
    always_comb begin
      newest = current_plane[3][x];
      for (int m = 1; m < VERTICAL_ROWS; m++) begin
        if (select[m]) begin
          newest = current_plane[m+3][x];
        end
      end
    end

    // Load rows 0 to 3 at the first row of a pair, then shift one row in per
    // tick, so that the filter starts from flip-flops holding rows m to m + 3
    always_ff @(posedge clk) begin
      if (select[0]) begin
        column_stage <= {current_plane[3][x], current_plane[2][x], current_plane[1][x], current_plane[0][x]};
      end else begin
        column_stage <= {newest, column_stage[39:10]};
      end
    end

    sre_pixel_filter u_filter (
      .clk     (clk),
      .samples (column_stage),
      .taps    (vertical_taps[x / 5]),
      .result  (vertical_result[x])
    );
  end

  // ---------------------------------------------------------------------
  // Vertical plane: rows shift down from the filter outputs every tick.
  // Odd depths store the rows inverted, so that each shift takes the
  // flip-flop outputs of the row above without inverters.

  localparam int PLANE_DEPTH = VERTICAL_ROWS + 1;

  logic band_start;
  logic valid_delay [BAND_DELAY];
  logic plane_shift;
  logic [PIXEL_BITS-1:0] vertical_plane [PLANE_DEPTH][PLANE_COLUMNS];

  always_comb begin
    plane_shift = band_start;
    for (int d = 0; d < BAND_DELAY; d++) begin
      plane_shift = plane_shift | valid_delay[d];
    end
  end

  for (genvar x = 0; x < PLANE_COLUMNS; x++) begin : g_vertical_column
    logic gated_clk;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (plane_shift),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    assign vertical_plane[PLANE_DEPTH-1][x] = vertical_result[x];

    for (genvar d = 0; d < PLANE_DEPTH - 1; d++) begin : g_depth
      localparam logic [PIXEL_BITS-1:0] INVERTED = (d % 2 == 1) ? '1 : '0;

      logic [PIXEL_BITS-1:0] value;

      always_ff @(posedge gated_clk) begin
        value <= INVERTED ^ vertical_plane[d+1][x];
      end

      assign vertical_plane[d][x] = INVERTED ^ value;
    end
  end

  // ---------------------------------------------------------------------
  // Candidate steps: pair and cycle within the pair, delayed to the band

  logic [2:0] step_k;
  logic [3:0] step_pair;
  logic [2:0] k_delay [BAND_DELAY];
  logic [3:0] pair_delay [BAND_DELAY];
  logic first_delay [BAND_DELAY];
  logic last_delay [BAND_DELAY];

  // Count the step within the pair and the pair
  always_ff @(posedge clk) begin
    if (!logic_rst_n || slot_start) begin
      step_k <= '0;
      step_pair <= '0;
    end else if (step_k == 3'(PAIR_CYCLES - 1)) begin
      step_k <= '0;
      step_pair <= step_pair + 4'd1;
    end else begin
      step_k <= step_k + 3'd1;
    end
  end

  assign band_start = ticking & scoring & (tick < 7'(SCORE_STEPS));

  // Delay the step and its marks to the band, the valid bit with reset
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      for (int d = 0; d < BAND_DELAY; d++) begin
        valid_delay[d] <= 1'b0;
      end
    end else begin
      valid_delay[0] <= band_start;
      for (int d = 1; d < BAND_DELAY; d++) begin
        valid_delay[d] <= valid_delay[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    k_delay[0] <= step_k;
    pair_delay[0] <= step_pair;
    first_delay[0] <= tick == 7'd0;
    last_delay[0] <= tick == 7'(SCORE_STEPS - 1);
    for (int d = 1; d < BAND_DELAY; d++) begin
      k_delay[d] <= k_delay[d-1];
      pair_delay[d] <= pair_delay[d-1];
      first_delay[d] <= first_delay[d-1];
      last_delay[d] <= last_delay[d-1];
    end
  end

  // ---------------------------------------------------------------------
  // Candidate band and the lane columns

  logic band_load;
  logic [2:0] band_k;
  logic first_load;

  assign band_load = valid_delay[BAND_DELAY-1];
  assign band_k = k_delay[BAND_DELAY-1];
  assign first_load = band_load & first_delay[BAND_DELAY-1];

  // Row r of a pair sits at plane depth 3 - k + r when cycle k loads the band
  function automatic int band_depth(int k, int lane);
    return 3 - k + (LANES * k + lane) / 16;
  endfunction

  function automatic int band_column(int k, int lane);
    return (LANES * k + lane) % 16;
  endfunction

  // The band stores its samples inverted, which lets most lane inputs take
  // the flip-flop outputs without inverters
  logic [PIXEL_BITS-1:0] band [4][BAND_COLUMNS];

  for (genvar l = 0; l < LANES; l++) begin : g_column
    logic gated_clk;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (band_load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    if (SHARED_BAND) begin : g_band
      logic [PIXEL_BITS-1:0] sample [4];

      // Load band column l, which lanes l - 3 to l read
      for (genvar i = 0; i < 4; i++) begin : g_row
        always_ff @(posedge gated_clk) begin
          sample[i] <= ~vertical_plane[band_depth(0, 0) + i][band_column(0, 0) + l];
          for (int k = 1; k < PAIR_CYCLES; k++) begin
            if (band_k == 3'(k)) begin
              sample[i] <= ~vertical_plane[band_depth(k, 0) + i][band_column(k, 0) + l];
            end
          end
        end

        assign band[i][l] = ~sample[i];
      end

      // Load the three columns past the last lane in the last three lanes
      if (l >= LANES - 3) begin : g_spill
        logic [PIXEL_BITS-1:0] spill [4];

        for (genvar i = 0; i < 4; i++) begin : g_row
          always_ff @(posedge gated_clk) begin
            spill[i] <= ~vertical_plane[band_depth(0, 0) + i][band_column(0, 0) + l + 3];
            for (int k = 1; k < PAIR_CYCLES; k++) begin
              if (band_k == 3'(k)) begin
                spill[i] <= ~vertical_plane[band_depth(k, 0) + i][band_column(k, 0) + l + 3];
              end
            end
          end

          assign band[i][l+3] = ~spill[i];
        end
      end

      // Hand lane l the band columns l to l + 3
      for (genvar i = 0; i < 4; i++) begin : g_patch_row
        for (genvar j = 0; j < 4; j++) begin : g_patch_sample
          assign cand_patch[160*l+40*i+10*j+:10] = band[i][l+j];
        end
      end
    end else begin : g_patch
      logic [PIXEL_BITS-1:0] patch [4][4];

      // Load the lane's own patch, because lanes of one cycle span two rows
      for (genvar i = 0; i < 4; i++) begin : g_row
        for (genvar j = 0; j < 4; j++) begin : g_sample
          always_ff @(posedge gated_clk) begin
            patch[i][j] <= vertical_plane[band_depth(0, l) + i][band_column(0, l) + j];
            for (int k = 1; k < PAIR_CYCLES; k++) begin
              if (band_k == 3'(k)) begin
                patch[i][j] <= vertical_plane[band_depth(k, l) + i][band_column(k, l) + j];
              end
            end
          end

          assign cand_patch[160*l+40*i+10*j+:10] = patch[i][j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Candidate tags and the active source block

  logic tag_gated_clk;
  logic [PIXEL_BITS-1:0] source_active [4][4];

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= band_load;
    end
  end

  sre_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (band_load),
    .scan_en   (scan_en),
    .gated_clk (tag_gated_clk)
  );

  always_ff @(posedge tag_gated_clk) begin
    cand_first <= first_delay[BAND_DELAY-1];
    cand_last <= last_delay[BAND_DELAY-1];
    cand_step <= {pair_delay[BAND_DELAY-1], band_k};
  end

  // Take the block index and source with the first band of a block
  logic source_gated_clk;

  sre_clock_gate u_source_gate (
    .clk       (clk),
    .enable    (first_load),
    .scan_en   (scan_en),
    .gated_clk (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk) begin
    cand_block <= score_block;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        source_active[i][j] <= source_staging[i][j];
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_source_out
    for (genvar j = 0; j < 4; j++) begin : g_sample
      assign cand_source[40*i+10*j+:10] = source_active[i][j];
    end
  end

endmodule
