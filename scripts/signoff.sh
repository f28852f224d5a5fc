#!/usr/bin/env bash
# The sign-off command on release 1.5 and on every earlier release's database, then the project's own
# checks on release 1.5; a summary line each
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out/own"
summary=$out/summary.txt
: > "$summary"
failed=0

# run NAME COMMAND...: one summary line, with the command's last line; fails with the command
run() {
  local name=$1
  shift
  local start=$SECONDS
  local log=$out/own/$name.log
  if "$@" > "$log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s: $(tail -n 1 "$log")" | tee -a "$summary"
  else
    echo "FAIL $name $((SECONDS - start)) s: $(tail -n 1 "$log"), $log" | tee -a "$summary"
    failed=$((failed + 1))
    return 1
  fi
}

# Hand-off views first, since sign-off holds the committed ones equal to them
run handoff make --no-print-directory handoff

# The antenna rule on every release's GDS with the SRAMs' own metal and gates, which sign-off does not
# see (tests/flow/antenna_strict.sh), two layouts at a time beside the sign-off runs; returns the
# number that failed
antenna_all() {
  local count=0 pids=() pid
  for layout in ${ANTENNA_LAYOUTS:-ack_eco port_eco metal_eco spare power_eco eco flow}; do
    run "antenna_$layout" tests/flow/antenna_strict.sh "build/$layout/final.gds" "$out/antenna/$layout" &
    pids+=($!)
    if [ ${#pids[@]} -eq 2 ]; then
      for pid in "${pids[@]}"; do wait "$pid" || count=$((count + 1)); done
      pids=()
    fi
  done
  for pid in "${pids[@]}"; do wait "$pid" || count=$((count + 1)); done
  return "$count"
}
antenna_all &
antenna_pid=$!

# The verdict line decides; SIGNOFF OPEN exits 0 but is not signed off. Release 1.5 runs alone, then
# the earlier releases' configurations three at a time.
signoff_config() {
  local config=$1
  shift
  run "signoff_$config" signoff run "signoff/$config.toml" "$@" ${SIGNOFF_ARGS:-}
  grep -q '^SIGNOFF PASS' "$out/own/signoff_$config.log" || {
    echo "FAIL signoff_$config: no SIGNOFF PASS, $out/own/signoff_$config.log" >> "$summary"
    return 1
  }
}
signoff_config hpd_ack -j 12 || failed=$((failed + 1))
pids=()
for config in ${SIGNOFF_EARLIER:-hpd_port hpd_metal hpd_spare hpd_power hpd_eco hpd}; do
  signoff_config "$config" -j 4 &
  pids+=($!)
  if [ ${#pids[@]} -eq 3 ]; then
    for pid in "${pids[@]}"; do wait "$pid" || failed=$((failed + 1)); done
    pids=()
  fi
done
for pid in "${pids[@]}"; do wait "$pid" || failed=$((failed + 1)); done

wait "$antenna_pid"
failed=$((failed + $?))

run scan_shift make --no-print-directory sim-scan
run reset_rtl make --no-print-directory sim-reset
run reset_synthesized make --no-print-directory sim-reset-netlist
run reset_final tests/sim/reset_four_state.sh --netlist build/ack_eco/final.v
run reset_handoff tests/sim/reset_four_state.sh --netlist build/handoff/hpd.v
run occ make --no-print-directory sim-occ
run occ_final make --no-print-directory sim-occ-final
run clock_report make --no-print-directory clock-report-routed
run floorplan env CHECK_FLOORPLAN_DB=build/flow/floorplan.odb CHECK_DB=build/ack_eco/final.odb \
  openroad -exit -no_init -threads 8 tests/flow/check_floorplan.tcl
run cells make --no-print-directory cell-report
run pictures make --no-print-directory pictures

echo "$(grep -c '^PASS' "$summary") passed, $failed failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
