// Two-entry skid buffer

module sre_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int MARKER_BITS = 0
) (
  input  logic             clk,
  input  logic             port_rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             head_free;
  logic             head_load;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;

  // Handshakes
  assign take = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = ~head_free & take;

  always_comb begin
    out_valid_next = out_valid;
    skid_valid_next = skid_valid;
    if (head_free) begin
      out_valid_next = skid_valid | take;
      skid_valid_next = 1'b0;
    end else if (take) begin
      skid_valid_next = 1'b1;
    end
  end

  // Valid bits and the registered ready
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  // Data, never gated at the ports
  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data[WIDTH-MARKER_BITS-1:0] <= skid_valid ? skid_data[WIDTH-MARKER_BITS-1:0] : in_data[WIDTH-MARKER_BITS-1:0];
    end
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

  // Clear the markers in reset, so that no flag at the port is unknown
  if (MARKER_BITS > 0) begin : g_markers
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        out_data[WIDTH-1 -: MARKER_BITS] <= '0;
      end else if (head_load) begin
        out_data[WIDTH-1 -: MARKER_BITS] <= skid_valid ? skid_data[WIDTH-1 -: MARKER_BITS] : in_data[WIDTH-1 -: MARKER_BITS];
      end
    end
  end

endmodule
