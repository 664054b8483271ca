# Timing repair on the routed layout

source flow/stages/setup.tcl
load_stage $pnr_dir/6_final.odb 1
set block [ord::get_db_block]
source flow/stages/edits.tcl

# time each corner on the sign-off run's own extraction of this layout
set parasitics $::env(REPAIR_PARASITICS)
foreach corner $corners {
  read_spef -corner $corner $parasitics/$corner_tag($corner).spef
}
report_stage 7_repair_before
set before [snapshot]

# Repair in rounds: the first on the sign-off run's extraction, each later one
# on this layout's own, because a net that the repair adds can be routed round
# congestion (406 um of wire for 52 um between a slew buffer and its load) and
# then miss setup or slew by far more than the repair foresaw.
if {![info exists repair_rounds]} {
  set repair_rounds 1
}
set round 1
while {1} {
  puts "repair: round $round"

  # repair with the fill taken out, then legalize only new and resized cells
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_slew_margin
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_timing -hold -hold_margin $repair_hold_margin

  # Delay cells ahead of the reset pins that miss removal in shift mode, which
  # the flow's function-mode constraints do not time
  foreach {pins cell} $repair_delay_pins {
    set loads [get_pins $pins]
    if {[llength $loads] != [llength $pins]} {
      error "repair: delay pins not found: $pins"
    }

    # skip pins that a repair of an earlier database already serves
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    if {[llength $driver] && [string match removal_delay* [get_full_name [get_cells -of_objects $driver]]]} {
      puts "repair: $cell already ahead of $pins"
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name removal_delay -net_name removal_delay
    puts "repair: $cell ahead of $pins"
  }
  set change [changes $before]
  legalize [concat [dict get $change added] [dict get $change resized]]
  set change [changes $before]
  puts "repair: [llength [dict get $change added]] cells added, [llength [dict get $change resized]] resized, [llength [dict get $change moved]] moved"

  # route again only the nets that the repair touched
  puts "repair: [drop_wires $before $change {}] nets to route again"
  global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt
  detailed_route -output_drc $report_dir/repair_route_drc.rpt -bottom_routing_layer $min_route_layer \
    -top_routing_layer $max_route_layer -verbose 1
  puts "route: [detailed_route_num_drvs] violations left"

  # fill, extract and time each corner
  filler_placement $fill_cells
  global_connect
  check_placement
  extract_design $pnr_dir/final.spef
  report_stage 7_repair_round$round

  # stop once setup, slew and load are met, or after the last round
  set slack [sta::worst_slack_cmd max]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "repair: round $round ends with setup [sta::format_time $slack 1] ps, $slews slew and $loads load violations"
  if {($slack >= 0 && $slews == 0 && $loads == 0) || $round >= $repair_rounds} {
    break
  }
  incr round
  set before [snapshot]
}
report_stage 7_repair

# replace the final database, layout and netlist
write_db $pnr_dir/7_repair.odb
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_sdc $pnr_dir/final.sdc
puts "repair: saved $pnr_dir/7_repair.odb, final.odb, final.def, final.v"
