source [file join [file dirname [info script]] eco_slack.tcl]
set ::flow_stage fix
load_back_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file dirname $::env(FLOW_OUT)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock Metal3-$max_routing_layer

# LAST VIOLATIONS, BY ECO ON THE ROUTED DATABASE
# The trim stage left one setup miss at slow (route-11: -0.038 ns at the close gate of run_label), where an
# a221oi_1 drives 52 fF of wire into one nand4_1 input: 1.07 ns of slew, 0.91 ns in the a221oi_1 and 0.50 ns in the
# nand4_1 behind it. The cell has no stronger twin in the library, and the resizer's estimate of such a net after
# its own buffering read 0.1 to 0.25 ns better than the extracted wires in every closure round. This stage therefore
# runs no repair at all. In each round it reads the sign-off extraction, and on each path that misses setup by less
# than the margin it mends every net whose loads see more than the slew bound: a buf_1 or buf_2 driver becomes a
# buf_4, and any other driver over a wire longer than the span gets a buf_4 beside it, which then drives the wire,
# so that the weak driver sees 3.5 fF of input and a short wire. Only the new and resized cells are legalized, only
# their nets are routed again, and the round then extracts and times as sign-off does. A round is kept only where
# it is better at slow and meets hold at fast; otherwise the stage ends on the round before.
set fix_margin 0.05
set fix_slew_bound 0.3
set fix_span 40.0
set fix_buffer sg13g2_buf_4
set fix_rounds 2

proc fix_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Nets on paths within the margin at slow whose worst load slew is over the bound.
proc fix_slow_nets {margin slew_bound} {
  global dbu
  set nets {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[get_property $pin slew_max] <= $slew_bound} continue
      set driver [fix_driver $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The buffers go in first, through the resizer. The resized drivers follow by a direct edit of the database, after
# which the timer stops on their parasitics (EST-0104) until the round's extraction is read.
proc fix_buffer_nets {nets buffer round} {
  global dbu
  set db [ord::get_db]
  set count 0
  set resized {}
  foreach net $nets {
    set driver [fix_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
      puts [format "Round %d: %s (%s, %s) drives %d loads over %.1f um, resized to %s" $round [$net getName] \
        [$inst getName] $master [llength $loads] $span $buffer]
      lappend resized $inst
      continue
    }
    if {$span <= $::fix_span} continue
    lassign [$inst getLocation] x y
    incr count
    puts [format "Round %d: %s (%s/%s, %s) drives %d loads over %.1f um, buffered by %s" $round [$net getName] \
      [$inst getName] [[$driver getMTerm] getName] $master [llength $loads] $span $buffer]
    insert_buffer -buffer_cell $buffer -load_pins $loads -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name fix_${round}_${count}_buf -net_name fix_net_${round}_$count
  }
  foreach inst $resized {
    $inst swapMaster [$db findMaster $buffer]
    incr count
  }
  return $count
}

extract_apart $report_dir/parasitics
set setup_kept [sta::worst_slack -max -corner slow]
set hold_kept [sta::worst_slack -min -corner fast]
set summary [list [slack_line "Trim database"]]
file mkdir $report_dir/before
timing_reports $report_dir/before
set kept $::env(FLOW_IN)

for {set round 1} {$round <= $fix_rounds} {incr round} {
  set nets [fix_slow_nets $fix_margin $fix_slew_bound]
  puts "Round $round: nets on paths within $fix_margin ns at slow with over $fix_slew_bound ns of slew: [llength $nets]"
  set before [cell_states]
  global_route -start_incremental
  set count [fix_buffer_nets $nets $fix_buffer $round]
  if {!$count} {
    lappend summary "Round $round: no net to mend"
    break
  }
  set changed [legalize_changed $before]
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Round $round: rerouting [dict size $changed] nets"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt
  route_changed $report_dir
  write_db $report_dir/round_$round.odb

  extract_apart $report_dir/parasitics
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min -corner fast]
  lappend summary [slack_line "Round $round, $count nets mended, [dict size $changed] rerouted"]
  file mkdir $report_dir/round_$round
  timing_reports $report_dir/round_$round
  if {$setup > $setup_kept && $hold >= min(0.0, $hold_kept)} {
    set kept $report_dir/round_$round.odb
    set setup_kept $setup
    set hold_kept $hold
  } else {
    lappend summary "Round $round is worse than the one before and is not kept"
    break
  }
  if {$setup >= $fix_margin} break
}
lappend summary "Kept: [expr {$kept eq $::env(FLOW_IN) ? {the trim database unchanged} : $kept}]"
file copy -force $kept $::env(FLOW_OUT)
foreach round_file [glob -nocomplain $report_dir/round_*.odb] { file delete $round_file }
puts "FIX ROUNDS"
puts [join $summary \n]
puts "Wrote $::env(FLOW_OUT)"
