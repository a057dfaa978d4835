// Window line buffer

module sre_line_buffer
  import sre_pkg::*;
(
  input  logic                 clk,
  input  logic                 logic_rst_n,
  input  logic                 scan_en,

  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic                 wr_free,
  output logic                 wr_take,
  input  logic [3:0]           wr_slot,
  input  logic [6:0]           wr_beat,
  input  logic [BEAT_BITS-1:0] wr_data,

  input  logic                 rd_valid,
  input  logic [3:0]           rd_slot,
  input  logic [6:0]           rd_beat,
  input  logic                 rd_dest,
  input  logic [7:0]           rd_block,
  input  logic [3:0]           rd_row,
  input  logic [1:0]           rd_word,
  input  logic                 rd_first,
  input  logic                 rd_last_row,

  output logic                 win_valid,
  output logic [BEAT_BITS-1:0] win_data,
  output logic                 win_dest,
  output logic [7:0]           win_block,
  output logic [3:0]           win_row,
  output logic [1:0]           win_word,
  output logic                 win_first,
  output logic                 win_last_row
);

  localparam int BANKS = 4;
  localparam int WORD_BITS = 128;

  typedef struct packed {
    logic       dest;
    logic [7:0] block;
    logic [3:0] row;
    logic [1:0] word;
    logic       first;
    logic       last_row;
  } tag_t;

  // Word of a beat: three lines per bank, one line after the other
  function automatic logic [7:0] word_address(input logic [1:0] line, input logic [6:0] beat);
    logic [7:0] base;
    case (line)
      2'd1: base = 8'(LINE_BEATS);
      2'd2: base = 8'(2 * LINE_BEATS);
      default: base = 8'd0;
    endcase
    word_address = base + 8'(beat);
  endfunction

  logic [1:0] read_bank;
  logic [1:0] write_bank;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic       conflict;

  assign read_bank = rd_slot[1:0];
  assign write_bank = wr_slot[1:0];
  assign read_address = word_address(rd_slot[3:2], rd_beat);
  assign write_address = word_address(wr_slot[3:2], wr_beat);

  // Reads win a bank, a write waits
  assign conflict = rd_valid & (read_bank == write_bank);
  assign wr_ready = wr_free & ~conflict;
  assign wr_take = wr_valid & wr_ready;

  // Banks
  logic [BANKS-1:0][WORD_BITS-1:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       read_hit;
    logic       write_hit;
    logic       enable;
    logic [7:0] address;

    assign read_hit = rd_valid & (read_bank == 2'(bank));
    assign write_hit = wr_take & (write_bank == 2'(bank));
    assign enable = read_hit | write_hit;
    assign address = read_hit ? read_address : write_address;

    sre_ram_256x128 u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write_hit),
      .address    (address),
      .write_data ({{(WORD_BITS - BEAT_BITS){1'b0}}, wr_data}),
      .read_data  (bank_data[bank])
    );
  end

  // Tags follow the macro read
  tag_t       read_tag;
  tag_t       macro_tag;
  logic       macro_valid;
  logic [1:0] macro_bank;
  logic       tag_clk;
  logic       window_clk;

  assign read_tag = '{dest: rd_dest, block: rd_block, row: rd_row, word: rd_word, first: rd_first, last_row: rd_last_row};

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      macro_valid <= 1'b0;
      win_valid <= 1'b0;
    end else begin
      macro_valid <= rd_valid;
      win_valid <= macro_valid;
    end
  end

  sre_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    macro_tag <= read_tag;
    macro_bank <= read_bank;
  end

  // Window bus register
  sre_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (macro_valid),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    win_data <= bank_data[macro_bank][BEAT_BITS-1:0];
    win_dest <= macro_tag.dest;
    win_block <= macro_tag.block;
    win_row <= macro_tag.row;
    win_word <= macro_tag.word;
    win_first <= macro_tag.first;
    win_last_row <= macro_tag.last_row;
  end

endmodule
