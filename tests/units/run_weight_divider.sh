#!/bin/bash
# Build and run the weight divider testbench from the repository root
set -e; out=build/units/weight_divider; mkdir -p "$out"; kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module weight_divider_tb -Mdir "$out" rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_weight_divider.sv tests/units/icg_lvt.v -v "$kit" tests/units/weight_divider_tb.sv >"$out/build.log" 2>&1; "$out/Vweight_divider_tb" | grep -v "^- "
