# Detailed route, fill and supply connections
source [file join [file dirname [info script]] open.tcl]
source $flow_dir/$level/route_setup.tcl

load_views ss
read_db $out/6_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Detailed route
set drc_report $out/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -output_maze $out/reports/route_maze.log \
  -droute_end_iter $route_end_iteration -verbose 1
log_time "detailed route"

check_antennas -report_file $out/reports/route_antennas.log
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_stage 7_route_detailed

# Fill
# A gap takes fill of its neighbours' Vt, so the kit's fill cells go in with
# all three Vt.
set fillers {}
foreach cell [read_list $kit/fill_cells.txt] {
  foreach vt {L R SL} {
    lappend fillers [regsub {_ASAP7_75t_[A-Z]+$} $cell _ASAP7_75t_$vt]
  }
}
filler_placement [lsort -unique $fillers]
check_placement -verbose

# Supplies of the new cells
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
log_time "fill"

write_stage 7_route

# Router violations and wire length
if {![file exists $drc_report]} {
  error "the router wrote no violation report"
}
set handle [open $drc_report]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
close $handle
set wire 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    set wire [expr {$wire + [[$net getWire] getLength]}]
  }
}
set metrics [dict create drc $violations wire_um [format %.0f [expr {double($wire) / $dbu}]]]
write_metrics $out/reports/route_metrics.txt $metrics
puts [exec cat $out/reports/route_metrics.txt]
