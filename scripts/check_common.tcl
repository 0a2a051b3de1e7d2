# Shared by the project's own layout checks: verdict lines, and the level's
# database from LEVEL and DATABASE

set failures 0

proc report {status item text} {
  puts [format "%-4s %-18s %s" $status $item $text]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc judge {passed item text} {
  report [expr {$passed ? "PASS" : "FAIL"}] $item $text
}

proc finish {} {
  puts "$::failures failed"
  exit [expr {$::failures > 0}]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Level and database
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {$level ni {pec_leg pec_top}} {
  report FAIL setup "LEVEL must be pec_leg or pec_top, not '$level'"
  finish
}
if {![file readable $database]} {
  report FAIL setup "cannot read the database '$database'"
  finish
}
set root [file dirname [file dirname [file normalize [info script]]]]

# A DEF is read over the platform's LEFs and the macros the flow uses.
if {[catch {
  if {[file extension $database] eq ".def"} {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram7_128x64 fakeram_256x64 fakeram7_256x256 fakeram7_256x32} {
      read_lef $platform/$macro.lef
    }
    if {$level eq "pec_top"} {
      read_lef $root/build/pec_leg/pec_leg.lef
    }
    read_def $database
  } else {
    read_db $database
  }
} message]} {
  report FAIL setup "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report FAIL setup "$database holds no design"
  finish
}
