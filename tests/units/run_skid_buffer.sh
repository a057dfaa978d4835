#!/bin/sh
# Build and run the skid buffer testbench from the repository root
set -e; out=build/units/skid_buffer; mkdir -p "$out"; verilator --binary --timing -j 4 --top-module skid_buffer_tb -Mdir "$out" rtl/sre_skid_buffer.sv tests/units/skid_buffer_tb.sv >/dev/null; "$out/Vskid_buffer_tb"
