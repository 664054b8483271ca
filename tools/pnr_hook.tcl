# Router settings of its own

# Leave out the repair against crosstalk, which no limit asks for. At the top it
# added 52,000 buffers among the partitions and left global routing 490 ps short.
set_signoff_parts -noise_cures 0

# Let repair spend more area on slack where a level's settings ask for it
# (repair_area_per_period: how much area one hundredth of the period is worth).
if {[info exists ::repair_area_per_period]} {
  set_opt_config -area_per_period $::repair_area_per_period
}
