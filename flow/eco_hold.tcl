# Hold mended on the recovered database: a delay cell ahead of each endpoint
# that still misses, routed incrementally
#
# The last sessions of the ECO stage, after the recovery swaps
# (flow/eco_recover.tcl), at the levels that the make names
# (ECO_HOLD_LEVELS). The patch (flow/eco_patch.tcl) repairs hold to its
# margin and then routes the level in full, which moves every wire, clock
# nets included, and the recovery can only take cells to a slower Vt. On
# the top of run 253 that left -8.7 ps at FF on three paths from
# u_axi.read_address into the snapshot SRAM's addr_in pins, whose cells were
# RVT already, so no swap was left. Here each endpoint under
# eco_final_hold_margin at FF gets one delay cell in front of its pin: the
# first of eco_final_hold_cells that brings hold at FF to the margin while
# setup at SS through it stays at the ECO's setup margin. Only the nets that
# change lose their wires, and the detailed router routes them with every
# other wire in place.
#
# Two sessions, as the recovery's: the first (HOLD_PHASE=decide) extracts the
# recovered database, tries the cells in memory and lists its choices; the
# second (HOLD_PHASE=apply) reads the database afresh (extraction drops the
# router's patch wires from the database in memory; see eco_patch.tcl),
# makes only the listed insertions, routes them, writes 8_eco.odb again and
# then extracts it to report hold and setup after.
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/$level/route_setup.tcl
source $flow_dir/repair.tcl
source $flow_dir/fillers.tcl
require_env SDC_FUNC HOLD_PHASE ECO_HOLD
set phase $::env(HOLD_PHASE)
if {$phase ni {decide apply}} {
  error "eco hold: HOLD_PHASE is '$phase', not decide or apply"
}
set list_file $out/reports/eco_hold_cells.txt
if {$::env(ECO_HOLD) ne "1"} {
  puts "eco hold: not asked for at $level, so 8_eco.odb stays as the recovery left it"
  file delete -force $list_file
  exit
}
set eco_setup $flow_dir/$level/eco_setup.tcl
source $eco_setup
foreach name {eco_final_hold_margin eco_final_hold_cells eco_final_hold_limit eco_route_end_iteration} {
  if {![info exists $name]} {
    error "eco hold: $eco_setup does not set $name"
  }
}

load_views {ss ff}
read_db $out/8_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
apply_dont_use
if {$scan_chains} {
  unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_L]
}
unset_dont_use [get_lib_cells [lmap cell $eco_final_hold_cells { string cat */ $cell }]]
set_layer_parasitics
set_wire_rc -clock -layer $clock_rc_layer

# A delay cell of the given master in front of an endpoint pin, at the pin
proc insert_before {pin_name master_name name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco hold: no instance for the pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco hold: no pin $pin_name"
  }
  set net [$iterm getNet]
  set x [[$iterm getBBox] xCenter]
  set y [[$iterm getBBox] yCenter]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  return [list $cell $net $output]
}

# The trial cell taken out again, the pin back on its net
proc remove_inserted {pin_name cell net output} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
  $iterm connect $net
}

proc endpoint_slack {pin delay scene} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -through [get_pins $pin] -group_path_count 1]
  if {![llength $paths]} {
    error "eco hold: no $delay path through $pin in $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

if {$phase eq "decide"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $out/eco_hold.spef
  write_spef $spef
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  apply_block_hold_uncertainty
  restore_mode
  lassign [scene_slack ss max] setup_before
  lassign [scene_slack ff min] hold_before
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $eco_final_hold_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  puts [format "eco hold: before: setup %.1f ps, hold %.1f ps, %d endpoints under +%.1f ps at FF" \
    $setup_before $hold_before [llength $ends] $eco_final_hold_margin]
  if {[llength $ends] > $eco_final_hold_limit} {
    error "eco hold: [llength $ends] endpoints under the margin, over the $eco_final_hold_limit that this session mends; the patch must mend them"
  }
  set chosen {}
  set index 0
  foreach pin $ends {
    set hold [endpoint_slack $pin min ff]
    set setup [endpoint_slack $pin max ss]
    set done 0
    foreach master $eco_final_hold_cells {
      set name eco_hold[incr index]
      lassign [insert_before $pin $master $name] cell net output
      set hold_with [endpoint_slack $pin min ff]
      set setup_with [endpoint_slack $pin max ss]
      puts [format "eco hold: %s: %s gives hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
        $pin $master $hold $hold_with $setup $setup_with]
      if {$hold_with >= $eco_final_hold_margin && $setup_with >= $eco_setup_margin} {
        lappend chosen [list $pin $master]
        set done 1
        break
      }
      remove_inserted $pin $cell $net $output
    }
    if {!$done} {
      error "eco hold: no cell of $eco_final_hold_cells brings $pin to +$eco_final_hold_margin ps of hold with setup kept"
    }
  }
  set handle [open $list_file w]
  foreach entry $chosen {
    puts $handle $entry
  }
  close $handle
  puts "eco hold: [llength $chosen] delay cells chosen"
  file delete $spef
  exit
}

# Apply: the listed cells, placed beside their pins, and their nets routed
set chosen {}
set handle [open $list_file]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line ne ""} {
    lappend chosen $line
  }
}
close $handle
if {![llength $chosen]} {
  puts "eco hold: no endpoint to mend, so 8_eco.odb stays as the recovery left it"
  exit
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set changed {}
set index 0
foreach entry $chosen {
  lassign $entry pin master
  lassign [insert_before $pin $master eco_hold[incr index]] cell net output
  lappend changed $net $output
  puts "eco hold: $master in front of $pin"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
tee -file $out/reports/eco_hold_groute.log -quiet [list global_route -end_incremental -verbose]
# Only the changed nets lose their wires; the router routes them among the
# wires of every other net
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set drc_report $out/reports/eco_hold_drc.rpt
file delete -force $drc_report
tee -file $out/reports/eco_hold_route.log [list detailed_route -output_drc $drc_report \
  -droute_end_iter $eco_route_end_iteration -verbose 1]
set handle [open $drc_report]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
close $handle
puts "eco hold: the route left $violations violations"
if {$violations} {
  write_db $out/8_eco_hold_unclean.odb
  error "eco hold: the route left $violations violations (see $drc_report; database in 8_eco_hold_unclean.odb)"
}
check_antennas -report_file $out/reports/eco_hold_antennas.log
if {![design_is_routed]} {
  error "eco hold: the design has unrouted nets"
}
place_fillers
write_stage 8_eco

# Slack on the written database, extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out/eco_hold.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
apply_block_hold_uncertainty
restore_mode
lassign [scene_slack ss max] setup_after
lassign [scene_slack ff min] hold_after
puts [format "eco hold: after: %d delay cells, setup %.1f ps in sign-off's mode, hold %.1f ps" \
  [llength $chosen] $setup_after $hold_after]
write_metrics $out/reports/eco_hold_metrics.txt [dict create \
  cells_added [llength $chosen] setup_func_ps [format %.1f $setup_after] hold_ps [format %.1f $hold_after]]
puts [exec cat $out/reports/eco_hold_metrics.txt]
file delete $spef
