#!/usr/bin/env bash
# Routed-netlist simulation of both on-chip clock controllers with SDF delays at one corner
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
start=$SECONDS

stop() {
  echo "sim_occ_final: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# The slow corner runs on its maximum delays, the fast corner on its minimum.
corner=${1:-}
case_file=${2:-}
case "$corner" in
  slow) delay_select=max ;;
  fast) delay_select=min ;;
  *) stop "usage: occ_sdf.sh slow|fast [bad case .sdf]" ;;
esac

# routed views, given relative to the caller or taken from the flow's build folder
netlist=$(realpath -m "${FINAL_NETLIST:-$root/build/flow/final.v}")
database=$(realpath -m "${FINAL_ODB:-$root/build/flow/final.odb}")
if [ "$corner" = slow ]; then
  spef=$(realpath -m "${FINAL_SPEF_SLOW:-$root/build/flow/final_slow.spef}")
else
  spef=$(realpath -m "${FINAL_SPEF_FAST:-$root/build/flow/final_fast.spef}")
fi
run_name=$corner
if [ -n "$case_file" ]; then
  case_file=$(realpath -m "$case_file")
  run_name=${corner}_$(basename "${case_file%.*}")
fi
out=$(realpath -m "${SIM_OCC_FINAL_DIR:-$root/build/sim_occ_final}")/$run_name
cd "$root"

# inputs
for tool in openroad yosys tclsh iverilog vvp timeout; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || stop "FLOW_HOME is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for file in "$netlist" "$database" "$spef" "$liberty" "$kit/verilog/sg13g2_stdcell.v" "$kit/verilog/sg13g2_udp.v"; do
  [ -f "$file" ] || stop "missing $file"
done
# optional bad case, an SDF fragment annotated over the corner's own
case "$case_file" in
  "") ;;
  *.sdf) [ -f "$case_file" ] || stop "missing $case_file" ;;
  *) stop "unknown case type $case_file" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# SDF of the whole block from the database and its extracted parasitics
OCC_CORNER=$corner OCC_DATABASE=$database OCC_SPEF=$spef OCC_SDF=$out/final_$corner.sdf \
  OCC_UNANNOTATED=$out/unannotated.txt \
  timeout 900 openroad -no_init -no_splash -threads 4 -exit tests/sim/occ_sdf.tcl > "$out/sdf.log" 2>&1 \
  || stop "SDF writing failed, see $out/sdf.log"
if grep -E '\[(WARNING|ERROR)|^Error' "$out/sdf.log"; then
  stop "SDF writing reported a problem, see $out/sdf.log"
fi
[ -s "$out/final_$corner.sdf" ] || stop "no SDF in $out"

# Both controllers as the fan-in cones of their output inverters. The cones run
# back to the pins, so they hold the clock tree buffers in front of each gate
# and each controller's flops, and the placed hold and repair buffers.
cat > "$out/extract.ys" << EOF
read_liberty -lib $liberty
read_verilog $netlist
hierarchy -top hpd
select -assert-count 1 c:u_occ_sys.u_gate.u_cell
select -assert-count 1 c:u_occ_adc.u_gate.u_cell
select -set cone c:u_occ_sys.u_mux.u_out_inv c:u_occ_adc.u_mux.u_out_inv %u %ci*
delete @cone x:* %u %n
rename hpd hpd_occ_netlist
tee -o $out/cells.txt stat
write_verilog -noattr $out/occ_cone.v
EOF
timeout 300 yosys -q -l "$out/yosys.log" -s "$out/extract.ys" > /dev/null 2>&1 \
  || stop "netlist extraction failed, see $out/yosys.log"

# cone netlist and its SDF entries, renamed for Icarus
sdf_files=("$out/final_$corner.sdf")
[ -z "$case_file" ] || sdf_files+=("$case_file")
timeout 300 tclsh tests/sim/occ_sdf_cone.tcl "$kit/verilog/sg13g2_stdcell.v" "$out/occ_cone.v" \
  "$out/unannotated.txt" "$out/occ_netlist.v" "$out/occ.sdf" "${sdf_files[@]}" > "$out/cone.log" 2>&1 \
  || stop "$(tail -n 1 "$out/cone.log")"
cat "$out/cone.log"

# Cell models with their specify paths. Icarus rejects an ifnone on an
# edge-sensitive path, so those lines are dropped and the path they guard
# becomes unconditional; an SDF IOPATH sets every path between its two pins
# anyway. The timing checks stay, and Icarus ties their delayed nets to the pins.
sed -e '/^[ \t]*ifnone[ \t]*$/d' -e 's|^`timescale 1ns/10ps$|`timescale 1ns/1ps|' \
  "$kit/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_sdf.v" || stop "cell model patch failed"
grep -q '^`timescale 1ns/1ps$' "$out/sg13g2_stdcell_sdf.v" || stop "cell model timescale not found"

# compile and run
iverilog -g2012 -gspecify -ginterconnect -T"$delay_select" -DOCC_SDF="\"$out/occ.sdf\"" -o "$out/occ.vvp" \
  -s occ_netlist_tb -s occ_sdf_annotate tests/sim/occ_netlist.sv tests/sim/occ_sdf.sv "$out/occ_netlist.v" \
  "$out/sg13g2_stdcell_sdf.v" "$kit/verilog/sg13g2_udp.v" > "$out/iverilog.log" 2>&1 \
  || stop "compile failed, see $out/iverilog.log"
if grep -v 'warning: Timing checks are not supported' "$out/iverilog.log"; then
  stop "unexpected compiler messages, see $out/iverilog.log"
fi
timeout 300 vvp -n "$out/occ.vvp" -sdf-warn > "$out/sim.log" 2>&1
status=$?
grep -E '^(FAIL|capture|function|shift|test mode|insertion)' "$out/sim.log"
[ "$status" -eq 0 ] || stop "simulation ended with status $status, see $out/sim.log"
if grep -E '^SDF (WARNING|ERROR)' "$out/sim.log"; then
  stop "SDF annotation incomplete, see $out/sim.log"
fi

# The kit models alone have no delay, so a zero insertion means the SDF did not apply.
insertion=$(grep -E '^insertion in function mode' "$out/sim.log" | tail -n 1)
[ -n "$insertion" ] || stop "no insertion line in $out/sim.log"
echo "$insertion" | awk '{ exit !($6 > 0 && $9 > 0) }' || stop "SDF delays not in force"

# closing line of the testbench decides
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
[ -n "$summary" ] || stop "no result line in $out/sim.log"
passed=${summary%% passed*}
failed=${summary#*passed, }
failed=${failed% failed}
echo "$corner corner, $((SECONDS - start)) s"
echo "$summary"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
