#!/bin/sh
# Build and run the Booth multiplier testbench from the repository root
set -e; out=build/units/booth_multiplier; mkdir -p "$out"; verilator --binary --timing -j 4 --top-module booth_multiplier_tb -Mdir "$out" rtl/sre_booth_multiplier.sv tests/units/booth_multiplier_tb.sv >/dev/null; "$out/Vbooth_multiplier_tb"
