# Synthesis of one level, run as yosys -c flow/synth.tcl
yosys -import
source [file join [file dirname [info script]] util.tcl]
require_env DESIGN_TOP SYNTH_FILES KIT_DIR LEVEL_DIR ABC_SCRIPT

set top $::env(DESIGN_TOP)
set kit $::env(KIT_DIR)
set out $::env(LEVEL_DIR)
file mkdir $out/reports

# Cell and macro views
set libs [concat [read_list $kit/libs_ss.txt] [read_list $kit/macro_libs_ss.txt]]
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
set dont_use {}
foreach pattern [read_list $kit/dont_use.txt] {
  lappend dont_use -dont_use $pattern
}

# RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
# The flops have no power-up state, so initial values are dropped.
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# The kit's adder map (FAx1 and HAxp5 chains) is left out, and adders become
# Kogge-Stone prefix trees for speed at 1 GHz.
synth -top $top -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
opt -purge

# Register names
splitnets
yosys rename -wire t:*DFF*

# Flops from the first Vt only
dfflibmap -liberty [lindex [read_list $kit/dff_lib.txt] 0] {*}$dont_use
opt
setundef -zero

# Logic mapping
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib [read_list $kit/libs_ss.txt] {
  lappend liberty_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Checks and netlist
tee -o $out/reports/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# yosys-slang hands a black box the genvars of its RTL as parameters (pec_leg
# gets l = 2), which the hardened block does not have. They are stripped from
# its instances.
if {[llength $blackboxes]} {
  set handle [open $out/1_synth.v]
  set netlist [read $handle]
  close $handle
  foreach module $blackboxes {
    set stripped [regsub -all "(\\m$module) #\\(\\s*(?:\\.\\w+\\(\[^()\]*\\),?\\s*)*\\)" $netlist {\1} netlist]
    puts "removed parameters from $stripped instances of $module"
  }
  set handle [open $out/1_synth.v w]
  puts -nonewline $handle $netlist
  close $handle
}
file copy -force $out/1_synth.v $out/synth.v

# Cell counts by Vt
set handle [open $out/1_synth.v]
set netlist [read $handle]
close $handle
array set count {total 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0}
set macros [read_list $kit/macros.txt]
foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+[\\A-Za-z_]} $netlist] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> vt]} {
    incr count(total)
    incr count($vt)
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} { incr count(flops) }
    if {[string match ICG* $cell]} { incr count(clock_gates) }
  } elseif {[lsearch -exact $macros $cell] >= 0} {
    incr count(macros)
  }
}
set slvt_pct [expr {$count(total) ? 100.0 * $count(SL) / $count(total) : 0.0}]
set handle [open $out/reports/synth_cells.txt w]
puts $handle [format "%-12s %8s" item count]
foreach item {total flops clock_gates macros} {
  puts $handle [format "%-12s %8d" $item $count($item)]
}
foreach vt {L R SL} name {lvt rvt slvt} {
  puts $handle [format "%-12s %8d  %5.1f%%" $name $count($vt) [expr {$count(total) ? 100.0 * $count($vt) / $count(total) : 0.0}]]
}
close $handle
puts [exec cat $out/reports/synth_cells.txt]

# The SLVT share is held to a quarter of the cells for leakage.
if {$slvt_pct > 25.0} {
  error [format "SLVT share %.1f%% is over 25%%" $slvt_pct]
}
