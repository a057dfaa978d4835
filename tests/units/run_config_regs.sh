#!/bin/bash
# Build and run the configuration register testbench from the repository root
set -e -o pipefail
out=build/units/config_regs
copy=""
while [ $# -gt 0 ]; do
  case $1 in
    --build) out=$2; shift 2 ;;
    --rtl-copy) copy=$2; shift 2 ;;
    *) echo "usage: tests/units/run_config_regs.sh [--build DIR] [--rtl-copy DIR]" >&2; exit 2 ;;
  esac
done
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$kit" ] || { echo "config_regs: no kit cell models at $kit"; exit 1; }

# Take each RTL file from the copy folder where it holds one
sources=()
for name in rtl/sre_pkg.sv rtl/sre_clock_gate.sv rtl/sre_metal_bit.sv rtl/sre_config_regs.sv; do
  if [ -n "$copy" ] && [ -f "$copy/$(basename "$name")" ]; then
    echo "config_regs: $name taken from $copy"
    name=$copy/$(basename "$name")
  fi
  sources+=("$name")
done

echo "config_regs: building"
rm -rf "$out/obj"
mkdir -p "$out"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module config_regs_tb -Mdir "$out/obj" "${sources[@]}" tests/units/icg_lvt.v tests/units/tie_lvt.v \
  -v "$kit" tests/units/config_regs_tb.sv >"$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
"$out/obj/Vconfig_regs_tb" | grep -v "^- "
