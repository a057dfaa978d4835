// Behavioural model of fakeram_256x64

// Read data is held for one cycle after the read only. Any other cycle,
// a write included, leaves it unknown, so a late sample shows up as X.
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] array [0:255];
  integer    word;

  // Store or read one word per enabled cycle
  always @(posedge clk) begin
    if (ce_in !== 1'b1 && ce_in !== 1'b0) begin
      for (word = 0; word < 256; word = word + 1) begin
        array[word] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in && (^{we_in, addr_in} === 1'bx)) begin
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          array[word] <= {64{1'bx}};
        end
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      array[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= array[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

`ifdef RANDOM_IDLE_READ_DATA
  // Spoil the read data after an idle cycle
  wire        idle_spoil;
  wire [63:0] idle_data;

  idle_read_data #(
    .WIDTH (64)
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
