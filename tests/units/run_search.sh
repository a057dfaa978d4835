#!/bin/bash
# Build the search testbench once, then run and check each case against the model
set -e -o pipefail
out=build/units/search
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
echo "search: building"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module search_tb -Mdir "$out/obj" \
  rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_booth_multiplier.sv rtl/sre_pixel_filter.sv \
  rtl/sre_interpolator.sv rtl/sre_match_lane.sv rtl/sre_match_merge.sv rtl/sre_weight_divider.sv \
  rtl/sre_ram_256x64.sv rtl/sre_match_array.sv views/fakeram_256x64.v \
  tests/units/icg_lvt.v -v "$kit" tests/units/search_tb.sv >"$out/build.log"
failed=0
for run in "texture" "top_edge +gaps=1" "extreme" "flat +gaps=1" "bottom_edge"; do
  name=${run%% *}
  options=${run#"$name"}
  python3 tests/units/search_cases.py make "$name" "$out/$name"
  "$out/obj/Vsearch_tb" +folder="$out/$name" $options | grep -v "^- " || { echo "$name: 0 passed, 1 failed"; failed=1; }
  python3 tests/units/search_cases.py check "$name" "$out/$name" || failed=1
done
exit $failed
