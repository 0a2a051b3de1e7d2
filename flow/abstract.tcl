# Abstract of a level for the top: LEF, and Liberty for one corner
source [file join [file dirname [info script]] open.tcl]
require_env SDC_FUNC CORNER ABSTRACT_STAGE

set corner $::env(CORNER)
set role [dict get {ss slow tt typical ff fast} $corner]

load_views $corner
set stage $::env(ABSTRACT_STAGE)
read_db $out/$stage.odb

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

# Parasitics
# The final database brings its built tree and its extracted SPEF. The tree
# stage's is timed on estimated wires, so that the top can build its own tree
# before the leg is routed. A placed one has ideal clocks.
switch $stage {
  6_final {
    set ::clock_tree_built 1
    read_constraints $out/abstract.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/6_final.spef
  }
  5_cts {
    source $flow_dir/$level/route_setup.tcl
    set ::clock_tree_built 1
    read_constraints $out/abstract.sdc
    set_propagated_clock [all_clocks]
    set_layer_parasitics
    set_wire_rc -clock -layer $clock_rc_layer
    estimate_parasitics -placement
  }
  3_place {
    read_constraints $out/abstract.sdc
    set_layer_parasitics
    estimate_parasitics -placement
  }
  default {
    error "no abstract from the stage $stage"
  }
}
write_timing_model -library_name ${design}_$role -cell_name $design $out/${design}_$role.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
