# Setup repair after placement
# The stock flow repairs setup only after the clock tree. The arbiter's select nets run the
# length of the east strip and are only seen once placed, so setup is repaired here too.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
