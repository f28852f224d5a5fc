#!/usr/bin/env bash
# Flow through placement and its checks, for CI
set -uo pipefail
cd "$(dirname "$0")/../.."

# Release 1.0's flow, on which the released databases are built, unless CI_BUILD and CI_TARGETS name
# release 2.0's (build/area, "area-place area-timing")
build=${CI_BUILD:-build/flow}
targets=${CI_TARGETS:-place timing}
logs=$build/checks
mkdir -p "$logs"
passed=0
failed=0
openroad_run="openroad -exit -no_init -threads 8"

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1 ($2)"
  failed=$((failed + 1))
}

# run NAME COMMAND...: passes when the command succeeds
run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    pass "$name $((SECONDS - start)) s"
  else
    fail "$name" "$logs/$name.log"
  fi
}

# reject NAME 'MESSAGE;MESSAGE' COMMAND...: passes when the command fails and its log holds every MESSAGE
reject() {
  local name=$1
  local messages=$2
  shift 2
  if "$@" > "$logs/$name.log" 2>&1; then
    fail "$name" "the bad input was accepted, $logs/$name.log"
    return
  fi
  local message
  IFS=';' read -ra expected <<< "$messages"
  for message in "${expected[@]}"; do
    if ! grep -q -- "$message" "$logs/$name.log"; then
      fail "$name" "failed without '$message', $logs/$name.log"
      return
    fi
  done
  pass "$name"
}

run flow make --no-print-directory $targets
if [ "$failed" -gt 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
cat $build/reports/*.time

# Constraints of each mode on the placed design, with the layout checks once
for mode in func shift capture; do
  layout=$([ $mode = func ] && echo 1 || echo 0)
  run "constraints_$mode" env CHECK_DB=$build/place.odb CHECK_LAYOUT=$layout \
    CHECK_SDC="constraints/hpd_common.sdc constraints/hpd_$mode.sdc" $openroad_run tests/flow/check_place.tcl
done
run floorplan env CHECK_FLOORPLAN_DB=$build/floorplan.odb CHECK_DB=$build/place.odb \
  $openroad_run tests/flow/check_floorplan.tcl

# Bad inputs
reject case_unmatched "matches nothing" env CHECK_DB=$build/place.odb CHECK_LAYOUT=0 \
  CHECK_SDC="constraints/hpd_common.sdc constraints/hpd_func.sdc tests/cases/flow_unmatched.sdc" \
  $openroad_run tests/flow/check_place.tcl
reject case_unconstrained "unclocked register" env CHECK_DB=$build/place.odb CHECK_LAYOUT=0 \
  CHECK_SDC="tests/cases/flow_unconstrained.sdc" $openroad_run tests/flow/check_place.tcl
mkdir -p $build/cases
run case_damage env CASE_DB_IN=$build/place.odb CASE_DB_OUT=$build/cases/damaged.odb \
  $openroad_run tests/cases/flow_damaged_layout.tcl
reject case_layout "overlaps;is unconnected" env CHECK_DB=$build/cases/damaged.odb CHECK_LAYOUT=1 \
  CHECK_SDC="constraints/hpd_common.sdc constraints/hpd_func.sdc" $openroad_run tests/flow/check_place.tcl
reject case_floorplan "fixed outline;oriented MX, not R0;does not lie west;on the east side, not north;capture flop;scan chain 0" \
  env CHECK_FLOORPLAN_DB=$build/floorplan.odb CHECK_DB=$build/cases/damaged.odb \
  $openroad_run tests/flow/check_floorplan.tcl

# Early sign-off on the placed database
run signoff_early signoff run "${SIGNOFF_CONFIG:-signoff/hpd.toml}" --early $build/place.odb

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
