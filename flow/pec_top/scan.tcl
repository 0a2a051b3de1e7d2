# pec_top scan chains, one clock domain each

# Scan flops by the clock port that reaches their CLK pin, through buffers,
# inverters and clock gates
proc scan_flops_by_clock {ports} {
  set block [ord::get_db_block]
  set domains [dict create]
  set owner [dict create]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port has no net"
    }
    dict set domains $port {}
    set todo [list [list [$bterm getNet] 0]]
    set seen {}
    while {[llength $todo]} {
      lassign [lindex $todo 0] net inverted
      set todo [lrange $todo 1 end]
      if {[$net getId] in $seen} {
        continue
      }
      lappend seen [$net getId]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
          set name [$inst getName]
          if {[dict exists $owner $name]} {
            error "$name is clocked by both [dict get $owner $name] and $port"
          }
          # A falling-edge flop stops the script, since it would need a lockup
          # latch or a place of its own in the chain. The RTL has none.
          if {$inverted} {
            error "$name is clocked by an inverted $port"
          }
          dict set owner $name $port
          dict lappend domains $port $inst
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
          set gated [[$inst findITerm GCLK] getNet]
          if {$gated ne "NULL"} {
            lappend todo [list $gated $inverted]
          }
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend todo [list $output [expr {$inverted ^ [string match *INV* $master]}]]
          }
        }
      }
    }
  }

  set stray {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $owner [$inst getName]]} {
      lappend stray [$inst getName]
    }
  }
  if {[llength $stray]} {
    error "[llength $stray] scan flops reached by none of $ports, such as [lindex $stray 0]"
  }
  return $domains
}

# First stage of a pec_sync, by its register name
proc synchronizer_first_stage {inst} {
  return [regexp {(^|\.)meta(\\|\$|$)} [$inst getName]]
}

# Flops and latches that the swap left alone
proc unscanned_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend found [list [$inst getName] $master]
    }
  }
  return [lsort -index 0 $found]
}

# Order one domain's flops into the given chains. As at the leg, the flops
# nearest to each chain's ports open and close it and the rest run as a U
# in vertical bands of equal count. A chain never closes on a synchronizer's
# first stage, because its output would then reach a port.
proc order_domain_chains {flops chains strip} {
  set block [ord::get_db_block]
  set entries [lmap inst $flops {list $inst {*}[inst_centre $inst]}]
  set count [llength $chains]
  if {[llength $entries] < 3 * $count} {
    error "[llength $entries] scan flops for $count chains"
  }

  set ends {}
  foreach chain $chains {
    foreach side {in out} {
      set bterm [$block findBTerm scan_${side}\[$chain\]]
      if {$bterm eq "NULL"} {
        error "no port scan_${side}\[$chain\]"
      }
      set candidates $entries
      if {$side eq "out"} {
        set candidates [lmap entry $entries {
          if {[synchronizer_first_stage [lindex $entry 0]]} continue
          set entry
        }]
      }
      if {![llength $candidates]} {
        error "no flop can close chain $chain"
      }
      set pick [lindex $candidates [nearest_entry $candidates {*}[pin_centre $bterm]]]
      dict set ends $side$chain $pick
      set index [lsearch -exact $entries $pick]
      set entries [lreplace $entries $index $index]
    }
  }

  set entries [lsort -integer -index 1 $entries]
  set total [llength $entries]
  set orders {}
  set index 0
  foreach chain $chains {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set band [lrange $entries $first $last]
    set middle [expr {([lindex $band 0 1] + [lindex $band end 1]) / 2}]
    set west {}
    set east {}
    foreach entry $band {
      if {[lindex $entry 1] <= $middle} {
        lappend west $entry
      } else {
        lappend east $entry
      }
    }
    set order [list [dict get $ends in$chain]]
    lappend order {*}[serpentine $west $strip]
    lappend order {*}[lreverse [serpentine $east $strip]]
    lappend order [dict get $ends out$chain]
    lappend orders [lmap entry $order {lindex $entry 0}]
    incr index
  }
  return $orders
}

# Stitch the top's own chains domain by domain and write the chain report
proc stitch_level_chains {report} {
  global scan_chains scan_domains scan_strip
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set listed [llength [concat {*}[dict values $scan_domains]]]
  if {$listed != $scan_chains} {
    error "scan_domains lists $listed chains and scan_chains is $scan_chains"
  }
  set domains [scan_flops_by_clock [dict keys $scan_domains]]

  set lines [list [format "%-6s %-6s %7s %10s  %-40s %-40s" chain domain length wire_um first last]]
  set stitched 0
  dict for {clock chains} $scan_domains {
    set flops [dict get $domains $clock]
    puts "scan: [llength $flops] flops on $clock for chains [join $chains {, }]"
    foreach chain $chains flops [order_domain_chains $flops $chains [expr {round($scan_strip * $dbu)}]] {
      set input [$block findBTerm scan_in\[$chain\]]
      set previous [scan_input_net $input]
      set last_point [pin_centre $input]
      set length 0.0
      foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
          error "[$flop getName] is stitched twice"
        }
        $si connect $previous
        set previous [flop_output_net $flop]
        set point [inst_centre $flop]
        set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
        set last_point $point
      }
      set output [$block findBTerm scan_out\[$chain\]]
      drive_scan_output $output $previous
      set point [pin_centre $output]
      set length [expr {$length + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
      lappend lines [format "%-6d %-6s %7d %10.0f  %-40s %-40s" $chain $clock [llength $flops] [expr {$length / $dbu}] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
      incr stitched [llength $flops]
    }
  }

  set unstitched {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend unstitched [$inst getName]
    }
  }
  if {[llength $unstitched]} {
    error "[llength $unstitched] scan flops left out of every chain, such as [lindex $unstitched 0]"
  }

  # Flops with an asynchronous set or reset have no SDFH twin
  set unscanned [unscanned_flops]
  lappend lines "" "$stitched flops stitched, [llength $unscanned] without a scan twin left out:"
  foreach item $unscanned {
    lappend lines [format "  %-40s %s" {*}$item]
  }

  set handle [open $report w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}
