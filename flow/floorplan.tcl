source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST AREA
proc cell_census {block} {
  set cells 0
  set buffers 0
  set area 0.0
  set macro_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[string match sg13g2_buf_* [$master getName]]} { incr buffers }
  }
  return [list $cells $buffers $area $macro_area]
}

lassign [cell_census $block] cells buffers area macro_area
puts [format "Synthesized netlist: %d cells, %d of them buffers, %.0f um2 of cells" $cells $buffers $area]

repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI
remove_buffers

lassign [cell_census $block] cells buffers area macro_area
puts [format "Without synthesis buffers: %d cells, %d buffers, %.0f um2 of cells, %.0f um2 of macros" \
  $cells $buffers $area $macro_area]

# OUTLINE
# The outline is frozen. Its derivation from the routed area is in the plan; the estimate below only shows where
# this netlist places it.
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "the frozen outline $core_width x $core_height um is off the site grid"
}
set eco_area [expr {$eco_instances * $area / $cells}]
puts [format "Core %.2f x %.2f um (%.4f mm2, %.4f:1), synthesized cells and macros fill %.1f%% of it" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {$core_width / $core_height}] \
  [expr {100 * ($area + $eco_area + $macro_area) / ($core_width * $core_height)}]]

set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# One pitch for every signal layer, on the cells' grid, so that pins and tracks line up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

save_stage $::env(FLOW_OUT)
