# ECO patch on the routed database: new cells and rules, then the level routed again
#
# The fourth session of the ECO stage, after the Vt swaps (flow/eco.tcl). A
# level asks for it in flow/LEVEL/eco_setup.tcl (eco_patch 1); without that
# file, or with nothing to mend, the session leaves 8_eco.odb as it is.
#
# What the Vt swaps cannot mend, on the routed top of run 135 (run 136):
# - hold at FF on direct QN to SI scan hops and on hops through cells that
#   are RVT already, where the extraction puts the capture leaf tens of ps
#   after the launch leaf (twins of one split driver whose feeds run on M4
#   and on M6): delay cells are the only fix left;
# - the slew at the first load of an input port's net: the 40 scan_in nets
#   run about 122 um up the rowless channel between the south legs, most
#   on M3 at the minimum pitch, and one of them, between two others for
#   118 um, read 26.4 fF against 10.5 to 20 fF for the rest and 0.3546 ns
#   at SS against sign-off's 0.32 ns. Such a net gets wider spacing.
#
# The whole level is then routed globally afresh and in detail from its new
# guides (see below).
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/$level/route_setup.tcl
source $flow_dir/repair.tcl
source $flow_dir/fillers.tcl
source $flow_dir/vt.tcl
source $flow_dir/clock.tcl
require_env SDC_FUNC ECO_PATCH_PHASE

set eco_setup $flow_dir/$level/eco_setup.tcl
if {![file exists $eco_setup]} {
  puts "eco patch: $level has no eco_setup.tcl, so 8_eco.odb stays as the swaps left it"
  exit
}
source $eco_setup
if {!$eco_patch} {
  puts "eco patch: eco_patch is 0 at $level, so 8_eco.odb stays as the swaps left it"
  exit
}
foreach name {eco_hold_margin eco_port_slew_limit eco_port_spacing eco_route_end_iteration} {
  if {![info exists $name]} {
    error "eco patch: $eco_setup does not set $name"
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

# Extracted parasitics, each corner reading the SPEF (as in flow/eco.tcl)
# Extraction drops the router's patch wires from the database in memory
# (a first trial that patched and routed after it found 921 nets broken,
# and the router's first pass counted a million violations), so a
# session of its own extracts (ECO_PATCH_PHASE=extract) and the patch
# reads its SPEF.
set spef $out/eco_patch.spef
define_process_corner -ext_model_index 0 X
if {$::env(ECO_PATCH_PHASE) eq "extract"} {
  file delete -force $spef
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  exit
} elseif {$::env(ECO_PATCH_PHASE) ne "patch"} {
  error "eco patch: ECO_PATCH_PHASE is '$::env(ECO_PATCH_PHASE)', not extract or patch"
}
if {![file exists $spef]} {
  error "eco patch: no $spef from the extract session"
}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
apply_block_hold_uncertainty
lassign [scene_slack ss max] setup_before tns_before
lassign [scene_slack ff min] hold_before
set hold_ends [llength [find_timing_paths -path_delay min -scenes ff -slack_max $eco_hold_margin \
  -group_path_count 100000 -endpoint_path_count 1]]
puts [format "eco patch: before: setup %.1f ps (TNS %.1f), hold %.1f ps, %d endpoints under +%.1f ps at FF" \
  $setup_before $tns_before $hold_before $hold_ends $eco_hold_margin]

# Input ports' nets whose loads read a slew at SS over the level's limit
set slow_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {![llength $sta_net]} {
    error "eco patch: the timer has no net [$net getName] of the port [$bterm getName]"
  }
  set worst [worst_load_slew $sta_net]
  if {$worst > $eco_port_slew_limit} {
    lappend slow_nets $net
    puts [format "eco patch: %s: %.1f ps at a load, over %.1f ps" [$net getName] $worst $eco_port_slew_limit]
  }
}

# Data nets over the level's slew limit
# The refine session's Vt swap mends a slow net only where its driver is
# slow. Run 231's net3795, 36 loads from an LVT BUFx6f, still read 428 ps at
# SS on the extraction after its swap, and sign-off read 0.42 ns at TT:
# its wire is what is slow. Such a net is split below.
set split_nets {}
if {[info exists eco_slew_limit]} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 5} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} {
      continue
    }
    set worst [worst_load_slew $sta_net]
    if {$worst > $eco_slew_limit} {
      lappend split_nets $net
      puts [format "eco patch: %s: %.1f ps at a load, over %.1f ps, to be split" [$net getName] $worst $eco_slew_limit]
    }
  }
}

# Port registers early against their clock's mean arrival
# The tree stage balances on the placement estimate, where the top's eight
# clk port registers (the ends of its own scan chains) of run 199 read 20 ps
# early; extracted, sign-off read them 74 ps early at SS against its 50 ps.
# A level that gives port_register_window (ps) with its clocks and ports
# (port_register_clocks and _ports) gets clock buffers ahead of the
# registers that the extraction puts earlier than that.
set early_ports 0
if {[info exists port_register_window]} {
  foreach clock $port_register_clocks {
    incr early_ports [align_port_registers [get_clocks $clock] $port_register_ports $port_register_window \
      $clock_balance_buffer 0]
  }
}

# A level may set eco_size_margin (ps): paths under it at SS then get larger
# cells below, which the swaps cannot give
set size_setup [expr {[info exists eco_size_margin] && $setup_before < $eco_size_margin}]

if {$hold_ends == 0 && ![llength $slow_nets] && ![llength $split_nets] && !$early_ports && !$size_setup} {
  puts "eco patch: nothing to mend, so 8_eco.odb stays as the swaps left it"
  file delete $spef
  exit
}

# The state of every cell and net before the patch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Fill comes out, so that the delay cells find room, and goes back in below
# No incremental global route is open through the repair: with one open,
# the resizer routed each delay cell's nets through the router's maze, and
# run 195's hold repair of 1,138 cells took 28 minutes; without, the same
# repair took 54 s (run 212).
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the new cells move: every other cell is locked through the repair,
# whose own legalization otherwise moved 185 placed cells to make room for
# 187 delay cells (a trial on run 135's routed top), and through the
# legalization below.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Larger cells on the paths still short of setup
# Run 270's routed leg was left at -17.5 ps at SS with every cell of its
# worst paths at SLVT: an AO21x1 drove 20.2 fF of wire at 223 ps of slew. In
# a scratch session on that database four size-ups took the estimate to
# +5.3 ps. Sizing swaps a master, and the global router's callback on a
# swapped cell crashes unless an incremental route is open, so one is open
# for these few cells only. The sized cells are unlocked, so that the
# legalization below can move them.
if {$size_setup} {
  set masters [dict create]
  foreach inst $locked {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_size_margin -sequence sizeup -repair_tns 100
  global_route -end_incremental
  set sized 0
  foreach inst $locked {
    if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr sized
    }
  }
  lassign [scene_slack ss max] setup_sized
  lassign [scene_slack ff min] hold_sized
  puts [format "eco patch: %d cells sized up, setup %.1f ps, hold %.1f ps on the estimate of their nets" \
    $sized $setup_sized $hold_sized]
}

# Clock buffers ahead of the early port registers, before hold repair, so
# that it sees their hold
if {$early_ports} {
  foreach clock $port_register_clocks {
    align_port_registers [get_clocks $clock] $port_register_ports $port_register_window $clock_balance_buffer
  }
  set hold_ends [llength [find_timing_paths -path_delay min -scenes ff -slack_max $eco_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
}

# Slow data nets split
# A buffer at the centre of the half of the loads farthest from the driver
# takes them over, before hold repair so that it sees the new delays.
proc split_net {net master_name name} {
  set block [ord::get_db_block]
  set driver {}
  set ranked {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco patch: [$net getName] has no driver to split from"
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
  }
  set far [lrange [lsort -integer -index 0 -decreasing $ranked] 0 [expr {[llength $ranked] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach pair $far {
    lassign [[[lindex $pair 1] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  foreach pair $far {
    set iterm [lindex $pair 1]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  puts "eco patch: [$net getName] split, [llength $far] of [llength $ranked] loads behind $name"
}
set index 0
foreach net $split_nets {
  split_net $net $eco_split_buffer eco_split[incr index]
}
if {[llength $split_nets]} {
  set hold_ends [llength [find_timing_paths -path_delay min -scenes ff -slack_max $eco_hold_margin \
    -group_path_count 100000 -endpoint_path_count 1]]
}

# Hold, with the legs' clock pins at the level's hold allowance
if {$hold_ends > 0} {
  set buffer_percent [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
  repair_hold $eco_hold_margin $buffer_percent
}

# Wider spacing for the slow port nets
if {[llength $slow_nets]} {
  create_ndr -name eco_port_spacing -spacing $eco_port_spacing
  foreach net $slow_nets {
    assign_ndr -ndr eco_port_spacing -net [$net getName]
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}

# Nets whose pins changed or moved, and the nets given a rule, counted
set rewired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $state 0 2]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rewired [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set rewired $name $net
  }
}
foreach net $slow_nets {
  dict set rewired [$net getName] $net
}
# The whole level is routed again
# A global route afresh gives every net its guides. Every signal and clock
# net then loses its wires, and the detailed router routes the whole level
# from those guides, as the route stage does. On run 195's ECO database this
# routed to no violation, with hold -8.4 ps at FF and setup -141.0 ps in
# sign-off's mode after it, where run 195's incremental route, which kept
# the global route stage's guides of every unchanged net, had left -9.3 ps
# and -147.2 ps (run 212). Routing only the changed nets and their neighbours did not
# converge on the routed top (run 142: 584 violations left; run 144:
# 2,011), since the router never moved an old wire, and a second round in
# the same session did not see the wires destroyed after the first.
puts "eco patch: $added cells added, [dict size $rewired] nets changed or spaced"
# A level may give the fresh global route the layer adjustment of its own
# global route stage (eco_groute_layer_adjustment, one value or a value for
# each layer). Without it the global router keeps its default, with which
# run 212 routed the top.
if {[info exists eco_groute_layer_adjustment]} {
  if {[llength $eco_groute_layer_adjustment] == 1} {
    set_global_routing_layer_adjustment $signal_layers $eco_groute_layer_adjustment
  } else {
    foreach {layer adjustment} $eco_groute_layer_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}
tee -file $out/reports/eco_patch_groute.log -quiet [list global_route -verbose]
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set guided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getGuides]]} {
    incr guided
  }
}
puts "eco patch: $unwired nets lose their wires, $guided nets have guides, for a full detailed route"
log_time "patch and global route"

# Detailed route
# Routing a few nets on the routed top, the router stopped with DRT-1231 on
# a pin of a net that had kept its wires (u_refpower.u_step_a.loudest[6]'s
# SE pin, about 14 minutes in; runs 142 and 144). Should it stop so, the
# pin's net loses any wires left and the router tries again, at most three
# times; run 145's full route did not stop.
set drc_report $out/reports/eco_patch_drc.rpt
file delete -force $drc_report
set route_log $out/reports/eco_patch_route.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report \
      -droute_end_iter $eco_route_end_iteration -verbose 1]} message]} {
    break
  }
  set handle [open $route_log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins] || $attempt >= 3} {
    error "eco patch: the detailed route stopped on try $attempt: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco patch: no instance for the pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "eco patch: try $attempt stopped at $pin (DRT-1231), so [$net getName] loses its wires"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rewired [$net getName] $net
  }
}
log_time "detailed route"
# No violation may be left
set handle [open $drc_report]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
close $handle
puts "eco patch: the full route left $violations violations"
if {$violations} {
  write_db $out/8_eco_patch_unclean.odb
  error "eco patch: the full route left $violations violations (see $drc_report; database in 8_eco_patch_unclean.odb)"
}
check_antennas -report_file $out/reports/eco_patch_antennas.log
if {![design_is_routed]} {
  error "eco patch: the design has unrouted nets"
}

place_fillers
write_stage 8_eco
log_time "fill"

# Slack on the patched database, extracted again
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
lassign [scene_slack ss max] setup_after tns_after
lassign [scene_slack ff min] hold_after
set slow_after 0
foreach net $slow_nets {
  set slew [worst_load_slew [get_nets [$net getName]]]
  if {$slew > $eco_port_slew_limit} {
    incr slow_after
    puts [format "eco patch: %s still reads %.1f ps at a load" [$net getName] $slew]
  }
}

# Setup in the mode as sign-off reads it, for the stage margin check
restore_mode
lassign [scene_slack ss max] setup_func
puts [format "eco patch: after: %d cells added, %d nets spaced, setup %.1f ps (TNS %.1f), hold %.1f ps; setup %.1f ps in sign-off's mode" \
  $added [llength $slow_nets] $setup_after $tns_after $hold_after $setup_func]
write_metrics $out/reports/eco_patch_metrics.txt [dict create \
  cells_added $added nets_spaced [llength $slow_nets] rerouted [dict size $rewired] \
  setup_ps [format %.1f $setup_after] tns_ps [format %.1f $tns_after] hold_ps [format %.1f $hold_after] \
  slow_port_loads $slow_after setup_func_ps [format %.1f $setup_func]]
puts [exec cat $out/reports/eco_patch_metrics.txt]
file delete $spef
