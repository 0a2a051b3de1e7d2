# Flow estimate against sign-off extraction of a routed level (steps extraction, then estimate)
set ::rc_procs_only 1
source [file join [file dirname [file normalize [info script]]] fit_layer_rc.tcl]
unset ::rc_procs_only

require_env CORR_STEP CORR_OUT
set step $::env(CORR_STEP)
set out $::env(CORR_OUT)
set kit [env_or KIT_DIR build/kit]
set sdc [env_or CORR_SDC constraints/pec_leg_func.sdc]
set extraction_file $out/extraction.txt
set metal_layers {M1 M2 M3 M4 M5 M6 M7}
set judged_layers {M2 M3 M4 M5 M6 M7}
set cap_limit 0.10
set delay_limit 0.05
set_thread_count [env_or THREADS 4]
require_file $sdc
file mkdir $out

# Constraints as sign-off reads them, stopping on any warning they raise
proc read_signoff_constraints {sdc log} {
  set ::clock_tree_built 1
  tee -file $log [list read_sdc $sdc]
  set handle [open $log]
  set text [read $handle]
  close $handle
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|not found).*$} $text]
  if {[llength $problems]} {
    error "reading $sdc raised:\n[join $problems \n]"
  }
  set_propagated_clock [all_clocks]
}

# Launch time of a path: the clock's arrival at the launching register, or
# the arrival at the port (first_arrival) for a path from an input
proc launch_arrival {first_pin first_arrival} {
  set pin [get_pins -quiet $first_pin]
  if {![llength $pin]} {
    return $first_arrival
  }
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate is_register_clock]} {
      return [get_property $candidate arrival_max_rise]
    }
  }
  error "no register clock pin beside $first_pin"
}

# The kit's views at SS, and a level's hardened blocks' views (CORR_LIBS, the
# top's copies of the leg)
proc read_level_timing_views {kit} {
  read_timing_views $kit ss
  foreach lib [env_or CORR_LIBS {}] {
    require_file $lib
    read_liberty -corner ss $lib
  }
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

proc emit {handle text} {
  puts $text
  puts $handle $text
}

# Total wire capacitance (fF) of an estimate's SPEF
proc spef_total_capacitance {spef} {
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit]} {
    error "$spef has no *C_UNIT"
  }
  set factor [spef_unit $scale $unit {FF 1.0 PF 1000.0}]
  set totals [regexp -all -inline -line {^\*D_NET\s+\S+\s+(\S+)} $text]
  if {![llength $totals]} {
    error "$spef holds no nets"
  }
  set sum 0.0
  foreach {line value} $totals {
    if {![string is double -strict $value]} {
      error "$spef: cannot read \"$line\""
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum * $factor}]
}

if {$step eq "extraction"} {
  set database [env_or CORR_FINAL_DB build/pec_leg/6_final.odb]
  set spef [env_or CORR_SPEF [file rootname $database].spef]
  set path_count [env_or CORR_PATHS 500]
  foreach file [list $database $spef] {
    require_file $file
  }
  file delete $extraction_file

  read_physical_views $kit
  read_level_timing_views $kit
  read_db $database
  read_signoff_constraints $sdc $out/extraction_sdc.log
  read_spef $spef

  # Worst setup paths, one per endpoint
  set ends [find_timing_paths -path_delay max -scenes ss -sort_by_slack \
    -group_path_count $path_count -endpoint_path_count 1]
  if {[llength $ends] < $path_count} {
    error "only [llength $ends] setup paths, $path_count wanted"
  }
  set paths {}
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set points [get_property $end points]
    lappend paths [list [get_property $end slack] [get_property [lindex $points 0] arrival] \
      [get_property [lindex $points end] arrival] [lmap point $points {get_full_name [get_property $point pin]}]]
  }
  # Arrivals at pins free the path objects, so the launch times come last
  set records {}
  set index 0
  foreach path $paths {
    lassign $path slack first_arrival arrival pins
    lappend records [list path $index $slack [launch_arrival [lindex $pins 0] $first_arrival] $arrival $pins]
    incr index
  }
  puts "extraction: $path_count paths"

  # Extracted capacitance per layer
  # The SPEF has no layers, so each net's extracted capacitance is split over
  # its routed layers in proportion to length times a capacitance per micron
  # fitted here on the routed lengths of all nets.
  set block [ord::get_db_block]
  routed_wires $block
  read_spef_totals $spef spef_cap spef_res
  set rows {}
  set targets {}
  foreach key [array names wire_kind] {
    set row [dict create]
    foreach metal $metal_layers {
      if {[info exists wire_length($key,$metal)]} {
        dict set row $metal $wire_length($key,$metal)
      }
    }
    if {[dict size $row] && [info exists spef_cap($key)]} {
      lappend rows $row
      lappend targets $spef_cap($key)
    }
  }
  set present {}
  foreach metal $metal_layers {
    set layer_cap($metal) 0.0
    set layer_length($metal) 0.0
    set nets 0
    foreach row $rows {
      if {[dict exists $row $metal]} {
        incr nets
      }
    }
    if {$nets >= 20} {
      lappend present $metal
    }
  }
  set per_um [fit_nonnegative $rows $targets $present]
  foreach metal $metal_layers {
    if {![dict exists $per_um $metal] || [dict get $per_um $metal] <= 0} {
      dict set per_um $metal 1e-6
    }
  }
  set unattributed 0.0
  set total 0.0
  foreach key [array names spef_cap] {
    set total [expr {$total + $spef_cap($key)}]
    set weights {}
    set weight_sum 0.0
    foreach metal $metal_layers {
      if {[info exists wire_length($key,$metal)]} {
        set weight [expr {$wire_length($key,$metal) * [dict get $per_um $metal]}]
        lappend weights $metal $weight
        set weight_sum [expr {$weight_sum + $weight}]
        set layer_length($metal) [expr {$layer_length($metal) + $wire_length($key,$metal)}]
      }
    }
    if {$weight_sum <= 0} {
      set unattributed [expr {$unattributed + $spef_cap($key)}]
      continue
    }
    foreach {metal weight} $weights {
      set layer_cap($metal) [expr {$layer_cap($metal) + $spef_cap($key) * $weight / $weight_sum}]
    }
  }

  set handle [open $extraction_file.tmp w]
  puts $handle [list inputs $database $spef]
  foreach metal $metal_layers {
    puts $handle [list layer $metal $layer_cap($metal) $layer_length($metal) [dict get $per_um $metal]]
  }
  puts $handle [list unattributed $unattributed $total]
  foreach record $records {
    puts $handle $record
  }
  puts $handle [list end complete]
  close $handle
  file rename -force $extraction_file.tmp $extraction_file
  puts "extraction: wrote $extraction_file"
  exit 0
}

if {$step ne "estimate"} {
  error "CORR_STEP must be extraction or estimate, not $step"
}

# Estimate
set database [env_or CORR_ESTIMATE_DB build/pec_leg/6_groute.odb]
set table_file $::env(CORR_TABLE)
require_file $database
require_file $extraction_file
set table [read_rc_table $table_file]
foreach metal $metal_layers {
  if {![dict exists $table layer $metal]} {
    error "$table_file sets no RC for $metal"
  }
}

# Extraction's figures
set handle [open $extraction_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {[lindex $lines end] ne "end complete"} {
  error "$extraction_file is incomplete"
}
set extraction_paths {}
foreach line $lines {
  switch -- [lindex $line 0] {
    inputs { lassign $line -> final_db spef }
    layer { lassign $line -> metal extracted_cap($metal) routed_length($metal) split_per_um($metal) }
    unattributed { lassign $line -> unattributed extracted_total }
    path { lappend extraction_paths [lrange $line 1 end] }
    end {}
    default { error "$extraction_file: cannot parse \"$line\"" }
  }
}
foreach metal $metal_layers {
  if {![info exists extracted_cap($metal)]} {
    error "$extraction_file has no line for $metal"
  }
}
if {![llength $extraction_paths]} {
  error "$extraction_file holds no paths"
}

read_physical_views $kit
read_level_timing_views $kit
read_db $database
read_signoff_constraints $sdc $out/estimate_sdc.log

# Estimated capacitance per layer
# The estimate is linear in each layer's capacitance, so it is run once for
# each layer with the others at zero. The layers together must add up to
# the full estimate.
foreach metal $metal_layers {
  foreach other $metal_layers {
    lassign [dict get $table layer $other] r c
    if {$other ne $metal} {
      set c 0.0
    }
    set_layer_rc -layer $other -resistance $r -capacitance $c
  }
  estimate_parasitics -global_routing -spef_file $out/estimate_$metal.spef
  set estimated_cap($metal) [spef_total_capacitance $out/estimate_$metal.spef]
  file delete $out/estimate_$metal.spef
}
source $table_file
estimate_parasitics -global_routing -spef_file $out/estimate.spef
set estimated_total [spef_total_capacitance $out/estimate.spef]
file delete $out/estimate.spef
set layer_sum [tcl::mathop::+ {*}[lmap metal $metal_layers {set estimated_cap($metal)}]]
if {abs($layer_sum - $estimated_total) > 0.005 * $estimated_total} {
  error [format "the layers' estimates add up to %.1f fF, the full estimate is %.1f fF" $layer_sum $estimated_total]
}

# The same paths on the estimate
# Launch times are read first, as a precaution, so that no search with
# -through has run before them.
find_timing_paths -path_delay max -scenes ss
foreach record $extraction_paths {
  lassign $record index slack launch arrival pins
  set estimate_launch($index) [launch_arrival [lindex $pins 0] port]
}
set delay_rows {}
foreach record $extraction_paths {
  lassign $record index slack launch arrival pins
  set options [list -from [pin_or_port [lindex $pins 0]]]
  foreach pin [lrange $pins 1 end-1] {
    lappend options -through [pin_or_port $pin]
  }
  lappend options -to [pin_or_port [lindex $pins end]]
  set found [find_timing_paths -path_delay max -scenes ss {*}$options]
  if {[llength $found] != 1} {
    error "path $index ([lindex $pins 0] to [lindex $pins end]) is not found on the estimate"
  }
  set points [get_property [lindex $found 0] points]
  if {[llength $points] != [llength $pins]} {
    error "path $index has [llength $points] points on the estimate and [llength $pins] on the extraction"
  }
  set estimate_arrival [get_property [lindex $points end] arrival]
  if {$estimate_launch($index) eq "port"} {
    set estimate_launch($index) [get_property [lindex $points 0] arrival]
  }
  lappend delay_rows [list $index $slack [expr {$arrival - $launch}] $arrival $estimate_arrival \
    [lindex $pins 0] [lindex $pins end] [expr {$estimate_arrival - $estimate_launch($index)}]]
}

# Results
set problems {}
set handle [open $out/correlation.txt w]
emit $handle "Correlation of the estimate with sign-off extraction"
emit $handle "  table:       $table_file"
emit $handle "  estimate:    $database, global route"
emit $handle "  extraction:  $final_db, $spef"
emit $handle ""
emit $handle "Wire capacitance per layer (fF, limit 10%). Each net's extraction is split by its routed"
emit $handle "length on a layer times the layer's capacitance fitted on the routed lengths (split_fF/um)."
emit $handle [format "%-5s %12s %12s %12s %11s %8s  %s" layer routed_um split_fF/um estimate extraction error verdict]
foreach metal $metal_layers {
  set estimate $estimated_cap($metal)
  set extracted $extracted_cap($metal)
  if {$extracted <= 0} {
    set error_text n/a
    set verdict "no wire"
    if {$metal in $judged_layers && $estimate > 0.005 * $estimated_total} {
      set verdict FAIL
      lappend problems "$metal has estimated capacitance but no extracted wire"
    }
  } else {
    set error [expr {$estimate / $extracted - 1.0}]
    set error_text [format %+.1f%% [expr {100 * $error}]]
    if {$metal ni $judged_layers} {
      set verdict "not judged"
    } elseif {abs($error) > $cap_limit} {
      set verdict FAIL
      lappend problems [format "%s capacitance off by %+.1f%%" $metal [expr {100 * $error}]]
    } else {
      set verdict pass
    }
  }
  set split_text n/a
  if {$routed_length($metal) > 0} {
    set split_text [format %.4f $split_per_um($metal)]
  }
  emit $handle [format "%-5s %12.1f %12s %12.1f %11.1f %8s  %s" $metal $routed_length($metal) $split_text \
    $estimate $extracted $error_text $verdict]
}
emit $handle [format "%-5s %12s %12s %12.1f %11.1f %8s" all "" "" $estimated_total $extracted_total \
  [format %+.1f%% [expr {100 * ($estimated_total / $extracted_total - 1.0)}]]]
if {$unattributed > 0} {
  emit $handle [format "Nets without routed wire carry %.1f fF of the extraction, left out of the layers" $unattributed]
}

# Path delays
set over 0
set worst_error 0.0
set worst_row {}
set sum_abs 0.0
set arrival_worst 0.0
set arrival_sum 0.0
foreach row $delay_rows {
  lassign $row index slack extracted_delay extracted_arrival estimate_arrival first last estimate_delay
  if {$extracted_delay <= 0} {
    error "path $index has a data path delay of $extracted_delay ps on the extraction"
  }
  set error [expr {$estimate_delay / $extracted_delay - 1.0}]
  set sum_abs [expr {$sum_abs + abs($error)}]
  if {abs($error) > abs($worst_error) || ![llength $worst_row]} {
    set worst_error $error
    set worst_row $row
  }
  if {abs($error) > $delay_limit} {
    incr over
  }
  set arrival_error [expr {$estimate_arrival / $extracted_arrival - 1.0}]
  set arrival_sum [expr {$arrival_sum + abs($arrival_error)}]
  if {abs($arrival_error) > abs($arrival_worst)} {
    set arrival_worst $arrival_error
  }
}
set count [llength $delay_rows]
emit $handle ""
emit $handle "Setup paths at SS, data path delay from the launching clock pin (limit 5% on every path)"
emit $handle [format "  paths %d, worst slack %.1f ps to %.1f ps" $count [lindex $delay_rows 0 1] [lindex $delay_rows end 1]]
emit $handle [format "  mean absolute error %.2f%%, worst %+.2f%%, over 5%%: %d" \
  [expr {100 * $sum_abs / $count}] [expr {100 * $worst_error}] $over]
lassign $worst_row index slack extracted_delay extracted_arrival estimate_arrival first last estimate_delay
emit $handle [format "  worst path %d: %.1f ps on the extraction, %.1f ps on the estimate, %s to %s" \
  $index $extracted_delay $estimate_delay $first $last]
emit $handle [format "  arrival at the endpoint, clock included: mean absolute error %.2f%%, worst %+.2f%%" \
  [expr {100 * $arrival_sum / $count}] [expr {100 * $arrival_worst}]]
if {$over} {
  lappend problems "$over of $count paths differ by more than 5%"
}

set path_file $out/paths.txt
set paths_handle [open $path_file w]
puts $paths_handle [format "%5s %9s %11s %11s %8s  %s" path slack_ps extraction_ps estimate_ps error endpoint]
foreach row $delay_rows {
  lassign $row index slack extracted_delay extracted_arrival estimate_arrival first last estimate_delay
  puts $paths_handle [format "%5d %9.1f %11.1f %11.1f %+7.2f%%  %s" $index $slack $extracted_delay $estimate_delay \
    [expr {100 * ($estimate_delay / $extracted_delay - 1.0)}] $last]
}
close $paths_handle

emit $handle ""
foreach problem $problems {
  emit $handle "correlate: FAIL: $problem"
}
if {[llength $problems]} {
  emit $handle "CORRELATION FAIL"
  close $handle
  exit 1
}
emit $handle "CORRELATION PASS"
close $handle
exit 0
