#!/usr/bin/env bash
# Hand-off views of the final layout
set -euo pipefail
cd "$(dirname "$0")/../.."

export HANDOFF_FROM=${HANDOFF_FROM:-build/flow}
export HANDOFF_OUT=${HANDOFF_OUT:-build/handoff}
logs=$HANDOFF_OUT/logs
views=(hpd.gds hpd.lef hpd.v hpd_lvs.v hpd_slow_1p08V_125C.lib hpd_fast_1p32V_m40C.lib hpd_slow_1p08V_125C.spef
  hpd_fast_1p32V_m40C.spef hpd_func.sdc hpd_shift.sdc hpd_capture.sdc hpd_pin_order.txt hpd_spares.txt)
for view in "${views[@]}" logs work; do
  rm -rf "${HANDOFF_OUT:?}/$view"
done
mkdir -p "$logs"
openroad_run="openroad -exit -no_init -threads 4"

# run NAME COMMAND...: runs in the background, with its log and time
pids=()
run() {
  local name=$1
  shift
  /usr/bin/time -f "$name %e s" -o "$logs/$name.time" "$@" > "$logs/$name.log" 2>&1 &
  pids+=("$!:$name")
}
wait_all() {
  local entry failed=0
  for entry in "${pids[@]}"; do
    if ! wait "${entry%%:*}"; then
      echo "views.sh: ${entry#*:} failed, $logs/${entry#*:}.log" >&2
      failed=1
    fi
  done
  pids=()
  return $failed
}

# Copies of the signed-off layout and parasitics
cp "$HANDOFF_FROM/final.gds" "$HANDOFF_OUT/hpd.gds"
cp "$HANDOFF_FROM/final_slow.spef" "$HANDOFF_OUT/hpd_slow_1p08V_125C.spef"
cp "$HANDOFF_FROM/final_fast.spef" "$HANDOFF_OUT/hpd_fast_1p32V_m40C.spef"

# Spare list, free and used
SPARE_DB="$HANDOFF_FROM/final.odb" SPARE_LIST="$HANDOFF_OUT/hpd_spares.txt" SPARE_REACH="$logs/spare_reach.rpt" \
  $openroad_run flow/spare_list.tcl > "$logs/spare_list.log" 2>&1

# Constraints first, since the models and the pin order read the function mode's
for mode in func shift capture; do
  run "sdc_$mode" env HANDOFF_MODE=$mode $openroad_run flow/handoff/sdc.tcl
done
run lef $openroad_run flow/handoff/lef.tcl
run netlist $openroad_run flow/handoff/netlist.tcl
wait_all

# Pin order and models
run pin_order $openroad_run flow/handoff/pin_order.tcl
for corner in slow fast; do
  run "liberty_$corner" env HANDOFF_CORNER=$corner $openroad_run flow/handoff/liberty.tcl
done
wait_all

cat "$logs"/*.time
