#!/bin/sh
# Build the refiner testbench once, then run each case against the model
set -e
out=build/units/refiner
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
echo "refiner: building"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module refiner_tb -Mdir "$out/obj" \
  rtl/sre_pkg.sv rtl/sre_refiner.sv rtl/sre_regfile_128x64.sv rtl/sre_pixel_filter.sv \
  rtl/sre_residual_filter.sv rtl/sre_booth_multiplier.sv rtl/sre_clock_gate.sv \
  views/fakeregfile_128x64.v tests/units/icg_lvt.v -v "$kit" tests/units/refiner_tb.sv >"$out/build.log"
failed=0
for run in "reset 1 100" "one 2 100" "two 3 60" "extreme 4 100" "random 5 40" "random 6 100" "random 7 70"; do
  set -- $run
  python3 tests/units/refiner_cases.py "$1" "$out/$1_$2.hex" "$2"
  if ! "$out/obj/Vrefiner_tb" +case="$out/$1_$2.hex" +ready="$3" >"$out/$1_$2.log" 2>&1; then
    failed=1
  fi
  grep -v "^- " "$out/$1_$2.log"
done
exit $failed
