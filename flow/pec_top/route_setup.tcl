# pec_top settings for the clock tree and routing stages

# Clock tree
set clock_rc_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
# A buffer every 50 um along the tree's wires. On the
# early top of ada0de1 the builder's upper sclk net ran 220 um along the
# spine to 21 leaf buffers, and the global route, short of M4 in the spine,
# zig-zagged it and its repeaters' nets to about ten times their length:
# 436 ps of slew on the placement estimate became 1,793 ps, and clk's
# registers moved from 615 to 1,260 ps. The legs' trunk, a repeater every
# 50 um, moved only from 607 to 683 ps.
set cts_options {-distance_between_buffers 50}
set cts_setup_margin 10
# A register whose leaf driver stands over 50 um from it moves to the
# nearest leaf of its tree (see cts.tcl; run 108's write_data[14]). At a
# reach of 100 um, nine sclk output registers (cancel_data[77] to [93],
# cancel_valid[1] and [3]) stayed on leaf 17, 63 to 74 um from its driver
# with leaf 22 3 to 9 um from them, and read up to 81.0 ps of clock-pin
# slew at TT against sign-off's 60 ps (run 123).
set clock_sink_reach 50
# Leaf drivers stand within 10 um of their loads' centre (see cts.tcl).
set clock_leaf_reach 10
# clk's port registers, the ends of the top's scan chains, are brought to
# within 15 ps of its registers' mean arrival at SS, well inside sign-off's
# 50 ps at every corner (see cts.tcl).
set port_register_window 15
set port_register_clocks {clk}
set port_register_ports {scan_in* scan_out*}
# The legs' registers and the top's own are balanced by buffers ahead of
# one or the other, to within 15 ps.
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 15
# Clocks whose registers are brought to the first one's mean arrival
set aligned_clocks {clk aclk}
# Hold is repaired to +10 ps at FF, as in the leg, because flat timing reads
# a leg's hold a few ps worse than its views do.
set hold_margin 10
# Setup is given back by Vt swaps after each hold repair of the tree and
# global route stages (flow/vt.tcl): hold repair's RVT delay cells on
# access_write's paths left the tree at -161.5 ps and the global route at
# -113.0 ps (runs 131 and 132), which only the ECO mended, so neither stage's
# slack spoke for the routed top's.
set stage_vt_recovery 1
# Flat timing read the worst hold into a leg 12.9 ps worse than the top did
# on the leg's views (run 111), so hold repair times the legs' inputs with
# 15 ps more hold uncertainty than the SDC's 8 ps (see repair.tcl).
set block_clock_hold_uncertainty 23
# An SRAM on a leaf of the register tree came 150 ps after the top's flops and
# needed about 5,500 hold buffers on its inputs (50 ps of hold each). Each
# SRAM gets a buffer of its own, fed from the net above its nearest leaf.
set sram_clock_buffer BUFx12_ASAP7_75t_L
# The SRAMs' inputs need about 50 ps of hold at every corner, so they are
# clocked 30 ps ahead of their clock's registers.
set sram_clock_lead 30
# Where the buffer at the SRAM would read too much slew at its input from a
# new driver far away, repeaters about every 100 um are tried (see the tree
# stage).
set sram_repeater_distance 100
# The sclk inputs, the snapshot SRAMs and about 5,900 scan hops need hold
# buffers, more than 20% of the top's instances (RSZ-0060 at 4,897, and
# still at 14,692 with 60%).
set hold_buffer_percent 100
# With plain buffers hold repair put 16,100 cells in, and detailed placement
# could not legalize them (DPL-0036). The delay cells give more delay for
# their area (HB4xp67 RVT: 34 ps at FF in 0.10 um2, BUFx2 13 ps in 0.07 um2).
set hold_delay_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}

# Global route
set groute_setup_margin 0
# Run 22 left one gcell of the spine one M4 track over its capacity at 0.25,
# and the router asked for 0.22 (GRT-0704). At 0.22 on every layer the
# spine's west mouth then ran its M4 and M6 at about 90%, and the router
# sent about 70 nets round the west legs, the clock tree's root branches
# among them (runs 60 to 78). M4 and M6 carry the spine's through traffic in
# long straight wires with few pins, so they give up only 0.10 of their
# tracks. On run 71's tree the global route then ended with no overflow in
# 49 s against 14 minutes, with 10% less wire, and clk's registers at
# 637.2 ps against the legs' 648.0 ps, where 0.22 gave 1,179.8 against
# 672.1 ps (run 84). A level gives one value for all its signal layers, or
# a list of layers and values.
set groute_layer_adjustment {M2 0.22 M3 0.22 M4 0.10 M5 0.22 M6 0.10 M7 0.22}
# The repair's changes are routed incrementally, not every net again from
# scratch: the second route from scratch left -69.7 ps of hold at FF after
# a repair to +10 ps (run 88).
set groute_second_route incremental
set antenna_iterations 3

# Detailed route
set route_end_iteration 20

# ECO on the routed database
# Setup is repaired to +5 ps on the extracted parasitics, as in the leg.
set eco_setup_margin 5

# The legs' clock trunk
# The channel between the legs' rows runs from y = 119.514 to 131.514 um;
# the trunk follows its centre line. A repeater every 50 um keeps each
# clock wire of the legs short enough that the placement estimate and the
# global route agree on it (run 21's unbuffered 700 um read 369 ps against
# 640 ps).
set leg_trunk_y 125.514
set clock_repeater_distance 50

# Clock slew
# sign-off holds clock pins to 60 ps at TT; run 24's leg had 5 pins at up
# to 70.9 ps there where the tree stage's estimate at SS read 73 ps, so the
# tree's drivers are made stronger until the estimate at SS is under 55 ps.
set clock_slew_limit 55
# The inputs of the tree's own buffers and gates are held to 150 ps at SS:
# on the early top of ada0de1 the upper sclk nets read up to 436 ps on the
# placement estimate (Liberty's limit is 320 ps), and a slow upper net moves
# every arrival below it between the estimate and the route.
set clock_tree_slew_limit 150
# A net of the tree with one load more than 100 um from its driver gets a
# BUFx12 every 100 um (level_tree_repair in flow/pec_top/clock.tcl): the
# 162 um net of the top of 912452d read 0.3541 ns at sign-off (run 254).
set clock_single_load_reach 100
set clock_single_load_repeater BUFx12_ASAP7_75t_L
# A driver split by the slew repair gets its twin beside it (see
# split_clock_driver in clock.tcl).
set clock_split_beside_driver 1
# Data slew
# sign-off's limit is 320 ps at SS; run 24's leg had 8 pins at up to 371 ps
# after routing, 16% over. The top's inverters into u_leg0's in_rx pins,
# 80 to 90 um from their registers, read up to 0.391 ns at sign-off (run
# 110) and 236 to 253 ps on the placement estimate of run 115's global
# route, under the 256 ps that a 20% margin allows, so the top's repair
# works to a slew 40% under the limit.
set repair_slew_margin 40
# The ECO takes the driver of any net still over eco_slew_limit (ps, at SS,
# on the extraction) to a faster Vt, and its patch session splits a net
# that stays over it (flow/eco_patch.tcl), as in the leg. On the trial top
# of runs 232 to 238 net _09026_, 85 loads from an SLVT INVx8 with no
# faster Vt left, read 0.389 ns at SS at sign-off.
set eco_slew_limit 300

# Buffer for an output port that logic drives directly
set port_buffer_cell BUFx2_ASAP7_75t_R

# The clock balance after global route corrects at most this much. Run 28's
# tree read legs and registers 43 ps apart there; an offset far beyond that
# points at a fault in the route or the estimate, which buffers would hide.
set groute_balance_limit 100

# Hold repair after global route
# At the top it did not end in either try: run 22's repair ran for hours
# on 1,580 endpoints, and run 36's had not finished its first pass after
# 20 minutes on 1,264 endpoints, led by -737.6 ps at the sclk inputs, where
# the global route's estimate puts 753 ps on one net of the sclk tree. Hold
# stays as the tree stage repaired it, and the miss after extraction is
# taken from the final database. With the spine's clock detour gone the
# stage read -79.4 ps of hold at FF before any hold repair, led by the sclk
# inputs and an aclk hop with its capture clock 142 ps after the launch,
# with setup at -6.9 ps after repair, in 234 s (run 87), so the top repairs
# hold there again.
set groute_hold_repair 1
# Hold is repaired here to +15 ps at FF. Run 121's repair to +10 ps read
# +4.7 ps after the second global route and -12.8 ps at sign-off (run
# 123): the extraction put up to 40 ps between neighbouring leaves that
# two twins of one split driver feed by wires of about 140 um, one routed
# on M4 and one on M6 (clkbuf_3_6_0's leaves 54 and 62), and the ECO's
# RVT launch flops give back about 8 ps of such a miss (run 128).
set groute_hold_margin 15
# Hold is repaired on the placement's estimate, and the delay cells are
# routed once with the other changes (see the global route stage).
set groute_hold_estimate placement
# Run 88's second global route undid that repair (see groute.tcl). A last
# repair on the second route, with each change routed incrementally as the
# resizer makes it, was tried twice (runs 89 and 94): its hold repair was
# still running after 85 and 25 minutes, since every delay cell started a
# maze pass of the global router, and both were stopped. The top keeps the
# first repair only.
set groute_final_repair 0

# Repair after global route
# The top's repair_design on the global route's parasitics did not end its
# first pass in run 39 or on the early top of ada0de1, so the top went to
# detailed routing from its first global route (groute_repair 0) until run
# 72. On run 72's global route it ended in 72 s, and repair_timing after it
# in about 25 minutes, which took setup from -2,042.0 to -299.4 ps, the
# aresetn to s_axi_wready bound, with the worst register path at -155.1 ps
# (run 73). The top repairs there again.
set groute_repair 1
