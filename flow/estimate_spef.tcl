# Placement estimate of a database's nets at 1 fF per um of Steiner tree,
# for scripts/fit_parasitics.py (make fit-parasitics)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIT_ODB) $::env(FIT_SDC)
foreach corner $::env(CORNERS) {
  set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance 1.0E-03
  set_wire_rc -corner $corner -clock -resistance 2.07259E-03 -capacitance 1.0E-03
}
estimate_parasitics -placement -spef_file $::env(FIT_ESTIMATE_STEM).spef
