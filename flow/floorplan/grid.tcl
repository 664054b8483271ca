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

# add straps of their own over the macros that draw the most current for their size
if {[info exists macro_grid_straps]} {
  foreach {cells straps} $macro_grid_straps {
    set grid_name "macros_[lindex $cells 0]"
    define_pdn_grid -name $grid_name -macro -cells $cells -voltage_domains CORE -halo $macro_grid_halo
    foreach {layer strap} $straps {
      add_pdn_stripe -grid $grid_name -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
    }
    foreach connect $macro_grid_strap_connects {
      add_pdn_connect -grid $grid_name {*}$connect
    }
  }
}

# join each macro's own supply pins to the straps over it
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_grid_halo
foreach connect $macro_grid_connects {
  add_pdn_connect -grid macros {*}$connect
}

pdngen
puts "floorplan: power grid built"
