source [file join [file dirname [info script]] back.tcl]
set ::flow_stage repair
load_back_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set report_dir [file dirname $::env(FLOW_OUT)]

# Repair on the extracted wires. Only sizing and pin swaps for setup: on the routed layout buffer removal crashed
# in rsz::Resizer::stitchTrees (signal 11), and rebuffering stopped on nets whose global route it could not rebuild
# (RSZ-0074). Unchanged cells stay locked while the new and resized ones are legalized, so that no routed cell moves
# under its wires. Returns the nets on every added, resized or moved cell.
proc repair_round {setup_margin hold_margin {edits {}}} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  uplevel #0 $edits
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  sram_input_buffers 0.5
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 600 -skip_buffer_removal \
    -skip_buffering -skip_gate_cloning -verbose
  repair_timing -hold -hold_margin $hold_margin -max_iterations 600 -verbose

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

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  return [dict values $touched]
}

proc patched_wires {} {
  set decoder [odb::dbWireDecoder]
  set patched 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_RECT} {
        incr patched
        break
      }
    }
  }
  return $patched
}

# WIRES THAT DO NOT READ BACK
# The router reads the wires of a routed database back, and an access wire that leaves an off-track pin with a jog
# in both axes stops it (DRT-1010, on SRAM and port pins in route-04). Such nets lose their wires here and are
# routed again on their guides.
proc skewed_wire_nets {} {
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                    $odb::dbWireDecoder_VWIRE]} {
        set last {}
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && [lindex $point 0] != [lindex $last 0] && [lindex $point 1] != [lindex $last 1]} {
          lappend found $net
          break
        }
        set last $point
      }
    }
  }
  return $found
}

# EXTRACTION APART
# extract_parasitics rewrites the wires it reads: route-07's repair met 126 wires at SRAM pins that the router could
# no longer read (DRT-1010) after an extraction in its own session, where none had been before. Each extraction
# therefore runs in a session of its own on a copy of the database, and this session only reads the SPEF.
proc extract_apart {spef_dir round} {
  global flow_root
  file mkdir $spef_dir
  write_db $spef_dir/extract.odb
  exec env FLOW_IN=$spef_dir/extract.odb SPEF_DIR=$spef_dir openroad -no_init -no_splash -exit \
    -threads $::env(FLOW_THREADS) $flow_root/flow/extract.tcl >@ stdout 2>@ stderr
  file delete $spef_dir/extract.odb
  # The resizer estimates the nets that it changes from their global routes, and the SPEF annotates the rest. With
  # no estimate set it timed them by wire load models (EST-0027): route-08's first round read -0.082 ns to itself
  # and -0.547 ns once routed and extracted. After a round's route the incremental global routes no longer reach
  # every pin of some nets, and the resizer stopped on them (RSZ-0074 in the second round of route-09 and route-10),
  # so later rounds estimate from the placement.
  if {$round == 1} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  foreach corner {slow fast} { read_spef -corner $corner $spef_dir/$corner.spef }
  port_budgets
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

set skewed [skewed_wire_nets]
foreach net $skewed { odb::dbWire_destroy [$net getWire] }
puts "Nets with a wire jogged in both axes: [llength $skewed]"
set patched_start [patched_wires]

# REPAIR ROUNDS
# Each round extracts as sign-off does, repairs with a small margin, and routes the nets of changed cells again in
# this session. A round follows while setup or hold fails on the new wires, and the database is saved after each
# route. The flow's timer reads hold 12 ps worse than sign-off at fast (runs/correlation.rst), so the hold margin
# stays under that.
set setup_margin 0.05
set hold_margin 0.01
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
  extract_apart $report_dir/parasitics $round
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  puts [format "Round %d: setup %.3f ns, hold %.3f ns on the extracted wires" $round [expr {$setup_slack * 1e9}] \
    [expr {$hold_slack * 1e9}]]
  if {$round > 1 && $setup_slack >= 0 && $hold_slack >= 0} break

  set touched [repair_round $setup_margin $hold_margin]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "Round $round: rerouting [llength $touched] nets"
  global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt

  # The router's output is held until the attempt ends. The error lines of an attempt that is retried are printed
  # under another tag, since the stage fails on any line that starts with an error tag.
  for {set attempt 1} {1} {incr attempt} {
    set route [list detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
    set failed [catch {tee -quiet -variable route_log $route} message]
    set unreadable {}
    foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $route_log] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { lappend unreadable $net }
    }
    if {!$failed || $attempt >= 10 || ![llength $unreadable]} {
      puts $route_log
      if {$failed} { error "detailed route failed: $message" }
      break
    }
    puts [string map {{[ERROR DRT-1010]} {[RETRIED DRT-1010]}} $route_log]
    puts "Detailed route attempt $attempt stopped on [llength $unreadable] nets with unreadable wires"
    foreach net $unreadable { odb::dbWire_destroy [$net getWire] }
  }

  # ANTENNAS
  # Rerouted nets can break the antenna rule again, so diodes and one more route while any remain.
  for {set antenna_round 1} {$antenna_round <= 3} {incr antenna_round} {
    set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
    puts "Antenna violations after rerouting, round $antenna_round: $antenna_violations"
    if {!$antenna_violations} break
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
  }
  if {$antenna_violations} { error "$antenna_violations antenna violations remain after rerouting" }
  if {![design_is_routed]} { error "the design has unrouted nets" }

  set patched [patched_wires]
  puts "Wires with a patch: $patched_start before the first round, $patched now"
  if {$patched < 0.98 * $patched_start} { error "the routed wires lost their patches" }
  save_stage $::env(FLOW_OUT)
}

# REPORTS
if {$round > $repair_rounds} { extract_apart $report_dir/parasitics $round }
timing_reports $report_dir
