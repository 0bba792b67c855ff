#!/usr/bin/env bash
# the test command of the README; every step runs, and the script fails if any step failed
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step() {
  local name=$1
  shift
  echo "== $name"
  "$@"
  record "$name" $?
}

# the flow runs on 8 threads beside the simulations, which take the rest
echo "== flow (in the background, log in build/ci/flow.log)"
make ci-flow > build/ci/flow.log 2>&1 &
flow_pid=$!

step model python3 tests/model/run.py
step xcheck bash tests/xcheck/run.sh
step b0 python3 tests/b0/run.py
step handoff-check python3 tests/handoff/run.py
step drc-fault bash tests/drc/run.sh
step scan-cases bash tests/scan/cases.sh
# goals are judged in the whole run: the lock's die area goal needs the
# layout, which CI does not build, and a partial run errs on it; the frame
# figures are held by the bench to the cycle model within 1%, and the
# model check holds the model's frames under 110,000
step signoff-bicm_top signoff run signoff/bicm_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-bicm_top
step signoff-ldpc_part signoff run signoff/ldpc_part.toml --only lock,design,bench,mutants -j 6 --out build/signoff/ci-ldpc_part

# B0 benches on the patched sources. The partition's bench runs are the
# top's, and its own flag bench runs only under coverage, so the partition
# takes coverage in place of bench.
step b0-rtl make --no-print-directory b0-rtl
step signoff-bicm_top-b0 signoff run signoff/bicm_top-b0.toml --only lock,design,bench -j 6 --out build/signoff/ci-bicm_top-b0
step signoff-ldpc_part-b0 signoff run signoff/ldpc_part-b0.toml --only lock,design,coverage -j 6 --out build/signoff/ci-ldpc_part-b0

wait "$flow_pid"
flow_status=$?
tail -20 build/ci/flow.log
record flow "$flow_status"

step b0-instances bash tests/b0/final_faults.sh build/flow/ldpc_part/4_global_place.odb

step early-ldpc_part signoff run signoff/ldpc_part.toml --early build/flow/ldpc_part/4_global_place.odb -j 8 --out build/signoff/early-ldpc_part
step early-bicm_top signoff run signoff/bicm_top.toml --early build/flow/bicm_top/1_synth.v -j 8 --out build/signoff/early-bicm_top

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
