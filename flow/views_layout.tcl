# Layout views of teide_sgw: the netlists and the LEF abstract with its
# antenna figures (sourced by flow/views.tcl)

# Netlists
# Both leave out the cells without Liberty (fill, decap, antenna diodes), as
# the flow's 6_final.v does, so that they differ in the supply pins alone.
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v
puts "views: wrote $out/$design.v and $out/${design}_pg.v without [join $physical {, }]"

# LEF abstract
set lef_file $out/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Antenna figures of the cell pins
# The Tcl interface of odb hands out no antenna areas, so the database's
# libraries are written as LEF and the figures read back from there. Where a
# pin has figures on several layers, the largest counts.
set cell_dir $::env(OBJECTS_DIR)/views_cells
file delete -force $cell_dir
file mkdir $cell_dir
write_lef $cell_dir/cells.lef
set cell_gate {}
set cell_diff {}
foreach file [glob $cell_dir/*.lef] {
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set master [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      ANTENNAGATEAREA - ANTENNADIFFAREA {
        set figures [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "cell_gate" : "cell_diff"}]
        set value [lindex $words 1]
        if {![dict exists [set $figures] $master/$pin] || [dict get [set $figures] $master/$pin] < $value} {
          dict set $figures $master/$pin $value
        }
      }
    }
  }
  close $fh
}

# Antenna figures of each signal pin, summed over the cell pins on its net,
# and the area of the net's wires by layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_antenna {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set gate 0.0
  set diff 0.0
  set metal {}
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $cell_gate $key] && ![dict exists $cell_diff $key]} {
      error "views: $key on [$bterm getName] has no antenna figures in the database"
    }
    if {[dict exists $cell_gate $key]} { set gate [expr {$gate + [dict get $cell_gate $key]}] }
    if {[dict exists $cell_diff $key]} { set diff [expr {$diff + [dict get $cell_diff $key]}] }
  }
  if {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $metal $layer]} { dict set metal $layer 0.0 }
        dict set metal $layer [expr {[dict get $metal $layer] + double([$shape getDX]) * [$shape getDY] / $dbu / $dbu}]
      }
    }
  }
  set lines {}
  dict for {layer area} $metal {
    lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" $area $layer]
  }
  lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
  lappend lines "    ANTENNAMODEL OXIDE1 ;"
  lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
  dict set pin_antenna [$bterm getName] $lines
}

# The figures go after each signal pin's USE line
set fh [open $lef_file]
set text [split [read -nonewline $fh] \n]
close $fh
set written {}
set pin ""
set fh [open $lef_file w]
foreach line $text {
  puts $fh $line
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] eq "USE" && $pin ne "" && [dict exists $pin_antenna $pin]} {
    puts $fh [join [dict get $pin_antenna $pin] \n]
    lappend written $pin
    set pin ""
  }
}
close $fh
if {[llength $written] != [dict size $pin_antenna]} {
  error "views: antenna figures went to [llength $written] of [dict size $pin_antenna] signal pins of $lef_file"
}
puts "views: wrote $lef_file with the antenna figures of [llength $written] signal pins"
