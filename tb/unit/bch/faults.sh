#!/bin/bash
# Runs the BCH bench on copies of the RTL with one fault each; every fault must fail it.
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/bch/faults_bch}
mkdir -p "$build"
python3 "$root/tb/unit/bch/gen.py" --set short --seed 7 --out "$build/short.txt" > /dev/null

faults=(
  "no_flip|bch_decoder.sv|s/(correctable ? flip : 8'h00)/8'h00/"
  "no_padding|bch_decoder.sv|s/8'hFF << pad_bits/8'hFF/"
  "no_rewind|bch_decoder.sv|s/      issue_group <= accept_group;/      issue_group <= issue_group;/"
  "gathered_kept|bch_decoder.sv|s/merged <= gathered \&\& !flush;/merged <= gathered;/"
  "merged_kept|bch_decoder.sv|s/selected <= merged \&\& !flush;/selected <= merged;/"
  "merge_skipped|bch_decoder.sv|s/selected <= merged \&\& !flush;/selected <= gathered \&\& !flush;/"
  "drained_early|bch_decoder.sv|s/ \&\& !merged \&\& !selected;/;/"
  "east_without_part3|bch_decoder.sv|s/p = WEST_PARTS; p < 6/p = WEST_PARTS + 1; p < 6/"
  "east_dropped|bch_decoder.sv|s/merge_west\[q\] | merge_east\[q\]/merge_west[q]/"
  "slice_short|bch_decoder.sv|s/i < 60 \* p + 60;/i < 60 * p + 59;/"
  "select_early|bch_decoder.sv|s/<= live_byte\[HD_LATENCY-3\];/<= live_byte[HD_LATENCY-4];/"
  "select_rounded_up|bch_decoder.sv|s/6'(60 \* p \/ 8 + j)/6'((60 * p + 7) \/ 8 + j)/"
  "no_lengthen|bch_solver.sv|s/lengthen <= delta_next != '0 \&\& length <= {1'b0, round};/lengthen <= delta_next != '0 \&\& length < {1'b0, round};/"
  "one_lane_root|bch_chien.sv|s/root\[j\] <= step \&\& (lane_sum\[j\] == '0);/root[j] <= step \&\& (lane_sum[0] == '0);/"
  "wrong_minimal_poly|bch_syndrome.sv|s/17'h10173/17'h10171/"
  "failure_ignored|bch_decoder.sv|s/      correctable <= !solver_failed;/      correctable <= 1'b1;/"
)

escaped=0
for fault in "${faults[@]}"; do
  IFS='|' read -r name file expression <<< "$fault"
  dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/top/bch_*.sv "$dir/rtl/"
  sed -i "$expression" "$dir/rtl/$file"
  if cmp -s "$root/rtl/top/$file" "$dir/rtl/$file"; then
    echo "$name: fault not applied"
    escaped=$((escaped + 1))
    continue
  fi
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_bch_decoder \
    -Mdir "$dir/obj" -o tb "$root/tb/unit/bch/tb_bch_decoder.sv" "$dir"/rtl/*.sv > "$dir/build.log"
  if "$dir/obj/tb" +vectors="$build/short.txt" +ready=40 > "$dir/run.log" 2>&1; then
    echo "$name: not detected"
    escaped=$((escaped + 1))
  else
    echo "$name: detected, $(grep -m1 -E '^error|Fatal' "$dir/run.log" || true)"
  fi
done
echo "$((${#faults[@]} - escaped)) passed, $escaped failed"
[ "$escaped" -eq 0 ]
