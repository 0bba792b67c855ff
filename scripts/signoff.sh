#!/usr/bin/env bash
# sign-off and the own checks of both levels; every step runs, and the
# script fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."
own=build/signoff/own
mkdir -p "$own"
threads=${THREADS:-8}

passed=()
open=()
failed=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed+=("$name")
  else
    failed+=("$name")
  fi
}

# each step's output goes to its own log, of which the tail is shown
step() {
  local name=$1
  shift
  echo "== $name"
  "$@" > "$own/$name.log" 2>&1
  local status=$?
  tail -5 "$own/$name.log"
  record "$name" $status
}

# SIGNOFF OPEN means that every miss is on the pending list, so the run
# counts as done with listed misses rather than as passed
signoff_level() {
  local name=$1
  echo "== signoff-$name"
  signoff run "signoff/$name.toml" -j "$threads" --out "build/signoff/$name" 2>&1 | tee "$own/signoff-$name.log"
  local status=$?
  local verdict
  verdict=$(grep -oE '^SIGNOFF [A-Z]+' "$own/signoff-$name.log" | tail -1)
  case "$status:$verdict" in
    "0:SIGNOFF PASS") passed+=("signoff-$name") ;;
    "0:SIGNOFF OPEN") open+=("signoff-$name") ;;
    *) failed+=("signoff-$name (${verdict:-no verdict}, exit $status)") ;;
  esac
}

summary() {
  echo "== summary"
  for name in "${open[@]}"; do
    echo "ran with listed misses: $name"
  done
  for name in "${failed[@]}"; do
    echo "failed: $name"
  done
  echo "signoff: ${#passed[@]} passed, ${#failed[@]} failed, ${#open[@]} open"
  [ "${#failed[@]}" -eq 0 ]
}

# the env that the Makefile exports to the flow scripts
eco_slack() {
  local level=$1
  LEVEL=$level OUT=build/flow/$level LIB_DIR=build/flow/lib PART_DIR=build/flow/ldpc_part PART_VIEW=6_final \
    THREADS=$threads SDC=constraints/${level}_func.sdc STAGE=6_final \
    openroad -no_init -exit -threads "$threads" flow/eco_slack.tcl
}

# B0 on the databases of make b0-final, the partition first, since the top's
# levels check reads its report
if [ "${1:-}" = "--b0" ]; then
  signoff_level ldpc_part-b0
  signoff_level bicm_top-b0
  # -o: the count reads the B0 database as built, and make never rebuilds it here
  for level in ldpc_part bicm_top; do
    step "b0-count-$level" make --no-print-directory LEVEL="$level" THREADS="$threads" b0-count \
      -o "build/flow-b0/$level/6_final.odb"
    step "base-layers-$level" make --no-print-directory LEVEL="$level" THREADS="$threads" \
      B0_GDS="build/flow-b0/$level/6_final.gds" base-layers
  done
  summary
  exit
fi

# The partition runs first, since the top's levels check reads its report.
# With --own the two runs are skipped and their last reports are used.
if [ "${1:-}" != "--own" ]; then
  signoff_level ldpc_part
  signoff_level bicm_top
fi

step flat-timing python3 scripts/flat_timing.py --out "$own/flat" --strict
step ir-sum python3 scripts/ir_sum.py build/signoff/ldpc_part/report.json build/signoff/bicm_top/report.json

step scan-ldpc_part python3 tests/scan/run.py ldpc_part build/flow/ldpc_part/6_final.v \
  build/flow/ldpc_part/scan_chains.txt --work "$own/scan-ldpc_part"
step scan-bicm_top python3 tests/scan/run.py bicm_top build/flow/bicm_top/6_final.v \
  build/flow/bicm_top/scan_chains.txt --block build/flow/ldpc_part/6_final.v build/flow/ldpc_part/scan_chains.txt \
  --work "$own/scan-bicm_top"
step xcheck bash tests/xcheck/run.sh

for level in ldpc_part bicm_top; do
  step "floorplan-$level" openroad -no_init -exit -threads "$threads" -python scripts/check_floorplan.py \
    "$level" "build/flow/$level/6_final.odb" "build/flow/$level"
  step "spares-$level" python3 scripts/check_spares.py "$level" "build/flow/$level/6_final.def"
  step "eco-slack-$level" eco_slack "$level"
done

summary
