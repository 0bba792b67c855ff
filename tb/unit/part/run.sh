#!/usr/bin/env bash
# builds the six-partition testbench and runs it on vector sets made from the model
# usage: tb/unit/part/run.sh [name:generator options ...]
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/part/sim
mkdir -p "$out"

sources=(rtl/lib/sram_256x128.sv rtl/lib/sram_256x64.sv tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v
         rtl/part/*.sv tb/unit/part/tb_part.sv)
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-WIDTHTRUNC \
  --top-module tb_part --Mdir "$out/obj" -o tb_part "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

if [ $# -eq 0 ]; then
  set -- "w2_short:--size 0 --rate 6 --sigma 0 --limit 3" \
         "noisy_short:--size 0 --rate 6 --sigma 9 --limit 6 --seed 3" \
         "w2_23:--size 0 --rate 2 --sigma 7 --limit 8 --seed 5 --offset 2" \
         "traffic_13:--size 0 --rate 6 --sigma 10 --limit 6 --seed 4 --half 0 --sender 3 --traffic" \
         "traffic_23:--size 0 --rate 2 --sigma 7 --limit 8 --seed 5 --offset 2 --sender 1 --traffic" \
         "limit_13:--size 0 --rate 6 --sigma 14 --limit 5 --seed 7" \
         "mask_23_p1:--size 0 --rate 2 --sigma 0 --limit 25 --seed 11 --last-parity 1" \
         "mask_23_p0:--size 0 --rate 2 --sigma 0 --limit 25 --seed 11 --last-parity 0" \
         "mask_13_p1:--size 0 --rate 6 --sigma 0 --limit 25 --seed 12 --last-parity 1" \
         "mask_long_p1:--size 1 --rate 2 --sigma 0 --limit 25 --seed 13 --last-parity 1" \
         "mask_long_p0:--size 1 --rate 2 --sigma 0 --limit 25 --seed 13 --last-parity 0"
fi

status=0
for item in "$@"; do
  name=${item%%:*}
  options=${item#*:}
  # --traffic adds load and schedule writes while decoding
  plus=()
  if [[ " $options " == *" --traffic "* ]]; then
    plus=(+traffic)
    options=${options//--traffic/}
  fi
  python3 tb/unit/part/make_vectors.py $options "$out/vec/$name" > "$out/$name.model"
  if "$out/obj/tb_part" +vec="$out/vec/$name" "${plus[@]}" > "$out/$name.log" 2>&1 && grep -q '^PASS' "$out/$name.log"; then
    echo "PASS $name: $(cat "$out/$name.model")"
  else
    echo "FAIL $name: $(cat "$out/$name.model")"
    grep -m 10 FAIL "$out/$name.log" || tail -5 "$out/$name.log"
    status=1
  fi
done
exit $status
