# Floorplan stage

source flow/stages/setup.tcl

# read technology, cells, macros and the netlist
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build/$level/synth/$level.v
link_design $level
source_hook
read_sdc $::env(PNR_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells
puts "floorplan: [llength [get_cells *]] instances in $level"

# swap flops for scan flops before the area is counted
source flow/scan/swap.tcl

# write the inventory that the floorplan is computed from
set inventory $pnr_dir/inventory.json
source flow/floorplan/inventory.tcl
set plan $pnr_dir/floorplan_plan.tcl
puts "floorplan: computing outline, macros and pins"
exec python3 flow/floorplan/$level.py $inventory $plan $pnr_dir/pin_order.csv >@ stdout
source $plan

# make tracks and rows round the macros
source $platform/openRoad/make_tracks.tcl
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# build the power grid
source flow/floorplan/grid.tcl

# place the pins in the regions of the plan
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_layers \
  -min_distance $pin_min_tracks -min_distance_in_tracks \
  -write_pin_placement $pnr_dir/pin_placement.tcl

# report and save
report_stage 1_floorplan
write_db $pnr_dir/1_floorplan.odb
puts "floorplan: saved $pnr_dir/1_floorplan.odb"
