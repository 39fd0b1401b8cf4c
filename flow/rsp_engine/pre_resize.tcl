# Fanout limit for the repair at placement

# The select nets of the output queue and the state memory (62 to 89 loads on one
# INVx13) read under 100 ps of slew before routing and up to 345 ps once extracted,
# over the 320 ps limit, so every net over 48 loads is split here. The repair builds
# each split as a chain of buffers along the net, and at 32 loads a stage the
# forwarding selects came out 37 ps slower after the tree than at 48. The limit
# lives only in this session, so later repairs may take a buffer off a critical path.
set_max_fanout 48 [current_design]
