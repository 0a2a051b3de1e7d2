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
