#!/usr/bin/env bash
# make drc-full on a GDS with one M2 spacing fault must fail and name M2.S.1
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/tests/drc
rm -rf "$out"
mkdir -p "$out"

"$PYTHON_EXE" tests/drc/bad_gds.py "$out/bad.gds" || { echo "drc test: the bad GDS was not written"; exit 1; }
if make --no-print-directory drc-full DRC_GDS="$out/bad.gds" DRC_OUT="$out" > "$out/make.log" 2>&1; then
  cat "$out/make.log"
  echo "drc test: drc-full passed a GDS with an M2 spacing fault"
  exit 1
fi
if ! grep -q "M2.S.1" "$out/6_drc_full.lyrdb"; then
  cat "$out/make.log"
  echo "drc test: drc-full failed, but not on M2.S.1"
  exit 1
fi
grep "drc-full:" "$out/make.log"
echo "drc test: drc-full fails on the M2 spacing fault, as it must"
