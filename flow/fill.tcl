# Fill, supply connections and the router's violations
source [file join [file dirname [info script]] open.tcl]

load_views ss
read_db $out/7_route_detailed.odb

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

# Router violations
set drc_report $out/reports/route_drc.rpt
if {![file exists $drc_report]} {
  error "the router wrote no violation report"
}
set handle [open $drc_report]
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
close $handle
write_metrics $out/reports/route_metrics.txt [dict create drc $violations]
puts [exec cat $out/reports/route_metrics.txt]
