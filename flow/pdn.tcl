# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# Spare gates and ties are kept from repair once their supplies are joined,
# since global_connect passes over cells marked dont_touch. Spare flops stay
# free, because the tree builder stops on a dont_touch flop.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid
# Metal1 rails join the TopMetal1 straps by via stacks, and the Metal5 straps
# mesh the TopMetal1 straps across so that the chip's few taps reach every
# column. pdngen drops the rails' stacks for about 8 um either side of a Metal5
# strap (PDN-0178), so narrow Metal4 straps halfway between the TopMetal1
# straps pick those rails up and meet the Metal5 straps. TopMetal1 carries the
# block pins, and TopMetal2 is left to the chip.
define_pdn_grid -name block -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid block -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid block -layer Metal4 -width 1.0 -spacing 1.0 -pitch 75.6 -offset 50.0
add_pdn_stripe -grid block -layer Metal5 -width 2.0 -spacing 2.0 -pitch 75.6 -offset 30.0
add_pdn_stripe -grid block -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid block -layers {Metal1 TopMetal1}
add_pdn_connect -grid block -layers {Metal1 Metal4}
add_pdn_connect -grid block -layers {Metal4 Metal5}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# SRAM grid
# VDD!, VDDARRAY! and VSS! are upright Metal4 pins, and VDD! spans only the
# 38.8 um next to the pin edge. Metal5 straps at a 30 um pitch cross every one
# of them in either orientation and meet the block's TopMetal1 straps.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE \
  -grid_over_boundary -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 13.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
