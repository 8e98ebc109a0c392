source [file join [file dirname [info script]] eco_slack.tcl]
set ::flow_stage eco_repair
load_back_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set report_dir [file dirname $::env(FLOW_OUT)]

set touched {}
foreach name [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n] {
  if {[$block findNet $name] ne "NULL"} { dict set touched $name 1 }
}
puts "Nets that the change touched: [dict size $touched]"

# The base's slack on the same paths: the repair must reach it, or zero where the base meets timing.
set base_timing [dict create {*}[read [open $::env(ECO_BASE_TIMING)]]]
set setup_goal [expr {min(0.0, [dict get $base_timing touched_setup_slow])}]
set hold_goal [expr {min(0.0, [dict get $base_timing touched_hold_fast])}]
set design_hold_goal [expr {min(0.0, [dict get $base_timing hold_fast])}]
puts [format "Goal on the touched paths: setup %.3f ns at slow, hold %.3f ns at fast" $setup_goal $hold_goal]
puts [format "Goal on every path: hold %.3f ns at fast" $design_hold_goal]

# SLOW STAGES
# The resizer works on placement estimates and left ECO 1's compare paths 0.9 ns short, with their slowest stage a
# base nand4_1 driving 0.14 pF at 2.4 ns of slew (eco1-03). So on each touched path under the setup goal, as
# extracted, every output with more than 0.75 ns of slew gets a buffer beside it, or the next buffer size where it
# is a buffer itself, before the resizer runs.
set slow_stage_slew 0.75
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                  sg13g2_buf_8 sg13g2_buf_16}

proc touched_pins {touched} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return [get_pins -quiet $pins]
}

proc mend_slow_stages {touched goal bound round} {
  global buffer_sizes
  set stages {}
  foreach path [find_timing_paths -through [touched_pins $touched] -path_delay max -corner slow -slack_max $goal \
                  -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] <= $bound} continue
      dict set stages [get_full_name $pin] $pin
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  set resized 0
  dict for {name pin} $stages {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {[$inst isDoNotTouch] || [llength [$net getBTerms]]} continue
    set master [[$inst getMaster] getName]
    if {[dict exists $buffer_sizes $master]} {
      lappend ::stage_resizes [$inst getName] [dict get $buffer_sizes $master]
      incr resized
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr buffered
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -location [list $x $y] \
      -buffer_name "eco_stage_${round}_${buffered}_buf" -net_name "eco_stage_${round}_$buffered"
  }
  puts "Round $round: [dict size $stages] outputs over $bound ns of slew on touched paths under the goal,\
    $buffered buffered, $resized buffers resized"
}

# A slow buffer is resized by a direct edit of the database once the round's repair has run, since the resizer
# stops on the parasitics of a cell resized beside the extracted wires (EST-0104), until the next round's extraction
# is read.
proc resize_stage_buffers {} {
  set db [ord::get_db]
  foreach {name master} $::stage_resizes {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} { $inst swapMaster [$db findMaster $master] }
  }
  set ::stage_resizes {}
}

# HOLD MISSES ELSEWHERE
# New sinks move the mean clock arrival that the port budgets count from, so a hold miss can appear at a port that
# the change did not touch (eco2-01: result outputs). The data nets of every path under the goal are opened to the
# repair as well.
proc hold_miss_nets {goal} {
  set nets {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $goal -group_path_count 1000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      foreach net [get_nets -quiet -of_objects [get_property $point pin]] {
        dict set nets [[sta::sta_to_db_net $net] getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# ELECTRICAL LIMITS
# A new gate on a base net adds its load to the base's driver, which can take the net over the fanout limit while
# every path still meets timing (ECO 2 on the base of 8fec4a5: place43791/X at 14 loads against 8).
# So a round also counts the pins of touched nets over a slew, capacitance or fanout limit at both corners, and
# repairs while any remain.
proc electrical_violations {touched} {
  set count 0
  foreach corner {slow fast} {
    tee -quiet -variable report_text \
      [list report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner]
    foreach line [split $report_text \n] {
      if {![string match *VIOLATED* $line]} continue
      set pin [get_pins -quiet [lindex $line 0]]
      if {![llength $pin]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [dict exists $touched [$net getName]]} { incr count }
    }
  }
  return $count
}

# REPAIR ROUNDS
# Each round extracts as sign-off does and repairs with small margins, by sizing and buffering for setup and by
# buffers for hold and electrical limits. Every cell and net that the change did not touch is marked dont_touch for
# the repair, so that nothing else of the base is sized, buffered or moved, and the marks come off afterwards. The
# last round only extracts and reports, so three rounds are two repairs and their check. A second repair is needed
# because the first one's buffers and sizes are only estimated from the placement until they are routed. The hold
# margin stays under the 12 ps by which the flow reads hold worse than sign-off, as in the base's routed stages.
set setup_margin 0.05
set hold_margin 0.01
set repair_rounds 3
set summary {}
for {set round 1} {$round <= $repair_rounds} {incr round} {
  extract_apart $report_dir/parasitics
  lappend summary [slack_line "Round $round, whole design"]
  lappend summary [touched_line "Round $round" [dict keys $touched]]
  set setup [touched_slack [dict keys $touched] max slow]
  set hold [touched_slack [dict keys $touched] min fast]
  set design_hold [sta::worst_slack -min -corner fast]
  set electrical [electrical_violations $touched]
  lappend summary "Round $round: pins of touched nets over a slew, capacitance or fanout limit: $electrical"
  puts [lindex $summary end]
  if {$setup >= $setup_goal - 0.001 && $hold >= $hold_goal - 0.001 &&
      $design_hold >= $design_hold_goal - 0.001 && !$electrical} break
  if {$round == $repair_rounds} break

  # The global router must be in incremental mode before any cell is added, or the new nets get no guides.
  set before [cell_states]
  global_route -start_incremental
  set ::stage_resizes {}
  mend_slow_stages [dict keys $touched] $setup_goal $slow_stage_slew $round
  set opened $touched
  set missed [hold_miss_nets $design_hold_goal]
  foreach name $missed { dict set opened $name 1 }
  puts "Round $round: [llength $missed] nets on paths under the hold goal"

  set free_cells {}
  foreach name [dict keys $opened] {
    foreach iterm [[$block findNet $name] getITerms] { dict set free_cells [[$iterm getInst] getName] 1 }
  }
  set marked_cells {}
  set marked_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $free_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend marked_cells $inst
  }
  foreach net [$block getNets] {
    if {[dict exists $opened [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend marked_nets $net
  }
  puts "Round $round: [dict size $free_cells] cells and [dict size $opened] nets open to repair"

  repair_design -slew_margin 10 -cap_margin 10 -verbose
  # No pin swaps: a swap on a touched cell moves a pin onto the net of its other pin, which can be a dont_touch
  # net, and the database refuses that (ODB-0373).
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 100 -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $hold_margin -max_iterations 100 -verbose
  foreach inst $marked_cells { $inst setDoNotTouch 0 }
  foreach net $marked_nets { $net setDoNotTouch 0 }
  resize_stage_buffers

  # A round that changed no cell ends the repair, since the next one would find the same paths.
  if {[cell_states] eq $before} {
    puts "Round $round changed no cell"
    break
  }
  set changed [legalize_changed $before]
  foreach {name net} $changed {
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Round $round: rerouting [dict size $changed] nets"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt
  route_changed $report_dir
  save_stage $::env(FLOW_OUT)
}
if {![file exists $::env(FLOW_OUT)]} { save_stage $::env(FLOW_OUT) }

set touched_file [open $report_dir/touched_nets.txt w]
puts $touched_file [join [lsort [dict keys $touched]] \n]
close $touched_file

# REPORTS
puts "ECO TIMING"
puts [join $summary \n]
timing_reports $report_dir
