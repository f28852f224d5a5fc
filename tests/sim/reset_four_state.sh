#!/usr/bin/env bash
# Four-state reset simulation of hpd in Icarus Verilog
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/sim_reset
netlist=""
expect_fail=0
args_file=""

usage() {
  echo "usage: $0 [--netlist FILE] [--expect-fail] [ARGS_FILE]"
  echo "0 passed, 1 failed"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) [ -n "${2:-}" ] || usage; netlist=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    -*) usage ;;
    *) args_file=$1; shift ;;
  esac
done

stop() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || stop "tool $tool not found"
done
# Icarus 12 and older leave the delayed nets of the kit cells' timing checks undriven, which stops every clock gate.
for tool in iverilog vvp; do
  version=$($tool -V 2>&1 | sed -n 's/^Icarus Verilog.* version \([0-9]*\)\..*/\1/p' | head -1)
  [ -n "$version" ] && [ "$version" -ge 13 ] || stop "$tool is not Icarus Verilog 13 or later (found '${version}')"
done
[ -n "${PDK_ROOT:-}" ] || stop "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -z "$netlist" ] || [ -f "$netlist" ] || stop "netlist '$netlist' not found"

name=rtl
[ -z "$netlist" ] || name=netlist
plusargs=()
if [ -n "$args_file" ]; then
  [ -f "$args_file" ] || stop "argument file $args_file not found"
  for word in $(sed 's/#.*//' "$args_file"); do
    case $word in
      +*) plusargs+=("$word") ;;
      *) stop "argument file $args_file: '$word' is not a plusarg" ;;
    esac
  done
  [ ${#plusargs[@]} -gt 0 ] || stop "argument file $args_file holds no plusarg"
  name=$name-$(basename "$args_file" .args)
fi
mkdir -p $build/rtl

# kit models, with the SRAMs' untimed view (FUNCTIONAL)
sources=(
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
# The RTL's file list, release 1.0's unless DESIGN_JSON names release 1.1's
design_json=${DESIGN_JSON:-design.json}
macros=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design_json") \
  || stop "$design_json unreadable"
for macro in $macros; do
  sources+=($kit/sg13g2_sram/verilog/$macro.v)
done

# design
# Icarus 13 rejects packed-array parameters, so the SECDED position tables are compiled as
# constant nets from run-time copies. The values and their use are unchanged.
if [ -z "$netlist" ]; then
  rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || stop "$design_json unreadable"
  for file in $rtl_files; do
    sed 's/^\( *\)localparam logic \[39:0\]\[5:0\] DATA_POSITION = /\1wire logic [39:0][5:0] DATA_POSITION = /' \
      "$file" > $build/rtl/$(basename "$file") || stop "cannot copy $file"
    sources+=($build/rtl/$(basename "$file"))
  done
else
  sources+=("$netlist")
fi
sources+=(tests/sim/reset_four_state.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || stop "source $file not found"
done

# compile
start=$SECONDS
if ! iverilog -g2012 -DFUNCTIONAL -s reset_four_state -o $build/$name.vvp "${sources[@]}" > $build/$name.compile.log 2>&1; then
  grep -v ": sorry: " $build/$name.compile.log | head -20
  stop "compile ($build/$name.compile.log)"
fi

# simulate
timeout 110 vvp -n $build/$name.vvp "${plusargs[@]}" > $build/$name.log 2>&1
status=$?
[ $status -ne 124 ] || stop "simulation timed out after 110 s ($build/$name.log)"
grep -v -E '^[0-9]+ passed, [0-9]+ failed$' $build/$name.log
closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $build/$name.log | tail -1)
[ -n "$closing" ] || stop "simulation ended without its result line, exit $status ($build/$name.log)"
passed=${closing%% passed*}
failed=${closing#*passed, }
failed=${failed%% failed}
echo "run $name: $((SECONDS - start)) s"

# A bad input passes only when the bench reaches its end with a sound setup and flags an unknown output.
if [ $expect_fail -eq 1 ]; then
  if grep -q '^PASS settings' $build/$name.log && grep -q -E '^FAIL [a-z_]+: [0-9]+ unknown bits' $build/$name.log; then
    echo "PASS $name rejected with unknown outputs"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "FAIL $name was not rejected for unknown outputs"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ] && [ $status -eq 0 ]; then
  echo "$passed passed, 0 failed"
  exit 0
fi
[ "$failed" -gt 0 ] || failed=1
echo "$passed passed, $failed failed"
exit 1
