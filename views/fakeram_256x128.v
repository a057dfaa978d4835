// Behavioural model of fakeram_256x128

// A write stores its word and returns no data. Read data is registered at
// the edge and goes unknown after any cycle without a read, so that a consumer
// that samples it late fails in simulation.
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];
  integer     index;

  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      // Lose every word on an unknown control, as the array would
      for (index = 0; index < 256; index = index + 1) begin
        memory[index] <= 128'bx;
      end
      rd_out <= 128'bx;
    end else if (ce_in === 1'b1 && we_in === 1'b1) begin
      memory[addr_in] <= wd_in;
      rd_out <= 128'bx;
    end else if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

`ifdef RANDOM_IDLE_READ_DATA
  // Spoil the read data after an idle cycle
  wire         idle_spoil;
  wire [127:0] idle_data;

  idle_read_data #(
    .WIDTH (128)
  ) u_idle_read_data (
    .clk   (clk),
    .spoil (idle_spoil),
    .data  (idle_data)
  );

  always @(posedge idle_spoil) begin
    rd_out <= idle_data;
  end
`endif

endmodule
