// Back-projection refiner

module sre_refiner
  import sre_pkg::*;
(
  input  logic                           clk,
  input  logic                           logic_rst_n,
  input  logic                           scan_en,

  input  logic [3:0][3:0][COEF_BITS-1:0] cfg_coef,
  input  logic [3:0][COEF_BITS-1:0]      cfg_down,
  input  logic [1:0]                     cfg_passes,

  input  logic                           est_pending,
  input  logic                           est_valid,
  input  logic                           est_first,
  input  logic [39:0]                    est_data,
  input  logic [9:0]                     est_source,
  input  logic                           est_sof,
  input  logic                           est_eol,
  input  logic                           est_eof,

  output logic                           blk_valid,
  input  logic                           blk_ready,
  output logic [OUT_BITS-1:0]            blk_data,
  output logic                           blk_sof,
  output logic                           blk_eol,
  output logic                           blk_eof,
  output logic                           blk_last
);

  // A period of 96 cycles takes one block from the fusion in its first third
  // and runs every pass of the three youngest blocks at fixed cycles. Slot 0
  // is the block taken in this period, slots 1 and 2 the two before it. A
  // block keeps the pass count it came with and leaves the slots after its
  // last pass, so that a pass count written between frames never reaches a
  // finished block.
  localparam int PERIOD = 96;
  localparam int JOB_CYCLES = 78;

  // Period sequencer
  logic [6:0]      period_cycle;
  logic [2:0]      slot_valid;
  logic [2:0][2:0] slot_tile;
  logic [2:0][1:0] slot_passes;
  logic            second_pass;
  logic            third_pass;
  logic            last_pass;
  logic            work_waiting;
  logic            start_block;
  logic            start_bubble;
  logic            period_start;

  assign second_pass = slot_passes[0][1];
  assign third_pass = (slot_passes[1] == 2'd3);
  assign last_pass = (slot_passes[2] == 2'd3);
  assign work_waiting = (slot_valid[0] & second_pass) | (slot_valid[1] & third_pass);
  assign start_block = est_valid & est_first;
  assign start_bubble = (period_cycle == 7'd0) & ~start_block & ~est_pending & work_waiting;
  assign period_start = start_block | start_bubble;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      period_cycle <= 7'd0;
    end else if (period_start) begin
      period_cycle <= 7'd1;
    end else if (period_cycle == 7'(PERIOD - 1)) begin
      period_cycle <= 7'd0;
    end else if (period_cycle != 7'd0) begin
      period_cycle <= period_cycle + 7'd1;
    end
  end

  // Tile ring
  logic [2:0] alloc_tile;
  logic [7:0] tile_done;
  logic [7:0] tile_sof;
  logic [7:0] tile_eol;
  logic [7:0] tile_eof;
  logic [7:0] tile_release;
  logic [7:0] tile_finish;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      slot_valid <= '0;
      alloc_tile <= '0;
    end else if (period_start) begin
      slot_valid <= {slot_valid[1] & third_pass, slot_valid[0] & second_pass, start_block};
      if (start_block) begin
        alloc_tile <= alloc_tile + 3'd1;
      end
    end
  end

  logic slot_clk;

  sre_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (period_start),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_tile <= {slot_tile[1:0], alloc_tile};
    slot_passes <= {slot_passes[1:0], cfg_passes};
  end

  for (genvar t = 0; t < 8; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        tile_done[t] <= 1'b0;
        tile_sof[t] <= 1'b0;
        tile_eol[t] <= 1'b0;
        tile_eof[t] <= 1'b0;
      end else begin
        if (start_block && alloc_tile == 3'(t)) begin
          tile_sof[t] <= est_sof;
          tile_eol[t] <= est_eol;
          tile_eof[t] <= est_eof;
        end
        if (tile_finish[t]) begin
          tile_done[t] <= 1'b1;
        end else if (tile_release[t]) begin
          tile_done[t] <= 1'b0;
        end
      end
    end
  end

  // Fusion words
  logic       entry_valid;
  logic [3:0] entry_word;
  logic [39:0] entry_samples;
  logic [9:0] entry_source;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      entry_valid <= 1'b0;
      entry_word <= 4'd0;
    end else begin
      entry_valid <= est_valid;
      if (est_valid) begin
        entry_word <= est_first ? 4'd0 : entry_word + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_samples <= est_data;
    entry_source <= est_source;
  end

  // Correction windows: the final pass of slot 2 reads on even cycles 2 to
  // 32, the second pass of slot 1 on odd cycles 31 to 61 and the first pass
  // of slot 0 on odd cycles 63 to 93. Write-back follows two cycles after
  // the read, and the fusion writes on odd cycles 1 to 31, so the ports never
  // meet.
  logic       window_last;
  logic       window_second;
  logic       window_first;
  logic [3:0] add_word;
  logic       add_read;
  logic [2:0] add_tile;
  logic       add_final;

  assign window_last = ~period_cycle[0] & (period_cycle >= 7'd2) & (period_cycle <= 7'd32);
  assign window_second = period_cycle[0] & (period_cycle >= 7'd31) & (period_cycle <= 7'd61);
  assign window_first = period_cycle[0] & (period_cycle >= 7'd63) & (period_cycle <= 7'd93);

  always_comb begin
    add_read = 1'b0;
    add_word = 4'd0;
    add_tile = slot_tile[0];
    add_final = 1'b0;
    if (window_last) begin
      add_read = slot_valid[2] & last_pass;
      add_word = 4'((period_cycle - 7'd2) >> 1);
      add_tile = slot_tile[2];
      add_final = 1'b1;
    end else if (window_second) begin
      add_read = slot_valid[1];
      add_word = 4'((period_cycle - 7'd31) >> 1);
      add_tile = slot_tile[1];
      add_final = ~third_pass;
    end else if (window_first) begin
      add_read = slot_valid[0];
      add_word = 4'((period_cycle - 7'd63) >> 1);
      add_tile = slot_tile[0];
      add_final = ~second_pass;
    end
  end

  // Estimate and residual files
  logic        est_read_enable;
  logic [6:0]  est_read_address;
  logic [63:0] est_read_data;
  logic        est_write_enable;
  logic [6:0]  est_write_address;
  logic [63:0] est_write_data;
  logic        res_write_enable;
  logic [6:0]  res_write_address;
  logic [63:0] res_write_data;
  logic [63:0] res_read_data;
  logic        out_read;
  logic [6:0]  out_read_address;

  assign est_read_enable = add_read | out_read;
  assign est_read_address = add_read ? {add_tile, add_word} : out_read_address;

  sre_regfile_128x64 u_estimate_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (est_read_enable),
    .read_address  (est_read_address),
    .read_data     (est_read_data),
    .write_enable  (est_write_enable),
    .write_address (est_write_address),
    .write_data    (est_write_data)
  );

  sre_regfile_128x64 u_residual_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (add_read),
    .read_address  ({add_tile, add_word}),
    .read_data     (res_read_data),
    .write_enable  (res_write_enable),
    .write_address (res_write_address),
    .write_data    (res_write_data)
  );

  // Track the correction through the read latency
  logic       add_read_valid;
  logic [6:0] add_read_address;
  logic       add_read_final;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      add_read_valid <= 1'b0;
    end else begin
      add_read_valid <= add_read;
    end
  end

  always_ff @(posedge clk) begin
    add_read_address <= {add_tile, add_word};
    add_read_final <= add_final;
  end

  // Add the residual, clip to pixels and keep the source bits
  logic [63:0] corrected;

  always_comb begin
    corrected = est_read_data;
    for (int k = 0; k < 4; k++) begin
      logic signed [12:0] sum;
      sum = 13'(signed'({1'b0, est_read_data[16*k+:10]})) + 13'(signed'(res_read_data[16*k+:12]));
      if (sum < 0) begin
        corrected[16*k+:10] = 10'd0;
      end else if (sum > 13'sd1023) begin
        corrected[16*k+:10] = 10'd1023;
      end else begin
        corrected[16*k+:10] = sum[9:0];
      end
    end
  end

  logic        add_write_valid;
  logic [6:0]  add_write_address;
  logic        add_write_final;
  logic [63:0] add_write_data;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      add_write_valid <= 1'b0;
    end else begin
      add_write_valid <= add_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_write_address <= add_read_address;
    add_write_final <= add_read_final;
    add_write_data <= corrected;
  end

  for (genvar t = 0; t < 8; t++) begin : g_finish
    assign tile_finish[t] = add_write_valid & add_write_final & (add_write_address == {3'(t), 4'd15});
  end

  // Pack a fusion word with its source pixel in the spare bits of samples 2
  // and 3, so that the pixel travels with the word through every pass
  logic [63:0] entry_packed;

  assign entry_packed = {2'b00, entry_source[9:6], entry_samples[39:30], entry_source[5:0], entry_samples[29:20], 6'd0, entry_samples[19:10], 6'd0, entry_samples[9:0]};

  assign est_write_enable = entry_valid | add_write_valid;
  assign est_write_address = entry_valid ? {slot_tile[0], entry_word} : add_write_address;
  assign est_write_data = entry_valid ? entry_packed : add_write_data;

  // Downsampler input: the fusion's words and the corrected words of every
  // pass but the last
  logic        ds_valid;
  logic [3:0]  ds_word;
  logic [2:0]  ds_tile;
  logic [39:0] ds_samples;
  logic [9:0]  ds_source;

  assign ds_valid = entry_valid | (add_write_valid & ~add_write_final);
  assign ds_word = est_write_address[3:0];
  assign ds_tile = est_write_address[6:4];
  assign ds_samples = {est_write_data[57:48], est_write_data[41:32], est_write_data[25:16], est_write_data[9:0]};
  assign ds_source = {est_write_data[61:58], est_write_data[47:42]};

  // Job contexts: a job runs from its first word for 78 cycles, and jobs
  // start at least 32 cycles apart, so three contexts suffice. Each job
  // fills one of two upsampling banks, alternately.
  logic [2:0]      job_active;
  logic [2:0][6:0] job_count;
  logic [2:0][2:0] job_tile;
  logic [2:0]      job_bank;
  logic [1:0]      job_next;
  logic            bank_next;
  logic            job_start;

  assign job_start = ds_valid & (ds_word == 4'd0);

  for (genvar j = 0; j < 3; j++) begin : g_job
    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        job_active[j] <= 1'b0;
        job_count[j] <= 7'd0;
      end else if (job_start && job_next == 2'(j)) begin
        job_active[j] <= 1'b1;
        job_count[j] <= 7'd1;
      end else if (job_active[j]) begin
        job_active[j] <= (job_count[j] != 7'(JOB_CYCLES - 1));
        job_count[j] <= job_count[j] + 7'd1;
      end
    end

    logic context_clk;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (job_start & (job_next == 2'(j))),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      job_tile[j] <= ds_tile;
      job_bank[j] <= bank_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      job_next <= 2'd0;
      bank_next <= 1'b0;
    end else if (job_start) begin
      job_next <= (job_next == 2'd2) ? 2'd0 : job_next + 2'd1;
      bank_next <= ~bank_next;
    end
  end

  // Decode the steps of the next cycle and register them. Every step of a
  // job falls inside one 32-cycle window, so two jobs never share a step.
  typedef struct packed {
    logic rz_active;
    logic rz_odd_row;
    logic uh_odd_row;
    logic [2:0] uh_column;
    logic uh_write;
    logic [1:0] uh_write_row;
    logic uh_write_bank;
    logic [3:0] uv_word;
    logic uv_half;
    logic uv_bank;
    logic res_active;
    logic [3:0] res_word;
    logic [2:0] res_tile;
  } step_t;

  step_t      next_step;
  step_t      step;
  logic [1:0] next_dh_column;
  logic [1:0] next_down_row;
  logic [1:0] next_rz_column;

  always_comb begin
    next_step = '0;
    next_dh_column = 2'd0;
    next_down_row = 2'd0;
    next_rz_column = 2'd0;
    for (int j = 0; j < 3; j++) begin
      logic [6:0] n;
      n = job_count[j] + 7'd1;
      if (job_active[j]) begin
        // horizontal downsampling of row u at 4u+3
        if (n >= 7'd3 && n <= 7'd34) begin
          next_dh_column = 2'(n - 7'd3);
        end
        // vertical downsampling once rows 2, 4, 6 and 7 are in
        if (n >= 7'd14 && n <= 7'd37) begin
          next_down_row = (n <= 7'd17) ? 2'd0 : (n <= 7'd25) ? 2'd1 : (n <= 7'd33) ? 2'd2 : 2'd3;
        end
        // residual two cycles later
        if (n >= 7'd16 && n <= 7'd39) begin
          next_step.rz_active = (n <= 7'd19) | (n >= 7'd24 && n <= 7'd27) | (n >= 7'd32);
          next_step.rz_odd_row = (n >= 7'd24 && n <= 7'd27) | (n >= 7'd36);
          next_rz_column = n[1:0];
        end
        // horizontal upsampling, row i from 20+8i, a column a cycle
        if (n >= 7'd20 && n <= 7'd51) begin
          next_step.uh_odd_row = 1'((n - 7'd20) >> 3);
          next_step.uh_column = 3'(n - 7'd20);
        end
        if (n >= 7'd23 && n <= 7'd54) begin
          next_step.uh_write = 1'b1;
          next_step.uh_write_row = 2'((n - 7'd23) >> 3);
          next_step.uh_write_bank = job_bank[j];
        end
        // vertical upsampling, a residual word every other cycle
        if (n >= 7'd43 && n <= 7'd74) begin
          next_step.uv_word = 4'((n - 7'd43) >> 1);
          next_step.uv_half = ~n[0];
          next_step.uv_bank = job_bank[j];
        end
        if (n >= 7'd47 && n <= 7'd77) begin
          next_step.res_active = n[0];
          next_step.res_word = 4'((n - 7'd47) >> 1);
          next_step.res_tile = job_tile[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      step <= '0;
    end else begin
      step <= next_step;
    end
  end

  // Decode the selects of the downsampling and residual muxes a cycle early,
  // with a copy for each filter tap, so that no decode and no wide fanout
  // sits ahead of the filters. Synthesis keeps every copy, because it keeps
  // each register under its own name.
  logic [3:0][3:0] dh_select;
  logic [1:0]      down_last;
  logic            down_edge;
  logic [7:0]      rz_select;

  // Reset to the selects of an idle step
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      dh_select <= {4{4'b0001}};
      down_last <= 2'b00;
      down_edge <= 1'b1;
      rz_select <= 8'b0000_0001;
    end else begin
      dh_select <= {4{4'b0001 << next_dh_column}};
      down_last <= {2{next_down_row == 2'd3}};
      down_edge <= (next_down_row == 2'd0) | (next_down_row == 2'd3);
      rz_select <= 8'b0000_0001 << {next_step.rz_odd_row, next_rz_column};
    end
  end

  // Assemble estimate rows
  logic        low_clk;
  logic        row_clk;
  logic [39:0] low_half;
  logic [79:0] row_samples;

  sre_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (ds_valid & ~ds_word[0]),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  sre_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (ds_valid & ds_word[0]),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= ds_samples;
  end

  always_ff @(posedge row_clk) begin
    row_samples <= {ds_samples, low_half};
  end

  // Collect source rows, even rows and odd rows apart
  logic             source_clk;
  logic [2:0][9:0]  source_stage;
  logic [1:0][39:0] source_row;
  logic [1:0]       source_row_clk;

  sre_clock_gate u_source_gate (
    .clk       (clk),
    .enable    (ds_valid),
    .scan_en   (scan_en),
    .gated_clk (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_stage <= {source_stage[1:0], ds_source};
  end

  for (genvar p = 0; p < 2; p++) begin : g_source_row
    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (ds_valid & (ds_word[1:0] == 2'd3) & (ds_word[2] == 1'(p))),
      .scan_en   (scan_en),
      .gated_clk (source_row_clk[p])
    );

    logic [39:0] pixels;

    always_ff @(posedge source_row_clk[p]) begin
      pixels <= {ds_source, source_stage[0], source_stage[1], source_stage[2]};
    end

    assign source_row[p] = pixels;
  end

  // Downsample each row horizontally, edge columns repeated
  logic [7:0][9:0] row_pixel;
  logic [39:0]     dh_samples;
  logic [9:0]      dh_result;

  assign row_pixel = row_samples;

  // Take tap t of column c from pixel 2c-1+t
  always_comb begin
    dh_samples = '0;
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 4; c++) begin
        int pixel;
        pixel = 2 * c - 1 + t;
        pixel = (pixel < 0) ? 0 : (pixel > 7) ? 7 : pixel;
        dh_samples[10*t+:10] |= {10{dh_select[t][c]}} & row_pixel[pixel];
      end
    end
  end

  sre_pixel_filter u_dh_filter (
    .clk     (clk),
    .samples (dh_samples),
    .taps    (cfg_down),
    .result  (dh_result)
  );

  // Keep the last 13 results; entry 4a holds column j of row k-a when the
  // vertical filter takes column j of row k. Even entries store the result
  // inverted, so that each shift takes the flip-flop output of the entry
  // before it without an inverter.
  localparam logic [12:0][9:0] HISTORY_INVERTED = {10'h3ff, {6{20'h003ff}}};

  logic [12:0][9:0] dh_history;
  logic [12:0][9:0] history;

  always_ff @(posedge clk) begin
    dh_history <= HISTORY_INVERTED ^ {history[11:0], dh_result};
  end

  assign history = HISTORY_INVERTED ^ dh_history;

  // Downsample vertically, edge rows repeated
  logic [39:0] down_samples;
  logic [9:0]  down_result;

  assign down_samples[39:30] = history[0];
  assign down_samples[29:20] = down_last[1] ? history[0] : history[4];
  assign down_samples[19:10] = down_last[0] ? history[4] : history[8];
  assign down_samples[9:0] = down_edge ? history[8] : history[12];

  sre_pixel_filter u_down_filter (
    .clk     (clk),
    .samples (down_samples),
    .taps    (cfg_down),
    .result  (down_result)
  );

  // Residual: the difference of two pixels always fits 12 bits
  logic [1:0]       rz_row_clk;
  logic [1:0][47:0] rz_samples;
  logic [9:0]       rz_source;
  logic [11:0]      rz_value;

  // Pick the source pixel
  always_comb begin
    rz_source = '0;
    for (int s = 0; s < 8; s++) begin
      rz_source |= {10{rz_select[s]}} & source_row[s / 4][10*(s % 4)+:10];
    end
  end

  assign rz_value = 12'({2'b00, rz_source}) - 12'({2'b00, down_result});

  for (genvar p = 0; p < 2; p++) begin : g_rz_row
    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (step.rz_active & (step.rz_odd_row == 1'(p))),
      .scan_en   (scan_en),
      .gated_clk (rz_row_clk[p])
    );

    logic [47:0] values;

    always_ff @(posedge rz_row_clk[p]) begin
      values <= {rz_value, values[47:12]};
    end

    assign rz_samples[p] = values;
  end

  // Upsample each residual row horizontally, one column a cycle: even
  // columns with phase 3, odd columns with phase 1, edge residuals repeated
  logic [3:0][11:0] rz_pick;
  logic [47:0]      uh_samples_in;
  logic [11:0]      uh_result;

  assign rz_pick = rz_samples[step.uh_odd_row];

  always_comb begin
    case (step.uh_column)
      3'd0: uh_samples_in = {rz_pick[1], rz_pick[0], rz_pick[0], rz_pick[0]};
      3'd1, 3'd2: uh_samples_in = {rz_pick[2], rz_pick[1], rz_pick[0], rz_pick[0]};
      3'd3, 3'd4: uh_samples_in = {rz_pick[3], rz_pick[2], rz_pick[1], rz_pick[0]};
      3'd5, 3'd6: uh_samples_in = {rz_pick[3], rz_pick[3], rz_pick[2], rz_pick[1]};
      default: uh_samples_in = {rz_pick[3], rz_pick[3], rz_pick[3], rz_pick[2]};
    endcase
  end

  sre_residual_filter u_uh_filter (
    .clk     (clk),
    .samples (uh_samples_in),
    .taps    (step.uh_column[0] ? cfg_coef[1] : cfg_coef[3]),
    .result  (uh_result)
  );

  // Shift each result into its row. Jobs start at least 32 cycles apart,
  // so the next job begins to overwrite row i while this job still reads it
  // for up to eight cycles. The old row is copied to a spare row at the
  // next job's first write, and those windows never overlap for two rows.
  // Odd columns of the rows and even columns of the spare row store their
  // residuals inverted, so that each shift and the copy need no inverters.
  localparam logic [95:0] COLUMN_INVERTED = {4{24'hfff000}};

  logic [3:0][95:0] uh_rows;
  logic [3:0]       row_bank;
  logic             spare_clk;
  logic [95:0]      spare_row;
  logic             spare_take;

  assign spare_take = step.uh_write & (row_bank[step.uh_write_row] != step.uh_write_bank);

  for (genvar i = 0; i < 4; i++) begin : g_uh_row
    logic        row_clk;
    logic [95:0] values;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (step.uh_write & (step.uh_write_row == 2'(i))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      values <= COLUMN_INVERTED ^ {uh_result, uh_rows[i][95:12]};
    end

    assign uh_rows[i] = COLUMN_INVERTED ^ values;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      row_bank <= '0;
    end else if (step.uh_write) begin
      row_bank[step.uh_write_row] <= step.uh_write_bank;
    end
  end

  sre_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_take),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_row <= ~COLUMN_INVERTED ^ uh_rows[step.uh_write_row];
  end

  // Upsample vertically, two columns a cycle and a residual word every
  // other cycle; a row that the next job has begun to overwrite comes from
  // the spare row
  logic [2:0]             uv_group;
  logic [3:0][1:0]        tap_row;
  logic [3:0]             tap_spare;
  logic [3:0][95:0]       uv_rows;
  logic [1:0][47:0]       uv_samples;
  logic [1:0][11:0]       uv_result;
  logic [23:0]            uv_first_half;
  logic [COEF_BITS*4-1:0] uv_taps;
  logic [95:0]            spare_samples;

  assign spare_samples = ~COLUMN_INVERTED ^ spare_row;

  assign uv_group = 3'((4'(step.uv_word[3:1]) + 4'd1) >> 1);
  assign uv_taps = step.uv_word[1] ? cfg_coef[1] : cfg_coef[3];

  always_comb begin
    case (uv_group)
      3'd0: tap_row = {2'd1, 2'd0, 2'd0, 2'd0};
      3'd1: tap_row = {2'd2, 2'd1, 2'd0, 2'd0};
      3'd2: tap_row = {2'd3, 2'd2, 2'd1, 2'd0};
      3'd3: tap_row = {2'd3, 2'd3, 2'd2, 2'd1};
      default: tap_row = {2'd3, 2'd3, 2'd3, 2'd2};
    endcase
  end

  for (genvar t = 0; t < 4; t++) begin : g_uv_row
    assign uv_rows[t] = uh_rows[tap_row[t]];
    assign tap_spare[t] = (row_bank[tap_row[t]] != step.uv_bank);
  end

  for (genvar k = 0; k < 2; k++) begin : g_uv
    for (genvar t = 0; t < 4; t++) begin : g_tap
      logic [3:0] column;

      assign column = 4'(4 * step.uv_word[0] + 2 * step.uv_half + k);
      assign uv_samples[k][12*t+:12] = tap_spare[t] ? spare_samples[12*column+:12] : uv_rows[t][12*column+:12];
    end

    sre_residual_filter u_filter (
      .clk     (clk),
      .samples (uv_samples[k]),
      .taps    (uv_taps),
      .result  (uv_result[k])
    );
  end

  // Hold the first two columns of each word for the write, inverted
  always_ff @(posedge clk) begin
    uv_first_half <= ~{uv_result[1], uv_result[0]};
  end

  assign res_write_enable = step.res_active;
  assign res_write_address = {step.res_tile, step.res_word};
  assign res_write_data = {4'd0, uv_result[1], 4'd0, uv_result[0], 4'd0, ~uv_first_half[23:12], 4'd0, ~uv_first_half[11:0]};

  // Output beats: read the four words of a beat on cycles that no pass
  // uses, then offer the beat
  logic [2:0]       out_tile;
  logic [1:0]       out_beat;
  logic [2:0]       out_issued;
  logic             out_capture;
  logic [1:0]       out_capture_word;
  logic [3:0]       beat_clk;
  logic [3:0][39:0] beat_words;
  logic             beat_taken;

  assign out_read = tile_done[out_tile] & ~blk_valid & ~out_issued[2] & ~add_read;
  assign out_read_address = {out_tile, out_beat, out_issued[1:0]};
  assign beat_taken = blk_valid & blk_ready;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      out_tile <= 3'd0;
      out_beat <= 2'd0;
      out_issued <= 3'd0;
      out_capture <= 1'b0;
      out_capture_word <= 2'd0;
      blk_valid <= 1'b0;
    end else begin
      out_capture <= out_read;
      out_capture_word <= out_issued[1:0];
      if (out_read) begin
        out_issued <= out_issued + 3'd1;
      end
      if (out_capture && out_capture_word == 2'd3) begin
        blk_valid <= 1'b1;
      end
      if (beat_taken) begin
        blk_valid <= 1'b0;
        out_issued <= 3'd0;
        out_beat <= out_beat + 2'd1;
        if (out_beat == 2'd3) begin
          out_tile <= out_tile + 3'd1;
        end
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_release
    assign tile_release[t] = beat_taken & (out_beat == 2'd3) & (out_tile == 3'(t));
  end

  for (genvar q = 0; q < 4; q++) begin : g_beat_word
    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (out_capture & (out_capture_word == 2'(q))),
      .scan_en   (scan_en),
      .gated_clk (beat_clk[q])
    );

    logic [39:0] pixels;

    // Store the pixels inverted: the inverters then sit on the 40 read
    // bits that every word shares rather than on the 160 outputs
    always_ff @(posedge beat_clk[q]) begin
      pixels <= ~{est_read_data[57:48], est_read_data[41:32], est_read_data[25:16], est_read_data[9:0]};
    end

    assign beat_words[q] = ~pixels;
  end

  assign blk_data = beat_words;
  assign blk_sof = tile_sof[out_tile] & (out_beat == 2'd0);
  assign blk_eol = tile_eol[out_tile] & (out_beat == 2'd3);
  assign blk_eof = tile_eof[out_tile] & (out_beat == 2'd3);
  assign blk_last = (out_beat == 2'd3);

`ifndef SYNTHESIS
  // Check the 16-cycle bound from each pass read to its write-back
  logic [15:0]      pending_valid;
  logic [15:0][6:0] pending_address;

  always_ff @(posedge clk) begin
    if (logic_rst_n !== 1'b1) begin
      pending_valid <= '0;
    end else begin
      for (int a = 15; a > 0; a--) begin
        pending_valid[a] <= pending_valid[a-1] & ~(add_write_valid & (pending_address[a-1] == add_write_address));
        pending_address[a] <= pending_address[a-1];
      end
      pending_valid[0] <= add_read;
      pending_address[0] <= {add_tile, add_word};
      assert (!(pending_valid[15] && !(add_write_valid && pending_address[15] == add_write_address)))
        else $error("refiner: estimate word %0d not written back within 16 cycles of its read", pending_address[15]);
    end
  end

  // Track the tiles in use for the ring check
  logic [7:0] tile_busy;

  always_ff @(posedge clk) begin
    if (logic_rst_n !== 1'b1) begin
      tile_busy <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (start_block && alloc_tile == 3'(t)) begin
          tile_busy[t] <= 1'b1;
        end else if (tile_release[t]) begin
          tile_busy[t] <= 1'b0;
        end
      end
    end
  end

  // Follow the spare row and the vertical reads
  logic       spare_tag_bank;
  logic [1:0] spare_tag_row;
  logic       uv_reading;

  always_ff @(posedge clk) begin
    if (spare_take) begin
      spare_tag_row <= step.uh_write_row;
      spare_tag_bank <= row_bank[step.uh_write_row];
    end
    uv_reading <= 1'b0;
    for (int j = 0; j < 3; j++) begin
      if (job_active[j] && job_count[j] + 7'd1 >= 7'd43 && job_count[j] + 7'd1 <= 7'd74) begin
        uv_reading <= 1'b1;
      end
    end
  end

  // Check the schedule assumptions
  always_ff @(posedge clk) begin
    if (logic_rst_n === 1'b1) begin
      assert (!(start_block && period_cycle != 7'd0))
        else $error("refiner: a fusion block came while a period was running");
      assert (!(start_block && tile_busy[alloc_tile]))
        else $error("refiner: tile ring full");
      assert (!(est_valid && !est_first && (period_cycle[0] || period_cycle > 7'd30)))
        else $error("refiner: fusion word outside the first window");
      assert (!(entry_valid && add_write_valid))
        else $error("refiner: estimate write port used twice");
      assert (!(job_start && job_active[job_next] && job_count[job_next] != 7'(JOB_CYCLES - 1)))
        else $error("refiner: downsampling job started while every context was busy");
      for (int j = 0; j < 3; j++) begin
        assert (!(job_start && job_active[j] && job_count[j] < 7'd32))
          else $error("refiner: downsampling job started %0d cycles after the previous one", job_count[j]);
      end
      for (int t = 0; t < 4; t++) begin
        assert (!(uv_reading && tap_spare[t] && (spare_tag_row != tap_row[t] || spare_tag_bank != step.uv_bank)))
          else $error("refiner: upsampling row %0d overwritten before its last vertical read", tap_row[t]);
      end
      assert (!(res_write_enable && add_read && res_write_address == {add_tile, add_word}))
        else $error("refiner: residual word read while it is written");
    end
  end
`endif

endmodule
