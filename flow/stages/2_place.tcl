# Placement stage

source flow/stages/setup.tcl
load_stage $pnr_dir/1_floorplan.odb

# pad the cells for room to reach their pins
set_placement_padding -global -left $place_padding -right $place_padding

# place once to find where the flops lie
puts "place: first global placement"
global_placement -timing_driven -density $place_density

# stitch the scan chains by location
source flow/scan/stitch.tcl

# buffer the ports and place again with the chains
buffer_ports -buffer_cell $port_buffer
puts "place: second global placement"
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

# The floorplan's density limits only steer global placement. Drop them before
# legalization, which takes the taps under them for faults.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

report_stage 2_place

# stop on unjoined supplies, and on gaps in the function-mode constraints as written
check_power_grid -net VDD
check_power_grid -net VSS
read_sdc constraints/$level.func.sdc
tee -variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
if {[string trim $gaps] ne ""} {
  error "place: the function-mode constraints leave gaps\n$gaps"
}
puts "place: supplies joined, every endpoint constrained"

write_db $pnr_dir/2_place.odb
write_def $pnr_dir/2_place.def
puts "place: saved $pnr_dir/2_place.odb"
