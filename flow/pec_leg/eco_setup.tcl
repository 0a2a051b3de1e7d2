# pec_leg settings for the ECO's patch session (flow/eco_patch.tcl)

# The Vt swaps left run 220's routed leg 2.2 ps short of hold at FF on one
# endpoint into a coefficient bank's write data, whose launching scan flop
# had already gone to RVT with nothing slower left. sign-off read -1.9 ps.
# Delay cells mend what a swap cannot, and the leg is then routed again in
# full from its guides, as the top is.
set eco_patch 1

# Hold is repaired to +10 ps at FF on the extracted wires, the tree stage's
# margin. sign-off read run 220's worst hold within 0.3 ps of the ECO's own
# figure, and the leg reads a few ps worse when the top times it flat. In a
# scratch session on run 220's final database 287 endpoints lay under
# +10 ps and 52 under +5 ps.
set eco_hold_margin 10

# Input ports' nets are spaced over 256 ps at SS, 20% under sign-off's
# 0.32 ns, as at the top. No input port's net of run 220's leg read over
# 200 ps there.
set eco_port_slew_limit 256
set eco_port_spacing *2

# The fresh global route takes the route stage's layer adjustment, under
# which the route stage routed the leg to no violation
set eco_groute_layer_adjustment $groute_layer_adjustment
set eco_route_end_iteration $route_end_iteration

# The full route moves every wire, and run 220's leg had 5.2 ps of setup at
# SS before it, so the recovery swaps (flow/eco_recover.tcl) run on the
# patched leg too, and mend data slew there against eco_slew_limit.
set eco_recover 1

# Buffer that takes over the far half of the loads of a data net still over
# eco_slew_limit after the swaps (flow/eco_patch.tcl)
set eco_split_buffer BUFx4f_ASAP7_75t_L

# Paths under +5 ps at SS after the swaps get larger cells before the full
# route (run 270's leg: -17.5 ps with its worst paths at SLVT throughout)
set eco_size_margin 5
