# pec_top floorplan: legs, SRAMs, keep-out, taps and pins
source [file join [file dirname [file dirname [info script]]] open.tcl]

load_views ss
read_verilog $out/1_synth.v
link_design $design

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/make_tracks.tcl

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc on_grid {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Legs
# A 2 x 2 cluster flush with the east edge of the core, 12 um apart. Both
# rows turn their pin edge to the horizontal channel between them (the
# spine): the north row as drawn, the south row mirrored (MX). The cluster
# stands on the M5 track pitch, so the legs' pins meet the top's tracks.
set legs [instances_of pec_leg]
if {[llength $legs] != 4} {
  error "expected 4 legs, found [llength $legs]"
}
lassign [size_of [lindex $legs 0]] leg_width leg_height
set cluster_west [on_grid [expr {$core_right - 2 * $leg_width - $leg_channel}] 0.048]
set cluster_south [on_grid [expr {$core_bottom + ($core_top - $core_bottom - 2 * $leg_height - $leg_channel) / 2.0}] 0.048]
set east_column [expr {$cluster_west + $leg_width + $leg_channel}]
set north_row [expr {$cluster_south + $leg_height + $leg_channel}]
set spine_bottom [expr {$cluster_south + $leg_height}]
set spine_middle [expr {$spine_bottom + $leg_channel / 2.0}]

place_instance [lindex $legs 0] $cluster_west $north_row R0
place_instance [lindex $legs 1] $east_column $north_row R0
place_instance [lindex $legs 2] $cluster_west $cluster_south MX
place_instance [lindex $legs 3] $east_column $cluster_south MX

# Snapshot SRAMs
# In the north-west corner under the AXI pins, facing each other across the
# channel that holds the register file and the snapshot control.
set snapshot_rams [instances_of fakeram7_256x256]
lassign [size_of [lindex $snapshot_rams 0]] ram_width ram_height
set ram_y [on_grid [expr {$core_top - $ram_height}] 0.048]
place_instance [lindex $snapshot_rams 0] $core_left $ram_y MY
place_instance [lindex $snapshot_rams 1] [on_grid [expr {$cluster_west - $macro_halo - $ram_width}] 0.054] $ram_y R0

# Power ring SRAM
# At the west end of the spine, its pins facing the frame sequencer and the
# reference power logic to the west. It stands 20 um back from the legs, so
# the spine's mouth stays open and the rows beside it keep their taps.
set ring [instances_of fakeram7_256x32]
lassign [size_of [lindex $ring 0]] ring_width ring_height
place_instance [lindex $ring 0] [on_grid [expr {$cluster_west - 20.0 - $ring_width}] 0.054] \
  [on_grid [expr {$spine_middle - $ring_height / 2.0}] 0.048] R0

# Monitor keep-out
# No cell may be placed and no wire routed on M1 to M7 over the chip's
# process and temperature monitor.
lassign $monitor_box monitor_left monitor_bottom monitor_right monitor_top
set block [ord::get_db_block]
set box [list [expr {round($monitor_left * $dbu)}] [expr {round($monitor_bottom * $dbu)}] \
  [expr {round($monitor_right * $dbu)}] [expr {round($monitor_top * $dbu)}]]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

# Rows that the keep-out, the macros and their halos leave narrower than
# 14 um get no taps, so they are removed.
cut_rows_at $monitor_box 14.0
tapcell -distance $tap_distance \
  -tapcell_master [lindex [read_list $kit/tap_cell.txt] 0] \
  -endcap_master [lindex [read_list $kit/tap_cell.txt] 0] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# Pins
# West: clocks, resets and the input streams north of the keep-out, beside
# the ingress. East: the cancelled streams in the mouth of the spine, since
# the legs reach the east edge. North: the AXI slave over the register file.
# South: scan in the mouth of the vertical channel, from where the chains
# run north to the spine.
set west_pins [ports_in_groups {sclk srst_n clk rst_n ref_* adj_* rx_*}]
place_pins_along $west_pins west $horizontal_pin_layer [expr {$monitor_top + 2.0}] [expr {$ram_y - 1.0}]
set east_pins [ports_in_groups {cancel_*}]
place_pins_along $east_pins east $horizontal_pin_layer [expr {$spine_bottom + 0.5}] [expr {$spine_bottom + $leg_channel - 0.5}]
set north_pins [ports_in_groups {aclk aresetn s_axi_*}]
place_pins_along $north_pins north $vertical_pin_layer [expr {$core_left + 2.0}] [expr {$cluster_west - 2.0}]
set south_pins [ports_in_groups {scan_en test_mode scan_in* scan_out*}]
set channel_west [expr {$cluster_west + $leg_width}]
place_pins_along $south_pins south $vertical_pin_layer [expr {$channel_west + 0.5}] [expr {$channel_west + $leg_channel - 0.5}]

# Power grid
source $flow_dir/$level/pdn.tcl

report_floorplan_area

write_stage 2_floorplan
