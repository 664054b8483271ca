# Session set-up for the layout stages

set level $::env(LEVEL)
set build $::env(BUILD)
set pnr_dir $build/$level/pnr
set report_dir $pnr_dir/reports
file mkdir $report_dir

source flow/settings/common.tcl
source flow/settings/$level.tcl
set_thread_count $::env(PNR_THREADS)

# read Liberty for each corner; @corner@ in a macro view names the corner
proc corner_libraries {corner} {
  global platform vt_flavors corner_tag macro_libs
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vt_flavors {
    set vt_name [string map {SL SLVT L LVT R RVT} $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_2*]] 0]
    }
  }
  return [concat $files [string map [list @corner@ $corner] $macro_libs]]
}

# a view session reads one corner alone
if {[info exists ::env(PNR_CORNER)]} {
  set corners [list $::env(PNR_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}

# apply settings of the router's own, which the tool make include may name,
# once a design is loaded
proc source_hook {} {
  if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
    uplevel #0 source $::env(PNR_HOOK)
  }
}

# restore the saved design of the previous stage with its constraints
proc load_stage {odb {tree_built 0}} {
  global platform dont_use_cells min_route_layer min_clock_layer max_route_layer route_adjustment clock_wire_layer
  read_db $odb
  source_hook
  set ::clock_tree_built $tree_built
  read_sdc $::env(PNR_SDC)
  source $platform/setRC.tcl
  if {$tree_built} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
  }
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
  keep_wires_off_blocks
  puts "stage: loaded $odb"
}

# Keep signal wires off the hardened blocks on the layers that they leave free,
# since their timing views count on no wire over them.
proc keep_wires_off_blocks {} {
  global block_keepout_layers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni [dict keys $block_keepout_layers]} {
      continue
    }
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    foreach layer [dict get $block_keepout_layers [[$inst getMaster] getName]] {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}

# report timing, area and utilization of a stage
proc report_stage {stage} {
  global report_dir physical_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        set physical 1
      }
    }
    if {!$physical} {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set file $report_dir/$stage.rpt
  set summary [format "%s: %d cells, cell area %.1f um2, core %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $stage $cell_count $cell_area $core_area $macro_area $utilization]
  puts $summary
  set out [open $file w]
  puts $out $summary
  close $out
  tee -append -quiet -file $file {report_worst_slack -max -digits 1}
  tee -append -quiet -file $file {report_worst_slack -min -digits 1}
  tee -append -quiet -file $file {report_tns -digits 1}
  tee -append -quiet -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -append -quiet -file $file {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1}
  tee -append -quiet -file $file {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1}
  puts "$stage: worst setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative setup [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

# Extract the routed wires and read them back for each corner. The technology
# LEF gives the cuts no resistance, so they take the kit's via resistance from
# its RC settings first (in kilohms there, in ohms on the layer).
proc extract_design {spef} {
  global platform rc_rules corners
  set tech [ord::get_db_tech]
  set settings [open $platform/setRC.tcl]
  foreach line [split [read $settings] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      set layer [$tech findLayer $via]
      if {$layer ne "NULL"} {
        $layer setResistance [expr {$kilohms * 1000.0}]
      }
    }
  }
  close $settings
  extract_parasitics -ext_model_file $rc_rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
