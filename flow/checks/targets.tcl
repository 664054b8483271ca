# Floorplan, scan and layout targets

set_thread_count 2

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)
set report_file $::env(CHECK_REPORT)
set link_third [expr {[info exists ::env(CHECK_LINK_THIRD)] ? $::env(CHECK_LINK_THIRD) : "west"}]

set failures {}
set notes {}
set lines [list "Layout targets of $level ($stage database $database)" ""]

proc say {text} {
  puts "targets: $text"
  lappend ::lines $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL: $text"
}

proc note {text} {
  lappend ::notes $text
  say "note: $text"
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  lappend ::lines ""
  foreach text $::notes { lappend ::lines "note: $text" }
  foreach text $::failures { lappend ::lines "FAIL: $text" }
  lappend ::lines "targets $::level: $verdict"
  file mkdir [file dirname $::report_file]
  set handle [open $::report_file w]
  puts $handle [join $::lines "\n"]
  close $handle
  puts "targets $::level: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc base_name {master} {
  regsub {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] "" name
  return $name
}

proc is_physical {master} {
  return [expr {[lsearch -exact {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} [$master getType]] >= 0
                || [regexp {^(FILLER|DECAP|TAPCELL)} [base_name $master]]}]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB|INV|CKINV)} [base_name $master]]
}

proc pin_box {bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE" || [$bpin getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    foreach box [$bpin getBoxes] {
      lappend found $box
    }
  }
  return $found
}

# Follows scan data from a net through buffers and inverters to the next scan input or port.
proc scan_successors {net} {
  set found {}
  set work [list [list $net 0]]
  set seen {}
  while {[llength $work]} {
    lassign [lindex $work end] net inverted
    set work [lrange $work 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name [base_name $master]
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list partition $inst $index $inverted]
      } elseif {[string match SDF* $name] && $pin eq "SI"} {
        lappend found [list flop $inst {} $inverted]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $name]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend work [list [$output getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $name]}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port $bterm {} $inverted]
      }
    }
  }
  return $found
}

# Finds the flop data inputs that a net drives through buffers and inverters.
proc data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [$inst getMaster]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[data_loads [$output getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend found $iterm
    }
  }
  return $found
}

# Traces a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  set root unknown
  for {set step 0} {$step < 200} {incr step} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set root $port
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set root undriven
      break
    }
    set inst [$driver getInst]
    set name [base_name [$inst getMaster]]
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $name]} {
      set input [$inst findITerm CLK]
    } else {
      set root "[$inst getName]/[[$driver getMTerm] getName]"
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set root undriven
      break
    }
    set net [$input getNet]
  }
  dict set ::clock_roots $start $root
  return $root
}

if {[catch {

  # read the database
  if {![file exists $database]} {
    fail "missing database $database"
    finish
  }
  if {[string match *.odb $database]} {
    read_db $database
  } else {
    if {![info exists ::env(CHECK_LEFS)]} {
      fail "a DEF needs CHECK_LEFS"
      finish
    }
    foreach lef $::env(CHECK_LEFS) {
      if {![file exists $lef]} {
        fail "missing LEF $lef"
        finish
      }
      read_lef $lef
    }
    read_def $database
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  say [format "die %.2f x %.2f um, core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

  # sort the instances
  set logic_cells 0
  set logic_area 0.0
  set flavors [dict create R 0 L 0 SL 0 other 0]
  set macros {}
  set flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_physical $master]} {
      continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail "[$inst getName] is not placed"
    }
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    } else {
      dict incr flavors other
    }
    set name [base_name $master]
    if {[string match SDF* $name]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend plain_flops $inst
    }
  }
  say "$logic_cells standard cells, [llength $macros] macros, [llength $flops] scan flops, [llength $plain_flops] other flops and latches"
  if {$logic_cells == 0} {
    fail "the database holds no standard cell"
    finish
  }

  # count threshold voltages
  set slvt_pct [expr {100.0 * [dict get $flavors SL] / $logic_cells}]
  say [format "Vt mix: %d LVT, %d RVT, %d SLVT (%.1f%%), %d other" [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] $slvt_pct [dict get $flavors other]]
  if {$slvt_pct > 25.0} {
    fail [format "SLVT is %.1f%% of cells, above 25%%" $slvt_pct]
  }

  # measure utilization over the core less the macros
  set macro_area 0.0
  foreach inst $macros {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + [microns $dx] * [microns $dy]}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilization [expr {100.0 * $logic_area / ($core_area - $macro_area)}]
  say [format "utilization %.1f%%: %.1f um2 of cells over %.1f um2 of core less %.1f um2 of macros" \
         $utilization $logic_area $core_area $macro_area]
  # The partitions are sized for 56% at the end. The placed design still lacks
  # the clock tree, hold buffers and repair, which the floorplan's settings
  # count in as growth: it must leave that room, and no more than 2 points on
  # top of it.
  set low 54.0
  set high 58.0
  if {$level ne "tcc_top" && $stage eq "placed"} {
    set settings [open flow/settings/$level.tcl]
    set text [read $settings]
    close $settings
    if {![regexp -line {^set repair_growth ([0-9.]+)} $text -> growth]} {
      fail "no repair_growth in flow/settings/$level.tcl"
      set growth 0.0
    }
    set low [expr {56.0 / (1.0 + $growth) - 2.0}]
    set high 56.0
  }
  if {$level ne "tcc_top" && ($utilization < $low || $utilization > $high)} {
    fail [format "utilization %.1f%% is outside %.1f%% to %.1f%%" $utilization $low $high]
  }

  # check the pin sides
  set width [microns [$die dx]]
  set rules {}
  if {$level eq "tcc_bank"} {
    set rules {{* north any}}
  } elseif {$level eq "tcc_scanner"} {
    set rules {{pay_* east any}}
  } elseif {$level eq "tcc_top"} {
    set rules [list {rx_* east any} {tx_* west any} [list ctx_* north $link_third] [list apb_* north west] \
                 {scan_* north middle} {test_mode north middle}]
  }
  set tolerance [expr {$dbu / 100}]
  set pin_faults 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set name [$bterm getName]
    set boxes [pin_box $bterm]
    if {![llength $boxes]} {
      fail "pin $name is not placed"
      incr pin_faults
      continue
    }
    set box [lindex $boxes 0]
    if {[$box yMax] >= [$die yMax] - $tolerance} {
      set side north
    } elseif {[$box yMin] <= [$die yMin] + $tolerance} {
      set side south
    } elseif {[$box xMax] >= [$die xMax] - $tolerance} {
      set side east
    } elseif {[$box xMin] <= [$die xMin] + $tolerance} {
      set side west
    } else {
      set side inside
    }
    set position [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0 - [microns [$die xMin]]}]
    set third [expr {$position < $width / 3.0 ? "west" : ($position > 2.0 * $width / 3.0 ? "east" : "middle")}]
    foreach rule $rules {
      lassign $rule pattern want_side want_third
      if {![string match $pattern $name]} {
        continue
      }
      if {$side ne $want_side || ($want_third ne "any" && $third ne $want_third)} {
        incr pin_faults
        if {$pin_faults <= 20} {
          fail [format "pin %s is on the %s edge at x %.2f um (%s third), not on the %s edge%s" $name $side $position $third $want_side \
                  [expr {$want_third eq "any" ? "" : " in its $want_third third"}]]
        }
      }
      break
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        dict incr pin_layers [$layer getName]
      }
    }
  }
  if {$pin_faults > 20} {
    fail "$pin_faults pins in all are on the wrong edge"
  }
  say "$pin_count signal pins, $pin_faults on the wrong edge or unplaced"

  # check the routing layers
  set top_layer [expr {$level eq "tcc_top" ? "M7" : "M6"}]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  if {[info exists pin_layers]} {
    dict for {name count} $pin_layers {
      if {[[$tech findLayer $name] getRoutingLevel] > $limit} {
        fail "$count pin shapes on $name, above $top_layer"
      }
    }
  }
  if {$stage eq "placed"} {
    note "signal wires are not checked against $top_layer, because the database is not routed yet"
  } else {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set routed 0
    set above [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
        continue
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      incr routed
      $itr begin $wire
      while {[$itr next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
        } else {
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $limit} {
          dict incr above [$layer getName]
        }
      }
    }
    say "$routed routed signal nets"
    if {$routed == 0} {
      fail "the final database holds no signal routing"
    }
    dict for {name count} $above {
      fail "$count wire shapes or vias reach $name, above $top_layer"
    }
  }

  # check the SRAM pairs of the bank
  if {$level eq "tcc_bank"} {
    set rows {}
    foreach kind {fakeram_256x128 fakeram7_128x64} {
      set found {}
      foreach inst $macros {
        if {[[$inst getMaster] getName] eq $kind} {
          lappend found [list [[$inst getBBox] xMin] $inst]
        }
      }
      if {[llength $found] != 8} {
        fail "[llength $found] $kind macros, 8 expected"
        continue
      }
      set found [lsort -integer -index 0 $found]
      for {set i 0} {$i < 8} {incr i 2} {
        set west [lindex $found $i 1]
        set east [lindex $found [expr {$i + 1}] 1]
        set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        say [format "%s pair %s %s and %s %s, pin channel %.2f um" $kind [$west getName] [$west getOrient] [$east getName] [$east getOrient] $gap]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
          fail "$kind pair [$west getName] and [$east getName] are [$west getOrient] and [$east getOrient], not MY and R0"
        }
        if {$gap <= 0} {
          fail "$kind pair [$west getName] and [$east getName] overlap or are out of order"
        }
      }
      dict set rows $kind $found
    }
    if {[dict exists $rows fakeram_256x128] && [dict exists $rows fakeram7_128x64]} {
      set key_top 0
      foreach item [dict get $rows fakeram_256x128] {
        set key_top [expr {max($key_top, [[[lindex $item 1] getBBox] yMax])}]
      }
      foreach item [dict get $rows fakeram7_128x64] {
        set inst [lindex $item 1]
        if {[[$inst getBBox] yMin] < $key_top} {
          fail "state SRAM [$inst getName] is not above the key SRAM row"
        }
      }
    }
  }

  # measure the channels at the top
  if {$level eq "tcc_top"} {
    set limit_dbu [expr {10.0 * $dbu}]
    set logic_boxes {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [is_physical $master] || [is_repeater $master]} {
        continue
      }
      set box [$inst getBBox]
      lappend logic_boxes [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set channels {}
    foreach inst $macros {
      set box [$inst getBBox]
      foreach direction {east west north south} {
        if {$direction in {east west}} {
          set low [$box yMin]
          set high [$box yMax]
          set edge [expr {$direction eq "east" ? [$box xMax] : [$box xMin]}]
          set far [expr {$direction eq "east" ? [$core xMax] : [$core xMin]}]
          set neighbour core
          foreach other $macros {
            set obox [$other getBBox]
            if {$other eq $inst || [$obox yMax] <= $low || [$obox yMin] >= $high} {
              continue
            }
            if {$direction eq "east" && [$obox xMin] >= $edge && [$obox xMin] < $far} {
              set far [$obox xMin]
              set neighbour [$other getName]
            } elseif {$direction eq "west" && [$obox xMax] <= $edge && [$obox xMax] > $far} {
              set far [$obox xMax]
              set neighbour [$other getName]
            }
          }
          set rect [list [expr {min($edge, $far)}] $low [expr {max($edge, $far)}] $high]
        } else {
          set low [$box xMin]
          set high [$box xMax]
          set edge [expr {$direction eq "north" ? [$box yMax] : [$box yMin]}]
          set far [expr {$direction eq "north" ? [$core yMax] : [$core yMin]}]
          set neighbour core
          foreach other $macros {
            set obox [$other getBBox]
            if {$other eq $inst || [$obox xMax] <= $low || [$obox xMin] >= $high} {
              continue
            }
            if {$direction eq "north" && [$obox yMin] >= $edge && [$obox yMin] < $far} {
              set far [$obox yMin]
              set neighbour [$other getName]
            } elseif {$direction eq "south" && [$obox yMax] <= $edge && [$obox yMax] > $far} {
              set far [$obox yMax]
              set neighbour [$other getName]
            }
          }
          set rect [list $low [expr {min($edge, $far)}] $high [expr {max($edge, $far)}]]
        }
        set gap [expr {abs($far - $edge)}]
        set span [expr {$high - $low}]
        if {$neighbour ne "core"} {
          set obox [[$block findInst $neighbour] getBBox]
          if {$direction in {east west}} {
            set span [expr {min($high, [$obox yMax]) - max($low, [$obox yMin])}]
          } else {
            set span [expr {min($high, [$obox xMax]) - max($low, [$obox xMin])}]
          }
        }
        if {$gap <= $limit_dbu || $gap >= $span} {
          continue
        }
        lassign $rect x0 y0 x1 y1
        set inside 0
        foreach point $logic_boxes {
          lassign $point x y
          if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr inside
            break
          }
        }
        set key [lsort [list [$inst getName] $neighbour]]
        if {$inside == 0 && ![dict exists $channels $key]} {
          dict set channels $key 1
          fail [format "the channel %s of %s to %s is %.3f um wide and holds no logic" $direction [$inst getName] $neighbour [microns $gap]]
        }
      }
    }
    say "[llength $macros] partitions, [dict size $channels] plain channels wider than 10 um"
    note "a gap wider than it is long is open area of the top, not a channel"
  }

  # trace the scan chains
  set expected [expr {$level eq "tcc_top" ? 9 : 8}]
  set partitions {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] in {tcc_bank tcc_scanner}} {
      lappend partitions [$inst getName]
    }
  }
  set chained [dict create]
  set clock_roots [dict create]
  set stitched 0
  for {set k 0} {$k < $expected} {incr k} {
    set start [$block findBTerm "scan_in\[$k\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      fail "chain $k: no scan_in\[$k\] port or net"
      continue
    }
    set net [$start getNet]
    set length 0
    set passed {}
    set roots [dict create]
    set problem ""
    set last_top_flop 0
    while {1} {
      set found [scan_successors $net]
      if {[llength $found] != 1} {
        if {[llength $found]} {
          set names {}
          foreach item [lrange $found 0 3] {
            lappend names [[lindex $item 1] getName]
          }
          set problem "forks after $length flops at net [$net getName], to [join $names {, }]"
        } else {
          set problem "stops after $length flops at net [$net getName]"
        }
        break
      }
      lassign [lindex $found 0] kind object index
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$k\]"} {
          set problem "ends at [$object getName]"
        }
        break
      }
      if {$kind eq "partition"} {
        if {$index != $k} {
          set problem "enters [$object getName] at scan_in\[$index\]"
          break
        }
        if {[$object getName] in $passed} {
          set problem "passes [$object getName] twice"
          break
        }
        lappend passed [$object getName]
        set output [$object findITerm "scan_out\[$k\]"]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          set problem "[$object getName]/scan_out\[$k\] is not connected"
          break
        }
        set net [$output getNet]
        continue
      }
      if {[dict exists $chained [$object getName]]} {
        set problem "meets [$object getName] twice"
        break
      }
      if {[llength $passed]} {
        set problem "reaches top flop [$object getName] after a partition"
        break
      }
      dict set chained [$object getName] $k
      incr length
      set clock [$object findITerm CLK]
      dict incr roots [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" ? [clock_root [$clock getNet]] : "unclocked"}]
      set output [$object findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set problem "[$object getName]/QN is not connected"
        break
      }
      set net [$output getNet]
    }
    set summary "chain $k: $length flops at this level, partitions [expr {[llength $passed] ? [join $passed { }] : {none}}], clocks [dict keys $roots]"
    say $summary
    if {$problem ne ""} {
      fail "chain $k $problem"
      continue
    }
    incr stitched
    if {$level eq "tcc_top"} {
      set want_partitions [expr {$k < 8 ? [llength $partitions] : 0}]
      if {[llength $passed] != $want_partitions} {
        fail "chain $k passes [llength $passed] partitions, $want_partitions expected"
      }
      set want_clock [expr {$k < 8 ? "clk" : "apb_pclk"}]
    } else {
      set want_clock clk
    }
    if {$length == 0 && ![llength $passed]} {
      fail "chain $k holds no flop"
    }
    foreach root [dict keys $roots] {
      if {$root ne $want_clock} {
        fail "chain $k holds [dict get $roots $root] flops clocked from $root, not $want_clock"
      }
    }
  }
  say "$stitched of $expected chains stitched"
  set loose 0
  foreach inst $flops {
    if {![dict exists $chained [$inst getName]]} {
      incr loose
      if {$loose <= 10} {
        fail "scan flop [$inst getName] is on no chain"
      }
    }
  }
  if {$loose > 10} {
    fail "$loose scan flops in all are on no chain"
  }
  # A synchronizer keeps plain flops: its first stage is the register named meta, and its
  # second stage is the flop that meta drives.
  set synchronizer [dict create]
  foreach inst $plain_flops {
    if {![regexp {(^|[./])meta([^A-Za-z0-9_]|$)} [$inst getName]]} {
      continue
    }
    dict set synchronizer [$inst getName] 1
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach item [data_loads [$output getNet]] {
      dict set synchronizer [[$item getInst] getName] 1
    }
  }
  set unswapped 0
  foreach inst $plain_flops {
    if {![dict exists $synchronizer [$inst getName]]} {
      incr unswapped
      if {$unswapped <= 10} {
        fail "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop and not in a synchronizer"
      }
    }
  }
  if {$unswapped > 10} {
    fail "$unswapped flops in all are neither scan flops nor synchronizers"
  }
  say "[expr {[llength $plain_flops] - $unswapped}] synchronizer flops left without scan"

} error]} {
  fail "the check stopped: $error"
}

finish
