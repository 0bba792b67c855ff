#!/usr/bin/env bash
# the handoff run of bicm_tb with hd_watch bound into bicm_top
# usage: tb/unit/part/handoff.sh [plusargs ...]
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/part/handoff
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
  --timescale 1ns/1ps --top-module bicm_tb --Mdir "$out/obj" -o bicm_tb \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv \
  tb/bicm_tb.sv tb/unit/part/hd_watch.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/bicm_tb" +test=handoff +period_ns=0.888889 "$@" > "$out/handoff.log" 2>&1 || true
grep -E '^(ERROR|hd_watch|HD_WATCH)' "$out/handoff.log" | head -30

# the run must pass, and some hand-off must have waited for the grant for longer than the
# BCH decoder's syndrome pass of a 64800-bit frame, or the case does not build the hazard
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/handoff.log" | tail -1 || true)
summary=$(grep '^HD_WATCH' "$out/handoff.log" || true)
echo "${verdict:-BENCH no verdict}"
read -r _ _ handoffs _ waits _ longest _ violations <<< "${summary:-HD_WATCH handoffs 0 waits 0 longest 0 violations -1}"
if [ "$verdict" = "BENCH PASS" ] && [ "$violations" = 0 ] && [ "$waits" -ge 1 ] && [ "$longest" -gt 5400 ]; then
  echo "PASS handoff: $handoffs hand-offs, $waits waited for the grant, the longest $longest cycles"
else
  echo "FAIL handoff: $handoffs hand-offs, $waits waited for the grant, the longest $longest cycles, $violations violations"
  exit 1
fi
