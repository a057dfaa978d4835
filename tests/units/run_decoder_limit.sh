#!/bin/bash
# Build and run the packet decoder line limit testbench from the repository root
set -e -o pipefail
out=build/units/decoder_limit
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module decoder_limit_tb -Mdir "$out" \
  rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_packet_decoder.sv tests/units/icg_lvt.v -v "$kit" \
  tests/units/decoder_limit_tb.sv >"$out/build.log" 2>&1
"$out/Vdecoder_limit_tb" | grep -v "^- "
