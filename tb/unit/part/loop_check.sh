#!/usr/bin/env bash
# runs of the six-partition testbench with loop_check bound into every partition; each run must
# pass, report no loop error and reach the events named for it
# usage: tb/unit/part/loop_check.sh [name:events:generator options ...]
# PART_RTL names another copy of rtl/part, OUT another build folder
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${OUT:-build/part/loop_check}
part_rtl=${PART_RTL:-rtl/part}
mkdir -p "$out"

sources=(rtl/lib/sram_256x128.sv rtl/lib/sram_256x64.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
         "$part_rtl"/*.sv tb/unit/part/tb_part.sv tb/unit/part/loop_check.sv)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTHTRUNC \
  --top-module tb_part --Mdir "$out/obj" -o tb_part "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

common=frames,iterations,sub_layers,loop_exact,fifo_empty,stalled_reads,raw_next,hand_reads
if [ $# -eq 0 ]; then
  set -- "raw_23:$common,raw_next_at_gap,w2_reads,delta_reads,delta_exact,fifo_just_emptied:--size 0 --rate 2 --sigma 7 --limit 8 --seed 5 --offset 2" \
         "early_13:$common,w2_reads,delta_reads,delta_exact:--size 0 --rate 6 --sigma 9 --limit 6 --seed 3" \
         "limit_13:$common,w2_reads,delta_reads,delta_exact:--size 0 --rate 6 --sigma 14 --limit 5 --seed 7" \
         "queued_34:$common,w2_reads,delta_reads,delta_exact,fifo_queued,fifo_just_emptied,held_at_capture:--size 1 --rate 3 --sigma 0.9 --amplitude 4 --limit 3 --seed 21"
fi

status=0
for item in "$@"; do
  name=${item%%:*}
  rest=${item#*:}
  events=${rest%%:*}
  options=${rest#*:}
  python3 tb/unit/part/make_vectors.py $options "$out/vec/$name" > "$out/$name.model"
  "$out/obj/tb_part" +vec="$out/vec/$name" > "$out/$name.log" 2>&1 || true
  bench=FAIL
  if grep -q '^PASS' "$out/$name.log"; then
    bench=PASS
  fi
  # the six partitions run in lockstep, so their counts must agree
  lines=$(grep -c '^LOOP_CHECK ' "$out/$name.log" || true)
  counts=$(grep '^LOOP_CHECK ' "$out/$name.log" | cut -d' ' -f3- | sort -u || true)
  missing=()
  for event in errors ${events//,/ }; do
    value=$(echo "$counts" | head -1 | awk -v name="$event" '{ for (i = 1; i < NF; i += 2) if ($i == name) print $(i + 1) }')
    if [ -z "$value" ]; then
      missing+=("$event")
    elif [ "$event" = errors ]; then
      [ "$value" = 0 ] || missing+=("errors=$value")
    elif [ "$value" = 0 ]; then
      missing+=("$event")
    fi
  done
  if [ "$bench" = PASS ] && [ "$lines" = 6 ] && [ "$(echo "$counts" | wc -l)" = 1 ] && [ ${#missing[@]} -eq 0 ]; then
    echo "PASS $name: $(cat "$out/$name.model")"
    echo "  $counts"
    echo "  loop 12 to 20+: $(grep -m1 "^LOOP_HISTOGRAM" "$out/$name.log" | cut -d" " -f3-)"
    echo "  first edges written directly, by FIFO state at capture: $(grep -m1 "^LOOP_BY_FIFO" "$out/$name.log" | cut -d" " -f3-)"
  else
    echo "FAIL $name: bench $bench, $lines watches, $(grep -c 'LOOP_CHECK_ERROR' "$out/$name.log" || true) loop errors shown, not met: ${missing[*]:-}"
    grep -m 3 'LOOP_CHECK_ERROR' "$out/$name.log" || true
    grep -m 3 '^FAIL\|Fatal' "$out/$name.log" || tail -3 "$out/$name.log"
    status=1
  fi
done
exit $status
