# Top-level settings

# macros: the partitions' own views
set macro_lefs [list $build/tcc_bank/views/tcc_bank.lef $build/tcc_scanner/views/tcc_scanner.lef]
set macro_libs [list $build/tcc_bank/views/tcc_bank_@corner@.lib $build/tcc_scanner/views/tcc_scanner_@corner@.lib]
set macro_gds [list $build/tcc_bank/pnr/final.gds $build/tcc_scanner/pnr/final.gds]

# floorplan
set core_margin 0.54
set partition_gap 10.0
set edge_space 5.0
set band_track_use 0.6
set band_other_wires 1300
set pin_slot_use 0.9
set bank_pin_escape 50.0
set escape_density 15
# link registers, fill buffer and expander in the middle of the north side
set link_fence_width 140.0
set link_fence_depth 40.0
set macro_halo {1.08 1.08}
set pin_layers {M5 M7}
set pin_hor_layers {M4 M6}
set pin_min_tracks 2
# partition origins on the M3 and M5 pitches for the bank pins, and on the
# M4 and M6 pitches for the scanner and supply pins
set macro_snap {0.144 0.192}
set floorplan_settings {macro_snap core_margin partition_gap edge_space band_track_use band_other_wires pin_slot_use bank_pin_escape escape_density link_fence_width link_fence_depth macro_halo pin_layers pin_min_tracks}

# power grid
set grid_pin_layer M7
set grid_straps {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.128 pitch 5.4 offset 2.6}
}
set grid_connects {
  {-layers {M1 M2}}
  {-layers {M2 M5}}
  {-layers {M5 M6}}
  {-layers {M6 M7} -cut_pitch {0.34 0.08}}
}
# Keep the core grid's straps clear of the partitions' edges: cut at the edge, an M6
# strap end stood 0.06 um from a bank's own M6 shape, a spacing fault.
set macro_grid_halo 0.3
set macro_grid_connects {
  {-layers {M6 M7} -cut_pitch {0.34 0.08}}
}

# placement
set block_keepout_layers {tcc_bank {M7} tcc_scanner {M7}}
set max_route_layer M7
set route_adjustment 0.25
set place_padding 0
set place_density 0.15

# clock tree
set macro_clock_pins {}
set cts_cluster_size 24
set cts_cluster_diameter 40

# repair margins, in ps like the kit's Liberty
set setup_margin 10
set hold_margin 5

# detailed routing
# The last repair runs on extracted wires and keeps only 2 ps of hold in hand,
# since at 10 ps it added 1,700 hold buffers to the bank.
set route_hold_margin 2

# repair
# The APB reset synchronizer's reset pins missed removal by up to 15 ps in shift
# mode, where the reset pin's minimum delay counts from the APB clock's mean
# arrival and these flops are clocked later than the mean. One hold buffer
# (about 35 ps at the fast corner) ahead of both pins covers it.
set repair_delay_pins {{u_apb_reset.meta$_DFF_PN0_/RESETN u_apb_reset.held$_DFF_PN0_/RESETN} HB4xp67_ASAP7_75t_R}

# The port budgets count from the mean clock arrival of the registers. With the
# partitions' registers in that mean, as in the flat timing check, it lies 11 to
# 12 ps later than over the top's own registers, which costs the lookup inputs
# to the dispatchers as much. Repair the top with 30 ps in hand, which leaves
# about 10 ps once the router's extraction (7 ps kinder than sign-off's) and
# that shift are taken off. Only two endpoints were within 30 ps.
set repair_setup_margin 30

# Sign-off reads the long link nets slower than the router does, and after the
# I/O ECO 9 fill-buffer inputs fed from the moved link pins were up to 363 ps
# against the 320 ps slew limit. Repair slew and load with a tenth in hand.
set repair_slew_margin 10

# Nets that the repair adds are routed through the crowded band over the
# banks' pins, where one took a 406 um detour. Later rounds repair on the
# layout's own extraction until setup, slew and load are met.
set repair_rounds 6
