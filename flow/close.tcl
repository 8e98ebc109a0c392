source [file join [file dirname [info script]] eco_slack.tcl]
set ::flow_stage close
load_back_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file dirname $::env(FLOW_OUT)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer

# CLOSURE ON THE ROUTED DATABASE
# The repair stage sizes cells only. Route-10's misses after it had causes that sizing can't reach: weak drivers
# on long wires in the slowest paths (an a221oi_1 driving 307 um into one nand4_1 input, 1.63 ns of slew and 1.38 ns
# of delay, then 1.08 ns in that nand4_1), register leaves whose buffer stands 250 um from its registers (0.41 ns of
# clock slew at slow at blob_match's ap1 and ap2), and two gated-tree root buffers with 16 sinks. This stage mends
# each at its cause, then repairs with buffering allowed, and routes only the changed nets again. Unchanged cells
# stay locked, as in the ECO stages.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sink_location {iterm} {
  return [[$iterm getInst] getLocation]
}

# WEAK DRIVERS ON LONG WIRES
# Every net on a path within the margin whose loads see more than the slew bound over a wire longer than the span
# gets a buffer beside its driver, which then drives the wire.
proc buffer_long_nets {slack_margin slew_bound span} {
  global dbu
  set nets {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $slack_margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[get_property $pin slew_max] <= $slew_bound} continue
      set box [$net getTermBBox]
      if {([$box dx] + [$box dy]) / double($dbu) <= $span} continue
      dict set nets [$net getName] $net
    }
  }
  set count 0
  foreach net [dict values $nets] {
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads [pin_of $iterm] }
    }
    lassign [[$driver getInst] getLocation] x y
    incr count
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name long_net_${count}_buf -net_name long_net_$count
  }
  puts "Long nets on paths within $slack_margin ns with more than $slew_bound ns of slew: $count, each buffered"
}

# CLOCK FANOUT
# The tree stage's buffer beside a clock gate drives up to 16 tree buffers over the fanout limit of 8. Its sinks
# are split along the longer side of their box, and each further group gets a buffer of the same size beside the
# first one, on the same input net, so that the level count stays as it was.
proc split_clock_fanout {limit} {
  global block
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= $limit} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [sink_location $iterm] $axis] $iterm}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set size [expr {([llength $sorted] + $groups - 1) / $groups}]
    lassign [$inst getLocation] x y
    for {set index 1} {$index < $groups} {incr index} {
      set name "[$inst getName]_split_$index"
      set buffer [odb::dbInst_create $block [$inst getMaster] $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "[$net getName]_split_$index"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      foreach iterm [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]] {
        $iterm disconnect
        $iterm connect $output
      }
      dict set changed [$output getName] $output
    }
    dict set changed [$net getName] $net
    dict set changed [$input getName] $input
    puts "Clock net [$net getName]: [llength $sinks] sinks split over $groups buffers"
  }
  return $changed
}

# LEAF SLEW
# A leaf whose registers see more than the bound gets a buffer at the centre of those registers, so that its long
# wire ends at one input.
proc buffer_slow_leaves {bound} {
  global dbu
  set nets {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $bound} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  set changed {}
  set count 0
  foreach net [dict values $nets] {
    set pins {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] ||
          [string match sg13g2_inv_* [$master getName]] || [string match *lgcp* [$master getName]]} continue
      lassign [sink_location $iterm] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
      lappend pins [pin_of $iterm]
    }
    if {![llength $pins]} continue
    incr count
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name slow_leaf_${count}_buf -net_name slow_leaf_$count
    set leaf [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $leaf setSigType CLOCK
    dict set changed [$leaf getName] $leaf
    dict set changed [$net getName] $net
    puts "Leaf [$net getName]: [llength $pins] registers over $bound ns get a buffer"
  }
  puts "Leaves with register clock slew over $bound ns at slow: $count"
  return $changed
}

proc register_clock_slew {} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc clock_fanout {} {
  global block
  set worst 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set worst [expr {max($worst, [llength [$net getITerms]] - 1)}]
  }
  return $worst
}

# ROUNDS
# Each round extracts as sign-off does, and the database of every round is kept, since a round's repair can read
# better on its estimates than on its extracted wires (route-10's repair stage: -0.741 ns after round 2, -1.008 ns
# after round 3). The stage's output is the round with the best setup slack at slow among those that meet hold.
# The bound on register clock slew at slow is 0.15 ns, from route-10, where 0.41 ns at slow read 338 ps at typical
# against the specification's 150 ps.
set setup_margin 0.05
set hold_margin 0.01
set leaf_slew_bound 0.15
set close_rounds 3
set results {}
for {set round 1} {1} {incr round} {
  extract_apart $report_dir/parasitics
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  set clock_slew [register_clock_slew]
  set fanout [clock_fanout]
  set line [format "Round %d: setup %.3f ns (TNS %.3f ns) at slow, hold %.3f ns at fast, register clock slew %.3f ns\
    at slow, clock fanout %d" $round $setup [sta::total_negative_slack -max -corner slow] $hold $clock_slew $fanout]
  puts $line
  lappend results [list [expr {$round - 1}] $setup $hold $line]
  file mkdir $report_dir/round_[expr {$round - 1}]
  timing_reports $report_dir/round_[expr {$round - 1}]
  if {$setup >= 0 && $hold >= 0 && $clock_slew <= $leaf_slew_bound && $fanout <= 8} break
  if {$round > $close_rounds} break

  set before [cell_states]
  global_route -start_incremental
  set extra {}
  set extra [buffer_slow_leaves $leaf_slew_bound]
  buffer_long_nets 0.3 0.5 60.0
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  sram_input_buffers 0.5

  # Setup repair sizes only; long nets take the buffers above. After a round's route the incremental global routes
  # no longer reach every pin of some nets, and rebuffering stops on them (RSZ-0074, place39781/X in a second round).
  # In the first round of area-04 rebuffering strung 42 sg13g2_buf_1 in series on a path into run_label's stored
  # map (-1.417 ns against -0.616 before the round), and buffer removal on the routed layout has crashed (repair).
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 600 -skip_buffer_removal \
    -skip_gate_cloning -skip_buffering -verbose
  repair_timing -hold -hold_margin $hold_margin -max_iterations 600 -verbose

  # The split edits the database directly, and the timer then stops on the moved sinks' parasitics (EST-0104), so
  # it comes after every timed step of the round. The next round's extraction times it.
  set extra [dict merge $extra [split_clock_fanout 8]]

  set changed [dict merge [legalize_changed $before] $extra]
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Round $round: rerouting [dict size $changed] nets"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt
  route_changed $report_dir
  write_db $report_dir/round_$round.odb
}

# BEST ROUND
set best ""
foreach result $results {
  lassign $result index setup hold
  if {$hold < 0} continue
  if {$best eq "" || $setup > [lindex $best 1]} { set best $result }
}
if {$best eq ""} { set best [lindex $results end] }
puts "CLOSURE ROUNDS"
foreach result $results { puts [lindex $result 3] }
set chosen [lindex $best 0]
puts "Kept: the database after round $chosen"
if {$chosen == 0} {
  file copy -force $::env(FLOW_IN) $::env(FLOW_OUT)
} else {
  file copy -force $report_dir/round_$chosen.odb $::env(FLOW_OUT)
}
foreach report {setup_slow.rpt hold_fast.rpt electrical.rpt clock.txt} {
  file copy -force $report_dir/round_$chosen/$report $report_dir/$report
}
foreach round_file [glob -nocomplain $report_dir/round_*.odb] { file delete $round_file }
puts "Wrote $::env(FLOW_OUT)"
