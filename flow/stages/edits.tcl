# Edits on a routed layout

# every instance but fill and taps, with its master, place and nets
proc snapshot {} {
  global block physical_cells
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {$physical} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# instances added, removed, moved and resized since a snapshot
proc changes {before} {
  set after [snapshot]
  set added {}
  set removed {}
  set moved {}
  set resized {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      lappend resized $name
    }
    if {[lrange $old 1 3] ne [lrange $state 1 3]} {
      lappend moved $name
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [dict create added $added removed $removed moved $moved resized $resized after $after]
}

# Drop the wires of every net that an edit touched, so that the incremental
# global route and the detailed route lay them again.
proc drop_wires {before change extra_nets} {
  global block
  set nets [dict create]
  foreach name $extra_nets {
    dict set nets $name port
  }
  foreach kind {added moved resized} {
    foreach name [dict get $change $kind] {
      foreach net [lindex [dict get $change after $name] 4] {
        dict set nets $net "$kind $name"
      }
    }
  }
  foreach name [dict get $change removed] {
    foreach net [lindex [dict get $before $name] 4] {
      dict set nets $net "removed $name"
    }
  }
  set dropped 0
  dict for {name cause} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net $name touched ($cause)"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

# Hold every unchanged cell in place while the changed ones are legalized.
proc legalize {free} {
  global block
  set free [dict create {*}[concat {*}[lmap name $free {list $name 1}]]]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {100 40}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
