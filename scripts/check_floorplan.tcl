# Floorplan and scan targets of a placed pec_leg or pec_top database

source [file join [file dirname [info script]] check_common.tcl]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Rectangle overlap with positive area, coordinates in database units
proc overlaps {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Targets
array set top_layer {pec_leg M6 pec_top M7}
array set chains_expected {pec_leg 8 pec_top 40}
set utilization_target 52.0
set utilization_tolerance 2.0
set channel_limit 12.0

# Outline
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
puts [format "%s %s: die %.2f x %.2f um, core %.2f x %.2f um" $level $database \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# Flow settings
# The layer ranges are read from the flow's own settings for the level.
if {[catch {source $root/flow/$level/setup.tcl} message]} {
  report FAIL setup "cannot read flow/$level/setup.tcl: $message"
  finish
}

# Placement
set unplaced {}
set cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  incr cells
}
judge [expr {[llength $unplaced] == 0}] placed \
  "[expr {$cells - [llength $unplaced]}] of $cells instances placed[expr {[llength $unplaced] ? ", not [some $unplaced]" : ""}]"

# Utilization
# Cells, taps and macros over the core, as sign-off counts it. Fill and decap
# do not count.
if {$level eq "pec_leg"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
  judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% (%.0f +- %.0f)" $utilization $utilization_target $utilization_tolerance]
}

# Channels between legs
if {$level eq "pec_top"} {
  set legs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pec_leg"} {
      lappend legs $inst
    }
  }
  set channels {}
  set bad {}
  foreach first $legs {
    foreach second $legs {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
        set gap [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
      } elseif {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        set gap [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
      } else {
        continue
      }
      lappend channels $gap
      if {$gap < 0 || $gap > $channel_limit} {
        lappend bad [format "%s-%s %.2f um" [$first getName] [$second getName] $gap]
      }
    }
  }
  if {[llength $legs] != 4 || [llength $channels] != 4} {
    report FAIL channels "[llength $legs] legs with [llength $channels] channels between them (4 and 4)"
  } else {
    judge [expr {[llength $bad] == 0}] channels \
      [format "widest %.2f um (at most %.0f)%s" [tcl::mathfunc::max {*}$channels] $channel_limit \
        [expr {[llength $bad] ? ", [some $bad]" : ""}]]
  }
}

# Keep-out
# W/6 x H/3 of the die with its lower-left corner at 3% of the width and 6% of
# the height. No instance may overlap it, and no wire on M1 to M7 may cross it.
if {$level eq "pec_top"} {
  set width [expr {$die_x1 - $die_x0}]
  set height [expr {$die_y1 - $die_y0}]
  set keep_x0 [expr {$die_x0 + round(0.03 * $width)}]
  set keep_y0 [expr {$die_y0 + round(0.06 * $height)}]
  set keep_x1 [expr {$keep_x0 + round($width / 6.0)}]
  set keep_y1 [expr {$keep_y0 + round($height / 3.0)}]
  set keep_box [format "%.1f %.1f %.1f %.1f" [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]]

  set inside {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
      lappend inside [$inst getName]
    }
  }
  judge [expr {[llength $inside] == 0}] keepout_cells \
    "[llength $inside] instances inside ($keep_box um)[expr {[llength $inside] ? ", [some $inside]" : ""}]"

  # A hard placement blockage and routing obstructions on M1 to M7 must cover it.
  set tolerance [expr {round(0.1 * $dbu)}]
  set placement_cover 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keep_x0 + $tolerance && [$box yMin] <= $keep_y0 + $tolerance \
        && [$box xMax] >= $keep_x1 - $tolerance && [$box yMax] >= $keep_y1 - $tolerance} {
      set placement_cover 1
    }
  }
  set covered_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$box xMin] <= $keep_x0 + $tolerance && [$box yMin] <= $keep_y0 + $tolerance \
        && [$box xMax] >= $keep_x1 - $tolerance && [$box yMax] >= $keep_y1 - $tolerance} {
      lappend covered_layers [$layer getName]
    }
  }
  set missing {}
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    if {$name ni $covered_layers} {
      lappend missing $name
    }
  }
  judge [expr {$placement_cover && [llength $missing] == 0}] keepout_blockage \
    "placement blockage [expr {$placement_cover ? "present" : "missing"}], routing obstructions missing on [expr {[llength $missing] ? [join $missing ,] : "none"}]"
}

# Wires
# Every signal wire is decoded once: its highest layer, and the pieces that
# cross the keep-out. Special wires count for the keep-out on M1 to M7.
set wire_count 0
set highest_level 0
set highest_name none
set crossing {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wire_count
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [[$decoder getVia] getTopLayer] : [[$decoder getTechVia] getTopLayer]}]
      set layer $via
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [$decoder getPoint]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
        set highest_level [$layer getRoutingLevel]
        set highest_name [$layer getName]
      }
      if {[llength $previous] && $level eq "pec_top"} {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {[overlaps [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1) + 1}] [expr {max($y0, $y1) + 1}] \
              $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
          lappend crossing [$net getName]
        }
      }
      set previous $point
    }
  }
}
if {$level eq "pec_top"} {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 7 \
            && [overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
          lappend crossing "[$net getName] ([$layer getName])"
        }
      }
    }
  }
  set crossing [lsort -unique $crossing]
  judge [expr {[llength $crossing] == 0}] keepout_routes \
    "[llength $crossing] nets cross it, of $wire_count routed[expr {[llength $crossing] ? ", [some $crossing]" : ""}]"
}

# Pin sides
# Each signal pin sits on the die edge that it touches. The top's groups are
# those of the integration notes; every pin of a leg faces the spine.
proc side_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [list \
    west [expr {[$box xMin] - $die_x0}] east [expr {$die_x1 - [$box xMax]}] \
    south [expr {[$box yMin] - $die_y0}] north [expr {$die_y1 - [$box yMax]}]]
  set side none
  foreach {name distance} $distances {
    if {$distance <= 0} {
      set side $name
    }
  }
  return $side
}

if {$level eq "pec_leg"} {
  set groups {south *}
} else {
  set groups {
    west {clk rst_n sclk srst_n ref_* adj_* rx_*}
    north {aclk aresetn s_axi_*}
    east {cancel_*}
    south {scan_en test_mode scan_in* scan_out*}
  }
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set wanted none
  foreach {side patterns} $groups {
    foreach pattern $patterns {
      if {$wanted eq "none" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set found none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set found [side_of $box]
    }
  }
  if {$found ne $wanted} {
    lappend wrong "$name on $found, not $wanted"
  }
}
judge [expr {$pins > 0 && [llength $wrong] == 0}] pin_sides \
  "[expr {$pins - [llength $wrong]}] of $pins signal pins on their edge[expr {[llength $wrong] ? ", [some $wrong]" : ""}]"

# Macro orientation
# Leg: facing pairs, the west one mirrored (MY) and the east one R0, so both
# pin edges (the left edge of the fakeram) face the channel between them, in
# the north half and flush with the core's north edge. Top: the legs of the
# north row R0 and those of the south row MX, so that their pin edges face the
# spine.
if {$level eq "pec_leg"} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach macro $macros {
    set orient [$macro getOrient]
    set box [$macro getBBox]
    if {$orient ni {R0 MY}} {
      lappend faults "[$macro getName] is $orient"
      continue
    }
    # The nearest macro on the pin side, in the same row, must face back.
    set partner {}
    set nearest {}
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $macro || [$other_box yMin] != [$box yMin]} {
        continue
      }
      if {$orient eq "MY"} {
        set gap [expr {[$other_box xMin] - [$box xMax]}]
      } else {
        set gap [expr {[$box xMin] - [$other_box xMax]}]
      }
      if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} {
        set nearest $gap
        set partner $other
      }
    }
    set facing [expr {$orient eq "MY" ? "R0" : "MY"}]
    if {$partner eq "" || [$partner getOrient] ne $facing} {
      lappend faults "[$macro getName] ($orient) has no $facing macro facing it"
    }
  }
  set counts [list [llength [lsearch -all -exact [lmap macro $macros {$macro getOrient}] MY]] \
    [llength [lsearch -all -exact [lmap macro $macros {$macro getOrient}] R0]]]
  judge [expr {[llength $macros] == 8 && [llength $faults] == 0}] macro_orientation \
    "[llength $macros] macros, [lindex $counts 0] MY and [lindex $counts 1] R0 (8 in facing pairs)[expr {[llength $faults] ? ", [some $faults]" : ""}]"

  # Each macro is flush with the north edge, or stacked right under one that is.
  set tolerance [expr {round(1.0 * $dbu)}]
  set away {}
  foreach macro $macros {
    set box [$macro getBBox]
    set flush [expr {[$core yMax] - [$box yMax] <= $tolerance}]
    foreach other $macros {
      set above [$other getBBox]
      if {[$above xMin] == [$box xMin] && [$core yMax] - [$above yMax] <= $tolerance \
          && abs([$above yMin] - [$box yMax]) <= $tolerance} {
        set flush 1
      }
    }
    if {!$flush} {
      lappend away [$macro getName]
    }
  }
  judge [expr {[llength $macros] && [llength $away] == 0}] macro_placement \
    "[expr {[llength $macros] - [llength $away]}] of [llength $macros] macros on the north edge or stacked under one[expr {[llength $away] ? ", not [some $away]" : ""}]"
} else {
  set middle [expr {($die_y0 + $die_y1) / 2}]
  set faults {}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pec_leg"} {
      continue
    }
    incr count
    set box [$inst getBBox]
    set wanted [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "R0" : "MX"}]
    if {[$inst getOrient] ne $wanted} {
      lappend faults "[$inst getName] is [$inst getOrient], not $wanted"
    }
  }
  judge [expr {$count == 4 && [llength $faults] == 0}] macro_orientation \
    "$count legs, north row R0 and south row MX[expr {[llength $faults] ? ", [some $faults]" : ""}]"
}

# Routing layers
# The flow's signal and clock layer ranges, the database's own setting where
# the router has been given one, the pins and any wires must stay at or below
# the level's top layer.
set limit [[$tech findLayer $top_layer($level)] getRoutingLevel]
set settings {}
set above {}
foreach {name value} [list signal_layers [expr {[info exists signal_layers] ? $signal_layers : ""}] \
                           clock_layers [expr {[info exists clock_layers] ? $clock_layers : ""}]] {
  set upper [lindex [split $value -] end]
  set layer [$tech findLayer $upper]
  if {$value eq "" || $layer eq "NULL"} {
    lappend above "$name unset"
  } elseif {[$layer getRoutingLevel] > $limit} {
    lappend above "$name $value"
  }
  lappend settings "$name $value"
}
set stored [$block getMaxRoutingLayer]
if {$stored > 0} {
  lappend settings "database up to [[$tech findRoutingLayer $stored] getName]"
  if {$stored > $limit} {
    lappend above "database up to [[$tech findRoutingLayer $stored] getName]"
  }
}
judge [expr {[llength $above] == 0}] routing_setting \
  "[join $settings ", "] (top $top_layer($level))[expr {[llength $above] ? ", above it: [join $above ", "]" : ""}]"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
judge [expr {[llength $high_pins] == 0}] routing_pins \
  "[llength $high_pins] signal pins above $top_layer($level)[expr {[llength $high_pins] ? ", [some $high_pins]" : ""}]"

if {$wire_count == 0} {
  report PASS routing_wires "no signal wires yet"
} else {
  judge [expr {$highest_level <= $limit}] routing_wires "$wire_count routed nets, highest layer $highest_name (top $top_layer($level))"
}

# Scan chains
# A chain is followed from its scan_in port through buffers and inverters to
# the SI pin of each scan flop, and through a leg from its scan_in pin to the
# matching scan_out pin, until it reaches a scan_out port.
proc next_stops {net} {
  set stops {}
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[$net getId] in $seen} {
      continue
    }
    lappend seen [$net getId]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[$master getName] eq "pec_leg" && [string match scan_in* $pin]} {
        lappend stops [list leg $inst $pin]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  report SKIP scan_chains "no scan flops in the database yet"
} else {
  set complete 0
  set broken {}
  set lengths {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ended ""
    while {$ended eq ""} {
      set stops [next_stops $net]
      if {[llength $stops] != 1} {
        set ended "$name splits or stops after $length flops"
        break
      }
      lassign [lindex $stops 0] kind target pin
      if {$kind eq "port"} {
        set ended done
      } elseif {$kind eq "leg"} {
        set net [[$target findITerm [string map {scan_in scan_out} $pin]] getNet]
      } else {
        incr length
        set net NULL
        foreach output [$target getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set net [$output getNet]
          }
        }
      }
      if {$ended eq "" && ($net eq "NULL" || $length > $scan_flops)} {
        set ended "$name is cut after $length flops"
      }
    }
    if {$ended eq "done"} {
      incr complete
      lappend lengths $length
    } else {
      lappend broken $ended
    }
  }
  set spread [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "none"}]
  judge [expr {$complete == $chains_expected($level) && [llength $broken] == 0}] scan_chains \
    "$complete complete chains of $chains_expected($level), $spread, $scan_flops scan flops[expr {[llength $broken] ? ", [some $broken]" : ""}]"
}

finish
