# Placement gate

source flow/stages/setup.tcl
read_db $pnr_dir/2_place.odb
source $platform/setRC.tcl
set failures 0

# read each mode's constraints; the make rule fails on any name that matches nothing
foreach mode {func shift} {
  puts "gate: $mode constraints"
  read_sdc constraints/$level.$mode.sdc
  set report $report_dir/gate_$mode.setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set count 0
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {There (?:is|are) (\d+) } $line -> number]} {
      incr count $number
    }
  }
  close $in
  if {$count > 0} {
    puts "gate: FAIL $mode mode has $count constraint gaps, listed in $report"
    incr failures
  }
}

# check that every macro is placed inside the core on the grid, clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    puts "gate: FAIL macro [$inst getName] is not placed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gate: FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "gate: FAIL macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "gate: FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
puts "gate: [llength $macros] macros checked"

# check that every supply pin is on a supply net and each grid is in one piece
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "gate: FAIL $open_supplies supply pins are unconnected"
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "gate: FAIL supply net $net: $message"
    incr failures
  }
}

# write the placed netlist for the equivalence proof
write_verilog $pnr_dir/2_place.v

if {$failures > 0} {
  puts "gate: FAIL with $failures faults"
  exit 1
}
puts "gate: PASS"
