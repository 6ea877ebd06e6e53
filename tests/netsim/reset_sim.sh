#!/usr/bin/env bash
# Four-state joint reset of the teide_sgw RTL and, if given, of a netlist
# usage: reset_sim.sh OUTPUT_FOLDER [NETLIST]
# NETSIM_PATCH=FILE:SED runs the RTL with a copy of FILE edited by the sed script.
set -uo pipefail
cd "$(dirname "$0")/../.."
name=reset
result=RESET
source tests/netsim/common.sh

out=${1:?usage: reset_sim.sh OUTPUT_FOLDER [NETLIST]}
netlist=${2:-}
controls="ing_tready vd_valid mbist_done mbist_fail cr_ready pw_valid pw_sop pw_eop pw_empty"
need_tool iverilog vvp python3 timeout
need_file design.json "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
mkdir -p "$out"

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the RTL list from design.json"
need_file $rtl

# RTL copy with the patched file
if [ -n "${NETSIM_PATCH:-}" ]; then
  patched_file=${NETSIM_PATCH%%:*}
  script=${NETSIM_PATCH#*:}
  need_file "$patched_file" "$script"
  copy=$out/patched/$(basename "$patched_file")
  mkdir -p "$out/patched"
  sed -f "$script" "$patched_file" > "$copy" || fail "sed -f $script failed"
  if cmp -s "$patched_file" "$copy"; then
    fail "$script changed nothing in $patched_file"
  fi
  echo "$name: $patched_file replaced by $copy:"
  diff "$patched_file" "$copy"
  rtl=$(echo " $rtl " | sed "s| $patched_file | $copy |")
fi

# Kit models used by the RTL: the clock gate cell and the SRAM macros
rtl_macros=$(cat $rtl | grep -oE '\bRM_IHPSG13_\w+' | sort -u)
models="$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for macro in $rtl_macros; do
  models="$models $srams/$macro.v"
done

# The report of one run: every control line, then the verdict on them
judge() {
  local label=$1
  local log=$2
  local failed=0
  grep "^$label: " "$log"
  grep -q "^$label: done$" "$log" || { echo "$name: $label run did not finish, see $log"; return 1; }
  for control in $controls; do
    if grep -q "^$label: $control known$" "$log"; then
      continue
    elif grep -q "^$label: $control unknown" "$log"; then
      failed=1
    else
      echo "$name: no line for $control in $log"
      failed=1
    fi
  done
  return $failed
}

status=0

compile "$out/rtl_compile.log" -s reset_tb -o "$out/rtl.vvp" \
  $netsim/reset_tb.v $rtl $models "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
simulate "$out/rtl_sim.log" "$out/rtl.vvp" +label=rtl
judge rtl "$out/rtl_sim.log" || status=1

if [ -n "$netlist" ]; then
  need_file "$netlist"
  python3 $netsim/netlist.py wrap "$netlist" "$out/netlist.v" > "$out/wrap.log" 2>&1 ||
    fail "cannot map the flops, see $out/wrap.log"
  netlist_models=$(macro_models "$netlist") || { echo "$netlist_models"; exit 1; }
  compile "$out/netlist_compile.log" -s reset_tb -o "$out/netlist.vvp" \
    $netsim/reset_tb.v $netsim/cells.v "$out/netlist.v" $netlist_models \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
  simulate "$out/netlist_sim.log" "$out/netlist.vvp" +label=netlist
  echo "netlist: $netlist"
  judge netlist "$out/netlist_sim.log" || status=1
fi

if [ $status -eq 0 ]; then
  echo "$result PASS"
else
  echo "$result FAIL"
fi
exit $status
