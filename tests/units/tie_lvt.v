// LVT tie cells for simulation

// The kit ships simulation models for its RVT cells only, and a tie cell's
// function is its constant.
module TIEHIx1_ASAP7_75t_L (H);
  output H;

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_L (L);
  output L;

  assign L = 1'b0;

endmodule
