# Flat timing across the hierarchy

set_thread_count 2

set top $::env(CHECK_TOP)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)

# limits of the specification, in ps
set skew_limit 100.0
set insertion_limit 595.0

set failures {}
set lines [list "Flat timing of $top, mode $mode, corner $corner" ""]

proc say {text} {
  puts "flat_timing: $text"
  lappend ::lines $text
}

proc fail {text} {
  lappend ::failures $text
  say "FAIL: $text"
}

proc finish {} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  lappend ::lines "flat_timing $::top $::mode $::corner: $verdict"
  file mkdir [file dirname $::report_file]
  set handle [open $::report_file w]
  puts $handle [join $::lines "\n"]
  close $handle
  puts "flat_timing $::top $::mode $::corner: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing input $path"
    finish
  }
}

if {[catch {

  # read the libraries and every level's netlist
  foreach lib $::env(CHECK_LIBS) {
    need $lib
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    need $netlist
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  foreach netlist $::env(CHECK_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $top

  # allow empty boxes for physical cells alone
  set masters [dict create]
  foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical]} {
      dict set masters [get_property $cell ref_name] 1
    }
  }
  set boxes {}
  foreach master [dict keys $masters] {
    if {[get_lib_cells -quiet */$master] eq "" && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      lappend boxes $master
    }
  }
  if {[llength $boxes]} {
    fail "cells in no library: [join [lrange $boxes 0 9] {, }]"
    finish
  }
  say "[dict size $masters] cell types, every one but fill, decap and tap cells in a library"

  # constrain as the top in this mode, with the tree built
  need $::env(CHECK_SDC)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]

  # Take the SRAM derates from the partitions' constraints, because the SRAMs sit in the
  # partitions and the top's constraints have none. Exceptions there are only counted.
  set derates {}
  if {[info exists ::env(CHECK_PARTITION_SDCS)]} {
    foreach sdc $::env(CHECK_PARTITION_SDCS) {
      need $sdc
      set handle [open $sdc]
      set text [string map [list "\\\n" " "] [read $handle]]
      close $handle
      foreach line [split $text \n] {
        if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line] && $line ni $derates} {
          lappend derates $line
        }
      }
      set count [regexp -all -line {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)} $text]
      if {$count} {
        say "note: $count exceptions of $sdc are not applied"
      }
    }
  }
  foreach line $derates {
    eval $line
  }
  say "[llength $derates] library cell derates taken from the partitions' constraints"

  # read the parasitics of the top and of every partition copy
  set spefs [dict create {*}$::env(CHECK_SPEFS)]
  need [dict get $spefs $top]
  read_spef [dict get $spefs $top]
  say "parasitics of $top from [dict get $spefs $top]"
  set copies 0
  foreach cell [get_cells *] {
    set module [get_property $cell ref_name]
    if {![dict exists $spefs $module] || $module eq $top} {
      continue
    }
    need [dict get $spefs $module]
    read_spef -path [get_property $cell full_name] [dict get $spefs $module]
    say "parasitics of [get_property $cell full_name] ($module) from [dict get $spefs $module]"
    incr copies
  }
  if {$copies == 0} {
    fail "no partition instance found in $top"
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [string trim [sta::redirect_string_end]]
  say "annotation: [join [split $annotation \n] {, }]"

  # report slack
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_tns [total_negative_slack -max]
  set hold_tns [total_negative_slack -min]
  say [format "setup WNS %.1f ps, TNS %.1f ps" $setup $setup_tns]
  say [format "hold WNS %.1f ps, TNS %.1f ps" $hold $hold_tns]
  puts [format "FIGURE setup_wns_ps %.1f" $setup]
  puts [format "FIGURE hold_wns_ps %.1f" $hold]
  if {$setup < 0} {
    fail [format "setup slack %.1f ps" $setup]
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 1
  }
  if {$hold < 0} {
    fail [format "hold slack %.1f ps" $hold]
    report_checks -path_delay min -group_path_count 5 -format end
    report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 1
  }

  # Measure clock arrival at every register of every level without the OCV derates,
  # which the slack above includes and the skew and insertion targets do not.
  unset_timing_derate
  set arrivals [dict create]
  set macros [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells [get_property $pin instance]]
    if {[get_property $cell is_clock_gate]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_property $clock name]
      set source [lindex [get_property $clock sources] 0]
      set late [expr {[get_property $pin arrival_max_rise] - [get_property $source arrival_max_rise]}]
      set early [expr {[get_property $pin arrival_min_rise] - [get_property $source arrival_min_rise]}]
      set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macros" : "arrivals"}]
      dict lappend $kind $name [list $late $early [get_property $pin full_name]]
    }
  }
  if {![dict size $arrivals]} {
    fail "no register clock pin found"
  }
  dict for {name items} $arrivals {
    set latest [lindex [lsort -real -index 0 $items] end]
    set first [lindex [lsort -real -index 0 $items] 0]
    set earliest [lindex [lsort -real -index 1 $items] 0]
    set skew [expr {[lindex $latest 0] - [lindex $first 0]}]
    set spread [expr {[lindex $latest 0] - [lindex $earliest 1]}]
    set insertion [lindex $latest 0]
    say [format "clock %s: %d registers, insertion %.1f ps at %s" $name [llength $items] $insertion [lindex $latest 2]]
    say [format "clock %s: skew %.1f ps (earliest arrival %.1f ps at %s), %.1f ps with early against late arrivals" \
           $name $skew [lindex $first 0] [lindex $first 2] $spread]
    puts [format "FIGURE skew_%s_ps %.1f" $name $skew]
    puts [format "FIGURE insertion_%s_ps %.1f" $name $insertion]
    if {$skew > $skew_limit} {
      fail [format "clock %s skew %.1f ps is above %.0f ps" $name $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
      fail [format "clock %s insertion %.1f ps is above %.0f ps" $name $insertion $insertion_limit]
    }
  }
  dict for {name items} $macros {
    set sorted [lsort -real -index 0 $items]
    say [format "clock %s: %d macro clock pins, late arrival %.1f to %.1f ps (not judged)" $name [llength $items] \
           [lindex $sorted 0 0] [lindex $sorted end 0]]
  }

} error]} {
  fail "the check stopped: $error"
}

finish
