# Hold repair that leaves the clock gates' enable paths alone
#
# Run 21's hold repair put a 201 ps delay cell on the output of clk_run,
# which feeds the enables of the egress FIFO's clock gates through six
# gates as well as the hold-critical loads it was meant for. The gates'
# clocks arrive about 144 ps ahead of the launching flops, and the gating
# check's setup fell to -175 ps: the resizer's hold repair does not weigh
# gating checks as it weighs a flop's setup. Holding the enables' fan-in
# dont_touch during the repair (the first fix) left scan hops that start
# in that fan-in unrepaired: the leg's tree stage ended at -33.9 ps hold on
# ok_x to a scan input. So hold is repaired as usual, and then each
# gating check that misses setup is walked: where its path leaves one of
# the repair's delay cells, the next pin on the path goes back to the delay
# cell's input net. The other loads of the delay cell keep their delay.

proc gating_check_end {path} {
  set pin [get_property $path endpoint]
  set cell [get_cells -of_objects $pin]
  return [string match ICG* [get_property $cell ref_name]]
}

proc release_gate_enable_paths {} {
  set released 0
  for {set pass 0} {$pass < 5} {incr pass} {
    set moved 0
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      if {![gating_check_end $path]} {
        continue
      }
      set pins [lmap point [get_property $path points] {get_property $point pin}]
      for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set driver [sta::sta_to_db_pin [lindex $pins $index]]
        set load [sta::sta_to_db_pin [lindex $pins [expr {$index + 1}]]]
        if {$driver eq "NULL" || $load eq "NULL" || ![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]] || [$load getInst] eq $inst} {
          continue
        }
        set input NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set input $iterm
          }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          continue
        }
        $load disconnect
        $load connect [$input getNet]
        incr moved
        break
      }
    }
    incr released $moved
    if {!$moved} {
      break
    }
  }
  # Delay cells left driving nothing go
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "repair: $released gating-check paths taken off hold delay cells, $removed delay cells removed"
  return $released
}

# Hold into hardened blocks
# Flat timing read the worst hold into a leg 12.9 ps worse than the top did
# on the leg's views (run 111: -7.7 ps against +5.2 ps at FF, the same
# path). A level may give its blocks' clock pins a hold uncertainty of
# their own (block_clock_hold_uncertainty, ps), the SDC's plus that
# allowance, so that hold repair leaves the difference at the block's
# inputs. A clock pin is a block pin that a clock reaches. The SRAMs are
# blocks too, and are left out: on the trial tree of run 115 their clock
# pins took the allowance, and hold repair put 6,321 delay cells in, three
# in a row on a snapshot SRAM's data input (-212.0 ps of setup there).
proc apply_block_hold_uncertainty {} {
  if {![info exists ::block_clock_hold_uncertainty]} {
    return
  }
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[llength [get_property $pin clocks]]} {
        lappend pins $pin
      }
    }
  }
  if {![llength $pins]} {
    error "block_clock_hold_uncertainty is set, but no block has a clocked input pin"
  }
  set_clock_uncertainty -hold $::block_clock_hold_uncertainty $pins
  puts "repair: hold uncertainty $::block_clock_hold_uncertainty ps at [llength $pins] block clock pins"
}

proc repair_hold {margin buffer_percent} {
  apply_block_hold_uncertainty
  repair_timing -hold -hold_margin $margin -setup_margin 0 -max_buffer_percent $buffer_percent
  release_gate_enable_paths
}
