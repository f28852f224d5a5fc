#!/usr/bin/env bash
# Checks of the hand-off views, each with its rejected bad input
set -uo pipefail
cd "$(dirname "$0")/../.."

export HANDOFF_FROM=${HANDOFF_FROM:-build/flow}
export HANDOFF_OUT=${HANDOFF_OUT:-build/handoff}
checks=$HANDOFF_OUT/checks
cases=$HANDOFF_OUT/cases
rm -rf "$checks" "$cases"
mkdir -p "$checks" "$cases"
openroad_run="openroad -exit -no_init -threads 4"
sta_run="sta -no_init -exit -threads 4"
passed=0
failed=0

pass() {
  echo "PASS $1"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL $1 ($2)"
  failed=$((failed + 1))
}

# prepare NAME COMMAND...: runs in the background, four at a time, for the checks below
prepare() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    sleep 1
  done
  ( "$@" > "$checks/$name.log" 2>&1; echo $? > "$checks/$name.status" ) &
}

# prepared NAME...: passes when each prepared step ended well
prepared() {
  local name ok=0
  wait
  for name in "$@"; do
    if [ "$(cat "$checks/$name.status" 2> /dev/null)" != 0 ]; then
      fail "$name" "$checks/$name.log"
      ok=1
    fi
  done
  return $ok
}

# run NAME COMMAND...: passes when the check ends with no failure, and shows its lines
run() {
  local name=$1
  shift
  "$@" > "$checks/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$' "$checks/$name.log"; then
    pass "$name"
  else
    fail "$name" "$checks/$name.log"
  fi
  grep -E '^(PASS|FAIL) ' "$checks/$name.log" | sed 's/^/  /'
}

# reject NAME 'MESSAGE;MESSAGE' COMMAND...: passes when the check fails on a bad input and its log holds every MESSAGE
reject() {
  local name=$1
  local messages=$2
  shift 2
  if "$@" > "$checks/$name.log" 2>&1; then
    fail "$name" "the bad input was accepted, $checks/$name.log"
    return
  fi
  local message
  IFS=';' read -ra expected <<< "$messages"
  for message in "${expected[@]}"; do
    if ! grep -q -- "$message" "$checks/$name.log"; then
      fail "$name" "failed without '$message', $checks/$name.log"
      return
    fi
  done
  pass "$name"
}

missing=()
for view in hpd.gds hpd.lef hpd.v hpd_lvs.v hpd_slow_1p08V_125C.lib hpd_fast_1p32V_m40C.lib \
  hpd_slow_1p08V_125C.spef hpd_fast_1p32V_m40C.spef hpd_func.sdc hpd_shift.sdc hpd_capture.sdc hpd_pin_order.txt; do
  [ -s "$HANDOFF_OUT/$view" ] || missing+=("$view")
done
if [ ${#missing[@]} -eq 0 ]; then
  pass "views present"
else
  fail "views present" "missing or empty in $HANDOFF_OUT: ${missing[*]}"
fi

# Bad inputs
CASE_IN="$HANDOFF_OUT/hpd.lef" CASE_OUT="$cases/hpd.lef" \
  tclsh tests/cases/handoff_lef_damaged.tcl > "$checks/case_lef.log" 2>&1 || fail case_lef "$checks/case_lef.log"
CASE_IN="$HANDOFF_OUT/hpd_func.sdc" CASE_OUT="$cases/hpd_func.sdc" \
  tclsh tests/cases/handoff_sdc_damaged.tcl > "$checks/case_sdc.log" 2>&1 || fail case_sdc "$checks/case_sdc.log"

# Flat figures, slack per mode and the bad models
for corner in slow fast; do
  prepare "flat_$corner" env HANDOFF_CORNER=$corner $openroad_run tests/handoff/liberty_flat.tcl
done
for mode in func shift capture; do
  prepare "slack_${mode}_constraints" env CHECK_MODE=$mode CHECK_REPORT="$checks/slack_${mode}_constraints.rpt" \
    $openroad_run tests/handoff/sdc_slack.tcl
  prepare "slack_${mode}_handoff" env CHECK_MODE=$mode CHECK_SDC="$HANDOFF_OUT/hpd_$mode.sdc" \
    CHECK_REPORT="$checks/slack_${mode}_handoff.rpt" $openroad_run tests/handoff/sdc_slack.tcl
done
prepare slack_func_case env CHECK_MODE=func CHECK_SDC="$cases/hpd_func.sdc" CHECK_REPORT="$cases/slack_func.rpt" \
  $openroad_run tests/handoff/sdc_slack.tcl
prepare case_two_corners env CASE_OUT="$cases/two_corners.lib" $openroad_run tests/cases/handoff_liberty_two_corners.tcl
prepare case_driving_cell env CASE_OUT="$cases/driving_cell.lib" $openroad_run tests/cases/handoff_liberty_driving_cell.tcl
prepared flat_slow flat_fast slack_func_constraints slack_func_handoff slack_shift_constraints slack_shift_handoff \
  slack_capture_constraints slack_capture_handoff slack_func_case case_two_corners case_driving_cell

# LEF against the DEF
reject case_lef_check "FAIL size;FAIL pin shapes and layers;FAIL obstructions on;um2 over pins" \
  env CHECK_LEF="$cases/hpd.lef" $openroad_run tests/handoff/check_lef.tcl
run lef $openroad_run tests/handoff/check_lef.tcl

# Models around the block against the flat layout
reject case_two_corners_check "FAIL output_max_rise" \
  env HANDOFF_CORNER=fast CHECK_LIB="$cases/two_corners.lib" $sta_run tests/handoff/liberty_model.tcl
reject case_driving_cell_check "FAIL setup_rise;FAIL output_max_rise" \
  env HANDOFF_CORNER=slow CHECK_LIB="$cases/driving_cell.lib" $sta_run tests/handoff/liberty_model.tcl
run liberty_slow env HANDOFF_CORNER=slow CHECK_LIB="$HANDOFF_OUT/hpd_slow_1p08V_125C.lib" $sta_run tests/handoff/liberty_model.tcl
run liberty_fast env HANDOFF_CORNER=fast CHECK_LIB="$HANDOFF_OUT/hpd_fast_1p32V_m40C.lib" $sta_run tests/handoff/liberty_model.tcl

# Constraints on the netlist and against constraints/
reject case_sdc_check "FAIL func stands alone;objects not found;FAIL func worst slack" \
  env CHECK_MODE=func CHECK_SDC="$cases/hpd_func.sdc" CHECK_REFERENCE="$checks/slack_func_constraints.rpt" \
  CHECK_REPORT="$cases/slack_func.rpt" $sta_run tests/handoff/check_sdc.tcl
for mode in func shift capture; do
  run "sdc_$mode" env CHECK_MODE=$mode CHECK_SDC="$HANDOFF_OUT/hpd_$mode.sdc" \
    CHECK_REFERENCE="$checks/slack_${mode}_constraints.rpt" CHECK_REPORT="$checks/slack_${mode}_handoff.rpt" \
    $sta_run tests/handoff/check_sdc.tcl
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
