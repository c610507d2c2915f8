# Setup repair on the global placement, ahead of detailed placement

# The margin is in ps. Hold is left to the clock tree stage, because with
# ideal clocks its slack means little yet.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns $::env(TNS_END_PERCENT) -verbose
