# Final database and extracted timing at one corner (ss writes the database,
# the DEF, the netlist and the SPEF, and ff reads them back)
source [file join [file dirname [info script]] open.tcl]
require_env SDC_FUNC CORNER

set corner $::env(CORNER)
load_views $corner

# Final database
# It is written before extraction, which drops the router's patches.
if {$corner eq "ss"} {
  read_db $out/8_eco.odb
  write_stage 6_final
  write_def $out/6_final.def
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/6_final.v
} else {
  read_db $out/6_final.odb
}

# Parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
if {$corner eq "ss"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/6_final.spef
  log_time "extraction"
}
read_spef $out/6_final.spef

# Constraints, in the mode as sign-off reads it
# They are read after the parasitics, as sign-off reads them: the port
# budgets count from a register that the SDC picks by the clock's arrivals
# when it is read. Read before the SPEF, on arrivals without wires, the top
# of 6f18d58 took another register for sclk at FF and read -52.9 ps of hold
# on its east outputs (scan_out[36]), where sign-off read +11.4 ps at the
# same corner (runs 298 and 299).
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Cells and utilization as sign-off counts them: fill and decap are left
# out, and taps count towards utilization only
proc final_area {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells 0
  set cell_area 0.0
  set occupied 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set occupied [expr {$occupied + $size}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      incr cells
      set cell_area [expr {$cell_area + $size}]
    }
  }
  return [list cells $cells area_um2 [format %.1f $cell_area] \
    utilization_pct [format %.1f [expr {100.0 * $occupied / $core_area}]]]
}

# Reports
set report $out/reports/final_$corner.rpt
if {$corner eq "ss"} {
  lassign [scene_slack ss max] wns tns
  tee -file $report -quiet {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}}
  tee -file $report -append -quiet {report_clock_skew -setup}
  tee -file $report -append -quiet {report_clock_latency}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append -quiet {report_design_area}
  set metrics [dict create wns_ps [format %.1f $wns] tns_ps [format %.1f $tns] {*}[final_area]]
} else {
  lassign [scene_slack ff min] hold
  tee -file $report -quiet {report_checks -path_delay min -group_path_count 5}
  tee -file $report -append -quiet {report_clock_skew -hold}
  tee -file $report -append -quiet {report_clock_latency}
  set metrics [dict create hold_ps [format %.1f $hold]]
}
write_metrics $out/reports/final_${corner}_metrics.txt $metrics
puts [exec cat $out/reports/final_${corner}_metrics.txt]
