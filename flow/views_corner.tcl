# Kit Liberty of a corner for the view sessions (flow/views.tcl, flow/views_sdc.tcl)

# The SRAMs' cold corner is -55 C where the standard cells' is -40 C
set sram_corners {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
}

# Standard cells, and each SRAM macro of flow/config.mk (ADDITIONAL_LEFS).
# With sta_corner, the files go to that corner of define_corners.
proc read_corner_liberty {corner {sta_corner ""}} {
  if {![dict exists $::sram_corners $corner]} {
    error "views: unknown corner $corner (one of [dict keys $::sram_corners])"
  }
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
  foreach lef $::env(ADDITIONAL_LEFS) {
    lappend files $kit/sg13g2_sram/lib/[file rootname [file tail $lef]]_[dict get $::sram_corners $corner].lib
  }
  foreach file $files {
    if {$sta_corner eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $sta_corner $file
    }
  }
}

proc check_macro_liberty {corner} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
        error "views: macro [$master getName] has no Liberty at $corner"
      }
    }
  }
}
