#!/bin/bash
# Yosys check of the units: no latches, and cell counts mapped to the SG13G2 slow corner library
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_egress/synth
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# groups 0,0,0,0,1,1,1,1,2,2,2,2,3,3 and log2 depths 9 (x9),6,6,6,8,8, three and four bits per macro
core_groups="42'h1b492249000"
core_depths="56'h88666999999999"

synth_one() {
  local name=$1
  local top=$2
  local params=$3
  local delay=$4
  yosys -q -l "$out/$name.log" -p "
    read_verilog $root/rtl/sync_cell.v $root/rtl/reset_sync.v $root/rtl/$top.v
    hierarchy -top $top $params
    synth -top $top -flatten
    select -assert-none t:\$dlatch t:\$_DLATCH_* t:\$_DLATCH_?_ t:\$_DLATCH_???_
    dfflibmap -liberty $lib
    abc -D $delay -liberty $lib -script +strash;dch;map,-D,$delay;buffer,-N,12;upsize,-D,$delay;dnsize,-D,$delay
    opt_clean -purge
    tee -o $out/$name.stat stat -liberty $lib
    write_verilog -noattr $out/$name.net.v
  " || { echo "FAIL synth $name"; exit 1; }
  printf "%-22s %6s cells  %6s flops  area %s um2\n" "$name" \
    "$(awk '/cells$/ {print $1; exit}' "$out/$name.stat")" \
    "$(grep -E 'sg13g2_s?df' "$out/$name.stat" | awk '{s += $1} END {print s + 0}')" \
    "$(awk '/Chip area/ {print $NF}' "$out/$name.stat")"
}

synth_one tlp_builder tlp_builder "" 8474
synth_one tlp_former tlp_former "" 8000
synth_one credit_crossing credit_crossing "" 8000
synth_one reset_control reset_control "" 8000
synth_one mbist_core mbist_controller "-chparam MACROS 14 -chparam GROUPS 4 -chparam MACRO_GROUP $core_groups -chparam MACRO_DEPTH $core_depths -chparam REMOTE 1" 8474
synth_one mbist_pcie mbist_controller "-chparam MACROS 2 -chparam GROUPS 1 -chparam MACRO_GROUP 6'h0 -chparam MACRO_DEPTH 8'h88 -chparam REMOTE 0" 8000
# rough register-to-register timing at the slow corner, inputs taken 1 ns after the edge
for entry in tlp_builder:tlp_builder:8.474 tlp_former:tlp_former:8.0 credit_crossing:credit_crossing:8.0 \
             mbist_core:mbist_controller:8.474 mbist_pcie:mbist_controller:8.0; do
  IFS=: read -r name top period <<< "$entry"
  cat > "$out/$name.sta.tcl" <<TCL
read_liberty $lib
read_verilog $out/$name.net.v
link_design $top
create_clock -name clk -period $period [get_ports -regexp {clk|pcie_clk}]
set_input_delay 1.0 -clock clk [delete_from_list [all_inputs] [get_ports -regexp {clk|core_clk|pcie_clk}]]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.015 [all_outputs]
report_checks -group_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap}
report_wns
TCL
  sta -no_splash -exit "$out/$name.sta.tcl" > "$out/$name.sta.log" 2>&1 || { echo "FAIL sta $name"; exit 1; }
  printf "%-22s worst slack %s ns at %s ns, %s cells on the worst path\n" "$name" \
    "$(awk '/Path Group: clk/ {p = 1} p && /slack \(/ {print $1; exit}' "$out/$name.sta.log")" "$period" \
    "$(awk '/Path Group: clk/ {p = 1} p && /\(sg13g2_/ {n++} p && /slack \(/ {print n - 3; exit}' "$out/$name.sta.log")"
done
echo "PASS synth: no latches"
