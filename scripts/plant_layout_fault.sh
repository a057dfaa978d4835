#!/usr/bin/env bash
# Plant a layout fault for sign-off's faults check

set -eu
cd "$(dirname "$0")/.."
kind=${1:?name a damage of tests/checks/damage.tcl, such as slot_move}
copy=${2:-}
def=${3:-build/flow/results/asap7/jaluit_sre/base/6_final.def}

# The fault is written into the routed DEF in place, so refuse unless told
# that this is a copy of the build
if [ "$copy" != --copy ]; then
  echo "plant_layout_fault: FAIL this damages $def in place; give --copy, and only in a copy of the build"
  exit 1
fi
test -s "$def" || { echo "plant_layout_fault: FAIL no $def"; exit 1; }

# Damage the DEF with the checks' own bad-layout script
lefs="$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
for flavour in L R SL; do
  lefs="$lefs $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef"
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_128x64; do
  lefs="$lefs $FLOW_HOME/platforms/asap7/lef/$macro.lef"
done
echo "plant_layout_fault: $kind in $def"
CHECK_LEFS=$lefs DAMAGE_KIND=$kind DAMAGE_IN=$def DAMAGE_OUT=$def.damaged \
  openroad -no_splash -no_init -exit tests/checks/damage.tcl 2>&1 | grep -v '^\[INFO ODB'
test -s "$def.damaged" || { echo "plant_layout_fault: FAIL the damage wrote no DEF"; exit 1; }
mv "$def.damaged" "$def"
echo "plant_layout_fault: $def now holds the fault $kind"
