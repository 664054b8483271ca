# Placed cells by class

set_thread_count 2

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
set report_file $::env(CHECK_REPORT)
set partitions [expr {[info exists ::env(CHECK_PARTITIONS)] ? $::env(CHECK_PARTITIONS) : {}}]

set failures {}
set lines [list "Placed cells of $level by class (database $database)" ""]

proc say {text} {
  puts "cell_classes: $text"
  lappend ::lines $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL: $text"
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  lappend ::lines "" "cell_classes $::level: $verdict"
  file mkdir [file dirname $::report_file]
  set handle [open $::report_file w]
  puts $handle [join $::lines "\n"]
  close $handle
  puts "cell_classes $::level: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Each rule names the class that it counts in. Blocks are decided by their
# Liberty function or master, fill and taps by their LEF class and name, the
# cells that the layout stages insert by the name that each stage gives them
# with the source type TIMING, and the synthesized netlist's cells, which carry
# no source type, by their Liberty function.
set rules {
  sram        sram        "block whose Liberty cell is a memory"
  partition   partitions  "block that is a partition of the design"
  fill        fill        "row spacer named FILLER_*, placed by the flow"
  tap         taps        "well tap named TAP_TAPCELL_ROW_* or PHY_EDGE_ROW_*, placed by the flow"
  port        port        "buffer named input* or output*, from the port buffering"
  tree        clock       "buffer or inverter named clkbuf_*, from the clock tree builder"
  sram_clock  clock       "buffer named clkbuf_macro_*, made by the clock stage for an SRAM clock pin"
  hold        hold        "buffer named hold*, from hold repair"
  removal     hold        "buffer named removal_delay*, ahead of reset pins that miss removal in shift mode"
  rebuffer    repeaters   "buffer or inverter named rebuffer*, from setup repair"
  load_slew   repeaters   "buffer or inverter named load_slew*, from slew, load and fanout repair"
  wire        repeaters   "buffer or inverter named wire*, from long-wire repair"
  remap       rebuilt     "logic cell named remap*, from setup repair rebuilding logic"
  tie_copy    ties        "tie cell that repair added, named after its load"
  clock_gate  sequential  "clock gate of the synthesized netlist"
  register    sequential  "flop or latch of the synthesized netlist"
  logic       logic       "any other cell of the synthesized netlist, its buffers, inverters and ties included"
}

# Name patterns of the flow's own cells: taps from the floorplan, port buffers
# and repair from placement, the tree and the SRAM clock buffers from the clock
# stage, repair again after routing and in the repair stage, and fill from the
# finishing stage. The SRAM clock buffers come ahead of the tree's wider pattern.
set flow_names {
  fill      {^FILLER_}
  tap       {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_}
  port      {^(input|output)[0-9]+$}
  sram_clock {^clkbuf_macro_[0-9]+$}
  tree      {^clkbuf_}
  hold      {^hold[0-9]+$}
  removal   {^removal_delay[0-9]*$}
  rebuffer  {^rebuffer[0-9]+$}
  load_slew {^load_slew[0-9]+$}
  wire      {^wire[0-9]+$}
  remap     {^remap[0-9]+$}
}

# the flow name that a cell carries, if any
proc flow_name {name} {
  foreach {rule pattern} $::flow_names {
    if {[regexp $pattern $name]} {
      return $rule
    }
  }
  return ""
}

# function of a master from its Liberty cell, cached by master name
proc function {master} {
  set name [$master getName]
  if {[dict exists $::functions $name]} {
    return [dict get $::functions $name]
  }
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] == 0} {
    set result none
  } elseif {[get_property [lindex $cell 0] is_memory]} {
    set result memory
  } elseif {[get_property [lindex $cell 0] is_clock_gate]} {
    set result clock_gate
  } elseif {[get_property [lindex $cell 0] is_sequential]} {
    set result register
  } elseif {[get_property [lindex $cell 0] is_buffer]} {
    set result buffer
  } elseif {[get_property [lindex $cell 0] is_inverter]} {
    set result inverter
  } else {
    set result logic
  }
  dict set ::functions $name $result
  return $result
}

# the rule that decides an instance, or "" when none holds
proc classify {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$inst getName]
  set source [$inst getSourceType]
  set from_netlist [expr {$source in {NONE NETLIST}}]
  set flow [flow_name $name]

  # blocks
  if {[$master isBlock]} {
    if {[function $master] eq "memory"} {
      return sram
    }
    if {[$master getName] in $::partitions} {
      return partition
    }
    return ""
  }

  # physical cells without a Liberty view
  if {$type eq "CORE_SPACER"} {
    return [expr {$flow eq "fill" && $source eq "DIST" ? "fill" : ""}]
  }
  if {$type eq "CORE_WELLTAP"} {
    return [expr {$flow eq "tap" && $source eq "DIST" ? "tap" : ""}]
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return ""
  }

  # standard cells by their Liberty function
  set function [function $master]
  set repeater [expr {$function in {buffer inverter}}]
  switch -- $flow {
    port - hold - removal {
      return [expr {$source eq "TIMING" && $function eq "buffer" ? $flow : ""}]
    }
    tree - rebuffer - load_slew - wire {
      return [expr {$source eq "TIMING" && $repeater ? $flow : ""}]
    }
    sram_clock {
      return [expr {$from_netlist && $function eq "buffer" ? $flow : ""}]
    }
    remap {
      return [expr {$source eq "TIMING" && $function ni {none memory clock_gate register} ? $flow : ""}]
    }
    fill - tap {
      return ""
    }
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW} && $source eq "TIMING"} {
    return tie_copy
  }
  if {!$from_netlist || $function in {none memory}} {
    return ""
  }
  if {$function eq "clock_gate"} {
    return clock_gate
  }
  if {$function eq "register"} {
    return register
  }
  return logic
}

if {[catch {

  # read the Liberty and the database
  if {![info exists ::env(CHECK_LIBS)] || [llength $::env(CHECK_LIBS)] == 0} {
    fail "no Liberty given in CHECK_LIBS"
    finish
  }
  foreach path [concat $::env(CHECK_LIBS) [list $database]] {
    if {![file exists $path]} {
      fail "missing input $path"
      finish
    }
  }
  say "reading [llength $::env(CHECK_LIBS)] Liberty files"
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  say "reading $database"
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
  if {$block eq "NULL"} {
    fail "the database holds no block"
    finish
  }

  # classify every instance
  set functions [dict create]
  set counts [dict create]
  foreach {rule class text} $rules {
    dict set counts $rule 0
  }
  set blocks [dict create]
  set total 0
  set unclassified 0
  foreach inst [$block getInsts] {
    incr total
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      fail "[$inst getName] ([[$inst getMaster] getName]) is not placed"
    }
    set rule [classify $inst]
    if {$rule eq ""} {
      incr unclassified
      if {$unclassified <= 20} {
        set master [$inst getMaster]
        fail [format "%s (%s, %s, source %s, Liberty %s) matches no rule" [$inst getName] [$master getName] \
                [$master getType] [$inst getSourceType] [function $master]]
      }
      continue
    }
    dict incr counts $rule
    if {$rule eq "partition"} {
      dict incr blocks [[$inst getMaster] getName]
    }
  }
  if {$unclassified > 20} {
    fail "$unclassified instances in all match no rule"
  }
  if {$total == 0} {
    fail "the database holds no instance"
  }
  say "$total instances, $unclassified unclassified"

  # list each rule and each class
  say ""
  say [format "%-11s %-11s %8s  %s" rule class cells "decided by"]
  set classes [dict create]
  foreach {rule class text} $rules {
    say [format "%-11s %-11s %8d  %s" $rule $class [dict get $counts $rule] $text]
    dict incr classes $class [dict get $counts $rule]
  }
  say ""
  dict for {class count} $classes {
    say "CLASS $class $count"
  }
  dict for {master count} $blocks {
    say "BLOCK $master $count"
  }
  say "TOTAL $total"

} error]} {
  fail "the check stopped: $error"
}

finish
