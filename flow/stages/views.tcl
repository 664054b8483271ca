# Hand-off views of a partition

source flow/stages/setup.tcl
read_db $pnr_dir/final.odb
set view_dir $build/$level/views
file mkdir $view_dir

# write the abstract, or the timing model of one corner
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "views: wrote $view_dir/$level.lef"
} else {
  set corner $::env(PNR_CORNER)
  set ::clock_tree_built 1
  read_sdc $::env(PNR_SDC)
  set_propagated_clock [all_clocks]
  read_spef $pnr_dir/final.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
  puts "views: wrote $view_dir/${level}_$corner.lib"
}
