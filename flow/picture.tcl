# Layout picture

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/settings/common.tcl
source flow/settings/$level.tcl

# read the abstracts and the layout
read_lef $tech_lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Drop the signal wires in this session, since display controls need the GUI:
# the picture shows cells, macros, the power grid and the clock wiring.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Drop the grid's rails and straps too, which cover the cells at this scale.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      odb::dbSBox_destroy $box
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
