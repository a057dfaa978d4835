// Configuration and status registers

module sre_config_regs
  import sre_pkg::*;
(
  input  logic                           clk,
  input  logic                           logic_rst_n,
  input  logic                           scan_en,

  input  logic                           cmd_take,
  output logic                           cmd_ready,
  input  logic [ADDRESS_BITS-1:0]        cmd_address,
  input  logic                           cmd_write,
  input  logic [31:0]                    cmd_value,

  input  logic                           frame_open,
  input  logic                           frame_busy,
  input  logic                           frame_done,
  input  logic [1:0]                     input_error_add,

  output logic                           rb_rd_en,
  output logic [7:0]                     rb_rd_addr,
  input  logic [RECORD_BITS-1:0]         rb_rd_data,

  output logic                           rsp_valid,
  input  logic                           rsp_ready,
  output logic [OUT_BITS-1:0]            rsp_data,

  output logic [3:0][3:0][COEF_BITS-1:0] cfg_coef,
  output logic [3:0][COEF_BITS-1:0]      cfg_down,
  output logic [1:0]                     cfg_passes,
  output logic [6:0]                     cfg_strength
);

  localparam int SHADOW_COUNT = 7;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  typedef logic [31:0] word_t;

  // Register masks and reset values, in address order
  function automatic word_t field_mask(input int index);
    case (index)
      5: field_mask = 32'h0000_0003;
      6: field_mask = 32'h0000_007F;
      default: field_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic word_t reset_value(input int index);
    case (index)
      0: reset_value = RESET_COEF_P0;
      1: reset_value = RESET_COEF_P1;
      2: reset_value = RESET_COEF_P2;
      3: reset_value = RESET_COEF_P3;
      4: reset_value = RESET_DOWN_COEF;
      5: reset_value = 32'(RESET_PASSES);
      default: reset_value = 32'(RESET_STRENGTH);
    endcase
  endfunction

  // Sum of four signed taps
  function automatic logic signed [9:0] tap_sum(input word_t taps);
    tap_sum = 10'(signed'(taps[7:0])) + 10'(signed'(taps[15:8])) + 10'(signed'(taps[23:16])) + 10'(signed'(taps[31:24]));
  endfunction

  // Command stage
  logic                    command_valid;
  logic                    command_write;
  logic [ADDRESS_BITS-1:0] command_address;
  word_t                   command_value;
  word_t                   command_word;
  logic                    command_busy;
  logic                    command_clk;

  sre_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (cmd_take),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  // Store the value inverted, so that the shadow writes take it without
  // inverters
  always_ff @(posedge command_clk) begin
    command_write <= cmd_write;
    command_address <= cmd_address;
    command_value <= ~cmd_value;
    command_busy <= frame_busy;
  end

  assign command_word = ~command_value;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_take;
    end
  end

  // Decode ERROR_STATUS a stage early, free-running and inverted, so that
  // the decode adds nothing to the error paths into the clock gates. It
  // equals a decode of command_address in every cycle with command_valid
  // set, and select_status one of select_address in every cycle with
  // select_valid set.
  logic command_other;
  logic select_status;

  always_ff @(posedge clk) begin
    command_other <= (cmd_address != ADDR_ERROR_STATUS);
    select_status <= ~command_other;
  end

  // Address decode
  logic is_shadow;
  logic is_status;
  logic is_revision;
  logic is_vector;
  logic read_error;
  logic write_error;
  logic read_ok;
  logic vector_read;

  assign is_shadow = (command_address < 10'(SHADOW_COUNT));
  assign is_status = (command_address >= ADDR_FRAMES_DONE) & (command_address <= ADDR_ACCESS_ERRORS);
  assign is_revision = (command_address == ADDR_REVISION);
  assign is_vector = (command_address[ADDRESS_BITS-1:8] == 2'b01);
  assign read_error = command_valid & ~command_write
                    & ~(is_shadow | is_status | is_revision | ~command_other | (is_vector & ~command_busy));
  assign write_error = command_valid & command_write & ~(is_shadow | ~command_other);
  assign read_ok = command_valid & ~command_write & ~read_error;
  assign vector_read = read_ok & is_vector;

  // Match vector readback
  assign rb_rd_en = vector_read;
  assign rb_rd_addr = command_address[7:0];

  // Shadow and active sets
  word_t [SHADOW_COUNT-1:0] shadow;
  word_t [SHADOW_COUNT-1:0] active;
  word_t [SHADOW_COUNT-1:0] active_value;
  logic                     shadow_ok;
  logic                     apply;
  logic                     reload;
  logic                     active_clk;

  // Check the shadow set in every cycle and copy it one cycle after the
  // frame opens. The decoder takes no beat in the cycle after an in_sof, so
  // no write lands between the check and the copy.
  logic open_pending;

  always_ff @(posedge clk) begin
    shadow_ok <= (shadow[5][1:0] != 2'd0) & (shadow[6][6:0] <= 7'd64);
    for (int phase = 0; phase < 5; phase++) begin
      if (tap_sum(shadow[phase]) != 10'sd64) begin
        shadow_ok <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      open_pending <= 1'b0;
    end else begin
      open_pending <= frame_open;
    end
  end

  assign apply = open_pending & shadow_ok;
  assign reload = open_pending & ~shadow_ok;

  for (genvar index = 0; index < SHADOW_COUNT; index++) begin : g_shadow
    logic  shadow_write;
    logic  shadow_clk;
    word_t value;

    assign shadow_write = command_valid & command_write & (command_address == 10'(index));

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (shadow_write | reload | ~logic_rst_n),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!logic_rst_n) begin
        value <= reset_value(index);
      end else if (shadow_write) begin
        value <= command_word & field_mask(index);
      end else begin
        value <= active_value[index];
      end
    end

    assign shadow[index] = value;
  end

  sre_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply | ~logic_rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  // Store the active set inverted, so that the datapath and the reload take
  // its flip-flop outputs without inverters. The reset loads the inverted
  // reset values.
  always_ff @(posedge active_clk) begin
    for (int index = 0; index < SHADOW_COUNT; index++) begin
      active[index] <= logic_rst_n ? ~shadow[index] : ~reset_value(index);
    end
  end

  assign active_value = ~active;

  // Active set to the datapath
  always_comb begin
    for (int phase = 0; phase < 4; phase++) begin
      cfg_coef[phase] = active_value[phase];
    end
  end

  assign cfg_down = active_value[4];
  assign cfg_passes = active_value[5][1:0];
  assign cfg_strength = active_value[6][6:0];

  // Status counters
  logic [31:0] frames_done;
  logic [15:0] input_errors;
  logic [15:0] config_errors;
  logic [15:0] access_errors;
  logic [16:0] input_errors_sum;
  logic        access_error;
  logic        frames_clk;
  logic        input_clk;
  logic        config_clk;
  logic        access_clk;

  assign input_errors_sum = {1'b0, input_errors} + 17'(input_error_add);
  assign access_error = read_error | write_error;

  sre_clock_gate u_frames_gate (
    .clk       (clk),
    .enable    (frame_done | ~logic_rst_n),
    .scan_en   (scan_en),
    .gated_clk (frames_clk)
  );

  sre_clock_gate u_input_gate (
    .clk       (clk),
    .enable    ((input_error_add != 2'd0) | ~logic_rst_n),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  sre_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (reload | ~logic_rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  sre_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_error | ~logic_rst_n),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge frames_clk) begin
    if (!logic_rst_n) begin
      frames_done <= '0;
    end else begin
      frames_done <= frames_done + 32'd1;
    end
  end

  always_ff @(posedge input_clk) begin
    if (!logic_rst_n) begin
      input_errors <= '0;
    end else begin
      input_errors <= input_errors_sum[16] ? COUNT_MAX : input_errors_sum[15:0];
    end
  end

  always_ff @(posedge config_clk) begin
    if (!logic_rst_n) begin
      config_errors <= '0;
    end else if (config_errors != COUNT_MAX) begin
      config_errors <= config_errors + 16'd1;
    end
  end

  always_ff @(posedge access_clk) begin
    if (!logic_rst_n) begin
      access_errors <= '0;
    end else if (access_errors != COUNT_MAX) begin
      access_errors <= access_errors + 16'd1;
    end
  end

  // Error status. Each bit is set by every event that its counter counts,
  // saturated or not, and a set wins over a clear in the same cycle. The
  // register is clocked every cycle, as the spare flip-flops of a metal
  // revision are.
  logic [2:0] error_status;
  logic [2:0] error_event;
  logic [2:0] error_clear;

  assign error_event = {access_error, reload, input_error_add != 2'd0};
  assign error_clear = {3{command_valid & command_write & ~command_other}} & command_word[2:0];

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      error_status <= '0;
    end else begin
      error_status <= error_event | (error_status & ~error_clear);
    end
  end

  // Metal revision, one kept wrapper per bit
  logic [3:0] metal_revision;

  sre_metal_bit #(.VALUE(METAL_REVISION[0])) u_metal_revision_0 (.value(metal_revision[0]));
  sre_metal_bit #(.VALUE(METAL_REVISION[1])) u_metal_revision_1 (.value(metal_revision[1]));
  sre_metal_bit #(.VALUE(METAL_REVISION[2])) u_metal_revision_2 (.value(metal_revision[2]));
  sre_metal_bit #(.VALUE(METAL_REVISION[3])) u_metal_revision_3 (.value(metal_revision[3]));

  // Read pipeline, one beat per stage

  // The register value is chosen one cycle after the decode, so that a read
  // sees every error and write of the beats taken before it.
  logic                    select_valid;
  logic                    select_vector;
  logic                    select_error;
  logic [ADDRESS_BITS-1:0] select_address;
  logic                    result_valid;
  logic                    result_vector;
  logic                    result_error;
  logic [ADDRESS_BITS-1:0] result_address;
  word_t                   result_value;
  word_t                   register_value;
  logic                    select_clk;
  logic                    result_clk;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      select_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      select_valid <= command_valid & ~command_write;
      result_valid <= select_valid;
    end
  end

  sre_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (command_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_vector <= vector_read;
    select_error <= read_error;
    select_address <= command_address;
  end

  always_comb begin
    register_value = '0;
    case (select_address)
      ADDR_COEF_P0: register_value = shadow[0];
      ADDR_COEF_P0 + 10'd1: register_value = shadow[1];
      ADDR_COEF_P0 + 10'd2: register_value = shadow[2];
      ADDR_COEF_P3: register_value = shadow[3];
      ADDR_DOWN_COEF: register_value = shadow[4];
      ADDR_PASSES: register_value = shadow[5];
      ADDR_STRENGTH: register_value = shadow[6];
      ADDR_FRAMES_DONE: register_value = frames_done;
      ADDR_INPUT_ERRORS: register_value = 32'(input_errors);
      ADDR_CONFIG_ERRORS: register_value = 32'(config_errors);
      ADDR_ACCESS_ERRORS: register_value = 32'(access_errors);
      ADDR_REVISION: register_value = {BLOCK_CODE, BASE_LAYER_REVISION, 4'd0, metal_revision};
      default: begin
      end
    endcase
    if (select_error | select_vector) begin
      register_value = '0;
    end
    if (select_status) begin
      register_value[2:0] = register_value[2:0] | error_status;
    end
  end

  sre_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // Store the value inverted, so that the queue takes it without inverters
  always_ff @(posedge result_clk) begin
    result_vector <= select_vector;
    result_error <= select_error;
    result_address <= select_address;
    result_value <= ~register_value;
  end

  // Response queue
  typedef struct packed {
    logic [ADDRESS_BITS-1:0] address;
    logic                    error;
    logic [RECORD_BITS-1:0]  value;
  } response_t;

  response_t [QUEUE_DEPTH-1:0] queue;
  response_t                   incoming;
  response_t                   head;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  stored;
  logic [2:0]                  waiting;
  logic [2:0]                  waiting_next;
  logic                        push;
  logic                        pop;
  logic                        read_taken;

  assign incoming.address = result_address;
  assign incoming.error = result_error;
  assign incoming.value = result_vector ? rb_rd_data : {32'd0, ~result_value};
  assign push = result_valid;
  assign pop = rsp_valid & rsp_ready;
  assign read_taken = cmd_take & ~cmd_write;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic      entry_clk;
    response_t entry_value;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= incoming;
    end

    assign queue[entry] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      stored <= stored + 3'(push) - 3'(pop);
    end
  end

  // Count every read from its take to its response
  assign waiting_next = waiting + 3'(read_taken) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      waiting <= '0;
      cmd_ready <= 1'b0;
    end else begin
      waiting <= waiting_next;
      cmd_ready <= (waiting_next < 3'(QUEUE_DEPTH));
    end
  end

  // Response beat
  assign head = queue[read_pointer];
  assign rsp_valid = (stored != 3'd0);

  always_comb begin
    rsp_data = '0;
    rsp_data[ADDRESS_BITS-1:0] = head.address;
    rsp_data[ADDRESS_BITS] = head.error;
    rsp_data[32 +: RECORD_BITS] = head.value;
  end

endmodule
