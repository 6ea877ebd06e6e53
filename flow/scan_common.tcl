# Scan helpers shared by the stitching and the floorplan check

# Name of the port whose clock reaches this clock pin, through buffers,
# inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set next [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set next [$inst findITerm A]
    } else {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_is_flop {inst} {
  if {[string match spare_* [$inst getName]]} {
    return 0
  }
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# First stage of a two-flop synchronizer (sync_cell's sync_meta register)
proc scan_is_sync_first {inst} {
  return [string match *sync_meta* [$inst getName]]
}
