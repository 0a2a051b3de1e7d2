# Global route, repair on its parasitics, and antennas
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/$level/route_setup.tcl
source $flow_dir/repair.tcl
source $flow_dir/vt.tcl
source $flow_dir/clock.tcl
require_env SDC_FUNC

load_views {ss ff}
read_db $out/5_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_layer_parasitics
set_wire_rc -clock -layer $clock_rc_layer
apply_dont_use
# The kit's list keeps every scan flop out of synthesis and repair. Once the
# flops are swapped, the resizer may size the LVT SDFH flops, because the
# scan mux makes them slower than the DFFHQN flops they replace.
if {$scan_chains} {
  unset_dont_use [get_lib_cells */SDFHx*_ASAP7_75t_L]
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree's non-default rules
# The incremental global route of the clock balance below stopped with
# GRT-0183 (heap underflow in 3D maze routing) on a gated clock net that
# the tree builder had given its double-spacing rule. The rules come off
# every clock net, which then routes at the layers' default width and
# spacing like the leg's.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute: non-default rule taken off $ndr_nets nets"
mark_clock_nets
if {[llength $groute_layer_adjustment] == 1} {
  set_global_routing_layer_adjustment $signal_layers $groute_layer_adjustment
} else {
  foreach {layer adjustment} $groute_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Global route
# The detailed router finds its own pin access, so pin_access (ten minutes
# on this block) is not run ahead of the global route.
tee -file $out/reports/groute.log -quiet [list global_route -congestion_report_file $out/reports/groute_congestion.rpt -verbose]
estimate_parasitics -global_routing
set routed [placement_metrics ss ff]
puts "groute: before repair: $routed"
log_time "global route"

# Clock balance on the routed wires
# The tree stage balances the legs and aclk against clk on the placement
# estimate. The offsets are measured again here on the global route's
# parasitics and reported. They are not corrected here: buffers added,
# legalized and routed incrementally at this point left the estimate
# broken (run 31: clk's registers read 681.9 ps before the incremental
# route and 1,125.5 ps after it, then EST-0104 in repair), and on the same
# tree the legs and clk read 697 and 682 ps, within the balance's step.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$block findInst ${name}_legs_root] ne "NULL"} {
    puts [format "groute: %s registers at %.1f ps, the legs' registers at %.1f ps" $name \
      [mean_clock_arrival $name ss] [expr {[pin_arrival [leg_pin_names $name]] + [view_insertion]}]]
  }
}
if {[info exists aligned_clocks] && [llength $aligned_clocks] > 1} {
  foreach name $aligned_clocks {
    puts [format "groute: %s registers at %.1f ps" $name [mean_clock_arrival $name ss]]
  }
}

# Repair
# A level may skip the repair and the second route (groute_repair 0); the
# detailed route then starts from the first route's guides.
if {![info exists groute_repair] || $groute_repair} {
  repair_design -slew_margin $repair_slew_margin {*}[repair_design_options]
  repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
  # A level may free the kit's delay cells (HB*xp67), which its list bars,
  # so that hold repair needs fewer cells.
  if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
  }
  set buffer_percent [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
  # A level may repair hold here to a margin of its own (groute_hold_margin,
  # ps), above the tree stage's hold_margin.
  set groute_margin [expr {[info exists groute_hold_margin] ? $groute_hold_margin : $hold_margin}]
  # A level may repair hold on the placement's estimate (groute_hold_estimate
  # placement). On the global route's parasitics every delay cell starts an
  # incremental maze route of its nets: on the top's global route of run
  # 180's tree, 2,043 endpoints under the margin, hold repair was still
  # running after an hour. The incremental route is opened first, so that
  # the delay cells' nets are routed once, after legalization, below.
  set hold_on_placement [expr {[info exists groute_hold_estimate] && $groute_hold_estimate eq "placement"}]
  if {$hold_on_placement} {
    global_route -start_incremental
    estimate_parasitics -placement
  }
  if {![info exists groute_hold_repair] || $groute_hold_repair} {
    repair_hold $groute_margin $buffer_percent
  } else {
    puts "groute: hold not repaired at this level (groute_hold_repair 0)"
  }
  # Global route again
  # The repair touches about a third of the nets. Rerouted incrementally they
  # took M2 to 126% with an overflow of 393,151 (GRT-0116), at an adjustment
  # of 0.22 on every layer, so every net was routed again from scratch
  # (groute_second_route scratch, the default). A route from scratch moves
  # wires that the repair had timed, and undoes the hold repair (run 88:
  # +10.0 ps after repair, -69.7 ps after the second route). A level may
  # instead keep the first route (groute_second_route incremental): the
  # resizer routes its own changes as it makes them, and only the cells
  # that the legalizer moves are routed again, as the kit's flow does.
  set second_route [expr {[info exists groute_second_route] ? $groute_second_route : "scratch"}]
  if {$second_route eq "incremental"} {
    if {!$hold_on_placement} {
      global_route -start_incremental
    }
    detailed_placement
    tee -file $out/reports/groute.log -append -quiet [list global_route -end_incremental -verbose \
      -congestion_report_file $out/reports/groute_congestion_repair.rpt]
  } elseif {$second_route eq "scratch"} {
    if {$hold_on_placement} {
      error "groute: groute_hold_estimate placement needs groute_second_route incremental"
    }
    detailed_placement
    log_time "repair"
    tee -file $out/reports/groute.log -append -quiet [list global_route -verbose \
      -congestion_report_file $out/reports/groute_congestion_repair.rpt]
  } else {
    error "groute: groute_second_route is '$second_route', not incremental or scratch"
  }
  log_time "second global route"

  # Repair again on the second route
  # The second route from scratch moves wires, the clock's among them, so
  # the repair before it no longer holds: in run 88 hold repair ended at
  # +10.0 ps, and the second route left -69.7 ps of hold (a snapshot SRAM's
  # inputs, the sclk inputs) and -97.0 ps of setup (a 200 ps delay cell on a
  # register that also starts a setup path). A level may repair setup and
  # hold once more on the second route's parasitics (groute_final_repair 1),
  # and route those changes incrementally. At the top this did not end
  # (runs 89 and 94).
  if {[info exists groute_final_repair] && $groute_final_repair} {
    estimate_parasitics -global_routing
    puts "groute: after the second global route: [placement_metrics ss ff]"
    repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
    if {![info exists groute_hold_repair] || $groute_hold_repair} {
      repair_hold $groute_margin $buffer_percent
    }
    # The resizer routes its own changes as it makes them; only the cells
    # that the legalizer then moves are routed again here. Both with the
    # incremental route opened before the repair (run 89) and in this order
    # (run 94), hold repair on the top's second route was still running
    # after 85 and 25 minutes, each delay cell starting a maze pass of the
    # router, where the first round's took 6 minutes.
    global_route -start_incremental
    detailed_placement
    tee -file $out/reports/groute.log -append -quiet [list global_route -end_incremental -verbose \
      -congestion_report_file $out/reports/groute_congestion_final.rpt]
    log_time "repair on the second route"
  }
} else {
  puts "groute: no repair at this level (groute_repair 0)"
}

# A level may give setup back by Vt swaps after hold repair (flow/vt.tcl),
# on the last global route's estimate
if {[info exists stage_vt_recovery] && $stage_vt_recovery} {
  estimate_parasitics -global_routing
  recover_setup_by_vt [expr {[info exists groute_hold_margin] ? $groute_hold_margin : $hold_margin}] -global_routing groute
}

# Antennas
# The kit's technology LEF has no antenna rules, so both commands are
# expected to find nothing. They run so that a rule added later is seen.
repair_antennas -iterations $antenna_iterations
check_antennas -report_file $out/reports/groute_antennas.log
check_placement -verbose
log_time "antennas"

write_stage 6_groute

# Reports, in the mode as sign-off reads it
restore_mode
estimate_parasitics -global_routing
set metrics [placement_metrics ss ff]
set report $out/reports/groute.rpt
tee -file $report -quiet {report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout}}
tee -file $report -append -quiet {report_checks -path_delay min -scenes ff -group_path_count 3}
tee -file $report -append -quiet {report_clock_skew -setup -scenes ss}
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append -quiet {report_wire_length -global_route -summary}

# Overflow, from the last table that the router printed
set handle [open $out/reports/groute.log]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read $handle]]
close $handle
if {![llength $totals]} {
  error "no overflow total in the global route log"
}
dict set metrics overflow [lindex $totals end]
write_metrics $out/reports/groute_metrics.txt $metrics
puts [exec cat $out/reports/groute_metrics.txt]
