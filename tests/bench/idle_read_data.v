// Random read data after an idle cycle

`timescale 1ns/1ps

// The SRAM clock is gated by the access, so an idle cycle brings the model no
// edge to act on. Time stands in for it: a quarter period after the first
// clock edge that the macro misses, spoil pulses with random data, which
// then stand until the next access. A sample in the cycle after the read
// still sees the word, and any later one sees noise.
module idle_read_data #(
  parameter integer WIDTH = 64
) (
  input  wire             clk,
  output reg              spoil,
  output reg [WIDTH-1:0]  data
);

  real    period_ns;
  integer edges;

  // Take the period of the run
  initial begin
    spoil = 1'b0;
    edges = 0;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $fatal(1, "%m: no +period_ns given, so idle cycles can't be found");
    end
  end

  // Spoil the data after a missed edge
  task automatic follow(input integer own_edge);
    integer position;
    #(1.25 * period_ns);
    if (edges == own_edge) begin
      for (position = 0; position < WIDTH; position = position + 32) begin
        data[position +: 32] = $urandom;
      end
      spoil = 1'b1;
      #(0.25 * period_ns);
      spoil = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    edges = edges + 1;
    fork
      follow(edges);
    join_none
  end

endmodule
