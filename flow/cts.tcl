# Clock tree, then setup and hold repair with propagated clocks
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/$level/route_setup.tcl
require_env SDC_FUNC

load_views {ss ff}
read_db $out/3_place.odb
read_flow_constraints $::env(SDC_FUNC)
set_layer_parasitics
apply_dont_use
# The kit's list keeps every scan flop out of synthesis and repair. Once the
# flops are swapped, the resizer may size the LVT SDFH flops, because the
# scan mux makes them slower than the DFFHQN flops they replace.
if {$scan_chains} {
  unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_L]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set block [ord::get_db_block]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, and the tree runs on M4
# to M6, where M5 has 19, so the builder and the repair take M5's RC.
set_wire_rc -clock -layer $clock_rc_layer

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the clock nets
# here and hung on the register tree once it is built. A hardened leg stays
# on its net, so that the builder clocks it early by the insertion delay
# that its views give.
set macro_clock_pins {}
foreach clock [all_clocks] {
  set clock_port [$block findBTerm [get_full_name [get_property $clock sources]]]
  if {$clock_port eq "NULL"} {
    error "clock [get_name $clock] has no port"
  }
  set clock_net [$clock_port getNet]
  foreach iterm [$clock_net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      lappend macro_clock_pins [list $iterm $clock_net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] SRAM clock pins taken off their clocks"

# Tree
# Only the buffers of the kit's clock list go in, since the builder treats
# every cell of the list as a buffer and the list also holds inverters.
set clock_buffers [lsearch -all -inline [read_list $kit/clock_buffers.txt] BUF*]
# The builder puts the 75 clock gates on a tree of their own and builds each
# gated net below them apart from the free registers. In run 14 that spread
# the flops' arrivals from 230 to 333 ps, so the levels are balanced across
# the gates.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets
log_time "clock tree"

# SRAMs onto the register tree
# Each SRAM takes the leaf buffer nearest to its clock pin, among the
# buffers that the clock port reaches through buffers alone. A leaf below a
# clock gate would change the SRAM's function.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_leaves {clock_net clock_buffers} {
  set leaves {}
  set todo [list $clock_net]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] >= 0} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend todo $output
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr flops
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$flops && $driver ne "NULL"} {
      lappend leaves [list $net {*}[box_centre [$driver getBBox]]]
    }
  }
  return $leaves
}

foreach entry $macro_clock_pins {
  lassign $entry iterm clock_net
  set leaves [tree_leaves $clock_net $clock_buffers]
  if {![llength $leaves]} {
    error "no leaf buffer on the ungated tree of [$clock_net getName]"
  }
  lassign [box_centre [$iterm getBBox]] x y
  set nearest {}
  foreach leaf $leaves {
    set distance [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 1]} {
      set nearest [list [lindex $leaf 0] $distance]
    }
  }
  $iterm connect [lindex $nearest 0]
  puts "cts: [[$iterm getInst] getName] on [[lindex $nearest 0] getName]"
}

# Constraints against the built tree
# The port budgets count from the registers' mean arrival, which the SDC
# finds only once the tree exists, so it is read again.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree [placement_metrics ss ff]
puts "cts: after the tree, before repair: $tree"

# Repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
log_time "repair"

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
log_time "detailed placement"

write_stage 5_cts

# Reports, in the mode as sign-off reads it
restore_mode
estimate_parasitics -placement
set metrics [placement_metrics ss ff]
set report $out/reports/cts.rpt
tee -file $report -quiet {report_clock_skew -setup -scenes ss}
tee -file $report -append -quiet {report_clock_skew -hold -scenes ff}
tee -file $report -append -quiet {report_clock_latency -scenes ss}
tee -file $report -append -quiet {report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout}}
tee -file $report -append -quiet {report_checks -path_delay min -scenes ff -group_path_count 3}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
write_metrics $out/reports/cts_metrics.txt $metrics
puts [exec cat $out/reports/cts_metrics.txt]
