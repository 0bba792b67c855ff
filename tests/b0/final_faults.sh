#!/usr/bin/env bash
# eco/b0/check_instances.py, as make b0-final runs it, on a database against
# itself and against copies with one instance fault each; any database of
# the partition serves, by default the globally placed one that ci-flow builds
set -uo pipefail
cd "$(dirname "$0")/../.."
database=${1:-build/flow/ldpc_part/4_global_place.odb}
work=build/b0_faults
mkdir -p "$work"
failures=0

check() {
  local name=$1 expected=$2 a0=$3 b0=$4
  openroad -no_init -exit -python eco/b0/check_instances.py "$a0" "$b0" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq "$expected" ]; then
    echo "ok $name (exit $status): $(grep -E 'instances (added|removed|changed)[^:]*: [1-9]|cannot run|PASS' "$work/$name.log" | head -1)"
  else
    echo "FAIL $name: exit $status, expected $expected"
    tail -5 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

if [ ! -s "$database" ]; then
  echo "FAIL: $database is missing"
  exit 1
fi

check unchanged 0 "$database" "$database"
for fault in moved added removed master orientation; do
  if ! openroad -no_init -exit -python tests/b0/instance_fault.py "$database" "$fault" "$work/$fault.odb" \
      > "$work/$fault.plant.log" 2>&1; then
    echo "FAIL $fault: the fault was not planted"
    tail -5 "$work/$fault.plant.log"
    failures=$((failures + 1))
    continue
  fi
  check "$fault" 1 "$database" "$work/$fault.odb"
done
check missing 2 "$database" "$work/absent.odb"

echo "final_faults: $failures failed"
[ "$failures" -eq 0 ]
