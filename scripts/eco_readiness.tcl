source [file join [file dirname [info script]] .. flow back.tcl]

# LIMITS
set min_compare_slack 0.3       ;# ns, setup at slow with 5% OCV
set max_sorter_density 0.60
set max_utilization 0.48        ;# both ECOs in the frozen outline
set density_bin 50.0            ;# um
set min_bin_free 0.5            ;# share of a bin that must be free sites for the bin to count

# Limits can be overridden as name and value pairs, as the failing run does.
if {[info exists ::env(ECO_LIMITS)]} {
  foreach {name value} $::env(ECO_LIMITS) {
    if {![info exists $name]} { error "unknown limit $name in ECO_LIMITS" }
    set $name $value
    puts "limit $name set to $value"
  }
}

set failures 0

proc result {passed message} {
  global failures
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

load_back_stage $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_DIR)
file mkdir $report_dir

# PARASITICS
# Every figure here is a setup figure at slow, so only the slow corner gets parasitics.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
  set spef $spef_dir/slow_1p08V_125C.spef
  if {![file readable $spef]} { error "cannot read $spef" }
  read_spef -corner slow $spef
  puts "parasitics: sign-off's extraction $spef"
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/ace.spef
  read_spef -corner slow $report_dir/ace.spef
  puts "parasitics: no ECO_SPEF_DIR, extracted here with the kit's nominal rules ($report_dir/ace.spef)"
}

# COMPARE SLACK
# Synthesis keeps every xsort_cmp instance whole, so its cells carry the instance's name as a prefix in the flat
# netlist.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set compare_cells [get_cells -quiet -hierarchical u_xsort.u_cmp_*]
set compare_instances {}
foreach cell $compare_cells {
  dict set compare_instances [lindex [split [get_full_name $cell] /] 0] 1
}
set compare_pins [get_pins -quiet -of_objects $compare_cells -filter "direction == output"]
if {[llength $compare_pins] == 0} { error "no xsort_cmp cells found" }
puts "compare: [dict size $compare_instances] xsort_cmp instances, [llength $compare_cells] cells"

# The path ends are read before report_checks, which starts a new search and leaves them stale (signal 11 in
# PathExpanded::expand).
set paths [find_timing_paths -corner slow -path_delay max -through $compare_pins -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} { error "no timed path through the xsort_cmp cells" }
set worst [lindex $paths 0]
set compare_slack [get_property $worst slack]
if {![string is double -strict $compare_slack]} { error "no slack on the worst compare path" }
set compare_start [get_full_name [get_property $worst startpoint]]
set compare_end [get_full_name [get_property $worst endpoint]]
report_checks -corner slow -path_delay max -through $compare_pins -group_path_count 5 -format full_clock_expanded \
  -digits 3 -fields {fanout cap slew} > $report_dir/compare_paths.rpt
result [expr {$compare_slack >= $min_compare_slack}] [format \
  "compare slack %.3f ns at slow with 5%% OCV, %s to %s, limit %.3f ns" $compare_slack $compare_start $compare_end \
  $min_compare_slack]

# SORTER DENSITY
# Bins tile the box of the sorter's cells from its lower left corner. Free site area is the rows' area in a bin,
# since the rows are cut around the macros and their halos. ECO 1 places its cells beside the comparators, so only
# bins that hold a comparator cell count. The box also takes in other units' cells at its edges: in route-12 and
# area-02 its densest bin (68%) held no sorter cell at all. That figure is printed, and not judged.
set sorter_box ""
foreach inst [$block getInsts] {
  if {![string match u_xsort.* [$inst getName]]} continue
  set box [$inst getBBox]
  if {$sorter_box eq ""} {
    set sorter_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $sorter_box x0 y0 x1 y1
    set sorter_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$sorter_box eq ""} { error "no u_xsort cells found" }
lassign $sorter_box sorter_x0 sorter_y0 sorter_x1 sorter_y1
set step [expr {round($density_bin * $dbu)}]
set columns [expr {($sorter_x1 - $sorter_x0 + $step - 1) / $step}]
set rows [expr {($sorter_y1 - $sorter_y0 + $step - 1) / $step}]
set region_x1 [expr {$sorter_x0 + $columns * $step}]
set region_y1 [expr {$sorter_y0 + $rows * $step}]

proc spread {area_name x0 y0 x1 y1} {
  upvar $area_name area
  global sorter_x0 sorter_y0 step columns rows
  set first_column [expr {max(0, ($x0 - $sorter_x0) / $step)}]
  set last_column [expr {min($columns - 1, ($x1 - 1 - $sorter_x0) / $step)}]
  set first_row [expr {max(0, ($y0 - $sorter_y0) / $step)}]
  set last_row [expr {min($rows - 1, ($y1 - 1 - $sorter_y0) / $step)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set bin_x0 [expr {$sorter_x0 + $column * $step}]
    set width [expr {min($x1, $bin_x0 + $step) - max($x0, $bin_x0)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bin_y0 [expr {$sorter_y0 + $row * $step}]
      set height [expr {min($y1, $bin_y0 + $step) - max($y0, $bin_y0)}]
      if {$width > 0 && $height > 0} { dict incr area "$column $row" [expr {$width * $height}] }
    }
  }
}

set free {}
foreach site_row [$block getRows] {
  set box [$site_row getBBox]
  if {[$box xMax] <= $sorter_x0 || [$box xMin] >= $region_x1 || [$box yMax] <= $sorter_y0 || [$box yMin] >= $region_y1} continue
  spread free [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set used {}
set comparator {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $sorter_x0 || [$box xMin] >= $region_x1 || [$box yMax] <= $sorter_y0 || [$box yMin] >= $region_y1} continue
  spread used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {[string match u_xsort.u_cmp_* [$inst getName]]} {
    spread comparator [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set bin_area [expr {double($step) * $step}]
set counted 0
set box_bins 0
set worst_density -1.0
set box_density -1.0
dict for {bin free_area} $free {
  if {$free_area < $min_bin_free * $bin_area} continue
  incr box_bins
  set density [expr {([dict exists $used $bin] ? [dict get $used $bin] : 0) / double($free_area)}]
  if {$density > $box_density} {
    set box_density $density
    set box_bin $bin
  }
  if {![dict exists $comparator $bin]} continue
  incr counted
  if {$density > $worst_density} {
    set worst_density $density
    set worst_bin $bin
  }
}
if {$counted == 0} { error "no density bin with free sites holds a comparator cell" }
lassign $box_bin column row
puts [format "density: %.1f%% at most in the %d bins of the sorter's box, in the bin at %.1f %.1f um (not judged)" \
  [expr {100 * $box_density}] $box_bins [expr {($sorter_x0 + $column * $step) / double($dbu)}] \
  [expr {($sorter_y0 + $row * $step) / double($dbu)}]]
lassign $worst_bin column row
puts [format "density: sorter cells in %.1f %.1f to %.1f %.1f um, %d of %d bins of %.0f um hold comparator cells" \
  [expr {$sorter_x0 / double($dbu)}] [expr {$sorter_y0 / double($dbu)}] [expr {$sorter_x1 / double($dbu)}] \
  [expr {$sorter_y1 / double($dbu)}] $counted [expr {$columns * $rows}] $density_bin]
result [expr {$worst_density <= $max_sorter_density}] [format \
  "sorter density %.1f%% in the bin at %.1f %.1f um, limit %.1f%%" [expr {100 * $worst_density}] \
  [expr {($sorter_x0 + $column * $step) / double($dbu)}] [expr {($sorter_y0 + $row * $step) / double($dbu)}] \
  [expr {100 * $max_sorter_density}]]

# UTILIZATION WITH BOTH ECOS
# Same count as the floorplan check: every cell but fillers, the ECO allowance at the mean cell area, the macros.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} { error "no standard cells" }
set eco_area [expr {$eco_instances * $cell_area / $cells}]
set utilization [expr {($cell_area + $eco_area + $macro_area) / $core_area}]
result [expr {$utilization <= $max_utilization}] [format \
  "utilization %.2f%% with both ECOs (cells %.0f, %d instances %.0f, macros %.0f um2, core %.0f um2), limit %.1f%%" \
  [expr {100 * $utilization}] $cell_area $eco_instances $eco_area $macro_area $core_area [expr {100 * $max_utilization}]]

if {$failures} {
  puts "ECO READINESS FAILED: $failures"
  exit 1
}
puts "ECO READINESS PASSED"
