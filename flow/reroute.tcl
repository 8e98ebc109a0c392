source [file join [file dirname [info script]] back.tcl]
set ::flow_stage reroute
load_back_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set report_dir [file dirname $::env(FLOW_OUT)]

# EXTRACTED PARASITICS
# Sign-off's own extraction at maximum RC for the slow corner and minimum RC for the fast one, where a run has left
# it (REROUTE_SPEF_DIR), else one extraction with the kit's nominal rules for both. Sign-off scales the nominal
# capacitance by 1.12 and 0.88, so the nominal extraction gets margins for setup and hold.
set setup_margin 0.15
set hold_margin 0.06
if {[info exists ::env(REROUTE_SPEF_DIR)] && $::env(REROUTE_SPEF_DIR) ne ""} {
  set setup_margin 0.0
  set hold_margin 0.01
  read_spef -corner slow $::env(REROUTE_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(REROUTE_SPEF_DIR)/fast_1p32V_m40C.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/ace.spef
  read_spef -corner slow $report_dir/ace.spef
  read_spef -corner fast $report_dir/ace.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR
# Cells that repair adds, resizes or moves lose the routes of all their nets, which the incremental router then
# rebuilds. Every other wire stays as routed.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

repair_design -verbose
# Only sizing and pin swaps for setup. On the routed layout buffer removal crashed in rsz::Resizer::stitchTrees
# (signal 11), and rebuffering stopped on nets whose global route it could not rebuild (RSZ-0074).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 600 -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -max_iterations 600 -verbose

# Unchanged cells are locked while the new and resized ones are legalized, so that no routed cell moves under its
# wires. A shifted neighbour left its old wires ending off its pins, which the router rejects (DRT-1010).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
  if {[$inst getPlacementStatus] ni {PLACED}} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# FULL DETAILED ROUTE ON THE GUIDES
# Every signal wire is destroyed and the design routed again on its global guides. An incremental route reads the
# old wires back, and access wires on off-track macro and port pins return with a jog in both axes, which stops the
# router (DRT-1010). On route-04 three attempts that each rerouted the nets named by the router met about 40 new
# ones every time, among some 3,000 nets on macro and port pins.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Destroyed the wires of $destroyed nets"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Rerouted nets can break the antenna rule again, so diodes and one more route while any remain.
for {set round 1} {$round <= 3} {incr round} {
  set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
  puts "Antenna violations after rerouting, round $round: $antenna_violations"
  if {!$antenna_violations} break
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
  detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
}
if {$antenna_violations} { error "$antenna_violations antenna violations remain after rerouting" }
if {![design_is_routed]} { error "the design has unrouted nets" }

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/ace_final.spef
read_spef -corner slow $report_dir/ace_final.spef
read_spef -corner fast $report_dir/ace_final.spef
timing_reports $report_dir
save_stage $::env(FLOW_OUT)
