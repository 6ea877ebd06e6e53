# What a timing ECO changed, instance by instance

proc instance_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc instance_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set pins [[$iterm getMTerm] getName] [$net getName]
  }
  return $pins
}

# Master, place and signal nets of every instance
proc instance_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [instance_place $inst] [instance_pins $inst]]
  }
  return $snapshot
}

# Instances of the snapshot with the same master and place as then
proc unchanged_instances {snapshot} {
  set unchanged {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [instance_place $inst]} {
      lappend unchanged $inst
    }
  }
  return $unchanged
}

# Sets the PLACED ones of the instances LOCKED and returns them
proc lock_placed {insts} {
  set locked {}
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Signal nets whose routing no longer fits: every net of an instance that was
# added, removed, resized or moved, and both nets of a pin that changed net.
# The counts go to the log.
proc changed_nets {snapshot} {
  set block [ord::get_db_block]
  set names [dict create]
  set added [dict create]
  set resized 0
  set moved 0
  set reconnected 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [instance_place $inst]
    set pins [instance_pins $inst]
    if {![dict exists $snapshot $name]} {
      dict incr added [lindex $place 0]
      foreach net [dict values $pins] {
        dict set names $net 1
      }
      continue
    }
    lassign [dict get $snapshot $name] old_place old_pins
    dict unset snapshot $name
    if {$old_place ne $place} {
      if {[lindex $old_place 0] ne [lindex $place 0]} {
        incr resized
      } else {
        incr moved
      }
      foreach net [concat [dict values $old_pins] [dict values $pins]] {
        dict set names $net 1
      }
      continue
    }
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      set net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      if {$old_net ne $net} {
        incr reconnected
        foreach changed [list $old_net $net] {
          if {$changed ne ""} {
            dict set names $changed 1
          }
        }
      }
    }
  }

  # What is left of the snapshot was removed
  set removed [dict size $snapshot]
  dict for {name entry} $snapshot {
    foreach net [dict values [lindex $entry 1]] {
      dict set names $net 1
    }
  }

  set nets {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  set added_text {}
  dict for {master count} $added {
    lappend added_text "$count $master"
  }
  utl::info FLW 980 [format "ECO: %d cells added (%s), %d removed, %d resized, %d moved, %d pins reconnected; %d nets to route again." \
    [tcl::mathop::+ 0 {*}[dict values $added]] [join $added_text ", "] $removed $resized $moved $reconnected [llength $nets]]
  return $nets
}
