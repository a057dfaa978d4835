#!/usr/bin/env bash
# SRAM scales and path report on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${SRAM_TEST_WORK:-build/checks/sram_bad}
openroad=${OPENROAD:-openroad}
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# Expect a failure with a given message: $1 case, $2 message, then the command
expect_fail() {
  local name=$1 message=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1; then
    echo "bad input $name: FAIL, the command passed (see $work/$name.log)"
    missed=$((missed + 1))
  elif grep -q -- "$message" "$work/$name.log"; then
    echo "bad input $name: caught, $(grep -m1 -- "$message" "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, no '$message' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# Link the kit's libraries into a folder: $1 folder
linked_kit() {
  mkdir -p "$1"
  for path in "$kit"/*; do
    ln -s "$path" "$1/$(basename "$path")"
  done
}

# The same, with one file damaged by a sed script: $1 folder, $2 file, $3
# sed script
damaged_kit() {
  local folder=$1 file=$2 script=$3
  linked_kit "$folder"
  rm "$folder/$file"
  case $file in
    *.gz) zcat "$kit/$file" | sed -e "$script" | gzip > "$folder/$file" ;;
    *) sed -e "$script" "$kit/$file" > "$folder/$file" ;;
  esac
}

# The constraints must hold the scales that the kit gives now
echo "bad inputs: the scales in constraints/common.sdc against the kit"
if ! python3 scripts/sram_derates.py --sdc > "$work/scales.txt" 2> "$work/scales.log"; then
  cat "$work/scales.txt" "$work/scales.log"
  echo "bad inputs: FAIL, scripts/sram_derates.py fails on the kit"
  exit 1
fi
sed -n '/^set sram_scales {$/,/^}$/p' constraints/common.sdc | sed '1d;$d' > "$work/constraints.txt"
if ! [ -s "$work/constraints.txt" ] || ! diff "$work/scales.txt" "$work/constraints.txt"; then
  echo "bad inputs: FAIL, constraints/common.sdc does not hold the scales that scripts/sram_derates.py --sdc prints"
  exit 1
fi
cat "$work/scales.txt"

# The generator on a missing folder, a missing cell and a missing arc
echo "bad inputs: the scale generator"
expect_fail no_folder "FAIL no library folder" python3 scripts/sram_derates.py --lib-dir "$work/none"
damaged_kit "$work/no_cell" asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib 's/cell (DFFHQNx1_ASAP7_75t_L)/cell (DFFHQNx1_gone)/'
expect_fail no_cell "has no cell DFFHQNx1_ASAP7_75t_L" python3 scripts/sram_derates.py --lib-dir "$work/no_cell"
damaged_kit "$work/no_arc" asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz 's/related_pin : "A";/related_pin : "C";/'
expect_fail no_arc "NAND2xp5_ASAP7_75t_L has 0 combinational arcs from A" python3 scripts/sram_derates.py --lib-dir "$work/no_arc"
linked_kit "$work/no_library"
rm "$work/no_library/fakeram_256x64.lib"
expect_fail no_library "no SRAM library" python3 scripts/sram_derates.py --lib-dir "$work/no_library"

# The path report on a master that no library holds
echo "bad inputs: the path report"
expect_fail no_master "FAIL no library holds the master fakeram_512x32" env REPORT_CORNER=SS REPORT_CHECK=setup \
  REPORT_MASTERS="fakeram_256x64 fakeram_512x32" REPORT_TABLE="$work/no_master.tsv" REPORT_LIBS="$SRAM_TEST_LIBS" \
  "$openroad" -no_splash -no_init -exit scripts/report_sram_paths.tcl
expect_fail no_check "REPORT_CHECK is 'late'" env REPORT_CORNER=SS REPORT_CHECK=late \
  REPORT_MASTERS=fakeram_256x64 REPORT_TABLE="$work/no_check.tsv" REPORT_LIBS="$SRAM_TEST_LIBS" \
  "$openroad" -no_splash -no_init -exit scripts/report_sram_paths.tcl

# The path report on a small block with one fakeram_256x64 whose write
# data are tied low, after a copy with one write data bit driven by a
# register has passed. Its netlist, constraints and a parasitics file of
# one net are written here, and its DEF by the timer.
cat > "$work/toy.v" <<'TOY'
module sram_toy (clk, in_a, out_b);
  input clk;
  input in_a;
  output out_b;
  wire select;
  wire [63:0] read_data;

  DFFHQNx1_ASAP7_75t_L address_reg (.CLK(clk), .D(in_a), .QN(select));
  DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk), .D(read_data[0]), .QN(out_b));
  fakeram_256x64 u_macro (.clk(clk), .addr_in({7'b0, select}), .ce_in(select), .we_in(select), .wd_in(64'b0),
    .rd_out(read_data));
endmodule
TOY
cat > "$work/toy.sdc" <<'TOY'
# SRAM path test block
create_clock -name clk -period 841.7 [get_ports clk]
set_input_delay 100 -clock clk [get_ports in_a]
set_output_delay 100 -clock clk [get_ports out_b]
TOY
cat > "$work/toy.spef" <<'TOY'
*SPEF "IEEE 1481-1998"
*DESIGN "sram_toy"
*DATE "none"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET select 0.1
*CONN
*I address_reg:QN O
*I u_macro:ce_in I
*CAP
1 address_reg:QN 0.1
*END
TOY
lefs="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"
lefs="$lefs $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
sed 's/\.wd_in(64.b0)/.wd_in({63'"'"'b0, select})/' "$work/toy.v" > "$work/toy_driven.v"
for netlist in "$work/toy.v" "$work/toy_driven.v"; do
  name=$(basename "$netlist" .v)
  {
    for lef in $lefs; do echo "read_lef $lef"; done
    for lib in $SRAM_TEST_LIBS; do echo "read_liberty $lib"; done
    echo "read_verilog $netlist"
    echo "link_design sram_toy"
    echo "initialize_floorplan -die_area {0 0 120 120} -core_area {2.16 2.16 117 117} -site asap7sc7p5t"
    echo "write_def $work/$name.def"
  } > "$work/$name.def.tcl"
  if ! "$openroad" -no_splash -no_init -exit "$work/$name.def.tcl" > "$work/$name.def.log" 2>&1 || ! [ -s "$work/$name.def" ]; then
    echo "bad inputs: FAIL, no DEF of $netlist (see $work/$name.def.log)"
    exit 1
  fi
done
toy_report() {
  env REPORT_CORNER=SS REPORT_CHECK=setup REPORT_MASTERS=fakeram_256x64 REPORT_TABLE="$work/$1.tsv" \
    REPORT_LIBS="$SRAM_TEST_LIBS" REPORT_LEFS="$lefs" REPORT_DEF="$work/$1.def" REPORT_SDC="$work/toy.sdc" \
    REPORT_SPEF="$work/toy.spef" "$openroad" -no_splash -no_init -exit scripts/report_sram_paths.tcl
}
if ! toy_report toy_driven > "$work/toy_driven.log" 2>&1 || [ "$(grep -c "^fakeram_256x64" "$work/toy_driven.log")" != 4 ]; then
  echo "bad inputs: FAIL, the report does not give four classes on the driven block (see $work/toy_driven.log)"
  exit 1
fi
grep "^fakeram_256x64" "$work/toy_driven.log"
expect_fail no_path "FAIL write_data of fakeram_256x64: no setup path" toy_report toy

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
