#!/usr/bin/env bash
# usage: tests/scan/cases.sh
# the scan checks on the small tops of tests/cases/scan_ports, each against its expected outcome
set -u
cd "$(dirname "$0")/../.."
work=build/scan/cases
platform=${FLOW_HOME:-}/platforms/asap7
passed=0
failed=0

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$platform" ]; then
  echo "scan cases: no ASAP7 platform (FLOW_HOME)"
  echo "0 passed, 1 failed"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"
if ! python3 tests/cases/scan_ports/make_cases.py "$work"; then
  echo "scan cases: the cases could not be written"
  echo "0 passed, 1 failed"
  exit 1
fi

# expect LABEL STATUS WANTED UNWANTED COMMAND...: passes when the command
# exits with STATUS, its output matches WANTED and does not match UNWANTED
expect() {
  local label=$1 status=$2 wanted=$3 unwanted=$4
  shift 4
  local log=$work/$label.log
  "$@" > "$log" 2>&1
  local result=$?
  if [ "$result" -eq "$status" ] && grep -Eq -- "$wanted" "$log" \
      && { [ -z "$unwanted" ] || ! grep -Eq -- "$unwanted" "$log"; }; then
    echo "ok   $label"
    passed=$((passed + 1))
  else
    echo "FAIL $label (exit $result, see $log)"
    failed=$((failed + 1))
  fi
}

# placed databases for the floorplan check
for case in stitched old_ports long_chain; do
  folder=$work/$case
  echo '{"threads": 8}' > "$folder/settings.floorplan.json"
  echo '{"threads": 8, "signal_layers": "M2-M7"}' > "$folder/settings.global_place.json"
  cat > "$folder/place.tcl" <<EOF
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $folder/netlist.v
link_design bicm_top
initialize_floorplan -site asap7sc7p5t -die_area {0 0 60 60} -core_area {5 5 55 55}

# cells side by side along the rows
set rows [[ord::get_db_block] getRows]
set row 0
set x 0
foreach inst [[ord::get_db_block] getInsts] {
  set box [[lindex \$rows \$row] getBBox]
  set width [[\$inst getMaster] getWidth]
  if {[\$box xMin] + \$x + \$width > [\$box xMax]} {
    incr row
    set x 0
    set box [[lindex \$rows \$row] getBBox]
  }
  \$inst setLocation [expr {[\$box xMin] + \$x}] [\$box yMin]
  \$inst setPlacementStatus PLACED
  set x [expr {\$x + \$width}]
}
write_db $folder/5_place.odb
EOF
  if ! openroad -no_init -exit -threads 1 "$folder/place.tcl" > "$folder/place.log" 2>&1; then
    echo "scan cases: the database of $case could not be written (see $folder/place.log)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# check_scan.py
scan_check() {
  python3 scripts/check_scan.py bicm_top "$work/$1/scan_chains.txt" "$work/$1/netlist.v" --synth "$work/$1/netlist.v"
}
expect scan-stitched 0 "check_scan bicm_top: PASS \(19 chains" "" scan_check stitched
expect scan-old_ports 1 "FAIL: 17 chains, not 19" "" scan_check old_ports
expect scan-long_chain 1 "FAIL: chain 0 holds 1001 flops, over 1000" "" scan_check long_chain
expect scan-broken_link 1 "FAIL: chain 18: SI of chain18_flop1 comes from port scan_in\[113\]" "" scan_check broken_link

# check_floorplan.py; the small tops miss every floorplan rule, so only the
# scan lines are judged
floorplan_check() {
  openroad -no_init -exit -threads 1 -python scripts/check_floorplan.py bicm_top "$work/$1/5_place.odb" "$work/$1"
}
scan_misses="FAIL: ([0-9]+ scan chains|longest .*chain|chains hold)"
expect floorplan-stitched 1 "^scan: 19 chains, 56 of 56 scan flops, 2 to 3 a chain" "$scan_misses" floorplan_check stitched
expect floorplan-old_ports 1 "FAIL: 17 scan chains, not 19" "" floorplan_check old_ports
expect floorplan-long_chain 1 "FAIL: longest chain 1001 is over 1000" "" floorplan_check long_chain

# the shift simulation
shift_run() {
  python3 tests/scan/run.py bicm_top "$work/$1/netlist.v" "$work/$1/scan_chains.txt" --work "$work/$1/sim"
}
expect shift-stitched 0 "^19 passed, 0 failed" "" shift_run stitched
expect shift-broken_link 1 "^FAIL chain 18: scan_in\[114\] to scan_out\[114\]" "" shift_run broken_link

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
