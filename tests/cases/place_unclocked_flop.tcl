# Deliberately wrong for make place-checks-bad: one register's clock pin moved
# onto a data net, so that its endpoint has no clock. Spare flops are passed
# over, since their clock pins are tied and the check leaves them out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set data [[$inst findITerm D] getNet]
    [$inst findITerm CLK] connect $data
    break
  }
}
