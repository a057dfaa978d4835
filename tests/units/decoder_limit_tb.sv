// Packet decoder line limit testbench

// A frame of 2,170 one-beat lines: the first 2,160 are padded and the rest
// dropped, so the frame ends with 2,160 lines and 2,161 input errors.
module decoder_limit_tb;

  import sre_pkg::*;

  localparam int LINES = MAX_LINES + 10;

  logic         clk = 1'b0;
  logic         logic_rst_n = 1'b0;
  logic         beat_valid = 1'b0;
  logic         beat_ready;
  logic [119:0] beat_data = '0;
  logic         beat_sof = 1'b0;
  logic         beat_eol = 1'b0;
  logic         beat_eof = 1'b0;
  logic         cmd_take;
  logic         frame_open;
  logic         frame_busy;
  logic         frame_end;
  logic [11:0]  frame_height;
  logic         frame_drained = 1'b0;
  logic         frame_done;
  logic [1:0]   input_error_add;
  logic         wr_valid;
  logic [11:0]  wr_line;
  logic [3:0]   wr_slot;
  logic [6:0]   wr_beat;
  logic [119:0] wr_data;
  int           writes = 0;
  int           errors = 0;
  int           failures = 0;
  int           height = -1;

  sre_packet_decoder dut (
    .clk (clk), .logic_rst_n (logic_rst_n), .scan_en (1'b0),
    .beat_valid (beat_valid), .beat_ready (beat_ready), .beat_data (beat_data),
    .beat_sof (beat_sof), .beat_eol (beat_eol), .beat_eof (beat_eof), .beat_cfg (1'b0),
    .cmd_take (cmd_take), .cmd_ready (1'b1),
    .frame_open (frame_open), .frame_busy (frame_busy), .frame_end (frame_end), .frame_height (frame_height),
    .frame_drained (frame_drained), .frame_done (frame_done), .input_error_add (input_error_add),
    .wr_valid (wr_valid), .wr_ready (1'b1), .wr_line (wr_line), .wr_slot (wr_slot), .wr_beat (wr_beat), .wr_data (wr_data)
  );

  always #1 clk = ~clk;

  // Count writes, errors and the frame end, and check slot and pad values
  always @(posedge clk) begin
    if (wr_valid) begin
      writes <= writes + 1;
      if (wr_slot != 4'(wr_line % LINE_SLOTS) || wr_data[119:110] != 10'(wr_line)) begin
        if (failures < 5) $display("write to line %0d slot %0d beat %0d holds %0d", wr_line, wr_slot, wr_beat, wr_data[119:110]);
        failures <= failures + 1;
      end
    end
    errors <= errors + int'(input_error_add);
    frame_drained <= frame_end;
    if (frame_end) height <= int'(frame_height);
  end

  initial begin
    repeat (4) @(posedge clk);
    logic_rst_n <= 1'b1;
    for (int line = 0; line < LINES; line++) begin
      @(negedge clk);
      beat_valid = 1'b1;
      beat_data = {12{10'(line)}};
      beat_sof = (line == 0);
      beat_eol = 1'b1;
      beat_eof = (line == LINES - 1);
      @(posedge clk);
      while (!beat_ready) @(posedge clk);
      if (line % 500 == 0) $display("decoder_limit: line %0d", line);
    end
    @(negedge clk);
    beat_valid = 1'b0;
    wait (frame_done);
    repeat (2) @(posedge clk);
    $display("decoder_limit: height %0d, %0d writes, %0d input errors", height, writes, errors);
    if (height == MAX_LINES && writes == MAX_LINES * LINE_BEATS && errors == MAX_LINES + 1 && failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "line limit mismatch");
    end
    $finish;
  end

endmodule
