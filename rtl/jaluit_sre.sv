// Jaluit-SRE top

module jaluit_sre
  import sre_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [119:0] in_data,
  input  logic         in_sof,
  input  logic         in_eol,
  input  logic         in_eof,
  input  logic         in_cfg,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data,
  output logic         out_sof,
  output logic         out_eol,
  output logic         out_eof,
  output logic         out_cfg,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int IN_WIDTH = BEAT_BITS + 4;
  localparam int OUT_WIDTH = OUT_BITS + 4;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Resets
  logic port_rst_n;
  logic logic_rst_n;

  sre_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .logic_rst_n (logic_rst_n)
  );

  // Input port
  logic                 beat_valid;
  logic                 beat_ready;
  logic [BEAT_BITS-1:0] beat_data;
  logic                 beat_sof;
  logic                 beat_eol;
  logic                 beat_eof;
  logic                 beat_cfg;

  sre_skid_buffer #(
    .WIDTH       (IN_WIDTH),
    .MARKER_BITS (4)
  ) u_in_skid (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    ({in_cfg, in_sof, in_eol, in_eof, in_data}),
    .out_valid  (beat_valid),
    .out_ready  (beat_ready),
    .out_data   ({beat_cfg, beat_sof, beat_eol, beat_eof, beat_data})
  );

  // Packet decoder
  logic                    cmd_take;
  logic                    cmd_ready;
  logic                    frame_open;
  logic                    frame_busy;
  logic                    frame_end;
  logic [11:0]             frame_height;
  logic                    frame_drained;
  logic                    frame_done;
  logic [1:0]              input_error_add;
  logic                    wr_valid;
  logic                    wr_ready;
  logic                    wr_free;
  logic                    wr_take;
  logic [11:0]             wr_line;
  logic [3:0]              wr_slot;
  logic [6:0]              wr_beat;
  logic [BEAT_BITS-1:0]    wr_data;

  sre_packet_decoder u_packet_decoder (
    .clk             (clk),
    .logic_rst_n     (logic_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_sof        (beat_sof),
    .beat_eol        (beat_eol),
    .beat_eof        (beat_eof),
    .beat_cfg        (beat_cfg),
    .cmd_take        (cmd_take),
    .cmd_ready       (cmd_ready),
    .frame_open      (frame_open),
    .frame_busy      (frame_busy),
    .frame_end       (frame_end),
    .frame_height    (frame_height),
    .frame_drained   (frame_drained),
    .frame_done      (frame_done),
    .input_error_add (input_error_add),
    .wr_valid        (wr_valid),
    .wr_ready        (wr_ready),
    .wr_line         (wr_line),
    .wr_slot         (wr_slot),
    .wr_beat         (wr_beat),
    .wr_data         (wr_data)
  );

  // Configuration registers
  logic [3:0][3:0][COEF_BITS-1:0] cfg_coef;
  logic [3:0][COEF_BITS-1:0]      cfg_down;
  logic [1:0]                     cfg_passes;
  logic [6:0]                     cfg_strength;
  logic                           rb_rd_en;
  logic [7:0]                     rb_rd_addr;
  logic [RECORD_BITS-1:0]         rb_rd_data;
  logic                           rsp_valid;
  logic                           rsp_ready;
  logic [OUT_BITS-1:0]            rsp_data;

  sre_config_regs u_config_regs (
    .clk             (clk),
    .logic_rst_n     (logic_rst_n),
    .scan_en         (scan_en),
    .cmd_take        (cmd_take),
    .cmd_ready       (cmd_ready),
    .cmd_address     (beat_data[ADDRESS_BITS-1:0]),
    .cmd_write       (beat_data[ADDRESS_BITS]),
    .cmd_value       (beat_data[63:32]),
    .frame_open      (frame_open),
    .frame_busy      (frame_busy),
    .frame_done      (frame_done),
    .input_error_add (input_error_add),
    .rb_rd_en        (rb_rd_en),
    .rb_rd_addr      (rb_rd_addr),
    .rb_rd_data      (rb_rd_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .cfg_coef        (cfg_coef),
    .cfg_down        (cfg_down),
    .cfg_passes      (cfg_passes),
    .cfg_strength    (cfg_strength)
  );

  // Stripe control
  logic                 block_done;
  logic                 block_done_eof;
  logic                 rd_valid;
  logic [3:0]           rd_slot;
  logic [6:0]           rd_beat;
  logic                 rd_dest;
  logic [7:0]           rd_block;
  logic [3:0]           rd_row;
  logic [1:0]           rd_word;
  logic                 rd_first;
  logic                 rd_last_row;
  logic                 slot_start;

  sre_stripe_control #(
    .LANES (LANES)
  ) u_stripe_control (
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .wr_line        (wr_line),
    .wr_beat        (wr_beat),
    .wr_take        (wr_take),
    .wr_free        (wr_free),
    .frame_end      (frame_end),
    .frame_height   (frame_height),
    .frame_drained  (frame_drained),
    .block_done     (block_done),
    .block_done_eof (block_done_eof),
    .rd_valid       (rd_valid),
    .rd_slot        (rd_slot),
    .rd_beat        (rd_beat),
    .rd_dest        (rd_dest),
    .rd_block       (rd_block),
    .rd_row         (rd_row),
    .rd_word        (rd_word),
    .rd_first       (rd_first),
    .rd_last_row    (rd_last_row),
    .slot_start     (slot_start)
  );

  // Window line buffer
  logic                 win_valid;
  logic [BEAT_BITS-1:0] win_data;
  logic                 win_dest;
  logic [7:0]           win_block;
  logic [3:0]           win_row;
  logic [1:0]           win_word;
  logic                 win_first;
  logic                 win_last_row;

  sre_line_buffer u_line_buffer (
    .clk          (clk),
    .logic_rst_n  (logic_rst_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_free      (wr_free),
    .wr_take      (wr_take),
    .wr_slot      (wr_slot),
    .wr_beat      (wr_beat),
    .wr_data      (wr_data),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .rd_beat      (rd_beat),
    .rd_dest      (rd_dest),
    .rd_block     (rd_block),
    .rd_row       (rd_row),
    .rd_word      (rd_word),
    .rd_first     (rd_first),
    .rd_last_row  (rd_last_row),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_dest     (win_dest),
    .win_block    (win_block),
    .win_row      (win_row),
    .win_word     (win_word),
    .win_first    (win_first),
    .win_last_row (win_last_row)
  );

  // Sub-pixel interpolator
  logic                          cand_valid;
  logic                          cand_first;
  logic                          cand_last;
  logic [6:0]                    cand_step;
  logic [7:0]                    cand_block;
  logic [OUT_BITS-1:0]           cand_source;
  logic [LANES*OUT_BITS-1:0]     cand_patch;

  sre_interpolator #(
    .LANES (LANES)
  ) u_interpolator (
    .clk         (clk),
    .logic_rst_n (logic_rst_n),
    .scan_en     (scan_en),
    .slot_start  (slot_start),
    .win_valid   (win_valid),
    .win_data    (win_data),
    .win_dest    (win_dest),
    .win_block   (win_block),
    .win_row     (win_row),
    .win_word    (win_word),
    .win_first   (win_first),
    .cfg_coef    (cfg_coef),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .cand_step   (cand_step),
    .cand_block  (cand_block),
    .cand_source (cand_source),
    .cand_patch  (cand_patch)
  );

  // Match array
  logic                   mv_rd_en;
  logic [7:0]             mv_rd_addr;
  logic [RECORD_BITS-1:0] mv_rd_data;

  sre_match_array #(
    .LANES (LANES)
  ) u_match_array (
    .clk         (clk),
    .logic_rst_n (logic_rst_n),
    .scan_en     (scan_en),
    .cand_valid  (cand_valid),
    .cand_first  (cand_first),
    .cand_last   (cand_last),
    .cand_step   (cand_step),
    .cand_block  (cand_block),
    .cand_source (cand_source),
    .cand_patch  (cand_patch),
    .mv_rd_en    (mv_rd_en),
    .mv_rd_addr  (mv_rd_addr),
    .mv_rd_data  (mv_rd_data),
    .rb_rd_en    (rb_rd_en),
    .rb_rd_addr  (rb_rd_addr),
    .rb_rd_data  (rb_rd_data)
  );

  // Fusion
  logic                  est_pending;
  logic                  est_valid;
  logic                  est_first;
  logic [39:0]           est_data;
  logic [PIXEL_BITS-1:0] est_source;
  logic                  est_sof;
  logic                  est_eol;
  logic                  est_eof;

  sre_fusion u_fusion (
    .clk          (clk),
    .logic_rst_n  (logic_rst_n),
    .scan_en      (scan_en),
    .win_valid    (win_valid),
    .win_data     (win_data),
    .win_dest     (win_dest),
    .win_block    (win_block),
    .win_row      (win_row),
    .win_word     (win_word),
    .win_first    (win_first),
    .win_last_row (win_last_row),
    .mv_rd_en     (mv_rd_en),
    .mv_rd_addr   (mv_rd_addr),
    .mv_rd_data   (mv_rd_data),
    .cfg_coef     (cfg_coef),
    .cfg_strength (cfg_strength),
    .est_pending  (est_pending),
    .est_valid    (est_valid),
    .est_first    (est_first),
    .est_data     (est_data),
    .est_source   (est_source),
    .est_sof      (est_sof),
    .est_eol      (est_eol),
    .est_eof      (est_eof)
  );

  // Back-projection refiner
  logic                blk_valid;
  logic                blk_ready;
  logic [OUT_BITS-1:0] blk_data;
  logic                blk_sof;
  logic                blk_eol;
  logic                blk_eof;
  logic                blk_last;

  sre_refiner u_refiner (
    .clk         (clk),
    .logic_rst_n (logic_rst_n),
    .scan_en     (scan_en),
    .cfg_coef    (cfg_coef),
    .cfg_down    (cfg_down),
    .cfg_passes  (cfg_passes),
    .est_pending (est_pending),
    .est_valid   (est_valid),
    .est_first   (est_first),
    .est_data    (est_data),
    .est_source  (est_source),
    .est_sof     (est_sof),
    .est_eol     (est_eol),
    .est_eof     (est_eof),
    .blk_valid   (blk_valid),
    .blk_ready   (blk_ready),
    .blk_data    (blk_data),
    .blk_sof     (blk_sof),
    .blk_eol     (blk_eol),
    .blk_eof     (blk_eof),
    .blk_last    (blk_last)
  );

  // Output formatter
  logic                fmt_valid;
  logic                fmt_ready;
  logic [OUT_BITS-1:0] fmt_data;
  logic                fmt_sof;
  logic                fmt_eol;
  logic                fmt_eof;
  logic                fmt_cfg;

  sre_output_formatter u_output_formatter (
    .clk            (clk),
    .logic_rst_n    (logic_rst_n),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_data       (blk_data),
    .blk_sof        (blk_sof),
    .blk_eol        (blk_eol),
    .blk_eof        (blk_eof),
    .blk_last       (blk_last),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .fmt_valid      (fmt_valid),
    .fmt_ready      (fmt_ready),
    .fmt_data       (fmt_data),
    .fmt_sof        (fmt_sof),
    .fmt_eol        (fmt_eol),
    .fmt_eof        (fmt_eof),
    .fmt_cfg        (fmt_cfg),
    .block_done     (block_done),
    .block_done_eof (block_done_eof)
  );

  // Output port
  sre_skid_buffer #(
    .WIDTH       (OUT_WIDTH),
    .MARKER_BITS (4)
  ) u_out_skid (
    .clk        (clk),
    .port_rst_n (port_rst_n),
    .in_valid   (fmt_valid),
    .in_ready   (fmt_ready),
    .in_data    ({fmt_cfg, fmt_sof, fmt_eol, fmt_eof, fmt_data}),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   ({out_cfg, out_sof, out_eol, out_eof, out_data})
  );

endmodule
