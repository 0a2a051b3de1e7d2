# Layer R and C fitted to the block's own extraction, written as the flow's table
source [file join [file dirname [file normalize [info script]]] .. flow util.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    error "$path is missing"
  }
}

proc read_physical_views {kit} {
  foreach lef [concat [read_list $kit/lefs.txt] [read_list $kit/macro_lefs.txt]] {
    read_lef $lef
  }
}

proc read_timing_views {kit corner} {
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners $corner
  foreach lib [concat [read_list $kit/libs_$corner.txt] [read_list $kit/macro_libs_$corner.txt]] {
    read_liberty -corner $corner $lib
  }
}

# SPEF escapes what Verilog would, so names are compared without backslashes
proc net_key {name} {
  return [string map {\\ {}} $name]
}

# Routed length per metal layer (um) and via count per cut layer of every
# signal and clock net, from the database's wires
proc routed_wires {block} {
  global wire_length wire_vias wire_kind
  array unset wire_length
  array unset wire_vias
  array unset wire_kind
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set decoder [odb::dbWireDecoder]
  set count 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set key [net_key [$net getName]]
    set wire_kind($key) [expr {$type eq "CLOCK" ? "clock" : "signal"}]
    set layer ""
    set level 0
    set started 0
    # Decoder codes 0 to 3 (path, junction, short, virtual wire) start a run
    # of points, 4 and 5 are points, 6 and 7 vias, and 12 ends the wire.
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      switch -- $op {
        0 - 1 - 2 - 3 {
          set layer [[$decoder getLayer] getName]
          set level [[$decoder getLayer] getRoutingLevel]
          set started 0
        }
        4 - 5 {
          lassign [$decoder getPoint] x y
          if {$started} {
            set step [expr {abs($x - $last_x) + abs($y - $last_y)}]
            if {$step} {
              set length [expr {double($step) / $dbu}]
              if {[info exists wire_length($key,$layer)]} {
                set wire_length($key,$layer) [expr {$wire_length($key,$layer) + $length}]
              } else {
                set wire_length($key,$layer) $length
              }
            }
          }
          set last_x $x
          set last_y $y
          set started 1
        }
        6 - 7 {
          set next_layer [$decoder getLayer]
          set next_level [$next_layer getRoutingLevel]
          set cut V[expr {min($level, $next_level)}]
          if {[info exists wire_vias($key,$cut)]} {
            incr wire_vias($key,$cut)
          } else {
            set wire_vias($key,$cut) 1
          }
          set layer [$next_layer getName]
          set level $next_level
        }
        12 {
          break
        }
      }
    }
    incr count
  }
  odb::delete_dbWireDecoder $decoder
  return $count
}

# Total capacitance (fF, ground and coupling as the SPEF gives them, no pin
# capacitance) and the sum of the resistors (kohm) of every net in a SPEF,
# into two global arrays by net
proc read_spef_totals {spef cap_array res_array} {
  upvar #0 $cap_array spef_cap $res_array spef_res
  array unset spef_cap
  array unset spef_res
  set cap_scale ""
  set res_scale ""
  set section header
  set key ""
  set number {^[-+]?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$}
  set handle [open $spef]
  fconfigure $handle -buffersize 1048576
  set line_number 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string match //* [lindex $fields 0]]} {
      continue
    }
    set first [lindex $fields 0]
    switch -- $first {
      *C_UNIT {
        set cap_scale [spef_unit [lindex $fields 1] [lindex $fields 2] {FF 1.0 PF 1000.0}]
        continue
      }
      *R_UNIT {
        set res_scale [spef_unit [lindex $fields 1] [lindex $fields 2] {OHM 0.001 KOHM 1.0}]
        continue
      }
      *NAME_MAP {
        set section map
        continue
      }
      *PORTS - *POWER_NETS - *GROUND_NETS - *DEFINE - *PDEFINE {
        set section skip
        continue
      }
      *D_NET {
        if {$cap_scale eq "" || $res_scale eq ""} {
          error "$spef:$line_number: a net comes before *C_UNIT and *R_UNIT"
        }
        set name [lindex $fields 1]
        if {[info exists map($name)]} {
          set name $map($name)
        }
        set key [net_key $name]
        set total [lindex $fields 2]
        if {![regexp $number $total]} {
          error "$spef:$line_number: cannot read the net's total capacitance"
        }
        set spef_cap($key) [expr {$total * $cap_scale}]
        set spef_res($key) 0.0
        set section net
        continue
      }
      *CONN - *CAP {
        set section net
        continue
      }
      *RES {
        set section res
        continue
      }
      *END {
        set section between
        continue
      }
    }
    switch -- $section {
      map {
        if {[llength $fields] != 2} {
          error "$spef:$line_number: cannot parse the name map line"
        }
        set map([lindex $fields 0]) [lindex $fields 1]
      }
      res {
        set value [lindex $fields 3]
        if {[llength $fields] != 4 || ![regexp $number $value]} {
          error "$spef:$line_number: cannot parse the resistor"
        }
        set spef_res($key) [expr {$spef_res($key) + $value * $res_scale}]
      }
      header - skip - net {
      }
      default {
        if {[string index $first 0] ne "*"} {
          error "$spef:$line_number: line outside any net"
        }
      }
    }
  }
  close $handle
  if {![array size spef_cap]} {
    error "$spef holds no nets"
  }
  return [array size spef_cap]
}

proc spef_unit {scale unit units} {
  set unit [string toupper $unit]
  if {![dict exists $units $unit] || ![string is double -strict $scale]} {
    error "unexpected SPEF unit $scale $unit"
  }
  return [expr {$scale * [dict get $units $unit]}]
}

# An RC table as the flow sources it: set_layer_rc and set_wire_rc lines only
proc read_rc_table {file} {
  require_file $file
  set table [dict create]
  set handle [open $file]
  set line_number 0
  foreach line [split [read $handle] "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    set command [lindex $fields 0]
    if {$command ni {set_layer_rc set_wire_rc}} {
      error "$file:$line_number: cannot parse \"$line\""
    }
    set options [dict create]
    set flags {}
    set rest [lrange $fields 1 end]
    while {[llength $rest]} {
      set option [lindex $rest 0]
      if {$option in {-signal -clock -data}} {
        lappend flags $option
        set rest [lrange $rest 1 end]
        continue
      }
      set value [lindex $rest 1]
      if {[string index $option 0] ne "-" || $value eq ""} {
        error "$file:$line_number: cannot parse \"$line\""
      }
      dict set options $option $value
      set rest [lrange $rest 2 end]
    }
    foreach option {-resistance -capacitance} {
      if {[dict exists $options $option] && ![string is double -strict [dict get $options $option]]} {
        error "$file:$line_number: $option is not a number"
      }
    }
    if {$command eq "set_layer_rc" && [dict exists $options -layer]} {
      if {![dict exists $options -resistance] || ![dict exists $options -capacitance]} {
        error "$file:$line_number: a layer needs both -resistance and -capacitance"
      }
      dict set table layer [dict get $options -layer] \
        [list [dict get $options -resistance] [dict get $options -capacitance]]
    } elseif {$command eq "set_layer_rc" && [dict exists $options -via]} {
      dict set table via [dict get $options -via] [dict get $options -resistance]
    } elseif {$command eq "set_wire_rc" && [dict exists $options -resistance]} {
      foreach flag $flags {
        dict set table wire [string range $flag 1 end] \
          [list [dict get $options -resistance] [dict get $options -capacitance]]
      }
    } else {
      error "$file:$line_number: cannot parse \"$line\""
    }
  }
  close $handle
  if {![dict exists $table layer]} {
    error "$file sets no layer"
  }
  return $table
}

# Least squares with every coefficient kept at zero or above. Each row is a
# dict of feature to value, and a feature driven below zero is fixed at zero
# and the rest fitted again.
proc fit_nonnegative {rows targets features} {
  set free $features
  while {1} {
    set solution [fit_least_squares $rows $targets $free]
    set negative {}
    foreach feature $free value $solution {
      if {$value < 0} {
        lappend negative $feature
      }
    }
    if {![llength $negative]} {
      break
    }
    set free [lsearch -all -inline -not -exact $free [lindex $negative 0]]
    if {![llength $free]} {
      error "no coefficient is left above zero"
    }
  }
  set result [dict create]
  foreach feature $features {
    dict set result $feature 0.0
  }
  foreach feature $free value $solution {
    dict set result $feature $value
  }
  return $result
}

proc fit_least_squares {rows targets features} {
  set size [llength $features]
  set index [dict create]
  set position 0
  foreach feature $features {
    dict set index $feature $position
    incr position
  }

  # Normal equations
  for {set i 0} {$i < $size} {incr i} {
    set b($i) 0.0
    for {set j 0} {$j < $size} {incr j} {
      set a($i,$j) 0.0
    }
  }
  foreach row $rows target $targets {
    set used {}
    dict for {feature value} $row {
      if {[dict exists $index $feature]} {
        lappend used [dict get $index $feature] $value
      }
    }
    foreach {i value_i} $used {
      set b($i) [expr {$b($i) + $value_i * $target}]
      foreach {j value_j} $used {
        set a($i,$j) [expr {$a($i,$j) + $value_i * $value_j}]
      }
    }
  }

  # Gaussian elimination with partial pivoting
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i [expr {$column + 1}]} {$i < $size} {incr i} {
      if {abs($a($i,$column)) > abs($a($pivot,$column))} {
        set pivot $i
      }
    }
    if {abs($a($pivot,$column)) < 1e-12} {
      error "the fit is singular at [lindex $features $column]"
    }
    if {$pivot != $column} {
      for {set j 0} {$j < $size} {incr j} {
        set swap $a($column,$j)
        set a($column,$j) $a($pivot,$j)
        set a($pivot,$j) $swap
      }
      set swap $b($column)
      set b($column) $b($pivot)
      set b($pivot) $swap
    }
    for {set i [expr {$column + 1}]} {$i < $size} {incr i} {
      set factor [expr {$a($i,$column) / $a($column,$column)}]
      for {set j $column} {$j < $size} {incr j} {
        set a($i,$j) [expr {$a($i,$j) - $factor * $a($column,$j)}]
      }
      set b($i) [expr {$b($i) - $factor * $b($column)}]
    }
  }
  for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $b($i)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} {
      set sum [expr {$sum - $a($i,$j) * $x($j)}]
    }
    set x($i) [expr {$sum / $a($i,$i)}]
  }
  set solution {}
  for {set i 0} {$i < $size} {incr i} {
    lappend solution $x($i)
  }
  return $solution
}

proc predict {row coefficients} {
  set sum 0.0
  dict for {feature value} $row {
    if {[dict exists $coefficients $feature]} {
      set sum [expr {$sum + $value * [dict get $coefficients $feature]}]
    }
  }
  return $sum
}

# Share of the variance explained, and the RMS of the relative error per net
proc fit_quality {rows targets coefficients} {
  set count [llength $targets]
  set mean [expr {[tcl::mathop::+ {*}$targets] / double($count)}]
  set residual 0.0
  set spread 0.0
  set relative 0.0
  set predicted_total 0.0
  foreach row $rows target $targets {
    set value [predict $row $coefficients]
    set predicted_total [expr {$predicted_total + $value}]
    set residual [expr {$residual + ($target - $value) ** 2}]
    set spread [expr {$spread + ($target - $mean) ** 2}]
    if {$target > 0} {
      set relative [expr {$relative + (($value - $target) / $target) ** 2}]
    }
  }
  return [list [expr {1.0 - $residual / $spread}] [expr {sqrt($relative / $count)}] \
    [expr {$predicted_total / [tcl::mathop::+ {*}$targets] - 1.0}]]
}

# The procs above are shared with scripts/correlate.tcl
if {[info exists ::rc_procs_only]} {
  return
}

# Inputs
set kit [env_or KIT_DIR build/kit]
set database [env_or FIT_DB build/pec_leg/6_final.odb]
set spef [env_or FIT_SPEF [file rootname $database].spef]
set reference_file [env_or FIT_REFERENCE $kit/set_rc.tcl]
set table_file [env_or FIT_TABLE flow/layer_rc.tcl]
set report_file [env_or FIT_REPORT build/rc/fit.rpt]
set source_label [env_or FIT_SOURCE ""]
set metal_layers {M1 M2 M3 M4 M5 M6 M7}
set cut_layers {V1 V2 V3 V4 V5 V6}
set signal_layers {M2 M3 M4 M5 M6}
set clock_layer M5
foreach file [list $database $spef $reference_file] {
  require_file $file
}
set reference [read_rc_table $reference_file]
set_thread_count [env_or THREADS 4]
file mkdir [file dirname $report_file]

read_physical_views $kit
read_db $database
set block [ord::get_db_block]
set wired [routed_wires $block]
set extracted [read_spef_totals $spef spef_cap spef_res]
puts "fit: $wired routed nets in $database, $extracted nets in $spef"

# One row per net that is both routed and extracted
set rows_c {}
set rows_r {}
set targets_c {}
set targets_r {}
set unmatched 0
foreach metal $metal_layers {
  set layer_total($metal) 0.0
  set layer_nets($metal) 0
  set signal_length($metal) 0.0
}
foreach key [array names wire_kind] {
  if {![info exists spef_cap($key)]} {
    incr unmatched
    continue
  }
  set lengths [dict create]
  foreach metal $metal_layers {
    if {[info exists wire_length($key,$metal)]} {
      dict set lengths $metal $wire_length($key,$metal)
      set layer_total($metal) [expr {$layer_total($metal) + $wire_length($key,$metal)}]
      incr layer_nets($metal)
      if {$wire_kind($key) eq "signal"} {
        set signal_length($metal) [expr {$signal_length($metal) + $wire_length($key,$metal)}]
      }
    }
  }
  if {![dict size $lengths]} {
    continue
  }
  set vias $lengths
  foreach cut $cut_layers {
    if {[info exists wire_vias($key,$cut)]} {
      dict set vias $cut $wire_vias($key,$cut)
    }
  }
  lappend rows_c $lengths
  lappend targets_c $spef_cap($key)
  lappend rows_r $vias
  lappend targets_r $spef_res($key)
}
set net_count [llength $rows_c]
if {$net_count < [env_or FIT_MIN_NETS 1000]} {
  error "only $net_count nets are both routed and extracted"
}
if {$unmatched > 0.01 * $wired} {
  error "$unmatched of $wired routed nets have no SPEF entry"
}

# Layers with too little routed wire keep the reference's values
set all_length [tcl::mathop::+ {*}[lmap metal $metal_layers {set layer_total($metal)}]]
set fitted {}
foreach metal $metal_layers {
  if {$layer_total($metal) >= 0.005 * $all_length && $layer_nets($metal) >= [env_or FIT_MIN_LAYER_NETS 200]} {
    lappend fitted $metal
  }
}
set via_count [dict create]
foreach row $rows_r {
  foreach cut $cut_layers {
    if {[dict exists $row $cut]} {
      dict incr via_count $cut [dict get $row $cut]
    }
  }
}
set fitted_cuts [dict keys $via_count]

# Fits
set capacitance [fit_nonnegative $rows_c $targets_c $fitted]
set resistance [fit_nonnegative $rows_r $targets_r [concat $fitted $fitted_cuts]]
lassign [fit_quality $rows_c $targets_c $capacitance] c_r2 c_rms c_bias
lassign [fit_quality $rows_r $targets_r $resistance] r_r2 r_rms r_bias

# Via resistance counts only when it carries a visible part of the
# extracted resistance, otherwise the reference's values stay
set via_share 0.0
dict for {cut count} $via_count {
  if {[dict exists $resistance $cut]} {
    set via_share [expr {$via_share + $count * [dict get $resistance $cut]}]
  }
}
set via_share [expr {$via_share / [tcl::mathop::+ {*}$targets_r]}]
set use_vias [expr {$via_share >= 0.01}]

# Report
set handle [open $report_file w]
puts $handle "Layer RC fit from $database and $spef"
puts $handle [format "%d nets, capacitance R2 %.4f, relative RMS %.1f%%, total %+.2f%%" \
  $net_count $c_r2 [expr {100 * $c_rms}] [expr {100 * $c_bias}]]
puts $handle [format "resistance R2 %.4f, relative RMS %.1f%%, total %+.2f%%, vias %.1f%% of the resistance" \
  $r_r2 [expr {100 * $r_rms}] [expr {100 * $r_bias}] [expr {100 * $via_share}]]
puts $handle ""
puts $handle [format "%-5s %10s %7s %12s %12s %12s %12s %s" layer length_um nets \
  R_fit R_platform C_fit C_platform source]
foreach metal $metal_layers {
  lassign [dict get $reference layer $metal] r_ref c_ref
  if {$metal in $fitted} {
    set r [dict get $resistance $metal]
    set c [dict get $capacitance $metal]
    set origin fitted
  } else {
    set r $r_ref
    set c $c_ref
    set origin platform
  }
  set table_rc($metal) [list $r $c]
  puts $handle [format "%-5s %10.1f %7d %12.5e %12.5e %12.5e %12.5e %s" $metal $layer_total($metal) \
    $layer_nets($metal) $r $r_ref $c $c_ref $origin]
}
puts $handle ""
puts $handle [format "%-5s %10s %12s %12s" via count R_fit R_platform]
foreach cut [lsort [dict keys [dict get $reference via]]] {
  set count [expr {[dict exists $via_count $cut] ? [dict get $via_count $cut] : 0}]
  set fit n/a
  if {[dict exists $resistance $cut]} {
    set fit [format %.5e [dict get $resistance $cut]]
  }
  puts $handle [format "%-5s %10d %12s %12.5e" $cut $count $fit [dict get $reference via $cut]]
}

# Defaults for wires without a layer, weighted by this block's signal wire
set total 0.0
set r_sum 0.0
set c_sum 0.0
foreach metal $signal_layers {
  lassign $table_rc($metal) r c
  set total [expr {$total + $signal_length($metal)}]
  set r_sum [expr {$r_sum + $r * $signal_length($metal)}]
  set c_sum [expr {$c_sum + $c * $signal_length($metal)}]
}
set signal_rc [list [expr {$r_sum / $total}] [expr {$c_sum / $total}]]
set clock_rc $table_rc($clock_layer)
puts $handle ""
puts $handle [format "signal wire %.5e kohm/um %.5e fF/um (length-weighted over %s)" {*}$signal_rc [join $signal_layers ,]]
puts $handle [format "clock wire %.5e kohm/um %.5e fF/um (%s)" {*}$clock_rc $clock_layer]
close $handle
puts [exec cat $report_file]

# Table
set kept {}
foreach metal $metal_layers {
  if {$metal ni $fitted} {
    lappend kept $metal
  }
}
set spef_hash [string range [lindex [exec sha256sum $spef] 0] 0 11]
set origin "$database and $spef (sha256 $spef_hash)"
if {$source_label ne ""} {
  append origin ", $source_label"
}
set handle [open $table_file w]
puts $handle "# Generated by scripts/fit_layer_rc.tcl from $origin. Do not edit."
puts $handle [format "# Least squares over the routed wires and vias of %d nets, capacitance R2 %.3f, resistance R2 %.3f" \
  $net_count $c_r2 $r_r2]
puts $handle "# Units kohm/um, fF/um and kohm"
if {[llength $kept]} {
  set names [join $kept ", "]
  if {[llength $kept] > 1} {
    set names "[join [lrange $kept 0 end-1] {, }] and [lindex $kept end]"
  }
  set verb [expr {[llength $kept] > 1 ? "carry" : "carries"}]
  puts $handle "# $names $verb too little wire here to fit and keep the platform's values"
}
foreach metal $metal_layers {
  lassign $table_rc($metal) r c
  if {$c <= 0} {
    set c 1e-10
  }
  puts $handle [format "set_layer_rc -layer %s -resistance %.5e -capacitance %.5e" $metal $r $c]
}
if {!$use_vias} {
  puts $handle [format "# The vias carry %.1f%% of the extracted resistance, so they keep the platform's values" \
    [expr {100 * $via_share}]]
}
foreach cut [lsort [dict keys [dict get $reference via]]] {
  set r [dict get $reference via $cut]
  if {$use_vias && [dict exists $resistance $cut] && [dict get $resistance $cut] > 0} {
    set r [dict get $resistance $cut]
  }
  puts $handle [format "set_layer_rc -via %s -resistance %.5e" $cut $r]
}
puts $handle "# Signal wires without a layer take the length-weighted mean of [lindex $signal_layers 0] to [lindex $signal_layers end], clock wires the values of $clock_layer"
puts $handle [format "set_wire_rc -signal -resistance %.5e -capacitance %.5e" {*}$signal_rc]
puts $handle [format "set_wire_rc -clock -resistance %.5e -capacitance %.5e" {*}$clock_rc]
close $handle
puts "fit: wrote $table_file"
