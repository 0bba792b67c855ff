#!/usr/bin/env bash
# the reset_core and reset_apb runs of bicm_tb with reset_watch bound into every partition
# usage: tb/unit/part/reset_watch.sh [partition files ...] [+plusargs ...]
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/part/reset_watch
mkdir -p "$out"

part=()
plusargs=()
for arg in "$@"; do
  case "$arg" in
    +*) plusargs+=("$arg") ;;
    *) part+=("$arg") ;;
  esac
done
if [ ${#part[@]} -eq 0 ]; then
  part=(rtl/part/*.sv)
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
  --timescale 1ns/1ps --top-module bicm_tb --Mdir "$out/obj" -o bicm_tb \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v rtl/lib/*.sv "${part[@]}" rtl/top/*.sv \
  tb/bicm_tb.sv tb/unit/part/reset_watch.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# every partition must have been checked in reset, or the watch saw nothing
status=0
for run in reset_core reset_apb; do
  "$out/obj/bicm_tb" +test=$run +period_ns=0.888889 ${plusargs[@]+"${plusargs[@]}"} > "$out/$run.log" 2>&1 || true
  grep -E '^ERROR' "$out/$run.log" | head -10 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$run.log" | tail -1 || true)
  watches=$(grep -c '^RESET_WATCH' "$out/$run.log" || true)
  unchecked=$(grep -c '^RESET_WATCH checked 0 ' "$out/$run.log" || true)
  violations=$(awk '/^RESET_WATCH/ { sum += $5 } END { print sum + 0 }' "$out/$run.log")
  checked=$(awk '/^RESET_WATCH/ { sum += $3 } END { print sum + 0 }' "$out/$run.log")
  if [ "$verdict" = "BENCH PASS" ] && [ "$watches" = 6 ] && [ "$unchecked" = 0 ] && [ "$violations" = 0 ]; then
    echo "PASS $run: $checked partition cycles in reset checked"
  else
    echo "FAIL $run: ${verdict:-no verdict}, $watches watches, $unchecked unchecked, $violations violations in $checked cycles"
    status=1
  fi
done
exit $status
