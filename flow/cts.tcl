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

# Macro clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the clock nets
# here and hung on the register tree once it is built. The legs come off
# too, because the builder mixes them into the clock gates' tree and clocked
# them about 400 ps late. They are driven from the clock port once the tree
# exists, and balanced against it by their views' insertion delay.
set macro_clock_pins {}
set block_clock_pins {}
foreach clock [all_clocks] {
  set clock_port [$block findBTerm [get_full_name [get_property $clock sources]]]
  if {$clock_port eq "NULL"} {
    error "clock [get_name $clock] has no port"
  }
  set clock_net [$clock_port getNet]
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
      lappend macro_clock_pins [list $iterm $clock_net]
      $iterm disconnect
    } elseif {[$master isBlock]} {
      lappend block_clock_pins [list $iterm $clock_net [get_name $clock]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clock_pins] SRAM and [llength $block_clock_pins] block clock pins taken off their clocks"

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
# A clock buffer at a point, from a net to a list of its input pins
proc clock_buffer {master_name name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $buffer
}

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
  set leaf [lindex $nearest 0]
  if {[info exists sram_clock_buffer]} {
    set driver NULL
    foreach pin [$leaf getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    set parent [[$driver findITerm A] getNet]
    $iterm connect $leaf
    lassign [box_centre [$iterm getBBox]] x y
    clock_buffer $sram_clock_buffer [[$iterm getInst] getName]_clock $parent [list $iterm] $x $y
    puts "cts: [[$iterm getInst] getName] on its own buffer from [$parent getName]"
  } else {
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName] on [$leaf getName]"
  }
}

# Constraints against the built tree
# The port budgets count from the registers' mean arrival, which the SDC
# finds only once the tree exists, so it is read again.
set ::clock_tree_built 1
read_flow_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legs onto the clock port
# Each clock's legs get one root buffer at their centre, fed from the port.
# The legs' registers then sit at the pin's arrival plus the insertion delay
# of the view, the mean of its min and max clock tree paths at SS. Buffers
# go ahead of the top's own tree, or ahead of the legs, until the two means
# are within clock_balance_step.
proc view_insertion {} {
  set handle [open [lindex [level_libs ss] 0]]
  set text [read $handle]
  close $handle
  set delays {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> delay]} {
      error "no ${kind}_clock_tree_path in the block's slow view"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc pin_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# A chain of clock buffers ahead of some loads of a net
proc delay_loads {net loads count master prefix} {
  for {set index 0} {$index < $count} {incr index} {
    lassign [box_centre [[[lindex $loads 0] getInst] getBBox]] x y
    set buffer [clock_buffer $master ${prefix}_$index $net $loads $x $y]
    set loads [list [$buffer findITerm A]]
  }
}

# Input pins of a net, but those of one instance
proc loads_but {net inst} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The first point from a port towards a load that lies in the core and
# outside every macro, in steps of 5 um, so that the buffer placed there can
# be legalized nearby
proc free_point {x y to_x to_y} {
  set block [ord::get_db_block]
  set step [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  set length [expr {hypot($to_x - $x, $to_y - $y)}]
  for {set along 0} {$along <= $length} {set along [expr {$along + $step}]} {
    set point_x [expr {$x + ($to_x - $x) * $along / max($length, 1)}]
    set point_y [expr {$y + ($to_y - $y) * $along / max($length, 1)}]
    if {$point_x < [$core xMin] || $point_x > [$core xMax] || $point_y < [$core yMin] || $point_y > [$core yMax]} {
      continue
    }
    set free 1
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {$point_x >= [$box xMin] - $step && $point_x <= [$box xMax] + $step &&
            $point_y >= [$box yMin] - $step && $point_y <= [$box yMax] + $step} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      return [list $point_x $point_y]
    }
  }
  return [list $to_x $to_y]
}

# Port buffers
# A clock port is driven by a BUFx2, the specification's driver for every
# port, which is too weak for the wire to the roots in the middle of the
# die. Where there are legs to balance, a root buffer at each clock port takes
# the whole net.
set root_nets [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  set net [$port getNet]
  if {[llength $block_clock_pins]} {
    set loads [loads_but $net NULL]
    lassign [box_centre [$port getBBox]] x y
    lassign [box_centre [[[lindex $loads 0] getInst] getBBox]] to_x to_y
    lassign [free_point $x $y $to_x $to_y] x y
    set buffer [clock_buffer $clock_root_buffer ${name}_port_root $net $loads $x $y]
    set net [[$buffer findITerm Y] getNet]
  }
  dict set root_nets $name $net
}

# The first step of a balance adds one buffer, to measure its delay. Each
# later one adds as many as the offset needs at that delay.
if {[llength $block_clock_pins]} {
  set buffer_delay $clock_balance_step
  set insertion [view_insertion]
  set clocks [lsort -unique [lmap entry $block_clock_pins {lindex $entry 2}]]
  foreach clock $clocks {
    set pin_names {}
    set loads {}
    set xs {}
    set ys {}
    foreach entry $block_clock_pins {
      lassign $entry iterm clock_net name
      if {$name ne $clock} {
        continue
      }
      set port_net [dict get $root_nets $clock]
      lappend loads $iterm
      lassign [box_centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
      lappend pin_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set block_root [clock_buffer $clock_root_buffer ${clock}_block_root $port_net $loads \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

    set last 0.0
    for {set step 0} {$step < 10} {incr step} {
      estimate_parasitics -placement
      set registers [mean_clock_arrival $clock ss]
      set blocks [expr {[pin_arrival $pin_names] + $insertion}]
      set offset [expr {$blocks - $registers}]
      puts [format "cts: %s registers at %.1f ps, the blocks' registers at %.1f ps" $clock $registers $blocks]
      if {$step > 0} {
        set buffer_delay [expr {max(5.0, abs($last - $offset) / $count)}]
      }
      if {abs($offset) < $clock_balance_step} {
        break
      }
      set count [expr {$step ? max(1, int(abs($offset) / $buffer_delay)) : 1}]
      if {$offset > 0} {
        set side [loads_but $port_net $block_root]
      } else {
        set side [list [$block_root findITerm A]]
      }
      delay_loads $port_net $side $count $clock_balance_buffer ${clock}_balance_$step
      set last $offset
    }
  }
}

# Clocks in step
# aclk is timed as synchronous to clk, so its registers are brought to clk's
# mean arrival. Its tree is much shorter, so buffers go ahead of it.
if {![info exists aligned_clocks]} {
  set aligned_clocks {}
}
set reference [lindex $aligned_clocks 0]
foreach clock [lrange $aligned_clocks 1 end] {
  set buffer_delay $clock_balance_step
  set port_net [dict get $root_nets $clock]
  set last 0.0
  for {set step 0} {$step < 10} {incr step} {
    estimate_parasitics -placement
    set target [mean_clock_arrival $reference ss]
    set mean [mean_clock_arrival $clock ss]
    set offset [expr {$target - $mean}]
    puts [format "cts: %s registers at %.1f ps, %s registers at %.1f ps" $reference $target $clock $mean]
    if {$step > 0} {
      set buffer_delay [expr {max(5.0, abs($last - $offset) / $count)}]
    }
    if {abs($offset) < $clock_balance_step} {
      break
    }
    if {$offset < 0} {
      error "$clock arrives [format %.0f [expr {-$offset}]] ps after $reference, and only $clock can be delayed"
    }
    set count [expr {$step ? max(1, int($offset / $buffer_delay)) : 1}]
    delay_loads $port_net [loads_but $port_net NULL] $count $clock_balance_buffer ${clock}_balance_$step
    set last $offset
  }
}
estimate_parasitics -placement
write_stage 5_cts_tree

# Repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
# A level may allow hold repair more buffers than the resizer's default of
# 20% of its instances. The top needs them on its input ports and scan hops.
# A level may free the kit's delay cells (HB*xp67), which its list bars,
# so that hold repair needs fewer cells.
if {[info exists hold_delay_cells]} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
}
set buffer_percent [expr {[info exists hold_buffer_percent] ? $hold_buffer_percent : 20}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent $buffer_percent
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
