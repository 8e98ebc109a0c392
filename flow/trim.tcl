source [file join [file dirname [info script]] eco_slack.tcl]
set ::flow_stage trim
load_back_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set report_dir [file dirname $::env(FLOW_OUT)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer

# sta::max_fanout_violation_count stops with signal 11 on this database, so the violators are counted from the
# report.
proc electrical_line {label file} {
  report_check_types -max_fanout -max_slew -max_capacitance -violators -digits 3 > $file
  set count [regexp -all {VIOLATED} [read [open $file]]]
  set line "$label: $count pins over a slew, capacitance or fanout limit"
  puts $line
  return $line
}

# ONE MORE ROUND IN A FRESH SESSION
# In route-11 the closure stage's kept round missed setup by 0.025 ns on the close gate of run_label and left one
# data buffer at a fanout of 9, which a later round of repair_design mended. Setup repair sizes only: in area-05
# rebuffering stopped here too on the incremental global routes (RSZ-0074 on run_label's fresh[0]), although the
# session had not routed yet. The setup margin is the gap between the resizer's estimate and the extracted wires
# in the closure rounds (+0.044 against -0.208 ns after the first, +0.042 against -0.025 ns after the second),
# rounded up.
set setup_margin 0.2
set hold_margin 0.01

extract_apart $report_dir/parasitics
set setup_before [sta::worst_slack -max -corner slow]
set summary [list [slack_line "Closure database"] [electrical_line "Closure database" $report_dir/electrical_before.rpt]]
file mkdir $report_dir/before
timing_reports $report_dir/before

set before [cell_states]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
sram_input_buffers 0.5
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 600 -skip_buffer_removal \
  -skip_gate_cloning -skip_buffering -verbose
repair_timing -hold -hold_margin $hold_margin -max_iterations 600 -verbose

set changed [legalize_changed $before]
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "Rerouting [dict size $changed] nets"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
route_changed $report_dir
save_stage $::env(FLOW_OUT)

# REPORTS
# The round is kept only where the extracted setup slack is better and hold still passes. In area-05 the round
# took the closure database from -0.027 to -0.112 ns on the extracted wires.
extract_apart $report_dir/parasitics
set setup_after [sta::worst_slack -max -corner slow]
set hold_after [sta::worst_slack -min -corner fast]
lappend summary [slack_line "After the round"] [electrical_line "After the round" $report_dir/electrical_after.rpt]
puts "TRIM ROUND"
puts [join $summary \n]
if {$setup_after > $setup_before && $hold_after >= 0} {
  timing_reports $report_dir
  puts "Kept: the database after the round"
} else {
  file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
  foreach report [glob $report_dir/before/*] { file copy -force $report $report_dir }
  puts "Kept: the closure database"
}
