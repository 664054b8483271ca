# Detailed routing stage

source flow/stages/setup.tcl
load_stage $pnr_dir/4_groute.odb 1

# The global route stops the flow on overflow. Edges that only ate into the
# headroom of the layer adjustment are counted here for the run record. The
# global router writes its report only when some edge is above the adjusted
# capacity, and the global-route stage deletes the reports of earlier builds
# first, so a missing report means no such edge.
set report_file $report_dir/congestion_repair.rpt
if {[file exists $report_file]} {
  set report [open $report_file]
  set crowded [regexp -all {violation type:} [read $report]]
  close $report
  puts "route: $crowded gcell edges above the adjusted capacity after global routing"
} else {
  puts "route: 0 gcell edges above the adjusted capacity after global routing (no congestion report written)"
}

# route on the tracks
puts "route: detailed routing"
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
puts "route: [detailed_route_num_drvs] violations after the first route"

# repair against extracted wires, then route the changed nets again
extract_design $pnr_dir/route.spef
report_stage 5_route_before_repair
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer $max_route_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

write_db $pnr_dir/5_route.odb
puts "route: saved $pnr_dir/5_route.odb"
