# pec_top power grid: M8 and M9 mesh under the bumps, down to the cells and
# to the legs' M6 supply pins through M7
source $flow_dir/pec_top/bumps.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7: a VDD and a VSS strap side by side, 0.7 um apart centre to centre,
# every 2.096 um. Run 77's drop had its largest share on the legs' M6
# straps, between the middle of each strap, where the analysis feeds a
# leg's current, and the nearest M7 via of its net, 4.2 and 6.6 um away
# with a rail every 10.8 um: 30.6 mV at u_leg0 against 11.9 mV at the
# worst of the top's own cells. The pitch divides the distance between the
# two columns of legs (201.216 um = 96 x 2.096), so the straps stand alike
# on the middle of each column, and the offset is worked out from the
# floorplan's own figures. M7 carries almost no top signal (695 units of
# global-route demand in run 84), so the straps cost little routing.
# At a pair every 4.192 um, centred on the middle (run 95), the V6 array
# under the middle pair's strap of each rail carried 1.4 to 3.5 mA of a
# leg strap's current through its 6 cuts (8.2 ohm a cut at sign-off), and
# the current reached it over 0.35 um of 0.288 um M6, the next via of the
# rail 4.19 um away. The kit allows M7 no wider than 0.544 um, so vias are
# added instead: the pitch is halved, a VSS strap stands on each column's
# middle, so that its V6 array takes the current where it is fed, and two
# straps of each column's own, a VDD strap 0.7 um east of the middle and a
# VSS strap 1.4 um west of it, give each rail two more vias within 1.4 um.
# On a floorplan of this commit's top with only the legs drawing current
# (78.9 mA each, run 95's figure), openroad's analyze_power_grid with
# sign-off's sheet and via resistances read the legs' worst drop at 7.2 mV
# VSS and 6.7 mV VDD, against 15.1 and 12.9 mV on run 95's grid; together
# with the M8 and M9 changes below (runs/pec_top_backend.rst, the grid
# trial of run 99).
set m7_pitch 2.096
set m7_pair 0.7
set leg_middle [expr {$cluster_west + $leg_width / 2.0}]
set leg_pitch [expr {$leg_width + $leg_channel}]
set m7_offset [expr {fmod($leg_middle - $m7_pair - $core_margin, $m7_pitch)}]
if {abs(fmod($leg_pitch, $m7_pitch)) > 0.001 && abs(fmod($leg_pitch, $m7_pitch) - $m7_pitch) > 0.001} {
  error "pdn: the M7 pitch $m7_pitch does not divide the legs' column pitch"
}
foreach {net shift} [list VDD 0.0 VSS $m7_pair] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_pitch \
    -offset [expr {$m7_offset + $shift}] -nets $net
}
foreach {net shift} [list VDD $m7_pair VSS [expr {-2 * $m7_pair}]] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $leg_pitch \
    -offset [expr {$leg_middle + $shift - $core_margin - $leg_pitch}] -nets $net
}

# Mesh
# Run 63's single straps of 1.6 um every 25 um per rail dropped 54.3 mV of
# VSS to u_leg0, most of it along M8 and M9, which sign-off takes at 0.4 ohm
# a square. The straps are now the deck's widest (2 um), M8 alternated the
# rails every 6.25 um until run 95, and each column of bumps has M9 straps
# of its own net under its 16 um pad (three until run 95). M9's VDD
# columns are centred on the first bump and VSS 25 um east of it; pdngen
# counts each offset from the core's edge to the strap's centre. The M9
# straps run to the die's edge, since pdngen otherwise ends each at its last
# M8 crossing and the bottom row's pads hung partly off their straps (run
# 63: feed points at y = 7 and 11 um on no VDD wire).
# In run 95 the M7 straps over the legs ran up to 6.25 um to the next M8
# strap of their rail and carried the V6 arrays' current that far at
# 0.401 ohm a square, one of the two largest shares of the legs' drop. M8
# now carries each rail every 6.25 um (the rails alternate every 3.125 um,
# 1.125 um apart, above the deck's 1.0 um for 2 um wide M8). M8 carries no
# signal at the top, so the straps cost no routing. The bump plan puts four
# M9 straps under each pad (flow/pec_top/bumps.tcl), and one more VSS strap
# stands midway between each VSS column and the next VDD column east of it,
# where the legs' middles lie (x = 204.2 and 405.4 um), so that the M8
# current from a leg's middle reaches a VSS strap within 3 um. pdngen drops
# an M9 strap that stands 2 um or less from another (gaps of 2.0 um and
# less were dropped, 2.5 um kept), without a message.
set mesh_width 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {3.125 - $mesh_width}] -pitch 6.25 -offset 5.0
set first_vdd [lindex [lsearch -index 0 -inline $bumps VDD] 1]
foreach {net column} [list VDD [expr {$first_vdd - $core_margin}] VSS [expr {$first_vdd - $core_margin + 25.0}]] {
  foreach offset $bump_straps {
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch 50.0 -offset [expr {$column + $offset}] \
      -nets $net -extend_to_boundary
  }
}
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch 50.0 \
  -offset [expr {$first_vdd - $core_margin + 37.5}] -nets VSS -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The V6 and V8 arrays that pdngen draws by default break the cut spacing
# rules, so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply bars are reached from the M5 straps
set ram_masters {}
set leg_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend ram_masters [$master getName]
  } else {
    lappend leg_masters [$master getName]
  }
}
define_pdn_grid -name rams -voltage_domains CORE -macro -cells [lsort -unique $ram_masters] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid rams -layers {M4 M5}

# Legs: their M6 supply straps are reached from the M7 straps
define_pdn_grid -name legs -voltage_domains CORE -macro -cells [lsort -unique $leg_masters] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid legs -layers [list $leg_supply_layer M7] -cut_pitch {0.34 0.08}

pdngen
