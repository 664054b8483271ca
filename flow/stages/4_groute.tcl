# Global routing stage

source flow/stages/setup.tcl
load_stage $pnr_dir/3_cts.odb 1

# the global router writes a congestion report only where an edge is above
# capacity, so the reports of an earlier build go first
file delete -force $report_dir/congestion.rpt $report_dir/congestion_repair.rpt

# route on the gcell grid; overflow stops the flow here
puts "groute: global routing"
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# repair against the routed wires
estimate_parasitics -global_routing
report_stage 4_groute_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 4_groute
write_db $pnr_dir/4_groute.odb
puts "groute: saved $pnr_dir/4_groute.odb"
