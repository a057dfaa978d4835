#!/usr/bin/env bash
# Simulator commands of the project's own checks

set -euo pipefail

usage() {
  cat <<'EOF'
usage: tools/simulate.sh --files FILES.f --top TOP --folder DIR [--random-start MODULE:SEED] [PLUSARGS...]

Compiles and runs TOP in four states from the sources listed in FILES.f,
without cell delays or timing checks. Every register starts unknown, unless
--random-start gives the instances of MODULE a random two-state start drawn
from SEED. DIR keeps the simulator's own build files. The exit status is
not 0 when the run fails, an assertion fails or $error is called.
EOF
}

files=""
top=""
folder=""
random_start=""
while [ $# -gt 0 ]; do
  case $1 in
    --files) files=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --folder) folder=$2; shift 2 ;;
    --random-start) random_start=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    +*) break ;;
    *) usage >&2; exit 2 ;;
  esac
done
if [ -z "$files" ] || [ -z "$top" ] || [ -z "$folder" ]; then
  usage >&2
  exit 2
fi
mkdir -p "$folder"

start=()
if [ -n "$random_start" ]; then
  start=(--two-state="random:${random_start#*:}" --two-state-module "${random_start%%:*}")
fi

exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4 --seed 1 --cache "$folder/cache" "${start[@]}" "$@"
