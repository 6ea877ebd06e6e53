# Deliberately wrong for make check-floorplan-bad: the capture flop of bank 0
# bit 5 moved 500 um east of its SRAM pin
set block [ord::get_db_block]
set flop [$block findInst {u_packet_buffer.bank\[0\].u_bank.dout_q\[5\]$_DFF_P_}]
if {$flop eq "NULL"} {
  puts "FAIL  damage: no capture flop u_packet_buffer.bank\[0\].u_bank.dout_q\[5\]"
  exit 1
}
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + 500 * [$block getDbUnitsPerMicron]}] $y
