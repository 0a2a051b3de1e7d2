# Timing of pec_top in one mode and corner, flat or on the leg's Liberty (sta -no_splash -exit)

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {file what} {
  if {$file eq "" || ![file isfile $file]} {
    error "$what is missing: '$file'"
  }
}

proc read_list {file} {
  need_file $file "Liberty list"
  set handle [open $file]
  set items {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend items $line
    }
  }
  close $handle
  return $items
}

# Results go out one line at a time, so a session that dies leaves no
# status line and is never read as complete.
proc record {args} {
  puts $::result_file [join $args " "]
  flush $::result_file
  puts "flat_timing: [join $args " "]"
}

# Run a command and return what it printed. Warnings from the reader
# and linker come out in the same text.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  return $text
}

proc elapsed {step} {
  puts "flat_timing: $step done at [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]] s"
}

proc warnings_in {text} {
  return [regexp -all -inline -line {^.*(?:Warning|Error|not found).*$} $text]
}

set started [clock milliseconds]
set view [setting FLAT_VIEW flat]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set development [setting FLAT_DEVELOPMENT 0]
set ideal_clocks [setting FLAT_IDEAL_CLOCKS 0]

set result_path [setting FLAT_RESULT]
if {$result_path eq ""} {
  error "FLAT_RESULT is not set"
}
set result_file [open $result_path w]

if {$view ni {flat hier}} {
  error "FLAT_VIEW must be flat or hier, not '$view'"
}
if {$corner ni {ss tt ff}} {
  error "FLAT_CORNER must be ss, tt or ff, not '$corner'"
}
if {$mode eq ""} {
  error "FLAT_MODE is not set"
}
if {$ideal_clocks && !$development} {
  error "ideal clocks are allowed only in a development run (FLAT_DEVELOPMENT=1)"
}
sta::set_thread_count [setting FLAT_THREADS 1]

record view $view
record mode $mode
record corner $corner
record development $development

# Inputs
set kit [setting KIT_DIR build/kit]
set top_netlist [setting TOP_NETLIST build/pec_top/6_final.v]
set leg_netlist [setting LEG_NETLIST build/pec_leg/6_final.v]
set top_spef [setting TOP_SPEF]
set leg_spef [setting LEG_SPEF]
set sdc [setting FLAT_SDC constraints/pec_top_$mode.sdc]
set overlay [setting FLAT_OVERLAY]
set corner_name [dict get {ss slow tt typical ff fast} $corner]
set leg_lib [setting LEG_LIB build/pec_leg/pec_leg_$corner_name.lib]
set legs {u_leg0 u_leg1 u_leg2 u_leg3}

need_file $top_netlist "top netlist"
need_file $sdc "SDC of mode $mode"
if {$overlay ne ""} {
  need_file $overlay "SDC overlay"
}
if {$view eq "flat"} {
  need_file $leg_netlist "leg netlist"
} else {
  need_file $leg_lib "leg Liberty"
}

# A run without extraction times ideal wires, which no sign-off may rest on
set spef_inputs [list top $top_spef]
if {$view eq "flat"} {
  lappend spef_inputs leg $leg_spef
}
foreach {level file} $spef_inputs {
  if {$file eq ""} {
    if {!$development} {
      error "no $level SPEF given: a run without parasitics needs FLAT_DEVELOPMENT=1 and is no sign-off result"
    }
  } else {
    need_file $file "$level SPEF"
  }
}

# Each input is listed with its time stamp, because the views are
# rewritten while other runs go on.
foreach {role file} [list top_netlist $top_netlist sdc $sdc overlay $overlay \
    leg_netlist [expr {$view eq "flat" ? $leg_netlist : ""}] \
    leg_lib [expr {$view eq "hier" ? $leg_lib : ""}] top_spef $top_spef \
    leg_spef [expr {$view eq "flat" ? $leg_spef : ""}]] {
  if {$file ne ""} {
    record input $role [file normalize $file] \
      [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S -gmt 1]
  }
}

# Liberty
set_cmd_units -time ps -capacitance fF
# The kit's views raise these by the thousand: arcs from output pins
# (STA-1212) and FF arcs that the SS views split by unateness (STA-1111).
suppress_msg 1212 1111
set libraries [concat [read_list $kit/libs_$corner.txt] [read_list $kit/macro_libs_$corner.txt]]
if {$view eq "hier"} {
  lappend libraries $leg_lib
}
foreach library $libraries {
  need_file $library "Liberty view"
  read_liberty $library
}
record libraries [llength $libraries]
elapsed "Liberty"

# Netlists
read_verilog $top_netlist
if {$view eq "flat"} {
  read_verilog $leg_netlist
}
set link_text [captured {link_design pec_top}]

# Port lists
# An older leg netlist can differ from the leg that the top was built
# around. Each differing port is listed, and it fails a sign-off run.
set mismatches 0
foreach line [warnings_in $link_text] {
  if {[regexp {instance (\S+) port (.*)$} $line -> instance detail]} {
    record port_mismatch $instance $detail
    incr mismatches
  } else {
    error "link_design: $line"
  }
}
record port_mismatches $mismatches
if {$mismatches && !$development} {
  error "$mismatches leg ports differ between the netlists"
}

# Leg copies
foreach leg $legs {
  set instance [get_cells -quiet $leg]
  if {![llength $instance]} {
    error "no instance $leg in pec_top"
  }
  if {$view eq "flat"} {
    if {![get_property $instance is_hierarchical]} {
      error "$leg is a leaf ([get_property $instance ref_name]), not the leg's netlist"
    }
    record cells $leg [llength [get_cells $leg/*]]
  } else {
    if {[get_property $instance ref_name] ne "pec_leg"} {
      error "$leg is [get_property $instance ref_name], not pec_leg"
    }
  }
}
set top_cells {}
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $legs} {
    lappend top_cells $cell
  }
}
record cells top [llength $top_cells]
record cells total [llength [get_cells -hierarchical *]]
elapsed "link"

# Parasitics
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$view eq "flat" && $leg_spef ne ""} {
  foreach leg $legs {
    read_spef -path $leg $leg_spef
  }
}
foreach {level file} $spef_inputs {
  record parasitics $level [expr {$file eq "" ? "none" : [file normalize $file]}]
}
# Unused SRAM bits and ports have no wires and so no SPEF net. Only an
# unannotated driver with a load leaves a gap in the timing.
if {$top_spef ne "" || ($view eq "flat" && $leg_spef ne "")} {
  set annotation [captured {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set listed 0
  set loaded 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr listed
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name is not in the netlist"
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
      set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach other [get_pins -quiet -of_objects $net] {
      if {[$other is_load]} {
        incr loads
      }
    }
    if {$loads} {
      incr loaded
      record unannotated $name
    }
  }
  if {$listed != $unannotated + $partial} {
    error "the annotation report lists $listed drivers for $unannotated + $partial"
  }
  record annotation unannotated $unannotated partial $partial loaded $loaded
  if {($loaded || $partial) && !$development} {
    error "$loaded loaded drivers have no parasitics and $partial have only part"
  }
} else {
  record annotation none
}
elapsed "parasitics"

# Constraints as sign-off applies them
# The trees are built, so at_mean_arrival in the SDC measures the
# registers' mean arrival with propagated clocks. Ideal clocks are for
# development on placed netlists, which have no tree.
set ::clock_tree_built [expr {!$ideal_clocks}]
foreach file [concat [list $sdc] [expr {$overlay eq "" ? {} : [list $overlay]}]] {
  set problems [warnings_in [captured [list read_sdc $file]]]
  if {[llength $problems]} {
    error "reading $file raised:\n[join $problems \n]"
  }
  record sdc [file normalize $file]
}
if {$ideal_clocks} {
  record clocks ideal
} else {
  set_propagated_clock [all_clocks]
  record clocks propagated
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    record reference $clock $pin
  }
}

elapsed "constraints"

# Whole design
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  if {abs($worst) > 1e-6} {
    error "no constrained $check path"
  }
  record $check \
    [format %.1f [expr {$worst * 1e12}]] \
    [format %.1f [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]] \
    [sta::endpoint_violation_count $delay]
}

elapsed "timing"

# Path classes
# into and out cross a leg's edge, inside starts and ends in one leg, and
# top touches no leg. On the Liberty view a path into a leg ends at its pin.
set leg_inputs {}
set leg_outputs {}
foreach leg $legs {
  foreach pin [get_pins $leg/*] {
    if {[get_full_name $pin] eq "$leg/clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend leg_inputs $pin
    } else {
      lappend leg_outputs $pin
    }
  }
}
if {$view eq "flat"} {
  set classes [list into [list -through $leg_inputs] out [list -through $leg_outputs]]
  foreach leg $legs {
    set cells [get_cells $leg/*]
    lappend classes $leg [list -from $cells -to $cells]
  }
} else {
  set classes [list into [list -to $leg_inputs] out [list -through $leg_outputs]]
}
lappend classes top [list -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]

set report [setting FLAT_REPORT]
if {$report ne ""} {
  close [open $report w]
}
foreach {check delay} {setup max hold min} {
  foreach {class filter} $classes {
    set ends [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      record path $check $class none
      continue
    }
    set worst [lindex $ends 0]
    record path $check $class [format %.1f [get_property $worst slack]] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
    if {$report ne ""} {
      sta::redirect_file_append_begin $report
      puts "$check, $class"
      sta::report_path_ends [list $worst]
      sta::redirect_file_end
    }
  }
  elapsed "$check paths"
}

record seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
record memory_mb [format %.0f [expr {[sta::memory_usage] / 1e6}]]
record status complete
close $result_file
