// Output formatter

module sre_output_formatter
  import sre_pkg::*;
(
  input  logic                clk,
  input  logic                logic_rst_n,

  input  logic                blk_valid,
  output logic                blk_ready,
  input  logic [OUT_BITS-1:0] blk_data,
  input  logic                blk_sof,
  input  logic                blk_eol,
  input  logic                blk_eof,
  input  logic                blk_last,

  input  logic                rsp_valid,
  output logic                rsp_ready,
  input  logic [OUT_BITS-1:0] rsp_data,

  output logic                fmt_valid,
  input  logic                fmt_ready,
  output logic [OUT_BITS-1:0] fmt_data,
  output logic                fmt_sof,
  output logic                fmt_eol,
  output logic                fmt_eof,
  output logic                fmt_cfg,

  output logic                block_done,
  output logic                block_done_eof
);

  logic inside_block;
  logic send_response;
  logic block_beat;

  // Responses go out only between blocks
  assign send_response = ~inside_block & rsp_valid;
  assign block_beat = ~send_response & blk_valid & fmt_ready;

  assign fmt_valid = send_response | blk_valid;
  assign fmt_data = send_response ? rsp_data : blk_data;
  assign fmt_sof = ~send_response & blk_sof;
  assign fmt_eol = ~send_response & blk_eol;
  assign fmt_eof = ~send_response & blk_eof;
  assign fmt_cfg = send_response;
  assign rsp_ready = send_response & fmt_ready;
  assign blk_ready = ~send_response & fmt_ready;

  // Block boundaries
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      inside_block <= 1'b0;
      block_done <= 1'b0;
      block_done_eof <= 1'b0;
    end else begin
      if (block_beat) begin
        inside_block <= ~blk_last;
      end
      block_done <= block_beat & blk_last;
      block_done_eof <= block_beat & blk_last & blk_eof;
    end
  end

endmodule
