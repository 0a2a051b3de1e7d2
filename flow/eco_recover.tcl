# Setup and hold given back by Vt swaps on the patched, routed database
#
# The ECO patch (flow/eco_patch.tcl) repairs hold with new delay cells and
# routes the level again; nothing after it gave setup back. On run 196's top
# the patch's RVT delay cells of 106 to 180 ps on nets that also start setup
# paths left -147.2 ps at SS (access_write through two of them into
# s_axi_rdata[6]). In a scratch session on that database's extraction, the
# Vt swaps of the tree and global route stages (flow/vt.tcl) took it to
# +2.0 ps in 48 s with hold unchanged at FF.
#
# The make asks for it at the levels that it names (ECO_RECOVER_LEVELS, as
# ECO_RECOVER=1), and a level may ask for it in its eco_setup.tcl
# (eco_recover 1), as the leg does. A level that sets eco_slew_limit also
# has the drivers of nets over it at a load taken to a faster Vt here, as
# in the ECO's refine session, since the full route after the patch lays
# every net again.
# Two sessions, as the ECO's: the first (RECOVER_PHASE=decide) extracts
# the patched database and chooses the swaps, each delay cell on a path that
# misses setup to LVT, each other cell on such a path to its next faster Vt
# (kept where hold at FF through it stays at the patch's hold margin), then
# each cell on a path that misses hold to its next slower Vt (kept where
# setup at SS through it stays at the ECO's setup margin), all in the mode
# as sign-off reads it; the second (RECOVER_PHASE=apply) reads the database
# afresh, makes only the listed swaps and writes 8_eco.odb again. A swap
# between Vt flavours keeps the cell's outline and pins, so the routed
# wires stay as they are. Without the request both sessions leave the
# database as it is. They are the last sessions of the ECO stage.
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/$level/route_setup.tcl
source $flow_dir/repair.tcl
source $flow_dir/vt.tcl
require_env SDC_FUNC RECOVER_PHASE
set phase $::env(RECOVER_PHASE)
if {$phase ni {decide apply}} {
  error "eco recover: RECOVER_PHASE is '$phase', not decide or apply"
}

set eco_setup $flow_dir/$level/eco_setup.tcl
set swaps_file $out/reports/eco_recover_swaps.txt
set recover [expr {[info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER) eq "1"}]
if {[file exists $eco_setup]} {
  source $eco_setup
  if {[info exists eco_recover] && $eco_recover} {
    set recover 1
  }
}
if {!$recover} {
  puts "eco recover: not asked for at $level, so 8_eco.odb stays as the patch left it"
  exit
}
foreach name {eco_hold_margin} {
  if {![info exists $name]} {
    error "eco recover: $eco_setup does not set $name"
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
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
set_layer_parasitics
set_wire_rc -clock -layer $clock_rc_layer

if {$phase eq "apply"} {
  set handle [open $swaps_file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set swapped 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "eco recover: the swap $line does not match the patched database"
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    incr swapped
  }
  write_stage 8_eco
  puts "eco recover: $swapped swaps made, 8_eco.odb written again"
  exit
}

# Extracted parasitics, each corner reading the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out/eco_recover.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
apply_block_hold_uncertainty
restore_mode
lassign [scene_slack ss max] setup_before tns_before
lassign [scene_slack ff min] hold_before
puts [format "eco recover: before: setup %.1f ps (TNS %.1f), hold %.1f ps" $setup_before $tns_before $hold_before]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set barred [read_list $kit/dont_use.txt]
set freed_vt {}
if {$scan_chains} {
  set freed_vt {SDFHx*_ASAP7_75t_R}
  unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_R]
}
set delay_cells [delay_cells_to_lvt $eco_hold_margin 0 "eco recover"]
set faster [try_vt_swaps {max ss} {min ff} $eco_hold_margin faster_vt]
set slower [try_vt_swaps {min ff} {max ss} $eco_setup_margin slower_vt]

# Data slew on the new wires
set slew_kept [dict create]
if {[info exists eco_slew_limit]} {
  set slew_kept [swap_slow_drivers $eco_slew_limit $eco_hold_margin 1]
}

set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    lappend lines [list $name [dict get $before $name] $master]
  }
}
set handle [open $swaps_file w]
foreach line $lines {
  puts $handle $line
}
close $handle
lassign [scene_slack ss max] setup_after tns_after
lassign [scene_slack ff min] hold_after
puts [format "eco recover: %d delay cells to LVT, %d cells to a faster Vt, %d to a slower one, %d drivers for slew; setup %.1f ps (TNS %.1f), hold %.1f ps" \
  $delay_cells [dict size $faster] [dict size $slower] [dict size $slew_kept] $setup_after $tns_after $hold_after]
write_metrics $out/reports/eco_recover_metrics.txt [dict create \
  swaps [llength $lines] setup_before_ps [format %.1f $setup_before] hold_before_ps [format %.1f $hold_before] \
  setup_func_ps [format %.1f $setup_after] tns_ps [format %.1f $tns_after] hold_ps [format %.1f $hold_after]]
puts [exec cat $out/reports/eco_recover_metrics.txt]
file delete $spef
