// Metal-programmable bit

// Both tie cells are instantiated and kept, because a constant written in RTL
// is folded into its readers and leaves no net that a metal change could move.
// The bit is flipped by moving its net from one tie output to the other.
module sre_metal_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_L u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
