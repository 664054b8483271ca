# Cache bank partition settings

# macros
set macro_lefs [list \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_128x64.lef \
  $platform/lef/fakeram_32x46.lef]
set macro_libs [list \
  $platform/lib/NLDM/fakeram_256x128.lib \
  $platform/lib/NLDM/fakeram7_128x64.lib \
  $platform/lib/NLDM/fakeram_32x46.lib]
set macro_gds {}

# floorplan
set utilization 0.56
set pin_channels {5.0 7.0 7.0 5.0}
set tag_channel 3.0
set row_gap 0.48
set north_strip_min 12.0
set macro_halo {0.54 0.54}
set pin_layers {M3 M5}
set pin_hor_layers {M4}
set pin_min_tracks 2
set core_margin 0.54
# Growth of the cell area from synthesis to the routed layout (clock tree,
# hold buffers, repair). At 0.19 the layout ends at 56.2% (4,143.2 um2 of cells
# on 3,330.8 um2 synthesized) with the die under its goal of 22,000 um2.
set repair_growth 0.19
# SRAM origins on the M4 pitch for their M4 pins; back-to-back pairs abut exactly
set macro_snap {0.001 0.048}
set floorplan_settings {macro_snap core_margin utilization repair_growth pin_channels tag_channel row_gap north_strip_min macro_halo pin_layers pin_min_tracks}

# power grid
set grid_pin_layer M6
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set grid_connects {
  {-layers {M1 M2}}
  {-layers {M2 M5}}
  {-layers {M5 M6}}
}
set macro_grid_halo 0.5
set macro_grid_connects {
  {-layers {M4 M5}}
}
# A tag SRAM draws as much as a key SRAM from a sixth of the area, and one M5
# strap of each net crossed it, so its drop was the bank's worst (9.2 mV).
set macro_grid_straps {
  fakeram_32x46 {M5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.5}}
}
set macro_grid_strap_connects {
  {-layers {M4 M5}}
  {-layers {M5 M6}}
}

# placement
set max_route_layer M6
set route_adjustment 0.25
set place_padding 0
set place_density 0.62
# Setup repair weighs area against slack. With the weight that it starts from,
# the replay change of the sixth round left the tag SRAMs' address from the
# iss_replay input 8.4 ps short after routing, while the repair stopped with
# 2,457 um2 of the core free because each further step cost more area than it
# was worth at that weight. The bank has room: give a period's hundredth of
# slack the worth of 20% of the area.
set repair_area_per_period 20

# clock tree
set macro_clock_pins {clk}
set cts_cluster_size 24
set cts_cluster_diameter 40

# repair margins, in ps like the kit's Liberty
set setup_margin 10
set hold_margin 5

# detailed routing
# The last repair runs on extracted wires and keeps only 2 ps of hold in hand,
# since at 10 ps it added 1,700 hold buffers to the bank.
set route_hold_margin 2
