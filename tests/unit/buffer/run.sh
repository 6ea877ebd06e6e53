#!/usr/bin/env bash
# Unit benches of the buffer and release units (Icarus Verilog and the kit SRAM models)
set -euo pipefail
cd "$(dirname "$0")/../../.."

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
OUT=build/unit_buffer/sim
mkdir -p "$OUT"

SOURCES=(
  tests/unit/buffer/tb_buffer.v
  rtl/release_scoreboard.v
  rtl/buffer_manager.v
  rtl/packet_buffer.v
  rtl/egress_reader.v
  rtl/sram_512x64.v
  rtl/sram_512x32.v
  rtl/clock_gate.v
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
)

TESTS=${TESTS:-"random conflict banks triple rate gap pages quota share full order age credit late extra bist selfcheck"}
ENTRY_SIZES=${ENTRY_SIZES:-"16 32 48"}

passed=0
failed=0
skipped=0
for entries in $ENTRY_SIZES; do
  # The kit cell models carry timing checks Icarus does not support, hence the filter
  iverilog -g2005 -DFUNCTIONAL -Ptb_buffer.ENTRIES="$entries" -o "$OUT/tb_$entries" "${SOURCES[@]}" \
    2> >(grep -v "sorry: ifnone with an edge-sensitive path" >&2)
  for test in $TESTS; do
    log=$OUT/${test}_$entries.log
    if timeout 1200 vvp -n "$OUT/tb_$entries" +test="$test" > "$log" 2>&1 \
        && grep -q "^RESULT .*: PASS" "$log"; then
      passed=$((passed + 1))
    elif grep -q "^RESULT .*: SKIP" "$log"; then
      skipped=$((skipped + 1))
    else
      failed=$((failed + 1))
    fi
    grep -E "^RESULT|^ERROR|^  " "$log" | head -12 || echo "RESULT $test entries=$entries: FAIL (no result line)"
  done
done

echo "$passed passed, $failed failed, $skipped skipped"
[ "$failed" -eq 0 ]
