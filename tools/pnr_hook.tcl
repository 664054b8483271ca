# Router settings of its own

# Leave out the repair against crosstalk, which no limit asks for. At the top it
# added 52,000 buffers among the partitions and left global routing 490 ps short.
set_signoff_parts -noise_cures 0
