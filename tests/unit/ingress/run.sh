#!/usr/bin/env bash
# Unit benches, lint and synthesis checks of the ingress and check units.
# Usage: run.sh [crc|ingress|fault|lint|synth|all|verilator|mutants]
set -euo pipefail

HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL_DIR=${RTL_DIR:-$ROOT/rtl}
OUT_DIR=${OUT_DIR:-$ROOT/build/unit_ingress}
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
LIBERTY=$KIT/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNITS="ingress_port frame_parser crc32p4 e2e_checker config_unit"
SOURCES="$RTL_DIR/ingress_port.v $RTL_DIR/frame_parser.v $RTL_DIR/crc32p4.v $RTL_DIR/e2e_checker.v $RTL_DIR/config_unit.v $RTL_DIR/clock_gate.v"
CELLS="$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM="$RTL_DIR/sram_64x64.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

mkdir -p "$OUT_DIR"

for tool in iverilog vvp python3 yosys verilator; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for file in $CELLS $LIBERTY $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

run_crc() {
  iverilog -g2012 -o "$OUT_DIR/crc.vvp" "$HERE/tb_crc32p4.sv" "$RTL_DIR/crc32p4.v"
  vvp -n "$OUT_DIR/crc.vvp" | tee "$OUT_DIR/crc.log"
  grep -q "^PASS crc32p4" "$OUT_DIR/crc.log"
}

run_ingress() {
  python3 "$HERE/ingress_cases.py" generate --seed 1 --random 300 \
    --stim "$OUT_DIR/stim.txt" --cases "$OUT_DIR/cases.json"
  # the kit cell models print one warning per unsupported timing path
  iverilog -g2012 -DFUNCTIONAL -o "$OUT_DIR/ingress.vvp" "$HERE/tb_ingress.sv" \
    $SOURCES $SRAM $CELLS 2>&1 | { grep -v "sorry: ifnone" || true; }
  [ -f "$OUT_DIR/ingress.vvp" ]
  timeout 600 vvp -n "$OUT_DIR/ingress.vvp" +stim="$OUT_DIR/stim.txt" +log="$OUT_DIR/ingress_events.log" \
    | tee "$OUT_DIR/ingress_sim.log"
  if grep -q "FAIL" "$OUT_DIR/ingress_sim.log"; then
    exit 1
  fi
  python3 "$HERE/ingress_cases.py" check --cases "$OUT_DIR/cases.json" --log "$OUT_DIR/ingress_events.log"
}

# The chain bench again under Verilator, on the same stimulus
run_verilator() {
  [ -f "$OUT_DIR/stim.txt" ] && [ -f "$OUT_DIR/cases.json" ] || run_ingress
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --top-module tb_ingress --Mdir "$OUT_DIR/verilator" -o tb_ingress \
    "$HERE/tb_ingress.sv" $SOURCES $SRAM $CELLS > "$OUT_DIR/verilator_build.log" 2>&1 \
    || { echo "FAIL verilator: build failed, see $OUT_DIR/verilator_build.log"; exit 1; }
  "$OUT_DIR/verilator/tb_ingress" +stim="$OUT_DIR/stim.txt" +log="$OUT_DIR/verilator_events.log" \
    | tee "$OUT_DIR/verilator_sim.log"
  if grep -q "FAIL" "$OUT_DIR/verilator_sim.log"; then
    exit 1
  fi
  python3 "$HERE/ingress_cases.py" check --cases "$OUT_DIR/cases.json" --log "$OUT_DIR/verilator_events.log"
}

# The checker's fault flag must rise when the throttle is bypassed and single
# beat frames arrive every cycle.
run_fault() {
  stim="$OUT_DIR/fault_stim.txt"
  : > "$stim"
  for frame in 1 2 3 4 5 6; do
    echo "N 1" >> "$stim"
    echo "B 0 0000000000000000 ff 01 1" >> "$stim"
  done
  [ -f "$OUT_DIR/ingress.vvp" ] || run_ingress
  vvp -n "$OUT_DIR/ingress.vvp" +stim="$stim" +log="$OUT_DIR/fault_events.log" +force_ready > /dev/null
  if grep -q "^E " "$OUT_DIR/fault_events.log"; then
    echo "PASS fault flag: set at cycle $(awk '/^E / {print $2}' "$OUT_DIR/fault_events.log") with the throttle bypassed"
  else
    echo "FAIL fault flag: not set with the throttle bypassed"
    exit 1
  fi
}

run_lint() {
  for unit in $UNITS; do
    verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      "$HERE/lint.vlt" $SOURCES $CELLS --top-module "$unit"
    echo "PASS lint $unit"
  done
}

# Depth is taken twice: on the technology-independent netlist before ABC,
# where adders keep their parallel-prefix form, and after ABC's area mapping,
# which turns them back into ripple chains.
run_synth() {
  printf "%-14s %8s %8s %10s %10s\n" unit cells flops depth abc_depth | tee "$OUT_DIR/synth_summary.txt"
  for unit in $UNITS; do
    log="$OUT_DIR/synth_$unit.log"
    yosys -q -l "$log" -p "read_liberty -lib $LIBERTY; read_verilog $SOURCES; \
      synth -top $unit -flatten -noabc; select -assert-none t:\$*latch* t:\$_DLATCH*; \
      tee -o $OUT_DIR/synth_${unit}_ltp.txt ltp -noff; \
      abc; opt_clean; tee -o $OUT_DIR/synth_${unit}_stat.txt stat; \
      tee -o $OUT_DIR/synth_${unit}_abc_ltp.txt ltp -noff" > /dev/null
    cells=$(awk '/cells$/ {print $1; exit}' "$OUT_DIR/synth_${unit}_stat.txt")
    flops=$(grep -E '\$_(S)?DFF' "$OUT_DIR/synth_${unit}_stat.txt" | awk '{n += $1} END {print n + 0}')
    depth=$(sed -n 's/.*(length=\([0-9]*\)).*/\1/p' "$OUT_DIR/synth_${unit}_ltp.txt")
    abc_depth=$(sed -n 's/.*(length=\([0-9]*\)).*/\1/p' "$OUT_DIR/synth_${unit}_abc_ltp.txt")
    [ -n "$cells" ] && [ -n "$depth" ] && [ -n "$abc_depth" ] || { echo "FAIL synth $unit: report incomplete"; exit 1; }
    printf "%-14s %8s %8s %10s %10s\n" "$unit" "$cells" "$flops" "$depth" "$abc_depth" | tee -a "$OUT_DIR/synth_summary.txt"
  done
  echo "PASS synth: no latches"
}

case "${1:-all}" in
  crc) run_crc ;;
  ingress) run_ingress ;;
  fault) run_fault ;;
  verilator) run_verilator ;;
  lint) run_lint ;;
  synth) run_synth ;;
  all)
    run_crc
    run_ingress
    run_fault
    run_lint
    run_synth
    ;;
  mutants) python3 "$HERE/mutants.py" ;;
  *) echo "FAIL: unknown step $1"; exit 1 ;;
esac
