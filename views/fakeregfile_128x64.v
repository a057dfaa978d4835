// Behavioural model of fakeregfile_128x64

// Read data is registered at the read edge and goes unknown after any cycle
// without a read, so that a consumer that samples it late fails in
// simulation. An unknown enable or address loses the whole array.
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input      [6:0]  raddr_in,
  input             ren_in,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  integer    index;

  // write the masked bits
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (index = 0; index < 128; index = index + 1) begin
        memory[index] <= 64'bx;
      end
    end else if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // register the read word
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 64'bx;
    end
  end

`ifdef RANDOM_IDLE_READ_DATA
  // Spoil the read data after an idle cycle
  wire        idle_spoil;
  wire [63:0] idle_data;

  idle_read_data #(
    .WIDTH (64)
  ) u_idle_read_data (
    .clk   (rclk),
    .spoil (idle_spoil),
    .data  (idle_data)
  );

  always @(posedge idle_spoil) begin
    rdata_out <= idle_data;
  end
`endif

endmodule
