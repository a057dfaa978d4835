// Stand-in datapath for the control testbench

// Each block leaves a fixed time after its fusion window has arrived, and
// carries 64 pixels picked from that window, so that a checker can tell
// which lines and beats the line buffer served.
module control_datapath #(
  parameter int LATENCY = 300
) (
  input  logic         clk,
  input  logic         logic_rst_n,

  input  logic         slot_start,
  input  logic [7:0]   slot_index,
  input  logic         slot_first_row,

  input  logic         win_valid,
  input  logic [119:0] win_data,
  input  logic         win_dest,
  input  logic [7:0]   win_block,
  input  logic [3:0]   win_row,
  input  logic [1:0]   win_word,
  input  logic         win_first,
  input  logic         win_last_row,

  input  logic         rb_rd_en,
  input  logic [7:0]   rb_rd_addr,
  output logic [63:0]  rb_rd_data,

  output logic         blk_valid,
  input  logic         blk_ready,
  output logic [159:0] blk_data,
  output logic         blk_sof,
  output logic         blk_eol,
  output logic         blk_eof,
  output logic         blk_last
);

  typedef struct packed {
    logic [159:0] data;
    logic         sof;
    logic         eol;
    logic         eof;
    logic         last;
    int           due;
  } entry_t;

  logic [119:0] window [0:8][0:2];
  logic         first_row;
  entry_t       queue [$];
  int           now;
  logic [63:0]  readback [0:1];
  logic [1:0]   readback_valid;

  always_ff @(posedge clk) begin
    now <= now + 1;
  end

  // Row flag of the fused block
  always_ff @(posedge clk) begin
    if (slot_start && slot_index >= 8'd2) begin
      first_row <= slot_first_row;
    end
  end

  // Collect the fusion window and queue its block
  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      queue.delete();
    end else begin
      if (win_valid && win_dest) begin
        window[win_row][win_word] = win_data;
        if (win_row == 4'd8 && win_word == 2'd2) begin
          for (int k = 0; k < 4; k++) begin
            entry_t entry;
            for (int i = 0; i < 16; i++) begin
              int n;
              int column;
              n = 16 * k + i;
              column = (5 * n) % 36;
              entry.data[10 * i +: 10] = window[n % 9][column / 12][10 * (column % 12) +: 10];
            end
            entry.sof = first_row && win_first && k == 0;
            entry.eol = (win_block == 8'd239) && k == 3;
            entry.eof = (win_block == 8'd239) && win_last_row && k == 3;
            entry.last = (k == 3);
            entry.due = now + LATENCY;
            queue.push_back(entry);
          end
        end
      end
      if (blk_valid && blk_ready) begin
        void'(queue.pop_front());
      end
      if (queue.size() > 24) begin
        $error("more than 6 blocks wait for the output");
      end
    end
  end

  assign blk_valid = (queue.size() > 0) && (queue[0].due <= now);
  assign blk_data = (queue.size() > 0) ? queue[0].data : '0;
  assign blk_sof = (queue.size() > 0) && queue[0].sof;
  assign blk_eol = (queue.size() > 0) && queue[0].eol;
  assign blk_eof = (queue.size() > 0) && queue[0].eof;
  assign blk_last = (queue.size() > 0) && queue[0].last;

  // Match vector readback, two cycles
  always_ff @(posedge clk) begin
    readback[0] <= {8{rb_rd_addr}};
    readback[1] <= readback[0];
    readback_valid <= {readback_valid[0], rb_rd_en};
  end

  assign rb_rd_data = readback_valid[1] ? readback[1] : 64'bx;

endmodule
