#!/usr/bin/env bash
# MBIST on a teide_sgw netlist with the kit's SRAM models
# usage: mbist_sim.sh NETLIST OUTPUT_FOLDER
# NETSIM_FAULT="MODEL PLUSARGS..." puts the faulty macro model MODEL in place of
# the kit model of the same name and passes the plusargs that plant its fault.
# NETSIM_SKIP="INSTANCE BIT..." holds the BIST memory enables of that macro low
# and clears the listed mbist_fail bits.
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

if [ -n "${NETSIM_SKIP:-}" ]; then
  read -r skip_macro skip_bits <<< "$NETSIM_SKIP"
  mask=0
  for bit in $skip_bits; do
    [[ $bit =~ ^[0-9]+$ ]] && [ "$bit" -lt 16 ] || fail "no mbist_fail bit '$bit'"
    mask=$((mask | 1 << bit))
  done
  plusargs="$plusargs +mbist_skip=$skip_macro +mbist_mask=$(printf %04x $mask)"
  echo "$name: $skip_macro held off, mbist_fail bits ${skip_bits:-none} cleared"
fi

python3 $netsim/netlist.py wrap "$netlist" "$out/netlist.v" > "$out/wrap.log" 2>&1 ||
  fail "cannot map the flops, see $out/wrap.log"
python3 $netsim/netlist.py watch "$netlist" "$out/watch.v" > "$out/watch.log" 2>&1 ||
  fail "cannot write the macro watcher, see $out/watch.log"
compile "$out/compile.log" -s mbist_tb -s mbist_watch -o "$out/mbist.vvp" \
  $netsim/mbist_tb.v $netsim/mbist_watch.v "$out/watch.v" $netsim/cells.v "$out/netlist.v" $models \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
start=$(date +%s)
simulate "$out/sim.log" "$out/mbist.vvp" $plusargs
seconds=$(( $(date +%s) - start ))

echo "$name: netlist $netlist"
grep -E '^(mbist|fault|watch|macro): ' "$out/sim.log"
echo "$name: $seconds s of simulation"
grep -q '^mbist: done$' "$out/sim.log" || fail "the run did not finish, see $out/sim.log"
grep -qE '^mbist: mbist_done after [0-9]+ core_clk cycles' "$out/sim.log" || fail "no mbist_done"
fail_line=$(grep -E '^mbist: mbist_fail [01xz]{16}$' "$out/sim.log") || fail "no readable mbist_fail line"
status=0
[ "${fail_line##* }" = 0000000000000000 ] || status=1
grep -q '^mbist: result held for 20 cycles$' "$out/sim.log" || status=1
grep -qE '^mbist: mbist_done fell [0-9]+ cycles after mbist_start$' "$out/sim.log" || status=1

# Every macro port written and read at each of its addresses
grep -q '^watch: no macro' "$out/sim.log" && fail "the macro to hold off is not in the watcher"
macro_count=14
port_pattern='^port ([AB]): ([0-9]+) writes, ([0-9]+) reads, ([0-9]+) of ([0-9]+) written, ([0-9]+) of ([0-9]+) read, ([0-9]+) unknown$'
found=0
missed=0
names=" "
while IFS= read -r line; do
  [[ $line =~ ^macro:\ ([^ ]+)\ (RM_IHPSG13_(1P|2P)_([0-9]+)x[0-9]+_[A-Za-z0-9_]+)\ (.+)$ ]] ||
    fail "cannot read '$line'"
  macro=${BASH_REMATCH[1]}
  depth=${BASH_REMATCH[4]}
  expected_ports=A
  [ "${BASH_REMATCH[3]}" = 2P ] && expected_ports=AB
  rest=${BASH_REMATCH[5]}
  [[ $names == *" $macro "* ]] && fail "$macro is reported twice"
  names="$names$macro "
  ports=""
  while [ -n "$rest" ]; do
    segment=${rest%%; *}
    [ "$segment" = "$rest" ] && rest="" || rest=${rest#*; }
    [[ $segment =~ $port_pattern ]] || fail "cannot read '$segment' of $macro"
    ports=$ports${BASH_REMATCH[1]}
    if [ "${BASH_REMATCH[5]}" != "$depth" ] || [ "${BASH_REMATCH[7]}" != "$depth" ]; then
      fail "$macro port ${BASH_REMATCH[1]} counted against a depth other than $depth"
    fi
    if [ "${BASH_REMATCH[4]}" != "$depth" ] || [ "${BASH_REMATCH[6]}" != "$depth" ] || [ "${BASH_REMATCH[8]}" != 0 ]; then
      echo "$name: $macro port ${BASH_REMATCH[1]} not exercised in full: ${BASH_REMATCH[4]} of $depth addresses written, ${BASH_REMATCH[6]} read, ${BASH_REMATCH[8]} unknown"
      missed=$((missed + 1))
    fi
  done
  [ "$ports" = "$expected_ports" ] || fail "$macro reports ports '$ports', not '$expected_ports'"
  found=$((found + 1))
done < <(grep '^macro: ' "$out/sim.log")
[ "$found" -eq "$macro_count" ] || fail "$found macros reported, not $macro_count"
if [ "$missed" -eq 0 ]; then
  echo "$name: all $macro_count macros written and read at every address"
else
  status=1
fi

if [ $status -eq 0 ]; then
  echo "$result PASS"
else
  echo "$result FAIL"
fi
exit $status
