# The top's own step in the clock tree stage, sourced by flow/cts.tcl, which
# runs level_tree_repair after its slew repair

# Long single-load nets inside the tree
# On the top of 912452d the net clknet_3_6_0_clk_regs ran 162 um from one
# BUFx24 of clk's register tree to one leaf BUFx24, with no repeater. The
# placement estimate passed it; the route stage's extraction read 356.6 ps
# of slew at the leaf's input at SS, and sign-off 0.3541 ns against its
# 0.32 ns (runs 254 and 257). The slew repair (repair_clock_slew) splits a
# driver's loads, which a single load cannot be, and the ECO's slew swaps
# look at data nets only. A scratch BUFx12 at the net's middle took that
# input to 86.3 ps (run 260). Each net of the tree above the registers' own nets
# whose one load stands farther than clock_single_load_reach (um) from its
# driver gets a repeater for each such reach of its length, evenly spaced
# on the line from the driver to the load, and moved off the legs and SRAMs
# towards the load.
proc level_tree_repair {} {
  if {![info exists ::clock_single_load_reach] || ![info exists ::clock_single_load_repeater]} {
    error "level_tree_repair: clock_single_load_reach and clock_single_load_repeater are not set"
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {$::clock_single_load_reach * $dbu}]
  set nets [dict create]
  foreach pin [clock_network_inner_pins] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set added 0
  set long 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      continue
    }
    set load [lindex $loads 0]
    lassign [box_centre [[$driver getInst] getBBox]] from_x from_y
    lassign [box_centre [[$load getInst] getBBox]] to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    if {$length <= $reach} {
      continue
    }
    incr long
    set count [expr {int($length / $reach)}]
    set loads [list $load]
    # From the load back to the driver, so that each repeater drives the
    # one after it
    for {set index $count} {$index >= 1} {incr index -1} {
      set share [expr {double($index) / ($count + 1)}]
      set x [expr {$from_x + ($to_x - $from_x) * $share}]
      set y [expr {$from_y + ($to_y - $from_y) * $share}]
      lassign [free_point $x $y $to_x $to_y] x y
      set master [[ord::get_db] findMaster $::clock_single_load_repeater]
      set repeater [clock_buffer $::clock_single_load_repeater ${name}_repeater_$index $net $loads \
        [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
      set loads [list [$repeater findITerm A]]
      incr added
    }
    puts [format "cts: %s runs %.0f um from %s to its one load %s: %d repeaters" $name [expr {$length / $dbu}] \
      [[$driver getInst] getName] [[$load getInst] getName] $count]
  }
  puts "cts: $long single-load tree nets over $::clock_single_load_reach um, $added repeaters added"
  estimate_parasitics -placement
  return $added
}
