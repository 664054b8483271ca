# Power grid

# join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps above
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset] -extend_to_boundary
}
foreach connect $grid_connects {
  add_pdn_connect -grid core {*}$connect
}

# join each macro's own supply pins to the straps over it
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
foreach connect $macro_grid_connects {
  add_pdn_connect -grid macros {*}$connect
}

pdngen
puts "floorplan: power grid built"
