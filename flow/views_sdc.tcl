# Constraints of one mode for the integrator: constraints/MODE.sdc as sign-off
# reads it on the final database, with the port delays as plain numbers

source [file join $::env(TEIDE_ROOT) flow views_corner.tcl]

set mode $::env(VIEWS_MODE)
set out $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set sdc_file $out/${design}_$mode.sdc
file delete -force $sdc_file

# Setup binds at the slow corner and hold at the fast one, so the -max delays
# take the clock arrival of the first and the -min delays that of the second.
# The arrivals came out the same as with one corner loaded (func on r22).
set setup_corner slow_1p08V_125C
set hold_corner fast_1p32V_m40C
define_corners $setup_corner $hold_corner
read_corner_liberty $setup_corner $setup_corner
read_corner_liberty $hold_corner $hold_corner
read_db $::env(RESULTS_DIR)/6_final.odb
check_macro_liberty "$setup_corner and $hold_corner"
read_spef -corner $setup_corner $out/${design}_$setup_corner.spef
read_spef -corner $hold_corner $out/${design}_$hold_corner.spef

unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set source_sdc constraints/$mode.sdc
set ::clock_tree_built 1
read_sdc $::env(TEIDE_ROOT)/$source_sdc
report_parasitic_annotation

# Mean clock arrival at the registers
set arrival {}
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set arrival $name -max [mean_clock_arrival $name $setup_corner]
  dict set arrival $name -min [mean_clock_arrival $name $hold_corner]
  lappend summary [format "%s %.3f and %.3f ns" $name [dict get $arrival $name -max] [dict get $arrival $name -min]]
}
puts "views: $mode mean clock arrival at $setup_corner and $hold_corner: [join $summary {, }]"

# Port delays against the clock ports
# write_sdc keeps the reference pins of at_mean_arrival, which name register
# clock pins inside the block. Each port delay is written against the clock
# port instead, with the mean arrival added to an input delay and taken from
# an output delay.
set raw_sdc $::env(OBJECTS_DIR)/views_${design}_$mode.sdc
write_sdc -no_timestamp $raw_sdc
set fh [open $raw_sdc]
set lines [split [read -nonewline $fh] \n]
close $fh
set resolved {}
set count 0
foreach line $lines {
  set start [string first " -reference_pin \[get_pins \{" $line]
  if {$start < 0} {
    lappend resolved $line
    continue
  }
  set end [string first "\}\]" $line $start]
  set words [regexp -all -inline {\S+} [string range $line 0 $start]]
  lassign $words command value
  if {$command ni {set_input_delay set_output_delay} || $end < 0
      || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock] || ![dict exists $arrival $clock]} {
    error "views: can't resolve '$line' of $raw_sdc"
  }
  set rest "[string range $line [string length $command] $start-1][string range $line $end+2 end]"
  if {[string first " $value " $rest] != 0} {
    error "views: can't resolve '$line' of $raw_sdc"
  }
  set rest [string range $rest [string length " $value"] end]
  set sides [lsearch -all -inline -regexp $words {^-(max|min)$}]
  if {$sides eq ""} {
    set sides {-max -min}
  }
  foreach side $sides {
    set offset [dict get $arrival $clock $side]
    set number [expr {$command eq "set_input_delay" ? $value + $offset : $value - $offset}]
    set options [expr {[llength $sides] == 2 ? "$side$rest" : [string trimleft $rest]}]
    lappend resolved [format "%s %.4f %s" $command $number $options]
  }
  incr count
}

if {[string first "-reference_pin" [join $resolved \n]] >= 0} {
  error "views: a reference pin is left in the constraints of $mode"
}

set fh [open $sdc_file w]
puts $fh "# $design, mode $mode: $source_sdc as sign-off reads it on the final"
puts $fh "# database, written by write_sdc (flow/views_sdc.tcl). Its exceptions and case"
puts $fh "# analysis have their reasons in $source_sdc."
puts $fh "# Port delays count from the clock ports. Each adds the mean clock arrival at"
puts $fh "# the registers to its budget, for -max at $setup_corner and for -min at"
puts $fh "# $hold_corner, where setup and hold bind:"
puts $fh "#   [join $summary {, }]"
puts $fh "# At the other corner a clock's delays are off by the difference of its two"
puts $fh "# arrivals. The arrivals count the driving cell that the SDC sets on the clock"
puts $fh "# ports."
puts $fh [join $resolved \n]
close $fh
puts "views: wrote $sdc_file, $count port delays against the clock ports"
