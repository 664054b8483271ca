# Finishing stage

source flow/stages/setup.tcl
load_stage $pnr_dir/5_route.odb 1

# fill every row gap and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement

# extract and time each corner
extract_design $pnr_dir/final.spef
report_stage 6_final
report_clock_skew
report_clock_latency

# estimate static IR drop with the SRAM powers of the specification
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [dict get $macro_power $master]
  }
}
file delete $report_dir/ir_drop.rpt
foreach net {VDD VSS} {
  tee -append -file $report_dir/ir_drop.rpt "analyze_power_grid -net $net -fed_at_ports"
}

# write the database, layout and netlist
write_db $pnr_dir/6_final.odb
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/final.v
write_sdc $pnr_dir/final.sdc

# list the abstracts and layouts for the GDS merge
set merge [open $pnr_dir/merge_inputs.txt w]
puts $merge "layer_map $layer_map"
puts $merge "lef $tech_lef"
foreach vt $vt_flavors {
  puts $merge "lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  puts $merge "gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
}
foreach lef $macro_lefs {
  puts $merge "lef $lef"
}
foreach gds $macro_gds {
  puts $merge "gds $gds"
}
foreach pattern $black_boxes {
  puts $merge "black_box $pattern"
}
close $merge
puts "final: saved $pnr_dir/6_final.odb, final.def, final.v"
