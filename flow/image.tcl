# Outline, macros, cells, pins and blockages of a placed or routed level, as
# boxes in um for image.py
source [file join [file dirname [info script]] open.tcl]
require_env BOXES

load_views ss
read_db [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$out/3_place.odb"}]

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
proc box_line {kind box} {
  global dbu
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set lines [list [box_line die [$block getDieArea]] [box_line core [$block getCoreArea]]]
foreach blockage [$block getBlockages] {
  lappend lines [box_line keepout [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
    set kind buffer
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  lappend lines [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend lines [box_line pin $box]
    }
  }
}

set handle [open $::env(BOXES) w]
puts $handle [join $lines "\n"]
close $handle
