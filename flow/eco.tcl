# ECO on the routed and filled database: setup repair by Vt swaps in place
#
# Three sessions: the first (ECO_PHASE=decide) lets the resizer choose the
# swaps and writes them to reports/eco_swaps.txt; the second
# (ECO_PHASE=refine) makes them on the routed database, extracts it, tries
# a faster Vt on each cell of the paths that still miss setup, and adds the
# swaps that it keeps to the list; the third (ECO_PHASE=apply) reads the
# routed database afresh and makes only the listed swaps. The resizer, once it has swapped a cell, estimates the cell's nets
# through the global router, which reroutes them and destroys their
# detailed wires: run 34's ECO left the 7 nets of its 2 swapped cells open,
# as sign-off's LVS found.
#
# The kit's three Vt flavours of a cell have the same outline and the same
# pins, so a swap between them needs no new wire and keeps the routed
# database clean. The stage extracts the routed database, each corner
# reading the SPEF for itself, lets the resizer repair setup with every
# move but the Vt swap and the size-up turned off (-match_cell_footprint
# left out), and
# then keeps only the changes that are Vt swaps in place. New cells need
# the detailed router again, which the patch session (flow/eco_patch.tcl)
# runs where a level asks for it. Run 116's try on the top, where the
# router seemed to begin again on every net, routed a database that had
# been extracted in the same session, and extraction drops the router's
# patch wires from the database in memory; without extraction the router
# keeps every net that has its wires (the try on run 34's leg, 955,968
# violations at 60% of the first pass, was not looked at again). Hold is
# repaired there, not here.
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/$level/route_setup.tcl
source $flow_dir/vt.tcl
require_env SDC_FUNC ECO_PHASE
set phase $::env(ECO_PHASE)

load_views {ss ff}
read_db $out/7_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
apply_dont_use
if {$scan_chains} {
  unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_L]
}
# The delay cells that a level's hold repair may use (hold_delay_cells, LVT
# and RVT only) may also change Vt here. In run 92 a 200 ps RVT delay cell
# that hold repair had put on launch_ref[13], and that all three of its
# loads share, made the worst setup path (-76.8 ps); its LVT twin took 49 ps
# off it with 36.7 ps of hold left on its other loads at FF.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
set_layer_parasitics
set_wire_rc -clock -layer $clock_rc_layer

# The second session: the chosen swaps, the net names, and the database,
# written before extraction, which drops the router's patches (sign-off
# counted 15,698 M2 minimum-area violations on run 37's leg, written after
# it).
if {$phase eq "apply" || $phase eq "refine"} {
  set handle [open $out/reports/eco_swaps.txt]
  set swaps [split [string trim [read $handle]] "\n"]
  close $handle
  if {$phase eq "apply"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental
  }
  set swapped 0
  foreach line $swaps {
    if {$line eq ""} {
      continue
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "the swap $line does not match the routed database"
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    incr swapped
  }
}
if {$phase eq "apply"} {
  # Nets named as an instance
  # A net that shares its name with an instance makes the netlist unreadable
  # (Yosys: "Failed to detect width for identifier", run 34's leg, on the
  # buffers that the tree stage put on output ports). Each such net takes the
  # suffix _net; a name changes no wire.
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "eco: $renamed nets renamed apart from the instances of the same name"
  write_stage 8_eco
}

# Extracted parasitics
# ASAP7 has one set of extraction rules; each corner reads the SPEF, since
# a SPEF read once leaves the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $out/eco.spef
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
lassign [scene_slack ss max] setup_before tns_before
lassign [scene_slack ff min] hold_before
puts [format "eco: %s: setup %.1f ps (TNS %.1f), hold %.1f ps" \
  [expr {$phase eq "decide" ? "before" : "after the swaps"}] $setup_before $tns_before $hold_before]
log_time "extraction"

proc vt_twin {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Delay cells on setup paths
# The resizer left run 92's delay cell on launch_ref[13] in RVT, so each
# delay cell of the level's hold repair (hold_delay_cells) on a path that
# misses setup is tried in LVT, and kept there if the worst hold through it
# at FF stays at the hold margin or better. This runs ahead of the
# resizer and of the incremental route that it needs; tried after them,
# it kept no swap, for a reason that was not found.
if {$phase eq "decide" && [info exists hold_delay_cells]} {
  delay_cells_to_lvt $hold_margin 1 eco
}
# Faster Vt on the paths left
# The resizer moves each cell once and prefers a size-up, which this stage
# cannot keep: run 108's worst path (u_leg3's status readback into
# s_axi_rdata[8], -24.6 ps at SS) kept four RVT buffers after it, one of
# them given a size-up that was left out. Here, on the wires of the routed
# database with the chosen swaps made, each cell on a path that still
# misses setup at SS is tried in the next faster Vt that the lists allow
# (RVT to LVT, LVT to SLVT), and the swap is kept where the worst setup
# through the cell gains and the worst hold through it at FF stays at the
# hold margin or better. Tried in the resizer's own session, after its
# incremental route, such swaps were never kept (see above).
# The kit's list is matched by name (no SLVT buffers, flops or delay
# cells): the library cells' dont_use property does not show set_dont_use.
set barred [read_list $kit/dont_use.txt]
# The scan flops that the flow uses are LVT (the kit's list bars every SDF
# cell, and the flow frees SDFH*_L). A direct QN to SI hop between two
# neighbouring flops has no cell between them, so the only cell on such a
# path that a Vt swap can slow is the launching flop: the ECO may take it
# to RVT, which the specification allows (it bars SLVT flops only). Run
# 123's worst hold at FF, -12.8 ps on g_leg_port[2]'s snap_data[20] into
# snap_data[21], was such a hop.
# The resizer's session (decide) keeps the kit's list as it is.
set freed_vt {}
if {$scan_chains && $phase eq "refine"} {
  set freed_vt {SDFHx*_ASAP7_75t_R}
  unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_R]
}

if {$phase eq "refine"} {
  # The paths that sign-off reads: the mode's case analysis comes back, or
  # the scan enable's free paths (-287.0 ps on run 108) lead the list.
  restore_mode
  set kept [try_vt_swaps {max ss} {min ff} $hold_margin faster_vt]
  set faster [dict size $kept]

  # Slower Vt on the paths that miss hold
  # Hold buffers are new cells, which this stage cannot place, but a cell
  # on a path that misses hold at FF may take the next slower Vt (SLVT to
  # LVT, LVT to RVT) in place, where the worst setup through it at SS stays
  # at the ECO's setup margin or better.
  set slower [try_vt_swaps {min ff} {max ss} $eco_setup_margin slower_vt]
  set kept [dict merge $kept $slower]

  # Data slew
  # A level may set eco_slew_limit (ps at SS): the driver of each net that
  # still reads a slew over it at a load takes its next faster Vt (see
  # swap_slow_drivers). The limit lies under sign-off's, so that the final
  # stage's own extraction keeps some room. Every net is looked at, however
  # few its loads: run 220's three misses (0.3366 ns at SS, read alike by
  # this extraction) lay on a 42 um net of two loads from an RVT OAI22x1,
  # which a floor of eight loads had passed over. Its LVT twin read 277.8 ps
  # in a scratch session, and the whole scan takes about 20 s on the leg.
  set slew_kept [dict create]
  if {[info exists eco_slew_limit]} {
    set slew_kept [swap_slow_drivers $eco_slew_limit $hold_margin 1]
    set kept [dict merge $kept $slew_kept]
  }

  # The list is written again: a cell that the first session swapped keeps
  # its master in the routed database as the old one.
  set lines {}
  set listed [dict create]
  foreach line $swaps {
    lassign $line name old new
    if {[dict exists $kept $name]} {
      set new [dict get $kept $name]
    }
    dict set listed $name 1
    lappend lines [list $name $old $new]
  }
  dict for {name twin} $kept {
    if {![dict exists $listed $name]} {
      lappend lines [list $name [lindex [dict get $before $name] 0] $twin]
    }
  }
  lassign [scene_slack ss max] setup_refined tns_refined
  lassign [scene_slack ff min] hold_refined
  puts [format "eco: refine: %d cells to a faster Vt and %d to a slower one, %d drivers for slew, setup %.1f ps (TNS %.1f), hold %.1f ps" \
    $faster [dict size $slower] [dict size $slew_kept] $setup_refined $tns_refined $hold_refined]
  set handle [open $out/reports/eco_swaps.txt w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
  file delete $spef
  exit
}

# Repair
# The resizer's swaps call back into the global router, which has to be
# in its incremental mode (without it the swap stopped with a segmentation
# fault in addDirtyNet).
if {$phase eq "decide"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -start_incremental
}
if {$phase eq "decide" && $setup_before < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
}
# The incremental route is not ended: ending it reroutes the swapped cells'
# nets in the global router and destroys their detailed wires (run 34 left
# 7 nets open that way, seen by sign-off's LVS).
log_time "repair"

# Every change has to be a Vt swap in place
set swap_lines {}
set other {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name]} {
    lappend other "$name (new)"
  } elseif {[dict get $before $name] ne $state} {
    set old [dict get $before $name]
    if {[lrange $old 1 2] eq [lrange $state 1 2] && [vt_twin [lindex $old 0]] eq [vt_twin [lindex $state 0]]} {
      lappend swap_lines [list $name [lindex $old 0] [lindex $state 0]]
      puts "eco: $name [lindex $old 0] -> [lindex $state 0]"
    } else {
      lappend other "$name ([lindex $old 0] -> [lindex $state 0])"
    }
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  lappend other "[expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
}
# Other changes (a size-up, which needs new wires) are left out: only the
# swaps are written down for the second session.
if {[llength $other]} {
  puts "eco: [llength $other] changes left out, since they need new wires: [join [lrange $other 0 4] {, }]"
}
if {$phase eq "decide"} {
  set handle [open $out/reports/eco_swaps.txt w]
  foreach line $swap_lines {
    puts $handle $line
  }
  close $handle
  puts "eco: [llength $swap_lines] Vt swaps chosen"
  file delete $spef
  exit
}

# Slack after the swaps, on the same wires
lassign [scene_slack ss max] setup_after tns_after
lassign [scene_slack ff min] hold_after

# Setup in the mode as sign-off reads it, for the stage margin check
restore_mode
lassign [scene_slack ss max] setup_func
puts [format "eco: after: %d Vt swaps, setup %.1f ps (TNS %.1f), hold %.1f ps; setup %.1f ps in sign-off's mode" \
  $swapped $setup_after $tns_after $hold_after $setup_func]
write_metrics $out/reports/eco_metrics.txt [dict create \
  swaps $swapped setup_ps [format %.1f $setup_after] tns_ps [format %.1f $tns_after] \
  hold_ps [format %.1f $hold_after] setup_func_ps [format %.1f $setup_func]]
puts [exec cat $out/reports/eco_metrics.txt]
file delete $spef
