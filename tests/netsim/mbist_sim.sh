#!/usr/bin/env bash
# MBIST on a teide_sgw netlist with the kit's SRAM models
# usage: mbist_sim.sh NETLIST OUTPUT_FOLDER
# NETSIM_FAULT="MODEL PLUSARGS..." puts the faulty macro model MODEL in place of
# the kit model of the same name and passes the plusargs that plant its fault.
set -uo pipefail
cd "$(dirname "$0")/../.."
name=mbist
result=MBIST
source tests/netsim/common.sh

netlist=${1:?usage: mbist_sim.sh NETLIST OUTPUT_FOLDER}
out=${2:?usage: mbist_sim.sh NETLIST OUTPUT_FOLDER}
need_tool iverilog vvp python3 timeout
need_file "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
mkdir -p "$out"

models=$(macro_models "$netlist") || { echo "$models"; exit 1; }
plusargs=""
if [ -n "${NETSIM_FAULT:-}" ]; then
  read -r fault_model plusargs <<< "$NETSIM_FAULT"
  need_file "$fault_model"
  fault_macro=$(grep -oE '^module\s+RM_IHPSG13_\w+' "$fault_model" | awk '{print $2}')
  echo "$models" | grep -q "/$fault_macro.v$" || fail "$fault_model models no macro of $netlist"
  models=$(echo "$models" | sed "s|.*/$fault_macro.v$|$fault_model|")
  echo "$name: $fault_macro from $fault_model, $plusargs"
fi

python3 $netsim/netlist.py wrap "$netlist" "$out/netlist.v" > "$out/wrap.log" 2>&1 ||
  fail "cannot map the flops, see $out/wrap.log"
compile "$out/compile.log" -s mbist_tb -o "$out/mbist.vvp" \
  $netsim/mbist_tb.v $netsim/cells.v "$out/netlist.v" $models \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
start=$(date +%s)
simulate "$out/sim.log" "$out/mbist.vvp" $plusargs
seconds=$(( $(date +%s) - start ))

echo "$name: netlist $netlist"
grep -E '^(mbist|fault): ' "$out/sim.log"
echo "$name: $seconds s of simulation"
grep -q '^mbist: done$' "$out/sim.log" || fail "the run did not finish, see $out/sim.log"
grep -qE '^mbist: mbist_done after [0-9]+ core_clk cycles' "$out/sim.log" || fail "no mbist_done"
fail_line=$(grep -E '^mbist: mbist_fail [01xz]{16}$' "$out/sim.log") || fail "no readable mbist_fail line"
status=0
[ "${fail_line##* }" = 0000000000000000 ] || status=1
grep -q '^mbist: result held for 20 cycles$' "$out/sim.log" || status=1
grep -qE '^mbist: mbist_done fell [0-9]+ cycles after mbist_start$' "$out/sim.log" || status=1

if [ $status -eq 0 ]; then
  echo "$result PASS"
else
  echo "$result FAIL"
fi
exit $status
