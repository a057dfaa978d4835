#!/bin/sh
# Build and run the pixel filter testbench from the repository root
set -e; out=build/units/pixel_filter; mkdir -p "$out"; verilator --binary --timing -j 4 --top-module pixel_filter_tb -Mdir "$out" rtl/sre_booth_multiplier.sv rtl/sre_pixel_filter.sv tests/units/pixel_filter_tb.sv >"$out/build.log"; "$out/Vpixel_filter_tb" | grep -v "^- "
