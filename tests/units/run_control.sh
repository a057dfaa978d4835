#!/bin/bash
# Build the control testbench once, then write, run and check each case
set -e -o pipefail
out=build/units/control
mkdir -p "$out"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
echo "control: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module control_tb -Mdir "$out/obj" \
  rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_reset_sync.sv rtl/sre_skid_buffer.sv \
  rtl/sre_packet_decoder.sv rtl/sre_metal_bit.sv rtl/sre_config_regs.sv rtl/sre_stripe_control.sv \
  rtl/sre_line_buffer.sv rtl/sre_ram_256x128.sv rtl/sre_output_formatter.sv \
  views/fakeram_256x128.v tests/units/icg_lvt.v tests/units/tie_lvt.v -v "$kit" \
  tests/units/control_datapath.sv tests/units/control_tb.sv >"$out/build.log" 2>&1
failed=0
for run in "workload" "paced +paced" "config +valid_gaps +ready_gaps" "malformed +ready_gaps +long_stalls" "reset +ready_gaps" "responses +hold_output=200 +expect_held=8"; do
  name=${run%% *}
  options=${run#"$name"}
  python3 tests/units/control_cases.py make "$name" "$out/$name.in"
  "$out/obj/Vcontrol_tb" +cases="$out/$name.in" +dump="$out/$name.dump" $options | grep -v "^- " || { echo "$name: 0 passed, 1 failed"; failed=1; }
  python3 tests/units/control_cases.py check "$name" "$out/$name.in" "$out/$name.dump" || failed=1
done
exit $failed
