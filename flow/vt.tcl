# A stage that times estimated parasitics sets vt_after_swap_command to its
# estimate: a swap through the database leaves the swapped cell's nets
# without their estimate, and the timer then sees them without wire (run
# 156: -58.8 ps read as +13.6 ps). Extracted parasitics read from SPEF stay.
# Only the swapped cell's nets are estimated again: a swap moves no pin and
# no wire, and on the leg's tree (make at 5128b4b) a swap with its nets
# estimated again read the same slack through the cell as a whole estimate
# (+11.672 ps), in 0.4 s against 18 s. A net that the timer does not find
# by its database name gets the whole estimate.
set vt_after_swap_command {}
proc vt_after_swap {inst} {
  global vt_after_swap_command
  if {$vt_after_swap_command eq ""} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      uplevel #0 $vt_after_swap_command
      return
    }
    est::estimate_parasitic_net $sta_net
  }
}

# Vt swaps in place: the worst slack through a pin, the delay cells of hold
# repair taken to LVT on paths that miss setup, and the search of the next
# faster or slower Vt along failing paths. The ECO (flow/eco.tcl) uses them
# on the routed database, and a level may have the tree and global route
# stages give setup back with them after their hold repair
# (stage_vt_recovery).
#
# The kit's three Vt flavours of a cell have the same outline and the same
# pins, so a swap needs no new placement and no new wire.

# The worst slack of the paths through a pin, over every path group: the
# timer hands out one path a group, in no order of slack.
proc worst_through {pin delay scene} {
  set worst 1e9
  foreach path [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Each RVT delay cell (HB*xp67) on a path that misses setup at SS takes its
# LVT twin, where the worst setup through it gains and the worst hold
# through it at FF stays at hold_margin or better. With hold_touch the kept
# cells are set dont_touch, so that a repair after this leaves them. Returns
# the number of cells moved; label starts each line it prints.
proc delay_cells_to_lvt {hold_margin hold_touch label} {
  set block [ord::get_db_block]
  # The output pins of the RVT delay cells on failing paths are gathered
  # first, since a swap invalidates the paths that the timer has handed
  # out, and the search is repeated, since a faster path uncovers the next
  # one into the same endpoint (in run 96 launch_ref[23]'s delay cell,
  # behind launch_ref[13]'s).
  set faster 0
  set tried [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set candidates [dict create]
    foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 0 \
        -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![dict exists $tried $name]
            && [regexp {^HB\d+xp67_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
          dict set candidates $name [get_full_name $pin]
        }
      }
    }
    if {![dict size $candidates]} {
      break
    }
    dict for {name pin} $candidates {
      dict set tried $name 1
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set twin [[ord::get_db] findMaster [regsub {_R$} $master _L]]
      if {$twin eq "NULL"} {
        continue
      }
      set setup_old [worst_through $pin max ss]
      $inst swapMaster $twin
      vt_after_swap $inst
      set hold_new [worst_through $pin min ff]
      set setup_new [worst_through $pin max ss]
      if {$hold_new < $hold_margin || $setup_new <= $setup_old} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        vt_after_swap $inst
      } else {
        incr faster
        # The resizer below would otherwise change the cell again.
        if {$hold_touch} {
          set_dont_touch [get_cells $name]
        }
        puts [format "$label: %s to LVT: setup %.1f to %.1f ps, hold %.1f ps" $name $setup_old $setup_new $hold_new]
      }
    }
  }
  puts "$label: $faster of [dict size $tried] delay cells on failing setup paths moved to LVT"
  return $faster
}

# The next Vt along a list of steps, or none where the kit's list bars it
# and the stage has not freed it
proc next_vt {master steps} {
  global barred freed_vt
  foreach {from to} $steps {
    if {[regexp "${from}\$" $master]} {
      set name [regsub "${from}\$" $master $to]
      if {![llength [get_lib_cells -quiet */$name]]} {
        return {}
      }
      set free 0
      foreach pattern $freed_vt {
        if {[string match $pattern $name]} {
          set free 1
        }
      }
      foreach pattern $barred {
        if {!$free && [string match $pattern $name]} {
          return {}
        }
      }
      return $name
    }
  }
  return {}
}
proc faster_vt {master} {
  return [next_vt $master {_R _L _L _SL}]
}
proc slower_vt {master} {
  return [next_vt $master {_SL _L _L _R}]
}

# The cells on the paths that miss a check in a scene, each with its output
# pin, that are not yet tried and have a next Vt (vt_step: faster_vt or
# slower_vt). An output port ends a path and has no cell to swap. Up to
# run 126 the cells were looked up by their timer names, which the
# database does not know where a name has brackets, so no flop was tried.
proc swap_candidates {delay scene tried vt_step} {
  set block [ord::get_db_block]
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
      -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || ![llength [get_pins -quiet [get_full_name $pin]]]} {
        continue
      }
      set cells [get_cells -quiet -of_objects $pin]
      if {![llength $cells]} {
        continue
      }
      # The database escapes the brackets of a name (a flop's, as
      # snap_data\[20\]), so a cell is found by its timer object, and
      # keyed by its database name.
      set inst [sta::sta_to_db_inst $cells]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      if {![dict exists $tried $name] && [$vt_step [[$inst getMaster] getName]] ne ""} {
        dict set candidates $name [get_full_name $pin]
      }
    }
  }
  return $candidates
}
# The worst slack into the data inputs of the cell that drives a pin, where
# the cell is a register (its own checks as an endpoint); 1e9 for any other
proc worst_into {pin delay scene} {
  set worst 1e9
  set cell [get_cells -of_objects [get_pins $pin]]
  if {![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
    return $worst
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input lib_pin_name] eq "CLK"} {
      continue
    }
    foreach path [find_timing_paths -to $input -path_delay $delay -scenes $scene \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Each cell on the paths that miss one check (gain: {max ss} for setup,
# {min ff} for hold) takes its next Vt (vt_step), and keeps it where the
# worst slack of that check through the cell's output gains, the worst
# slack of the other check (guard) through it stays at guard_margin or
# better, and neither check into the cell's own inputs, where it is a
# register, falls below both its old value and zero: an RVT flop has
# longer setup and hold times than its LVT twin. The search is repeated,
# since a mended path uncovers the next one into the same endpoint (in run
# 96 launch_ref[23]'s delay cell, behind launch_ref[13]'s). Returns the
# kept swaps, each cell's database name to its new master.
proc try_vt_swaps {gain guard guard_margin vt_step} {
  lassign $gain gain_delay gain_scene
  lassign $guard guard_delay guard_scene
  set block [ord::get_db_block]
  set kept [dict create]
  set tried [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set candidates [swap_candidates $gain_delay $gain_scene $tried $vt_step]
    if {![dict size $candidates]} {
      break
    }
    dict for {name pin} $candidates {
      dict set tried $name 1
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set twin [$vt_step $master]
      set gain_old [worst_through $pin $gain_delay $gain_scene]
      set into_old [list [worst_into $pin $gain_delay $gain_scene] [worst_into $pin $guard_delay $guard_scene]]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      vt_after_swap $inst
      set gain_new [worst_through $pin $gain_delay $gain_scene]
      set guard_new [worst_through $pin $guard_delay $guard_scene]
      set into_new [list [worst_into $pin $gain_delay $gain_scene] [worst_into $pin $guard_delay $guard_scene]]
      set into_worse 0
      foreach old $into_old new $into_new {
        if {$new < 0 && $new < $old} {
          set into_worse 1
        }
      }
      if {$gain_new <= $gain_old || $guard_new < $guard_margin || $into_worse} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        vt_after_swap $inst
      } else {
        dict set kept $name $twin
        puts [format "vt: %s %s to %s: %s slack %.1f to %.1f ps, %s slack %.1f ps" $name $master $twin \
          $gain_delay $gain_old $gain_new $guard_delay $guard_new]
      }
    }
  }
  puts "vt: [dict size $kept] of [dict size $tried] cells on paths that miss $gain_delay at $gain_scene moved by $vt_step"
  return $kept
}

# Setup given back after a stage's hold repair
# Hold repair at the top puts RVT delay cells on paths that also start or
# end setup paths (access_write, on aclk, into the snapshot SRAMs' address
# and the snap_read_data registers): the tree stage ended at -161.5 ps and
# the global route at -113.0 ps (runs 131 and 132), where the ECO's Vt swaps
# on the routed top reached +5.3 ps (run 134). In a scratch session on run
# 159's tree, the same swaps took the tree stage from -161.5 to +0.2 ps
# (run 156), and in the flow the global route then read +7.0 ps (run
# 167). Here each delay cell on a path that misses setup goes to LVT, then
# each cell on a path that still misses it tries its next faster Vt, each
# kept where hold at FF through it stays at hold_margin or better, on the
# mode as sign-off reads it, as the ECO's refine session does.
proc recover_setup_by_vt {hold_margin estimate label} {
  global kit barred freed_vt vt_after_swap_command
  set vt_after_swap_command [list estimate_parasitics $estimate]
  set barred [read_list $kit/dont_use.txt]
  set freed_vt {}
  restore_mode
  set delay_cells [delay_cells_to_lvt $hold_margin 0 $label]
  set kept [try_vt_swaps {max ss} {min ff} $hold_margin faster_vt]
  set vt_after_swap_command {}
  puts "$label: setup given back by $delay_cells delay cells to LVT and [dict size $kept] faster cells: [placement_metrics ss ff]"
}

# The worst slew at a net's loads
proc worst_load_slew {sta_net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Drivers of nets whose loads read a slew over a limit (ps) take their next
# faster Vt, which drives harder in the same outline, where the worst hold
# through the driver at FF stays at hold_margin or better and the slew
# falls. Only nets of at least min_loads loads are looked at. Returns the
# kept swaps, each cell's database name to its new master, and prints each
# net that stays over the limit.
proc swap_slow_drivers {limit hold_margin min_loads} {
  set block [ord::get_db_block]
  set kept [dict create]
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $min_loads + 1} {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net]} {
      continue
    }
    set slew [worst_load_slew $sta_net]
    if {$slew <= $limit} {
      continue
    }
    incr over
    set twin {}
    set pin [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
    if {[llength $pin]} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      set twin [faster_vt $master]
      set pin [get_full_name $pin]
    }
    if {$twin eq ""} {
      puts [format "vt: %s reads %.1f ps at a load, and its driver has no faster Vt" [$net getName] $slew]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    vt_after_swap $inst
    set slew_new [worst_load_slew $sta_net]
    set hold_new [worst_through $pin min ff]
    if {$slew_new >= $slew || $hold_new < $hold_margin} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      vt_after_swap $inst
      puts [format "vt: %s reads %.1f ps at a load; %s to %s read %.1f ps and hold %.1f ps, not kept" \
        [$net getName] $slew [$inst getName] $twin $slew_new $hold_new]
    } else {
      dict set kept [$inst getName] $twin
      puts [format "vt: %s %s to %s: slew %.1f to %.1f ps at a load, hold %.1f ps" \
        [$inst getName] $master $twin $slew $slew_new $hold_new]
    }
  }
  puts "vt: $over nets over $limit ps at a load, [dict size $kept] drivers moved to a faster Vt"
  return $kept
}
