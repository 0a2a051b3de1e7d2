# Abstract of a placed level for the top: LEF, and Liberty for one corner
source [file join [file dirname [info script]] open.tcl]
require_env SDC_FUNC CORNER

set corner $::env(CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]

load_views $corner
read_db $out/3_place.odb

# Constraints without set_driving_cell
# write_timing_model folds the clock port's driving cell into every arc
# (about 25 ps on ASAP7), so the views are written from a copy without it.
set handle [open $::env(SDC_FUNC)]
set lines [split [read $handle] "\n"]
close $handle
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[lsearch -regexp $kept {set_driving_cell}] >= 0} {
  error "set_driving_cell left in the abstract's constraints"
}
set handle [open $out/abstract.sdc w]
puts $handle [join $kept "\n"]
close $handle
read_constraints $out/abstract.sdc

set_layer_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${design}_$role -cell_name $design $out/${design}_$role.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
