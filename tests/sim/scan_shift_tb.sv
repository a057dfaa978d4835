// Scan shift through the chains of the jaluit_sre netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic         clk = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic [159:0] out_data;
  logic         out_sof;
  logic         out_eol;
  logic         out_eof;
  logic         out_cfg;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Functional inputs stay idle, and scan_en stays high from the start
  jaluit_sre dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (120'b0),
    .in_sof    (1'b0),
    .in_eol    (1'b0),
    .in_eof    (1'b0),
    .in_cfg    (1'b0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_data  (out_data),
    .out_sof   (out_sof),
    .out_eol   (out_eol),
    .out_eof   (out_eof),
    .out_cfg   (out_cfg),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real         half_period = 2.5;
  int          cycles = 0;
  int          least_compared = 64;
  int          failed = 0;
  int unsigned state [CHAINS];
  bit          sent [CHAINS][];
  logic        seen [CHAINS][];

  // Clock at the shift period
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_period = period_ns / 2.0;
    end
    forever #(half_period) clk = ~clk;
  end

  // Find the delay and inversion at which a chain's output repeats an input
  function automatic bit repeats(int chain, int source, int delay, output bit inverted);
    inverted = seen[chain][delay] ^ sent[source][0];
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[source][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int find_delay(int chain, int source, output bit inverted);
    for (int delay = 1; delay <= cycles - least_compared; delay++) begin
      if (repeats(chain, source, delay, inverted)) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= least_compared) begin
      $fatal(1, "scan_shift_tb: give +cycles=N, more than %0d", least_compared);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end
    $display("scan_shift_tb: shifting %0d cycles at %0.3f ns", cycles, 2.0 * half_period);

    // Drive a different pseudo-random sequence into each chain and record
    // what leaves each chain in the same cycle
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain, and where its output came from if not from its input
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int delay;
      delay = find_delay(chain, chain, inverted);
      if (delay > 0) begin
        $display("scan_shift_tb: chain %0d delay %0d inverted %0d compared %0d", chain, delay, inverted, cycles - delay);
      end else begin
        failed++;
        $display("scan_shift_tb: chain %0d delay none: scan_out[%0d] repeats scan_in[%0d] at no delay from 1 to %0d",
                 chain, chain, chain, cycles - least_compared);
        for (int source = 0; source < CHAINS; source++) begin
          if (source != chain) begin
            delay = find_delay(chain, source, inverted);
            if (delay > 0) begin
              $display("scan_shift_tb: chain %0d repeats scan_in[%0d] at delay %0d inverted %0d", chain, source, delay, inverted);
            end
          end
        end
      end
    end
    $display("scan_shift_tb: %0d of %0d chains repeat their scan input", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
