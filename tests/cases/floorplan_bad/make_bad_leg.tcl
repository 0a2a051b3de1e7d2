# Writes pec_leg_bad.def, a placed leg whose east coefficient bank is turned R180 (openroad -exit -no_init THIS)
set here [file dirname [file normalize [info script]]]
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/fakeram7_128x64.lef
read_lef $platform/fakeram_256x64.lef

# Netlist
# Eight banks and a few ports are enough for the floorplan check. The core is
# sized so that the banks alone fill 52% of it.
set handle [file tempfile netlist .v]
puts $handle {
module pec_leg (input clk, input rst_n, input in_frame, output out_valid, input scan_en);
  fakeram_256x64 u_coefficient_bank0 ();
  fakeram_256x64 u_coefficient_bank1 ();
  fakeram_256x64 u_coefficient_bank2 ();
  fakeram_256x64 u_coefficient_bank3 ();
  fakeram7_128x64 u_line_bank0 ();
  fakeram7_128x64 u_line_bank1 ();
  fakeram7_128x64 u_line_bank2 ();
  fakeram7_128x64 u_line_bank3 ();
endmodule
}
close $handle
read_verilog $netlist
link_design pec_leg
file delete $netlist

# Outline
set width 130.032
set height 62.91
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Macros
# Facing pairs along the north edge as the leg's floorplan places them, except
# that the last coefficient bank is R180 where it must be R0.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_width 16.72
set channel [expr {($width - 6 * $macro_width) / 3.0}]
proc put {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}
set coefficient_y [expr {$height - 42.0}]
set line_upper_y [expr {$height - 21.6}]
set line_lower_y [expr {$height - 43.2}]
put u_coefficient_bank0 0.0 $coefficient_y MY
put u_coefficient_bank1 [expr {$macro_width + $channel}] $coefficient_y R0
put u_line_bank0 [expr {2 * $macro_width + $channel}] $line_upper_y MY
put u_line_bank1 [expr {2 * $macro_width + $channel}] $line_lower_y MY
put u_line_bank2 [expr {3 * $macro_width + 2 * $channel}] $line_upper_y R0
put u_line_bank3 [expr {3 * $macro_width + 2 * $channel}] $line_lower_y R0
put u_coefficient_bank2 [expr {4 * $macro_width + 2 * $channel}] $coefficient_y MY
put u_coefficient_bank3 [expr {$width - $macro_width}] $coefficient_y R180

# Pins on the south edge
set x 40.0
foreach pin {in_frame rst_n clk out_valid scan_en} {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.0] -pin_size {0.024 0.048}
  set x [expr {$x + 10.0}]
}

write_def $here/pec_leg_bad.def
