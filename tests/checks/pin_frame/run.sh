#!/usr/bin/env bash
# Pin frame on bad inputs

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"
work=${PIN_FRAME_TEST_WORK:-build/checks/pin_frame}
good=tests/cases/pin_frame/small.def
rm -rf "$work"
mkdir -p "$work"

frame() {
  python3 scripts/write_pin_frame.py --release test --run "the test case" "$@"
}

# Make the frame of the good DEF and hold the DEF to it
echo "bad inputs: the frame of $good"
if ! frame --def "$good" --out "$work/frame.def" || ! frame --def "$good" --out "$work/frame.def" --check; then
  echo "bad inputs: FAIL, no frame of the good DEF"
  exit 1
fi
if ! grep -q "^COMPONENTS 2 ;" "$work/frame.def" || grep -q "inner3" "$work/frame.def"; then
  echo "bad inputs: FAIL, the frame must hold the two cells on the ports and no other"
  exit 1
fi

# Each bad copy must fail with its message
caught=0
missed=0
judge() {
  local name=$1 expected=$2
  shift 2
  if frame --def "$work/$name.def" --out "$work/frame.def" "$@" > "$work/$name.log" 2>&1; then
    echo "bad input $name: FAIL, the frame script passed"
    missed=$((missed + 1))
  elif grep -q -- "$expected" "$work/$name.log"; then
    echo "bad input $name: PASS, $(grep -m1 FAIL "$work/$name.log")"
    caught=$((caught + 1))
  else
    echo "bad input $name: FAIL, no '$expected' (see $work/$name.log)"
    missed=$((missed + 1))
  fi
}

sed 's/PLACED ( 9000 60 )/PLACED ( 9200 60 )/' "$good" > "$work/pin_moved.def"
judge pin_moved "differs from the frame" --check
sed '/^PINS/,/^END PINS/d' "$good" > "$work/no_pins.def"
judge no_pins "lacks rows or a whole PINS section"
sed '/- out_y ( PIN/d' "$good" > "$work/port_net_missing.def"
judge port_net_missing "port nets are not in the NETS section"
sed '/^    - input1 /d' "$good" > "$work/port_cell_missing.def"
judge port_cell_missing "not in the COMPONENTS section"

echo "bad inputs: $caught caught, $missed missed"
[ $missed -eq 0 ]
