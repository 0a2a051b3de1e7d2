# pec_leg settings for the clock tree and routing stages

# Clock tree
set clock_rc_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
# Setup is repaired to +10 ps after the tree, as an allowance for the global
# route's wires. They took 60 ps from the worst path of run 16, and the
# repair after the global route has to cover the rest.
set cts_setup_margin 10
# Hold is repaired to +10 ps at FF. The leg is timed flat inside the top
# later, where its hold reads a few ps worse than alone, and the routed
# wires shift the early arrivals a little too.
set hold_margin 10

# Global route
# Setup is repaired to +10 ps ahead of hold repair. With no margin (run
# 172) the 1,062 hold buffers that followed left -21.5 ps, and the routed
# leg read -24.2 ps before its ECO (run 174), so the repair has to leave
# room for both.
set groute_setup_margin 10
set groute_layer_adjustment 0.25
set antenna_iterations 3

# Detailed route
# Twenty iterations leave room for the usual convergence, and a run that
# has not converged by then needs a look at its cause rather than more
# iterations.
set route_end_iteration 20

# ECO on the routed database
# Setup is repaired to +5 ps on the extracted parasitics. sign-off's slack
# on the routed leg equalled the final stage's (-20.9 ps on both), so the
# margin only has to cover the incremental route of the repaired nets.
set eco_setup_margin 5

# Clock slew
# sign-off holds clock pins to 60 ps at TT; run 24's leg had 5 pins at up
# to 70.9 ps there where the tree stage's estimate at SS read 73 ps, so the
# tree's drivers are made stronger until the estimate at SS is under 55 ps.
set clock_slew_limit 55
# Data slew
# sign-off's limit is 320 ps at SS; run 24's leg had 8 pins at up to 371 ps
# after routing, 16% over. Repair works to a slew 30% under the limit: at
# 20% under it, a placement buffer's 54 loads read 322.8 ps on the routed
# leg of run 175 (run 176). The ECO then takes the driver of any net still
# over eco_slew_limit (ps, at SS, on the extraction) to a faster Vt.
set repair_slew_margin 30
set eco_slew_limit 300

# Buffer for an output port that logic drives directly
set port_buffer_cell BUFx2_ASAP7_75t_R
