# pec_top settings for the clock tree and routing stages

# Clock tree
set clock_rc_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set cts_setup_margin 10
# Hold is repaired to +10 ps at FF, as in the leg, because flat timing reads
# a leg's hold a few ps worse than its views do.
set hold_margin 10

# Global route
set groute_setup_margin 0
set groute_layer_adjustment 0.25
set antenna_iterations 3

# Detailed route
set route_end_iteration 20
