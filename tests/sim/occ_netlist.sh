#!/usr/bin/env bash
# Netlist simulation of both on-chip clock controllers
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${OCC_NETLIST:-build/flow/synth.v}
case_file=${1:-}
run_name=current
if [ -n "$case_file" ]; then
  run_name=$(basename "${case_file%.*}")
fi
out=build/sim_occ/$run_name

stop() {
  echo "sim_occ: $1"
  echo "0 passed, 1 failed"
  exit 1
}

# inputs
for tool in yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || stop "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
liberty=$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for file in "$netlist" "$liberty" "$kit/verilog/sg13g2_stdcell.v" "$kit/verilog/sg13g2_udp.v"; do
  [ -f "$file" ] || stop "missing $file"
done
# optional bad case, a netlist patch (.ys) or testbench plusargs (.args)
[ -z "$case_file" ] || [ -f "$case_file" ] || stop "missing $case_file"
patch_script=
plusargs=()
case "$case_file" in
  "") ;;
  *.ys) patch_script=$case_file ;;
  *.args) read -r -a plusargs < "$case_file" ;;
  *) stop "unknown case type $case_file" ;;
esac
mkdir -p "$out"

# Cell models with one unit delay per cell. Icarus rejects the kit's specify
# blocks, and their path delays are zero anyway, so we drop them, tie each
# timing-check delayed net to its pin and put the delay on the primitive that
# drives an output pin. Pulses shorter than 0.1 ns are still absorbed.
awk -v unit=0.1 '
  /^module /                 { delete is_output }
  /^[ \t]*output[ \t]/       {
    names = $0
    sub(/^[ \t]*output[ \t]+/, "", names)
    sub(/;.*/, "", names)
    count = split(names, list, /[ \t]*,[ \t]*/)
    for (i = 1; i <= count; i++) is_output[list[i]] = 1
  }
  /^[ \t]*specify/           { in_specify = 1 }
  in_specify                 { if ($0 ~ /endspecify/) in_specify = 0; next }
  { gsub(/delayed_/, "") }
  /^[ \t]*(and|or|not|buf|nand|nor|xor|xnor|bufif[01]|notif[01]|ihp_[a-z0-9_]+)[ \t]*\(/ {
    first = $0
    sub(/^[^(]*\([ \t]*/, "", first)
    sub(/[ \t,].*/, "", first)
    if (first in is_output) sub(/\(/, "#(" unit ") (")
  }
  { print }
' "$kit/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_unit.v" || stop "cell model patch failed"

# Both controllers as the fan-in cones of their output inverters
cat > "$out/extract.ys" << EOF
read_liberty -lib $liberty
read_verilog $netlist
hierarchy -top hpd
select -assert-count 1 c:u_occ_sys.u_gate.u_cell
select -assert-count 1 c:u_occ_adc.u_gate.u_cell
select -set cone c:u_occ_sys.u_mux.u_out_inv c:u_occ_adc.u_mux.u_out_inv %u %ci*
delete @cone x:* %u %n
rename hpd hpd_occ_netlist
cd hpd_occ_netlist
${patch_script:+script $patch_script}
cd ..
tee -o $out/cells.txt stat
write_verilog -noattr $out/occ_cone.v
EOF
timeout 120 yosys -q -l "$out/yosys.log" -s "$out/extract.ys" > /dev/null 2>&1 \
  || stop "netlist extraction failed, see $out/yosys.log"
{
  echo '`timescale 1ns/10ps'
  cat "$out/occ_cone.v"
} > "$out/occ_netlist.v"

# compile and run
iverilog -g2012 -o "$out/occ.vvp" -s occ_netlist_tb tests/sim/occ_netlist.sv "$out/occ_netlist.v" \
  "$out/sg13g2_stdcell_unit.v" "$kit/verilog/sg13g2_udp.v" > "$out/iverilog.log" 2>&1 \
  || stop "compile failed, see $out/iverilog.log"
timeout 100 vvp -n "$out/occ.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
grep -E '^(FAIL|capture|function|shift|test mode)' "$out/sim.log"
[ "$status" -eq 0 ] || stop "simulation ended with status $status, see $out/sim.log"

# closing line of the testbench decides
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
[ -n "$summary" ] || stop "no result line in $out/sim.log"
passed=${summary%% passed*}
failed=${summary#*passed, }
failed=${failed% failed}
echo "$summary"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
