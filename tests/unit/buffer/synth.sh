#!/usr/bin/env bash
# Synthesis check of the buffer and release units: no latches, cell counts and deepest logic
set -euo pipefail
cd "$(dirname "$0")/../../.."

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
OUT=build/unit_buffer/synth
mkdir -p "$OUT"

ENTRY_SIZES=${ENTRY_SIZES:-"16 32 48"}

synth_one() {
  local top=$1 tag=$2 files=$3 params=$4
  cat > "$OUT/$tag.ys" <<YOSYS
read_liberty -lib $LIB
read_verilog -defer $files
$params
hierarchy -top $top
synth -top $top -flatten
delete t:\$scopeinfo
check -assert
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*
dfflibmap -liberty $LIB
abc -D 8474 -liberty $LIB
opt_clean -purge
select -assert-none t:\$*
tee -o $OUT/$tag.stat stat -liberty $LIB
write_json $OUT/$tag.json
YOSYS
  yosys -q -l "$OUT/$tag.log" "$OUT/$tag.ys" > /dev/null
  local cells flops
  cells=$(awk '/ cells$/ {print $1}' "$OUT/$tag.stat" | tail -1)
  flops=$(awk '/sg13g2_dfrbp/ {n += $1} END {print n + 0}' "$OUT/$tag.stat")
  [ -n "$cells" ] || { echo "no cell count for $tag" >&2; return 1; }
  python3 tests/unit/buffer/logic_depth.py "$OUT/$tag.json" "$top" > "$OUT/$tag.depth"
  printf "%-34s %7s cells %6s flops   %s\n" "$tag" "$cells" "$flops" \
    "$(head -1 "$OUT/$tag.depth" | sed 's/.*deepest logic //')"
}

synth_one buffer_manager buffer_manager "rtl/buffer_manager.v" ""
synth_one packet_buffer packet_buffer \
  "rtl/packet_buffer.v rtl/clock_gate.v rtl/sram_512x64.v" \
  "read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
synth_one egress_reader egress_reader "rtl/egress_reader.v rtl/clock_gate.v" ""
for entries in $ENTRY_SIZES; do
  synth_one release_scoreboard "release_scoreboard_$entries" "rtl/release_scoreboard.v rtl/clock_gate.v" \
    "chparam -set SCOREBOARD_ENTRIES $entries release_scoreboard"
done
