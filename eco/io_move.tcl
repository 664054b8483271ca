# I/O move on the routed top

source flow/stages/setup.tcl
load_stage $::env(ECO_BASE) 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/stages/edits.tcl

proc route_changes {} {
  global report_dir min_route_layer max_route_layer
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1
  puts "eco: [detailed_route_num_drvs] routing violations left"
}

# worst slack, in ps, of the paths through some ports
proc port_slack {ports property} {
  set worst {}
  foreach port $ports {
    set slack [get_property [get_ports $port] $property]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# time the routed wires at each corner
proc time_design {stage} {
  global rc_rules pnr_dir corners eco_ports
  extract_design $pnr_dir/eco.spef
  report_stage $stage
  set result [dict create \
    setup [expr {[sta::worst_slack_cmd max] * 1e12}] \
    hold [expr {[sta::worst_slack_cmd min] * 1e12}] \
    eco_setup [port_slack $eco_ports slack_max] \
    eco_hold [port_slack $eco_ports slack_min] \
    slews [sta::max_slew_violation_count] \
    loads [sta::max_capacitance_violation_count]]
  puts [format "eco: %s worst setup %.1f ps, hold %.1f ps; link and response ports setup %.1f ps, hold %.1f ps; %d slew and %d load violations" \
    $stage {*}[dict values $result]]
  return $result
}

# endpoints that miss setup or hold outside the ECO's own paths
proc other_misses {delay} {
  global eco_ends
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![dict exists $eco_ends [get_full_name $end]]} {
      lappend ends $end
    }
  }
  return $ends
}

# The ECO misses where its ports' paths miss, or where it added a slew or load violation.
proc misses {result} {
  global before
  return [expr {[dict get $result eco_setup] < 0 || [dict get $result eco_hold] < 0
    || [dict get $result slews] > [dict get $before slews] || [dict get $result loads] > [dict get $before loads]}]
}

# Mark everything off the ECO's paths dont_touch and lock it in place, or free it again.
proc hold_scope {on} {
  global held held_insts scope_locked
  foreach object $held {
    $object setDoNotTouch $on
  }
  if {$on} {
    set scope_locked {}
    foreach inst $held_insts {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend scope_locked $inst
      }
    }
  } else {
    foreach inst $scope_locked {
      $inst setPlacementStatus PLACED
    }
  }
}

# the best round kept, as the one saved at the end
set best_score {}
set best_label {}
set best_summary {}
set best_result {}

# Check a round's database against the rules and keep it if it is the best so
# far: first one whose link and response ports meet setup and hold, then the
# fewest slew and load violations, then the most setup slack.
proc keep_if_best {label result} {
  global block base clock_cells moved_terms pnr_dir report_dir
  global best_score best_label best_summary best_result

  # every moved port that had a buffer keeps one
  foreach bterm $moved_terms {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    if {[llength $iterms] > 1 || ![regexp {^(BUF|INV)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      error "eco: port [$bterm getName] lost its buffer or inverter"
    }
  }

  # no clock cell changed or added
  set change [changes $base]
  foreach {name state} $clock_cells {
    if {![dict exists $change after $name] || [lrange [dict get $change after $name] 0 3] ne [lrange $state 0 3]} {
      error "eco: clock cell $name was changed"
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![dict exists $clock_cells [[$iterm getInst] getName]]} {
          error "eco: new clock cell [[$iterm getInst] getName]"
        }
      }
    }
  }

  # The specification allows 12% of the top's instances to be added or moved.
  set added [llength [dict get $change added]]
  set moved [llength [dict get $change moved]]
  set share [expr {100.0 * ($added + $moved) / [dict size $base]}]
  if {$share > 12.0} {
    error "eco: $share% of the instances added or moved, over 12%"
  }

  set score [list [expr {[dict get $result eco_setup] < 0 || [dict get $result eco_hold] < 0}] \
    [expr {[dict get $result slews] + [dict get $result loads]}] [expr {-[dict get $result eco_setup]}]]
  if {$best_score ne ""} {
    set better 0
    foreach a $score b $best_score {
      if {$a != $b} {
        set better [expr {$a < $b}]
        break
      }
    }
    if {!$better} {
      return
    }
  }
  set best_score $score
  set best_label $label
  set best_result $result
  set best_summary [format "%d instances added, %d moved, %d resized, %d removed of %d (%.2f%% added or moved)" \
    $added $moved [llength [dict get $change resized]] [llength [dict get $change removed]] [dict size $base] $share]
  write_db $pnr_dir/eco_best.odb
  set out [open $report_dir/eco_changes.rpt w]
  puts $out "$label: $best_summary"
  foreach kind {added moved resized removed} {
    foreach name [dict get $change $kind] {
      puts $out "$kind $name"
    }
  }
  close $out
  puts "eco: $label kept as the best so far"
}

# record the base design and its clock tree
set base [snapshot]
set clock_cells [dict create]
set clock_nets {}
set clock_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend clock_insts $inst
    if {[$iterm isOutputSignal]} {
      dict set clock_cells [$inst getName] [dict get $base [$inst getName]]
    }
  }
}
set clock_insts [lsort -unique $clock_insts]
puts "eco: base has [dict size $base] instances, [dict size $clock_cells] of them in the clock tree"

# read a pin placement as written by the floorplan or by eco/pins.py
proc read_pins {path} {
  set pins [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {place_pin -pin_name \{?([^ \}]+)\}? -layer (\S+) -location \{(\S+) (\S+)\}} $line -> name layer x y]} {
      dict set pins $name [list $layer $x $y]
    }
  }
  close $file
  return $pins
}

# the pin's layer and centre in the database, in the files' form
proc pin_now {bterm} {
  global dbu
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
  return [list $layer [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
    [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

proc same_place {a b} {
  return [expr {[lindex $a 0] eq [lindex $b 0] && abs([lindex $a 1] - [lindex $b 1]) < 0.002
    && abs([lindex $a 2] - [lindex $b 2]) < 0.002}]
}

# The base floorplan's pin placement must be the database's, so that the revised
# one, which was computed from it, belongs to this base.
set base_pins [read_pins $::env(ECO_BASE_PINS)]
set revised [read_pins $::env(ECO_PINS)]
set stale_pins 0
dict for {name place} $base_pins {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![same_place $place [pin_now $bterm]]} {
    incr stale_pins
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$stale_pins || [dict size $base_pins] != $signal_pins} {
  error "eco: $stale_pins pins of the database differ from $::env(ECO_BASE_PINS)"
}
puts "eco: [dict size $base_pins] pins of the base as in $::env(ECO_BASE_PINS)"

# the pins that the revised placement moves
set moving {}
dict for {name place} $revised {
  if {![dict exists $base_pins $name]} {
    error "eco: no port $name in the base"
  }
  if {![same_place $place [dict get $base_pins $name]]} {
    lappend moving [list $name {*}$place]
  }
}
set eco_ports [lmap pin $moving {lindex $pin 0}]
foreach port [get_ports -quiet {rx_rsp_* tx_rsp_*}] {
  lappend eco_ports [get_full_name $port]
}
puts "eco: [llength $moving] pins to move, [llength $eco_ports] ports on the paths that the ECO changes"

# time the base with the revised constraints
set before [time_design eco_base]

# take out the fill and open an incremental route
remove_fillers
global_route -start_incremental

# Repair may change only the paths through the moved and the response ports:
# their cells and the nets that these cells or the ports drive. Every other cell
# and net, and the clock tree with its sinks, is held, so that misses of the base
# stay the base's.
set inputs [get_ports -quiet -filter "direction == input" $eco_ports]
set outputs [get_ports -quiet -filter "direction == output" $eco_ports]
set scope [dict create]
foreach cell [concat [get_fanout -from $inputs -only_cells -flat] [get_fanin -to $outputs -only_cells -flat]] {
  dict set scope [get_full_name $cell] 1
}
set held_insts $clock_insts
foreach inst [$block getInsts] {
  if {![dict exists $scope [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend held_insts $inst
  }
}
set held_insts [lsort -unique $held_insts]
set held $clock_nets
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set inside [expr {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] in $eco_ports}]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [dict exists $scope [[$driver getInst] getName]]} {
    set inside 1
  }
  if {!$inside} {
    lappend held $net
  }
}
set held [concat [lsort -unique $held] $held_insts]
set eco_ends [dict create]
foreach end [concat [get_fanout -from $inputs -flat -endpoints_only] $outputs] {
  dict set eco_ends [get_full_name $end] 1
}
puts "eco: [dict size $scope] cells on the ECO's paths, [llength $held_insts] other cells and [expr {[llength $held] - [llength $held_insts]}] nets held"

# move the pins
set moved_terms {}
foreach pin $moving {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  lappend moved_terms [$block findBTerm $name]
}
puts "eco: [llength $moved_terms] pins moved"

# Put the cell on each moved port's net beside its new pin, inside the core.
# Repair may have swapped a port's buffer for an inverter pair; the inverter on
# the port then moves in its place.
set core [$block getCoreArea]
set buffers {}
set port_nets {}
foreach bterm $moved_terms {
  set net [$bterm getNet]
  lappend port_nets [$net getName]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] > 1 || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    error "eco: port [$bterm getName] has no single buffer or inverter"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$box yMin] + [$box yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  lappend buffers [$inst getName]
}
puts "eco: [llength $buffers] port buffers moved to their pins, [expr {[llength $moved_terms] - [llength $buffers]}] ports drive nothing"

# Take out the repeaters between each moved port's cell and the logic, which
# were sized and spaced for the wire to the base's pins. Buffers deeper in the
# logic stay as the base has them.
set keep [dict create]
foreach name [lmap inst $clock_insts {$inst getName}] {
  dict set keep $name 1
}
set stale {}
foreach name $buffers {
  set inst [$block findInst $name]
  set output [$inst getFirstOutput]
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  if {[llength [[$output getNet] getBTerms]] > 0} {
    # an output port: walk back from the port's cell to the logic
    set net [$input getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
      set cell [$driver getInst]
      if {[dict exists $keep [$cell getName]] || ![string match BUF* [[$cell getMaster] getName]]} break
      lappend stale [$cell getName]
      set net {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq {} || $net eq "NULL"} break
    }
  } else {
    # an input port: walk forward from the port's cell to the logic
    set net [$output getNet]
    while {[llength [$net getITerms]] == 2} {
      set load {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
      if {$load eq {} || [dict exists $keep [$load getName]] || ![string match BUF* [[$load getMaster] getName]]} break
      lappend stale [$load getName]
      set net [[$load getFirstOutput] getNet]
      if {$net eq "NULL"} break
    }
  }
}
# remove_buffers with no cell would strip every buffer, the clock tree too
set stale_cells [get_cells -quiet $stale]
if {[llength $stale_cells] != [llength $stale]} {
  error "eco: [llength $stale] repeaters found but [llength $stale_cells] cells matched"
}
if {[llength $stale_cells] > 0} {
  remove_buffers $stale_cells
}
puts "eco: [llength $stale] buffers taken out behind the moved ports"

# Cells that stay between a moved port's cell and the logic were placed for the
# base's pins too. In the sixth round the inverter that gives ctx_out_data[75]
# the register's other polarity stood 160 um west of its register, beside the
# base's pin, so the revised wire ran there and back (-45 ps after repair).
# Move each cell of such a chain (a buffer or inverter whose net has one load)
# onto the straight line from the logic to the port's cell: the one next to the
# logic beside it, the others evenly spaced towards the port's cell. Set halfway,
# a lone inverter left its register's held net 100 um long, and 158 slew
# violations on those nets that repair may not change.
proc single_input {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : {}}]
}
proc chain_cell {inst} {
  global keep
  return [expr {![dict exists $keep [$inst getName]] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
    && [single_input $inst] ne {}}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set straightened {}
foreach name $buffers {
  set port_cell [$block findInst $name]
  set chain {}
  set far {}
  if {[llength [[[$port_cell getFirstOutput] getNet] getBTerms]] > 0} {
    # an output port: walk back to the logic, collecting the chain from the logic's side
    set net [[single_input $port_cell] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {[llength [$net getITerms]] != 2 || ![chain_cell $cell]} {
        set far $cell
        break
      }
      set chain [linsert $chain 0 $cell]
      set net [[single_input $cell] getNet]
    }
  } else {
    # an input port: walk forward to the logic, collecting the chain from the logic's side
    set net [[$port_cell getFirstOutput] getNet]
    while {[llength [$net getITerms]] == 2} {
      set load {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load [$iterm getInst]
        }
      }
      if {$load eq {}} break
      if {![chain_cell $load] || [$load getFirstOutput] eq "NULL" || [[$load getFirstOutput] getNet] eq "NULL"} {
        set far $load
        break
      }
      set chain [linsert $chain 0 $load]
      set net [[$load getFirstOutput] getNet]
    }
  }
  if {$far eq {} || [llength $chain] == 0} {
    continue
  }
  lassign [centre $far] x0 y0
  lassign [centre $port_cell] x1 y1
  set count [llength $chain]
  for {set k 1} {$k <= $count} {incr k} {
    set cell [lindex $chain [expr {$k - 1}]]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set x [expr {round($x0 + ($x1 - $x0) * ($k - 1) / double($count) - $width / 2.0)}]
    set y [expr {round($y0 + ($y1 - $y0) * ($k - 1) / double($count) - $height / 2.0)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $cell setLocation $x $y
    lappend straightened [$cell getName]
  }
}
set straightened [lsort -unique $straightened]
puts "eco: [llength $straightened] cells between the logic and the moved ports' cells moved onto the straight line"

# legalize the buffers and the moved chains, and route their nets again
legalize [concat $buffers $straightened]
puts "eco: [drop_wires $base [changes $base] $port_nets] wires dropped"
route_changes
set after [time_design eco_move]
keep_if_best eco_move $after

# Repair what the move leaves, in up to eight rounds, each routed and extracted.
# Slew repair keeps a tenth of the limit in hand, because the finishing stage's
# extraction with fill put 21 of the rerouted nets just over it without.
for {set round 1} {$round <= 8 && [misses $after]} {incr round} {
  puts "eco: repair round $round"
  hold_scope 1
  set start [snapshot]
  global_route -start_incremental
  repair_design -slew_margin 10

  # Hide the base's own misses from repair in this session only, because repair
  # goes by the worst slack and gives up on paths that it may not change.
  set setup_ends [other_misses max]
  set hold_ends [other_misses min]
  puts "eco: [llength $setup_ends] setup and [llength $hold_ends] hold misses of the base left out of repair"
  if {[llength $setup_ends]} {
    set_false_path -setup -to $setup_ends
  }
  if {[llength $hold_ends]} {
    set_false_path -hold -to $hold_ends
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  repair_timing -hold -hold_margin $route_hold_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp
  if {[llength $setup_ends]} {
    unset_path_exceptions -setup -to $setup_ends
  }
  if {[llength $hold_ends]} {
    unset_path_exceptions -hold -to $hold_ends
  }
  hold_scope 0

  set change [changes $start]
  puts [format "eco: repair added %d, resized %d and removed %d instances" \
    [llength [dict get $change added]] [llength [dict get $change resized]] [llength [dict get $change removed]]]
  legalize [concat [dict get $change added] [dict get $change resized] [dict get $change moved]]
  puts "eco: [drop_wires $start [changes $start] {}] wires dropped"
  route_changes
  set after [time_design eco_repair_$round]
  keep_if_best eco_repair_$round $after
}
if {[misses $best_result]} {
  puts "eco: the paths through the moved and the response ports still miss"
}

# save the best round
file rename -force $pnr_dir/eco_best.odb $pnr_dir/5_route.odb
puts "eco: $best_label saved as $pnr_dir/5_route.odb"
puts "eco: $best_summary"
