# Clock tree stage

source flow/stages/setup.tcl
load_stage $pnr_dir/2_place.odb
set block [ord::get_db_block]

# take the SRAM clock pins off the clock so that the tree is built for the flops
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# build the tree with clock wires priced on M5
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter

# Trace a clock net up through tree buffers to the port; a net behind a clock
# gate is gated, and an SRAM hung on it would lose its clock.
proc ungated_clock_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# find the leaf buffers of the free-running register tree
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $cts_buffers} {
    continue
  }
  if {![ungated_clock_net [[$inst findITerm A] getNet]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set above [$input getFirstOutput]
  if {$above ne "NULL" && [[[$above getInst] getMaster] getName] in $cts_buffers} {
    set input [[[$above getInst] findITerm A] getNet]
  }
  foreach sink [$output getITerms] {
    set sink_master [[$sink getInst] getMaster]
    if {[[$sink getMTerm] getSigType] eq "CLOCK" && [$sink_master isSequential]
        && ![string match ICG* [$sink_master getName]]} {
      lappend leaves [list $input {*}[$inst getLocation]]
      break
    }
  }
}

if {[llength $macro_clocks] > 0 && [llength $leaves] == 0} {
  puts "cts: no leaf of the free-running tree found"
  exit 1
}

# Give each SRAM clock pin its own buffer, fed one level above the nearest
# leaf, so that it sees the flops' latency without loading a leaf with 25 fF.
set count 0
foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [lindex $best 0]
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  set name clkbuf_macro_$count
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
}
detailed_placement
puts "cts: $count macro clock buffers on [llength $leaves] leaf parents"

# time the built tree with the constraints read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair setup against the tree; hold waits for the routed clock wires
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_stage 3_cts
write_db $pnr_dir/3_cts.odb
puts "cts: saved $pnr_dir/3_cts.odb"
