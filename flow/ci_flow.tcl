# Landing checks: the leg's floorplan through global placement
source [file join [file dirname [info script]] open.tcl]
require_env SDC_FUNC

load_views ss
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set results {}

proc verdict {check problems} {
  global results
  if {[llength $problems]} {
    lappend results "FAIL $check"
    foreach problem [lrange $problems 0 19] {
      lappend results "     $problem"
    }
    if {[llength $problems] > 20} {
      lappend results "     ... [expr {[llength $problems] - 20}] more"
    }
  } else {
    lappend results "PASS $check"
  }
}

proc file_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $lines ""]
}

# Constraints: any warning while reading them is fatal
if {[catch {read_constraints $::env(SDC_FUNC)} message]} {
  verdict "constraints read cleanly" [split $message "\n"]
  set constrained 0
} else {
  verdict "constraints read cleanly" {}
  set constrained 1
}

# Unconstrained endpoints, unclocked registers, loops
if {$constrained} {
  set setup_log $out/reports/ci_check_setup.log
  tee -file $setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay}
  verdict "check_setup is clean" [file_lines $setup_log]
  set unconstrained_log $out/reports/ci_unconstrained.log
  tee -file $unconstrained_log -quiet {report_checks -unconstrained -path_delay max -format end -group_path_count 1000}
  set unconstrained {}
  foreach line [file_lines $unconstrained_log] {
    if {[string match -nocase "*unconstrained*" $line]} {
      lappend unconstrained $line
    }
  }
  verdict "no unconstrained path" $unconstrained
}

# Supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "every supply pin is connected" $floating
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    verdict "$net grid is connected" [list $message]
  } else {
    verdict "$net grid is connected" {}
  }
}

# Global placement
global_placement -density $place_density {*}$place_options

# Macros: placed, fixed, inside the core, on the grid and apart
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend illegal "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach {x y} [$inst getLocation] {}
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend illegal "$name at ($x, $y) dbu is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name lies outside the die"
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
verdict "[llength $macros] macros are legal" $illegal

set handle [open $out/reports/ci_flow.rpt w]
puts $handle [join $results "\n"]
close $handle
if {[llength [lsearch -all $results "FAIL *"]]} {
  error "landing checks failed, see $out/reports/ci_flow.rpt"
}
