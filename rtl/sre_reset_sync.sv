// Reset synchronizer

// The ports close one cycle before the logic enters reset and open in the
// first cycle in which the logic is out of reset.
module sre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic logic_rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // Shift the pin level in
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  assign port_rst_n = second_stage;
  assign logic_rst_n = third_stage;

endmodule
