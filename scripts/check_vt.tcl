# SLVT share of the standard cells in a pec_leg or pec_top database

source [file join [file dirname [info script]] check_common.tcl]

proc tally {table key size} {
  upvar $table entries
  lassign [expr {[dict exists $entries $key] ? [dict get $entries $key] : {0 0.0}}] number total
  dict set entries $key [list [incr number] [expr {$total + $size}]]
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

set slvt_limit 25.0

set dbu [$block getDbUnitsPerMicron]

# Sort the instances
# Taps, fill, decap, end caps and antenna cells carry no logic and are kept
# apart. Tie cells are logic and count with the rest.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST \
  ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
array set count {L 0 R 0 SL 0}
array set area {L 0.0 R 0.0 SL 0.0}
set macros {}
set physical {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    tally macros $name $size
  } elseif {[$master getType] in $physical_types || [string match DECAP* $name]} {
    if {[string match DECAP* $name]} {
      set kind decap
    } else {
      set kind [string map {CORE_WELLTAP tap CORE_SPACER fill CORE_ANTENNACELL antenna} [$master getType]]
    }
    tally physical $kind $size
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr count($vt)
    set area($vt) [expr {$area($vt) + $size}]
  } else {
    lappend unknown "[$inst getName] ($name)"
  }
}
set cells [expr {$count(L) + $count(R) + $count(SL)}]
set cell_area [expr {$area(L) + $area(R) + $area(SL)}]

# Counts
puts "$level $database"
puts [format "  %-6s %8s %7s %10s %7s" vt cells share "area um2" share]
foreach vt {L R SL} label {LVT RVT SLVT} {
  puts [format "  %-6s %8d %6.1f%% %10.2f %6.1f%%" $label $count($vt) [percent $count($vt) $cells] \
    $area($vt) [percent $area($vt) $cell_area]]
}
puts [format "  %-6s %8d %7s %10.2f" total $cells "" $cell_area]
if {[dict size $macros] == 0} {
  puts "  no macros"
}
dict for {name entry} $macros {
  puts [format "  macro %s: %d, %.2f um2" $name {*}$entry]
}
if {[dict size $physical] == 0} {
  puts "  no physical-only cells"
}
dict for {kind entry} $physical {
  puts [format "  physical-only %s: %d, %.2f um2" $kind {*}$entry]
}

# Judgement
# A cell of any other library (the SRAM Vt, a cell without a Vt suffix) cannot
# be placed in the mix, so it fails rather than being left out.
judge [expr {[llength $unknown] == 0}] vt_known \
  "[llength $unknown] standard cells of no LVT, RVT or SLVT library[expr {[llength $unknown] ? ", [some $unknown]" : ""}]"
if {$cells == 0} {
  report FAIL slvt_share "no standard cells to count"
} else {
  set share [percent $count(SL) $cells]
  judge [expr {$share <= $slvt_limit}] slvt_share \
    [format "%.2f%% (at most %.0f%%), %d SLVT of %d standard cells" $share $slvt_limit $count(SL) $cells]
}

finish
