# Parasitics of a routed database at the slow, typical and fast corners

read_db [file join $::env(RESULTS_DIR) $::env(EXTRACT_ODB)]

# Cut resistances of the kit's technology LEF (sg13g2_tech.lef), in ohm.
# The platform's setRC.tcl writes a tenth of them into the database, so
# they are set again here, as sign-off sets them before its extraction.
# With these rules the SPEF of r22 came out the same either way.
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {name ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

set stem $::env(EXTRACT_SPEF_STEM)
write_spef $stem.typ.spef

# Corner copies
# The rules hold one nominal model. The slow corner takes its capacitance
# 12% up and the fast one 12% down, through the SPEF's unit, with resistance
# as extracted, which is how sign-off derives its corners.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set source [open $stem.typ.spef r]
  set target [open $stem.$corner.spef w]
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "extract_spef: expected '*C_UNIT 1 PF' in $stem.typ.spef, found '$line'"
      }
      puts $target "*C_UNIT $scale PF"
      break
    }
    puts $target $line
  }
  if {[eof $source]} {
    error "extract_spef: no *C_UNIT line in $stem.typ.spef"
  }
  fcopy $source $target
  close $source
  close $target
}
