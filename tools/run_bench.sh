#!/usr/bin/env bash
# Simulator commands of the testbench runner

set -euo pipefail
action=$1
simulator=$2
top=$3
folder=$4
shift 4

case "$action:$simulator" in
  build:verilator)
    # Start clean, since an interrupted build leaves precompiled headers that
    # the next one rejects.
    rm -rf "$folder/obj"
    verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module "$top" -Mdir "$folder/obj" -f "$folder/files.f"
    ;;
  run:verilator)
    exec "$folder/obj/V$top" +verilator+quiet "$@"
    ;;
  build:poppy)
    poppy sim -f "$folder/files.f" --top "$top" --timescale 1ns/1ps --lint-only
    ;;
  run:poppy)
    seed=$(printf '%s\n' "$@" | sed -n 's/^+seed=//p' | head -n 1)
    exec poppy sim -f "$folder/files.f" --top "$top" --timescale 1ns/1ps \
      --seed "${seed:-1}" --cache "$folder/cache" "$@"
    ;;
  *)
    echo "usage: tools/run_bench.sh build|run verilator|poppy TOP FOLDER [PLUSARGS...]" >&2
    exit 2
    ;;
esac
