#!/bin/sh
# Fault simulations of teide_sgw with a stuck bit inside an SRAM macro model.
#
# The two 1P macro types with the bit fault are our own behavioural models
# (faulty_sram_1p_*.sv), clean unless a plusarg plants the fault, and the other
# macros use the kit's models. Each case runs three times:
#   fault planted, expecting it          must pass
#   fault planted, +expect_clean         must fail, so the check can see the fault
#   no fault, +expect_clean              must pass
# The script exits non-zero when any run ends otherwise.
#
# mbist:      link table (512x32) data bit 7 stuck, flagged on mbist_fail[8] alone
# mbist_bank: packet bank 3 alone (one of eight 512x64 macros) with data bit 21
#             stuck, flagged on mbist_fail[3] alone. The bank is picked by the
#             instance name that the fault model prints (bank[3]), so a
#             renamed bank array needs the new name here.
# recheck:    every packet bank with data bit 13 stuck on read, so the stored
#             frames change between the two CRCs: verdict PASS, recheck clear
set -u
cd "$(dirname "$0")/../.."

out=build/fault
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p $out

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique --timescale 1ns/1ps -Itb \
  --top-module fault_tb -Mdir $out/obj -o fault_tb \
  tests/fault/fault_tb.sv $rtl \
  tests/fault/faulty_sram_1p_512x64.sv tests/fault/faulty_sram_1p_512x32.sv \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $out/build.log 2>&1 || {
  echo "fault: build failed, see $out/build.log"
  exit 1
}

status=0

run() {
  want=$1
  name=$2
  shift 2
  $out/obj/fault_tb "$@" > $out/$name.log 2>&1
  rc=$?
  if [ $rc -eq 0 ]; then got=pass; else got=fail; fi
  if [ $got = $want ]; then
    echo "fault: $name $got as it must"
  else
    echo "fault: $name $got, must $want (see $out/$name.log)"
    status=1
  fi
}

run pass mbist_fault +case=mbist +stuck_512x32=7 +expect_bit=8
run fail mbist_fault_unexpected +case=mbist +stuck_512x32=7 +expect_clean
run pass mbist_clean +case=mbist +expect_clean

run pass mbist_bank_fault +case=mbist +stuck_512x64=21 +stuck_path=bank[3] +expect_bit=3
run fail mbist_bank_fault_unexpected +case=mbist +stuck_512x64=21 +stuck_path=bank[3] +expect_clean

run pass recheck_fault +case=recheck +stuck_512x64=13
run fail recheck_fault_unexpected +case=recheck +stuck_512x64=13 +expect_clean
run pass recheck_clean +case=recheck +expect_clean

exit $status
