# Layout settings shared by every level

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set rc_rules $platform/rcx_patterns.rules
set layer_map $platform/KLayout/asap7.lyt

# threshold flavors read for every corner
set vt_flavors {L R SL}

# SLVT is held back from repair because at most a quarter of the cells may use it
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_SL}

# corners: kit Liberty tag and the macros' single view
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT

# cells placed by the flow; each threshold flavor needs fill of its own implant
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set physical_cells {TAPCELL* DECAP* FILLER*}
set fill_cells {}
foreach vt $vt_flavors {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# clock tree
set cts_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set macro_clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5

# routing
set min_route_layer M2
set min_clock_layer M4
set block_keepout_layers {}

# SRAM power in watts for the IR estimate
set macro_power {fakeram_256x128 1.5e-3 fakeram7_128x64 0.4e-3 fakeram_32x46 0.4e-3 fakeregfile_64x64 0.4e-3}

# macros with no layout of their own stay black boxes in the GDS
set black_boxes {fakeram* fakeregfile*}

# repair on the sign-off extraction, in ps; the flow's own extraction read
# setup about 4 ps better than sign-off's on the bank
set repair_setup_margin 8
set repair_hold_margin 3
# pins of each level that get a delay cell ahead of them: {pins} cell ...
set repair_delay_pins {}
