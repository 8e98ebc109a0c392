source [file join [file dirname [info script]] back.tcl]
set ::flow_stage groute
load_back_stage $::env(FLOW_IN)
set report_dir [file dirname $::env(FLOW_OUT)]

# TEST MODE NET
# test_mode is held at 0 in the flow SDC, so repair leaves its net alone, and it reaches every clock gate unbuffered
# (10.8 ns of slew). The case is lifted for one electrical repair.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
set_case_analysis 0 [get_ports test_mode]
detailed_placement

# LAYER ADJUSTMENTS
# Metal2 carries the pin escapes under the cells, and a crowded Metal2 slows the detailed router most, so the global
# router leaves it a third of its tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
port_budgets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR ON ROUTED PARASITICS
repair_design -max_wire_length 800 -slew_margin 20 -cap_margin 20 -verbose
global_route -start_incremental
sram_input_buffers 0.5
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_design.rpt
estimate_parasitics -global_routing

# Setup reads about 0.6 ns worse on global-route parasitics than after extraction, and repair here is slow, so it
# is bounded and the rest is left to the repair on the extracted layout. The tree stage repairs hold to 0.0 ns, so
# hold repair here mends what the routed wires changed and adds the margin of 0.02 ns.
repair_timing -setup -repair_tns 10 -max_iterations 400 -verbose

# On route-03's database the removal of rebuffer strings took the worst slack here from -0.580 to -0.323 ns. The
# removal updates the parasitics of each merged net, which the global routes of its parts cannot give (GRT-0267, a
# net with disconnected segments), so the parasitics are estimated from placement while the strings go, and the
# whole design is routed again before the paths are repaired by sizing only, as remove_rebuffer_strings does before
# routing.
set string_cells [rebuffer_strings 3]
puts "Rebuffer cells in strings of three or more: [llength $string_cells]"
if {[llength $string_cells]} {
  estimate_parasitics -placement
  remove_buffers {*}$string_cells
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion_strings.rpt -verbose
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 10 -max_iterations 200 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -verbose
}
repair_timing -hold -hold_margin 0.02 -max_iterations 400 -max_buffer_percent 1 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_timing.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/antenna.rpt

# REPORTS
estimate_parasitics -global_routing
timing_reports $report_dir
write_guides $report_dir/route.guide
save_stage $::env(FLOW_OUT)
