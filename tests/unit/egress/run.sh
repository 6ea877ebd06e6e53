#!/bin/bash
# Unit benches of the egress, crossing, reset and MBIST units (Icarus Verilog)
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_egress
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

models="$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
 $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
 $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
wrappers="$root/rtl/sram_64x64.v $root/rtl/sram_512x64.v $root/rtl/sram_512x32.v $root/rtl/sram_2p_256x32.v
 $root/rtl/sync_cell.v $root/rtl/reset_sync.v"
units="$root/rtl/tlp_builder.v $root/rtl/tlp_former.v $root/rtl/credit_crossing.v
 $root/rtl/reset_control.v $root/rtl/mbist_controller.v"

build() {
  iverilog -g2012 -DFUNCTIONAL -o "$out/$1.vvp" -s "$1" $models $wrappers $units "$root/tests/unit/egress/$1.sv" \
    > "$out/$1.build.log" 2>&1 || { cat "$out/$1.build.log"; echo "FAIL build $1"; exit 1; }
}

failures=0
run() {
  local name=$1
  shift
  local log=$out/$name.log
  timeout 3600 vvp -n "$out/$1.vvp" "${@:2}" > "$log" 2>&1
  if grep -q "^PASS" "$log" && ! grep -q "ERROR\|^FAIL" "$log"; then
    echo "PASS $name: $(grep -h 'THROUGHPUT\|checked\|core resets\|pcie resets\|drain\|credits\|overlap\|MBIST' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $name (log $log)"
    grep -m 5 "ERROR\|FAIL" "$log"
    failures=$((failures + 1))
  fi
}

for bench in tb_egress tb_credit tb_reset tb_mbist; do
  build $bench
done

run traffic_equal tb_egress +TEST=traffic +READY=0
run traffic_fast_toggle tb_egress +TEST=traffic +READY=1 +PCIE_HALF=3000 +SEED=2
run traffic_slow_toggle tb_egress +TEST=traffic +READY=1 +PCIE_HALF=5600 +SEED=3
run traffic_slow_bursts tb_egress +TEST=traffic +READY=2 +PCIE_HALF=7000 +SEED=4
run core_reset tb_egress +TEST=core_reset +READY=1 +SEED=5
run core_reset_slow tb_egress +TEST=core_reset +READY=0 +PCIE_HALF=5600 +SEED=6
run pcie_reset tb_egress +TEST=pcie_reset +READY=1 +SEED=7
run pcie_reset_fast tb_egress +TEST=pcie_reset +READY=0 +PCIE_HALF=3000 +SEED=8
run joint_reset tb_egress +TEST=joint_reset +READY=1 +SEED=9
run joint_reset_slow tb_egress +TEST=joint_reset +READY=0 +PCIE_HALF=5600 +SEED=10
run throughput tb_egress +TEST=throughput +READY=0
run refuse tb_egress +TEST=refuse +READY=1 +SEED=11
run stall tb_egress +TEST=stall +READY=0 +SEED=12
run credit tb_credit
run credit_fast_full tb_credit +PCIE_HALF=2000 +SEED=4 +EXPECT_FULL
run credit_slow tb_credit +PCIE_HALF=6000 +SEED=3
run reset tb_reset
run reset_slow tb_reset +PCIE_HALF=6100
run reset_fast tb_reset +PCIE_HALF=2500
run mbist tb_mbist

echo "failures: $failures"
[ $failures -eq 0 ]
