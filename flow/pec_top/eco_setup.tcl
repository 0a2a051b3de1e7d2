# pec_top settings for the ECO's patch session (flow/eco_patch.tcl)

# The patch is for the top: its routed database of run 135 missed hold at
# FF by up to 7.0 ps on 5 endpoints that no Vt swap mends, and one input
# port's net broke the slew limit at SS (run 136). Routed incrementally
# the patch did not reach zero violations (run 142: 584 left; run 144:
# 2,011, unchanged by a second round in the same session), so the top is
# routed again in full from its guides after the patch, as the route stage
# routed it to no violation in about an hour (run 133); run 145 so
# routed the patched top to no violation.
set eco_patch 1

# Hold is repaired to +10 ps at FF on the extracted wires, the tree stage's
# margin: sign-off read run 135's worst hold 4 ps better than this session's
# own figure (-7.0 against -11.1 ps), and the legs' clock pins keep their
# hold allowance (block_clock_hold_uncertainty).
set eco_hold_margin 10

# An input port's net is spaced when a load reads over 256 ps at SS, 20%
# under sign-off's 0.32 ns. Run 135's scan_in nets read 95 to 355 ps there,
# the slowest between two neighbours at the minimum M3 pitch.
set eco_port_slew_limit 256
# Twice the layers' minimum spacing
set eco_port_spacing *2

# Router passes of the patch, as in the detailed route stage
set eco_route_end_iteration 20

# The fresh global route takes the route stage's layer adjustment. With the
# router's default the patched top read -121.3 ps of setup at SS, where the
# routed one had +5.8 ps, and the recovery swaps that won it back left hold
# at -5.9 ps; the leg's patch, routed under its adjustment, lost 2.1 ps.
set eco_groute_layer_adjustment $groute_layer_adjustment

# Buffer that takes over the far half of the loads of a data net still over
# eco_slew_limit after the swaps (flow/eco_patch.tcl)
set eco_split_buffer BUFx4f_ASAP7_75t_L

# Hold left after the recovery (flow/eco_hold.tcl): each endpoint under
# +5 ps at FF gets the first delay cell of this list that brings it there
# with setup kept at the ECO's margin, at most 20 endpoints. The top of run
# 253 read -8.7 ps at FF in its final stage on three paths into the
# snapshot SRAM's addr_in pins, whose cells were RVT already.
set eco_final_hold_margin 5
set eco_final_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_final_hold_limit 20
