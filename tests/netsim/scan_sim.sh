#!/usr/bin/env bash
# Scan shift simulation of a scan-stitched teide_sgw netlist
# usage: scan_sim.sh NETLIST OUTPUT_FOLDER
set -uo pipefail
cd "$(dirname "$0")/../.."
name=scan
result=SCAN
source tests/netsim/common.sh

netlist=${1:?usage: scan_sim.sh NETLIST OUTPUT_FOLDER}
out=${2:?usage: scan_sim.sh NETLIST OUTPUT_FOLDER}
need_tool iverilog vvp python3 timeout
need_file "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
mkdir -p "$out"

# Chains traced in the netlist
python3 $netsim/netlist.py chains "$netlist" "$out/chains.json" > "$out/chains.log" 2>&1 ||
  fail "cannot trace the chains, see $out/chains.log"
cat "$out/chains.log"
longest=$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))["chains"].values()))' "$out/chains.json") ||
  fail "cannot read $out/chains.json"
shifts=$((2 * longest + 100))

# Simulation with the delayed flop models
python3 $netsim/netlist.py wrap "$netlist" "$out/netlist.v" > "$out/wrap.log" 2>&1 ||
  fail "cannot map the flops, see $out/wrap.log"
models=$(macro_models "$netlist") || { echo "$models"; exit 1; }
compile "$out/compile.log" -s scan_tb -o "$out/scan.vvp" \
  $netsim/scan_tb.v $netsim/cells.v "$out/netlist.v" $models \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"
start=$(date +%s)
simulate "$out/sim.log" "$out/scan.vvp" +shifts=$shifts +log="$out/shift.log"
grep -q "^scan_tb: $shifts shifts on each clock" "$out/sim.log" || fail "the shift did not finish, see $out/sim.log"
echo "scan: $shifts shifts on each clock in $(( $(date +%s) - start )) s"

status=0
python3 $netsim/scan_check.py "$out/chains.json" "$out/shift.log" > "$out/check.log" 2>&1 || status=$?
cat "$out/check.log"
if [ $status -eq 0 ] && grep -q '^SCAN PASS$' "$out/check.log"; then
  exit 0
fi
grep -q '^SCAN FAIL$' "$out/check.log" || echo "SCAN FAIL"
exit 1
