# Design inventory for the floorplan scripts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count standard-cell area and collect the macros
set cell_area 0.0
set cell_count 0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    lappend macros [format {{"name": "%s", "master": "%s", "width": %.3f, "height": %.3f}} \
      [string map {\\ \\\\} [$inst getName]] [$master getName] $width $height]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
    incr cell_count
    if {[$master isSequential]} {
      incr flop_count
    }
  }
}

# size of the buffer that placement puts on each port
set buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]

# collect the ports
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [format {{"name": "%s", "direction": "%s", "type": "%s"}} \
    [string map {\\ \\\\} [$bterm getName]] [$bterm getIoType] [$bterm getSigType]]
}

# pass the floorplan settings through
set values {}
foreach name $floorplan_settings {
  set items {}
  foreach item [set $name] {
    if {[string is double -strict $item]} {
      lappend items $item
    } else {
      lappend items "\"$item\""
    }
  }
  lappend values [format {"%s": [%s]} $name [join $items ", "]]
}

set out [open $inventory w]
puts $out "{"
puts $out "  \"level\": \"$level\","
puts $out [format {  "cell_area": %.3f, "cell_count": %d, "flop_count": %d,} $cell_area $cell_count $flop_count]
puts $out [format {  "site_width": %s, "row_height": %s, "port_buffer_area": %.5f,} $site_width $row_height $port_buffer_area]
puts $out "  \"settings\": {[join $values {, }]},"
puts $out "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $out "  \"ports\": \[\n    [join $ports ",\n    "]\n  \]"
puts $out "}"
close $out
puts [format "floorplan: %d cells, %.1f um2, %d flops, %d macros" $cell_count $cell_area $flop_count [llength $macros]]
