# First half of the hand-off database: the ECO'd top as DEF, routed against the engine's
# routing view
read_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(RESULTS_DIR)/6_1_fill_view.def
