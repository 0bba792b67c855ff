#!/bin/bash
# Unit bench of bicm_regbank: ./run.sh, results under $BUILD (default build/bch/unit_regs).
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/bch/unit_regs}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_bicm_regbank \
  -Mdir "$build/obj" -o tb "$root/tb/unit/regs/tb_bicm_regbank.sv" "$root/rtl/top/bicm_regbank.sv" \
  "$root"/rtl/top/apb_*.sv "$root"/rtl/top/reg_*.sv "$root/rtl/lib/sync_2ff.sv" "$root/rtl/lib/reset_sync.sv" \
  > "$build/build.log"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module tb_core_reset \
  -Mdir "$build/obj_core_reset" -o tb "$root/tb/unit/regs/tb_core_reset.sv" "$root/rtl/top/bicm_regbank.sv" \
  "$root"/rtl/top/apb_*.sv "$root"/rtl/top/reg_*.sv "$root/rtl/lib/sync_2ff.sv" "$root/rtl/lib/reset_sync.sv" \
  > "$build/build_core_reset.log"

status=0
"$build/obj/tb" > "$build/run.log" || status=1
grep -E "refused|passed, " "$build/run.log" || true

# pclk at its 10 ns, with its edges on each eighth of a clk cycle
for offset in 0 111.111; do
  "$build/obj_core_reset/tb" +pclk_ps=10000 +pclk_offset_ps=$offset > "$build/core_reset_$offset.log" || status=1
  grep -E "^pclk|accesses|served|passed, " "$build/core_reset_$offset.log" || true
done
exit $status
