#!/usr/bin/env bash
# runs of bicm_tb with loop_watch bound into every partition; each run must pass and reach the
# loop events named for it
# usage: tb/unit/part/loop_watch.sh [run:event,event ...]
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/part/loop_watch
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
  --timescale 1ns/1ps --top-module bicm_tb --Mdir "$out/obj" -o bicm_tb \
  tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv \
  tb/bicm_tb.sv tb/unit/part/loop_watch.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

if [ $# -eq 0 ]; then
  set -- "short:edge_stalls,masked_edges,delta_waits,delta_passes,handoff_reads,direct_starts,queued_starts" \
         "bch:edge_stalls,masked_edges,delta_waits,delta_passes,handoff_reads,direct_starts,queued_starts" \
         "w2:edge_stalls,masked_edges,delta_waits,delta_passes,handoff_reads,direct_starts,queued_starts,direct_held" \
         "handoff:edge_stalls,masked_edges,delta_waits,delta_passes,handoff_reads,direct_starts,queued_starts,direct_held"
fi

# the six partitions run in lockstep, so their counts must agree
status=0
for item in "$@"; do
  run=${item%%:*}
  events=${item#*:}
  "$out/obj/bicm_tb" +test="$run" +period_ns=0.888889 > "$out/$run.log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$run.log" | tail -1 || true)
  counts=$(grep '^LOOP_WATCH' "$out/$run.log" | cut -d' ' -f3- | sort -u)
  watches=$(grep -c '^LOOP_WATCH' "$out/$run.log" || true)
  missing=()
  for event in ${events//,/ }; do
    value=$(echo "$counts" | head -1 | awk -v name="$event" '{ for (i = 1; i < NF; i += 2) if ($i == name) print $(i + 1) }')
    if [ -z "$value" ] || [ "$value" = 0 ]; then
      missing+=("$event")
    fi
  done
  if [ "$verdict" = "BENCH PASS" ] && [ "$watches" = 6 ] && [ "$(echo "$counts" | wc -l)" = 1 ] \
     && [ ${#missing[@]} -eq 0 ]; then
    echo "PASS $run: $counts"
  else
    echo "FAIL $run: ${verdict:-no verdict}, $watches watches, counts ${counts:-none}, not reached: ${missing[*]:-}"
    status=1
  fi
done
exit $status
