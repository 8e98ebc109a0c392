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
# it is better in setup, hold or slew and worse in none; otherwise the stage ends on the round before.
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

# RESET BYPASS AND HOLD
# In the shift mode test_mode hands the raw resets past rst_sync to every flop, and the shift constraints bound each
# reset port to every reset pin by 8.0 ns. The flow holds test_mode at 0, so no stage before this one times that
# path, and a reset net strung through chains of sg13g2_buf_1 can miss it. Each round therefore also times the reset
# ports with test_mode at 1 and makes the buf_1 and buf_2 drivers on those paths buf_4. Other drivers whose loads see
# more than the slew bound, such as a small inverter or nor2 driving a long net at over 1 ns of slew, are mended as
# on the setup paths.
proc with_test_mode {script} {
  set_case_analysis 1 [get_ports test_mode]
  set result [uplevel 1 $script]
  set_case_analysis 0 [get_ports test_mode]
  return $result
}

proc reset_slack {} {
  return [with_test_mode {
    set worst 1e9
    foreach path [find_timing_paths -from [get_ports {rst_core_n rst_pix_n}] -path_delay max -corner slow \
                    -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    set worst
  }]
}

proc fix_reset_nets {margin} {
  return [with_test_mode {
    set nets {}
    foreach path [find_timing_paths -from [get_ports {rst_core_n rst_pix_n}] -path_delay max -corner slow \
                    -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [fix_driver $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set weak [expr {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}}]
        if {!$weak && [get_property $pin slew_max] <= $::fix_slew_bound} continue
        dict set nets [$net getName] $net
      }
    }
    dict values $nets
  }]
}

# A hold miss left at either corner gets a delay cell in front of its endpoint, as repair_timing would put there.
# Slow counts too: layout-01's scan_in[27] missed by 0.163 ns at slow and 0.116 ns at fast.
set fix_hold_cell sg13g2_dlygate4sd1_1

proc fix_hold_pins {cell round} {
  global dbu
  set count 0
  set pins {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
                    -slack_max 0.0] {
      set pin [get_property $path endpoint]
      if {[dict exists $pins [get_full_name $pin]]} continue
      dict set pins [get_full_name $pin] [list $pin $corner [get_property $path slack]]
    }
  }
  dict for {name entry} $pins {
    lassign $entry pin corner slack
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
    puts [format "Round %d: hold %.4f ns at %s at %s, delay cell %s in front" $round $slack $corner $name $cell]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] -buffer_name fix_hold_${round}_${count} \
      -net_name fix_hold_net_${round}_$count
  }
  return $count
}

# SLEW ON THE EXTRACTED WIRES
# repair_design judges a net by its own estimate, and no closure stage mended a routed net whose extracted slew is
# over the limit: in layout-01 an o21ai_1 (_231128_) drove 496 um to two loads with 2.853 ns of slew at slow against
# 2.507 ns, on no near-critical path, from the repair stage to sign-off. Every net with a pin over its slew limit at
# either corner is mended like the slow nets of the setup paths.
proc fix_slew_nets {} {
  set nets {}
  foreach corner {slow fast} {
    tee -quiet -variable report_text [list report_check_types -max_slew -violators -corner $corner]
    foreach line [split $report_text \n] {
      if {![string match *VIOLATED* $line]} continue
      set pin [get_pins -quiet [lindex $line 0]]
      if {![llength $pin]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set driver [fix_driver $net]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

proc slew_violations {} {
  set count 0
  foreach corner {slow fast} {
    tee -quiet -variable report_text [list report_check_types -max_slew -violators -corner $corner]
    foreach line [split $report_text \n] { if {[string match *VIOLATED* $line]} { incr count } }
  }
  return $count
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
set setup_kept [expr {min([sta::worst_slack -max -corner slow], [reset_slack])}]
set hold_kept [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
set slew_kept [slew_violations]
puts "Pins over the slew limit: $slew_kept"
puts [format "Reset ports with test_mode at 1: %.3f ns at slow" [reset_slack]]
set summary [list [slack_line "Trim database"]]
file mkdir $report_dir/before
timing_reports $report_dir/before
set kept $::env(FLOW_IN)

for {set round 1} {$round <= $fix_rounds} {incr round} {
  set nets [fix_slow_nets $fix_margin $fix_slew_bound]
  puts "Round $round: nets on paths within $fix_margin ns at slow with over $fix_slew_bound ns of slew: [llength $nets]"
  set reset_nets [fix_reset_nets $fix_margin]
  puts "Round $round: weak drivers on reset paths within $fix_margin ns with test_mode at 1: [llength $reset_nets]"
  set slew_nets [fix_slew_nets]
  puts "Round $round: nets with a pin over the slew limit: [llength $slew_nets]"
  foreach net [concat $nets $reset_nets] { set slew_nets [lsearch -all -inline -not -exact $slew_nets $net] }
  set before [cell_states]
  global_route -start_incremental
  set count [fix_buffer_nets [concat $nets $reset_nets $slew_nets] $fix_buffer $round]
  incr count [fix_hold_pins $fix_hold_cell $round]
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
  set reset [reset_slack]
  set setup [expr {min([sta::worst_slack -max -corner slow], $reset)}]
  set hold [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner slow])}]
  set slew [slew_violations]
  lappend summary [slack_line "Round $round, $count nets mended, [dict size $changed] rerouted"]
  lappend summary [format "Round %d: reset ports with test_mode at 1: %.3f ns at slow" $round $reset]
  lappend summary "Round $round: pins over the slew limit: $slew"
  file mkdir $report_dir/round_$round
  timing_reports $report_dir/round_$round
  # A round that mends hold or slew alone can leave setup as it was, so it is kept when it is better in one of the
  # three and worse in none.
  set better [expr {$setup > $setup_kept || $hold > $hold_kept || $slew < $slew_kept}]
  if {$better && $setup >= $setup_kept - 0.002 && $hold >= min(0.0, $hold_kept) && $slew <= $slew_kept} {
    set kept $report_dir/round_$round.odb
    set setup_kept [expr {max($setup, $setup_kept)}]
    set hold_kept $hold
    set slew_kept $slew
  } else {
    lappend summary "Round $round is worse than the one before and is not kept"
    break
  }
  if {$setup >= $fix_margin && $hold >= 0.0 && !$slew} break
}
lappend summary "Kept: [expr {$kept eq $::env(FLOW_IN) ? {the trim database unchanged} : $kept}]"
file copy -force $kept $::env(FLOW_OUT)
foreach round_file [glob -nocomplain $report_dir/round_*.odb] { file delete $round_file }
puts "FIX ROUNDS"
puts [join $summary \n]
puts "Wrote $::env(FLOW_OUT)"
