source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find a macro by the master it must have and the end of its instance name.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "expected one $master matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place on the manufacturing grid. R0 keeps the pins on the bottom edge, MX turns them to the top. The location
# is set in the database, because place_macro moves a macro up to 0.2 um to its own grid, off the core edge.
# The pins' centre line is then moved onto a horizontal routing track (0.42 um pitch from the die's origin), up from
# the core's bottom edge and down elsewhere. Pins whose centre lay between tracks got access wires with a jog in
# both axes, which the router cannot read back for an incremental route (DRT-1010 in route-03).
set track_pitch_y 0.42
proc pin_centre_offset {master orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mterm [$master findMTerm {A_ADDR[0]}]
  if {$mterm eq "NULL"} { error "[$master getName] has no A_ADDR[0] pin" }
  set box [$mterm getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$orientation eq "MX"} { set centre [expr {double([$master getHeight]) / $dbu - $centre}] }
  return $centre
}
proc put_macro {inst x y orientation {snap down}} {
  global track_pitch_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set grid [expr {round(0.005 * $dbu)}]
  set pitch [expr {round($track_pitch_y * $dbu)}]
  set y_dbu [expr {round($y * $dbu / $grid) * $grid}]
  set pin_y [expr {$y_dbu + round([pin_centre_offset [$inst getMaster] $orientation] * $dbu)}]
  set off [expr {$pin_y % $pitch}]
  if {$off != 0} {
    if {$snap eq "up"} { incr y_dbu [expr {$pitch - $off}] } else { incr y_dbu [expr {-$off}] }
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu / $grid) * $grid}] $y_dbu
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %-45s %-32s %9.3f %9.3f %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] $orientation]
}

set edge0_lo [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_edge_step*u_mem_bank0_lo*u_macro]
set edge0_hi [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_edge_step*u_mem_bank0_hi*u_macro]
set edge1_lo [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_edge_step*u_mem_bank1_lo*u_macro]
set edge1_hi [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_edge_step*u_mem_bank1_hi*u_macro]
set aperture [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist *u_blob_match*u_mem_aperture*u_macro]
set feature_lo [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *u_blob_acc*u_mem_feature_lo*u_macro]
set feature_hi [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist *u_blob_acc*u_mem_feature_hi*u_macro]
set equiv [find_macro RM_IHPSG13_2P_256x16_c2_bm_bist *u_run_label*u_mem_equiv*u_macro]
set runs [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist *u_run_label*u_mem_runs*u_macro]

lassign [macro_size $edge0_lo] edge_w edge_h
lassign [macro_size $aperture] aperture_w aperture_h
lassign [macro_size $feature_lo] feature_w feature_h
lassign [macro_size $equiv] equiv_w equiv_h
lassign [macro_size $runs] runs_w runs_h
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]

# SOUTH ROW
# Equivalence flush west, feature high flush east, feature low between them. The wider gap, east of feature low,
# takes the clock, reset and scan pins.
set free [expr {$core_w - $equiv_w - 2 * $feature_w}]
if {$free < 4 * $macro_halo} { error "core is [format %.1f $core_w] um wide, too narrow for the south row" }
set west_gap [expr {max(2 * $macro_halo, $free / 3)}]
puts "Macro placement (bounding box):"
put_macro $equiv $core_x0 $core_y0 MX up
put_macro $feature_lo [expr {$core_x0 + $equiv_w + $west_gap}] $core_y0 MX up
put_macro $feature_hi [expr {$core_x1 - $feature_w}] $core_y0 MX up

# LABELER BAND
# Row runs flush west and apertures flush east, pins down, one channel above the south row.
set band_y [expr {$core_y0 + max($equiv_h, $feature_h) + $south_channel}]
put_macro $runs $core_x0 $band_y R0
put_macro $aperture [expr {$core_x1 - $aperture_w}] $band_y R0

# EDGE BANKS
# The low words sit flush north facing down, the high words face up across the stepper channel, and the two
# banks stand apart by the packet gap at the centre.
set centre [expr {($core_x0 + $core_x1) / 2}]
set left_x [expr {$centre - $edge_pair_gap / 2 - $edge_w}]
set right_x [expr {$centre + $edge_pair_gap / 2}]
set upper_y [expr {$core_y1 - $edge_h}]
set lower_y [expr {$upper_y - $stepper_channel - $edge_h}]
if {$lower_y < $band_y + $runs_h + $south_channel} { error "core is [format %.1f $core_h] um high, too low for the edge banks" }
put_macro $edge0_lo $left_x $upper_y R0
put_macro $edge1_lo $right_x $upper_y R0
put_macro $edge0_hi $left_x $lower_y MX
put_macro $edge1_hi $right_x $lower_y MX

foreach inst [list $edge0_lo $edge0_hi $edge1_lo $edge1_hi $aperture $feature_lo $feature_hi $equiv $runs] {
  $inst setPlacementStatus FIRM
}

# HALOS AND ROWS
# Rows under a macro and its halo are cut, so no cell lands in the keep-out.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL MOUTHS
# Soft blockages at the ends of the stepper channel and the south channel keep the placer from filling the mouths
# that the routes between the macro groups pass through.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "  soft blockage %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
}
set mouth 40.0
set channel_y0 [expr {$lower_y + $edge_h + $macro_halo}]
set channel_y1 [expr {$upper_y - $macro_halo}]
soft_blockage [expr {$left_x - $mouth}] $channel_y0 $left_x $channel_y1
soft_blockage [expr {$right_x + $edge_w}] $channel_y0 [expr {$right_x + $edge_w + $mouth}] $channel_y1
set south_y0 [expr {$core_y0 + max($equiv_h, $feature_h) + $macro_halo}]
set south_y1 [expr {$band_y - $macro_halo}]
soft_blockage $core_x0 $south_y0 [expr {$core_x0 + $mouth}] $south_y1
soft_blockage [expr {$core_x1 - $mouth}] $south_y0 $core_x1 $south_y1

save_stage $::env(FLOW_OUT)
