# Global routing layers

# The SRAM pin gaps carry their escapes up on M3 and M5 at about three quarters of
# the tracks, which the stock reserve of a quarter on every layer would show as
# overflow at the gap mouths. M2 keeps that reserve for pin access.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.15
set_routing_layers -signal M2-M5 -clock M4-M5

# Repair at global route. Extracted hold came out 5 ps below the global-route
# estimate, so hold is repaired to 14 ps here, which leaves the 4 to 6 ps that
# flat timing takes off inside the engine.
set ::env(HOLD_SLACK_MARGIN) 14
set ::env(SLEW_MARGIN) 20

# Fanout limit for the same repair. The select nets of the output queue
# and the state memory (62 to 89 loads on one INVx13) read under 100 ps of slew at
# their far pins before routing and up to 345 ps once extracted, over the 320 ps
# limit, because their routed trees are far longer and more resistive than the
# estimate.
set_max_fanout 24 [current_design]
