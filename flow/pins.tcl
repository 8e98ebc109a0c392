source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# Top edge of the highest macro against one side of the core, plus its halo.
proc macro_top_near {side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {($side eq "west" && [$box xMin] == [$core xMin]) || ($side eq "east" && [$box xMax] == [$core xMax])} {
      set top [expr {max($top, [$box yMax])}]
    }
  }
  return [expr {double($top) / [$block getDbUnitsPerMicron]}]
}

# Gaps in the south macro row, west to east, as {x0 x1} pairs. The row's macros stand up to one track pitch above
# the core's edge, where their pins meet a track.
proc south_gaps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] - [$core yMin] < $dbu} { lappend edges [list [$box xMin] [$box xMax]] }
  }
  set gaps {}
  set edges [lsort -integer -index 0 $edges]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    lappend gaps [list [expr {double([lindex $edges $i-1 1]) / $dbu}] [expr {double([lindex $edges $i 0]) / $dbu}]]
  }
  return $gaps
}

proc pin_region {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}

set inset [expr {$core_margin + $macro_halo}]

# WEST: pixel input above the row-run macro
set west_from [expr {[macro_top_near west] + $macro_halo}]
set west [pin_region left $west_from [expr {$die_h - $inset}]]
set_io_pin_constraint -region $west -pin_names {clk_pix rst_pix_n pix_valid pix_sof pix_sol}
set_io_pin_constraint -region $west -group -order -pin_names [get_ports {pix_data[*]}]

# NORTH: packet input in the gap between the edge banks
set centre [expr {$die_w / 2}]
set north [pin_region top [expr {$centre - $edge_pair_gap / 2}] [expr {$centre + $edge_pair_gap / 2}]]
set_io_pin_constraint -region $north -pin_names {pkt_valid pkt_last pkt_ready}
set_io_pin_constraint -region $north -group -order -pin_names [get_ports {pkt_data[*]}]

# EAST: results and status above the aperture macro
set east_from [expr {[macro_top_near east] + $macro_halo}]
set east [pin_region right $east_from [expr {$die_h - $inset}]]
set_io_pin_constraint -region $east -pin_names {res_valid res_last res_ready sts_busy}
set_io_pin_constraint -region $east -group -order -pin_names [get_ports {res_data[*]}]
set_io_pin_constraint -region $east -group -order -pin_names [get_ports {sts_row[*]}]
set_io_pin_constraint -region $east -group -order -pin_names [get_ports {sts_err[*]}]

# SOUTH: clock, reset and test, in the gaps of the south macro row
# The clk_pix chains start and end in the western gap, nearer the pixel logic, the clk_core chains in the eastern one.
lassign [south_gaps] west_gap east_gap
set south_west [pin_region bottom [expr {[lindex $west_gap 0] + $macro_halo}] [expr {[lindex $west_gap 1] - $macro_halo}]]
set south_east [pin_region bottom [expr {[lindex $east_gap 0] + $macro_halo}] [expr {[lindex $east_gap 1] - $macro_halo}]]
set pix_scan {}
set core_scan {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain < $scan_pix_chains} {
    lappend pix_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set_io_pin_constraint -region $south_west -group -order -pin_names $pix_scan
set_io_pin_constraint -region $south_east -pin_names {clk_core rst_core_n test_mode scan_en}
set_io_pin_constraint -region $south_east -group -order -pin_names $core_scan

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 1 -corner_avoidance 0

save_stage $::env(FLOW_OUT)
