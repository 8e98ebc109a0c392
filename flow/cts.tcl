source [file join [file dirname [info script]] back.tcl]
set ::flow_stage cts
load_stage $::env(FLOW_IN)
set_dont_use $back_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file dirname $::env(FLOW_OUT)]

set sram_clock_advance 0.8      ;# ns ahead of the register mean at the slow corner
set sram_clock_buffer sg13g2_buf_8
set tap_reach 250.0             ;# um from a tree pin to an SRAM clock buffer
set relay_reach 800.0           ;# um, with a relay buffer half way
set relay_delay 0.15            ;# ns, first estimate of a relay stage

# SRAM CLOCK PINS OFF THE TREE
# The builder would balance the SRAMs with the registers. They come off clk_core here and are hung on the tree
# afterwards, ahead of the registers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne "clk_core"} { error "[$inst getName]/$name is not on clk_core" }
    $iterm disconnect
    lappend sram_pins $iterm
  }
}
puts "Disconnected [llength $sram_pins] SRAM clock pins from clk_core"

# CLOCK GATES BESIDE THEIR REGISTERS
# Placement puts a clock gate near its enable logic, which can leave it hundreds of um from its registers. Its output
# then reaches the subtree over one long wire (1.3 ns of slew at slow on route-06). Each gate moves to the centre of
# its registers before the tree is built, and the enable path takes the wire instead.
set moved_gates 0
set longest_move 0.0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
    incr count
  }
  if {!$count} continue
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {round($x / $count)}]
  set new_y [expr {round($y / $count)}]
  set longest_move [expr {max($longest_move, (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu))}]
  $inst setLocation $new_x $new_y
  incr moved_gates
}
detailed_placement
puts [format "Moved %d clock gates to their registers, longest move %.0f um" $moved_gates $longest_move]

# REGISTER TREE
# The builder repeats each trunk every distance_between_buffers. At 200 um a register sat up to 24 buffers below the
# port (3.7 ns at slow in route-12). Of 200, 400 and 600 um on the same placement, 400 um left the least setup miss
# after global routing (runs/area-01.rst). The root and trunk buffers are asked for as buf_8 (-root_buf, -tree_buf),
# and buf_16 stays in the list that the builder sizes from: on one placement that left 23,321 um2 less after the tree
# than a buf_16 root, at -0.213 against -0.344 ns after the tree's repair, while the registers' arrivals spread over
# 0.952 against 0.829 ns at slow (runs/trial-05.rst).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 400 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_8 -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf buffers stay where the builder puts them. Area-03a and area-04 moved every leaf buffer that stood over 50 um
# from its registers to their centre; the long wire then moved up to the branch net above, which detoured in turn
# (the branch nets of res_tx's gated leaves read up to 0.40 ns at slow after routing in area-04). Long leaves are
# split instead (LEAVES).

# CLOCK GATE OUTPUTS
# A clock gate is a weak driver (sg13g2_slgcp_1), and the builder can put its subtree's root far from it: in
# route-08 blob_match's feature gate drove 0.19 pF, with 1.2 ns of slew and 0.9 ns of delay after routing, which
# made its registers the latest of the tree. A gate whose output net spans more than 40 um gets a buffer beside it.
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / double($dbu) <= 40.0} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  lassign [$inst getLocation] x y
  incr gate_buffers
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]] -buffer_name gate_output_${gate_buffers}_buf -net_name gate_output_$gate_buffers
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
}
detailed_placement
puts "Clock gates with a buffer beside them: $gate_buffers"

# LEAVES
# The builder leaves some leaf nets too long for the clock slew limit (150 ps at typical), gives the root buffer of
# a small gated tree up to 16 sinks, over the fanout limit of 8, and hangs some registers on nets that also drive
# tree buffers, a level early (0.2 ns at slow in route-07). On such a net the registers are grouped by distance, at
# most 8 to a group and 60 um across, and every group that breaks the slew bound, or every group where the fanout is
# over or a tree buffer shares the net, gets a buffer at its centre. Tree buffers on an over-full net are grouped
# the same way. The bound at slow on placement parasitics is 0.12 ns. Route-12 built its leaves to 0.11 ns here and
# read 0.120 ns at slow after routing and 87.6 ps at typical in sign-off, against the specification's 150 ps.
# Placement parasitics miss a leaf net's detours: every register leaf that read over 0.15 ns at slow after
# routing in area-02 and in area-04 (the leaf nets of gated registers spread under their gate, up to 0.49 ns) spanned
# more than 300 um with its driver. On a net that spans more than 300 um every group gets a buffer, so that the long
# wire is driven by the builder's buffer and each group by one of its own.
# Group buffers under the builder's buffer put their registers one level below the rest of the tree, which the
# builder had balanced without them. In area-06 the 856 registers behind them were the latest of the tree, up to
# 0.40 ns after the other gated registers once routed (4.359 against 3.960 ns at slow). Where the builder's buffer
# is left driving group buffers only, it is taken out and the group buffers hang on the net above, so that they
# keep the builder's level. A net above that would go over the fanout limit keeps the extra level.
set leaf_slew_bound 0.12
set leaf_group_size 8
set leaf_group_span 60.0
set leaf_long_span 300.0

proc group_by_distance {items size span} {
  global dbu
  set groups {}
  set items [lsort -integer -index 0 $items]
  while {[llength $items]} {
    lassign [lindex $items 0] seed_x seed_y
    set keyed {}
    foreach item $items {
      lassign $item x y
      lappend keyed [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $item]
    }
    set group {}
    set rest {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lassign $entry distance item
      if {[llength $group] < $size && $distance <= $span * $dbu} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    lappend groups $group
    set items [lsort -integer -index 0 $rest]
  }
  return $groups
}

proc leaf_buffer {net group index} {
  global dbu
  set x 0
  set y 0
  set pins {}
  foreach item $group {
    lassign $item item_x item_y pin
    incr x $item_x
    incr y $item_y
    lappend pins $pin
  }
  set location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]]
  set name "[$net getName]_leaf_$index"
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location -buffer_name ${name}_buf \
    -net_name $name
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc lift_groups {net} {
  set driver [net_driver $net]
  if {$driver eq ""} { return 0 }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return 0 }
  set above [[$buffer findITerm A] getNet]
  set above_driver [net_driver $above]
  if {$above_driver eq "" || [string match *lgcp* [[[$above_driver getInst] getMaster] getName]]} { return 0 }
  set groups {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "[$net getName]_leaf_*" [$inst getName]]} {
      lappend groups $iterm
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      return 0
    }
  }
  set fanout [expr {[llength [$above getITerms]] - 2 + [llength $groups]}]
  if {![llength $groups] || $fanout > 8} { return 0 }
  foreach iterm $groups {
    $iterm disconnect
    $iterm connect $above
  }
  foreach inst $dummies { odb::dbInst_destroy $inst }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  return 1
}

estimate_parasitics -placement
set leaf_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  dict set leaf_nets [$net getName] $net
}
set split_nets 0
set leaf_buffers 0
set lifted 0
foreach net [dict values $leaf_nets] {
  set registers {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match *lgcp* $master] || [[$inst getMaster] isBlock]} {
      lappend others [list $x $y $pin $slew]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers [list $x $y $pin $slew]
    }
  }
  set fanout [expr {[llength $registers] + [llength $others]}]
  set over [expr {$fanout > 8}]
  set box [$net getTermBBox]
  set long [expr {[llength $registers] > 1 && ([$box dx] + [$box dy]) / double($dbu) > $leaf_long_span}]
  set index 0
  foreach group [group_by_distance $registers $leaf_group_size $leaf_group_span] {
    set worst [tcl::mathfunc::max {*}[lmap item $group {lindex $item 3}]]
    if {$worst <= $leaf_slew_bound && !$over && !$long && ![llength $others]} continue
    leaf_buffer $net $group $index
    incr index
  }
  if {$over && [llength $others] > 1} {
    foreach group [group_by_distance $others $leaf_group_size $leaf_group_span] {
      if {[llength $group] < 2} continue
      leaf_buffer $net $group $index
      incr index
    }
  }
  if {$index} {
    incr split_nets
    incr leaf_buffers $index
    puts [format "Leaf %s: %d registers, %d other sinks, %d buffers" [$net getName] [llength $registers] \
      [llength $others] $index]
    incr lifted [lift_groups $net]
  }
}
detailed_placement
estimate_parasitics -placement
set over_bound 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $leaf_slew_bound} { incr over_bound }
}
puts "Leaf buffers: $leaf_buffers on $split_nets clock nets, $lifted of those nets lifted to the net above"
puts "Register clock pins over $leaf_slew_bound ns now: $over_bound"

# CLOCK NETS OVER THE FANOUT LIMIT
# With trunk buffers 400 um apart or more the builder can hang 16 buffers on the root net of a small gated tree. Their
# sinks are grouped 8 at a time within 400 um, each group behind a buffer of its own.
set fanout_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend sinks [list $x $y [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
  }
  if {[llength $sinks] <= 8} continue
  set index 100
  foreach group [group_by_distance $sinks 8 400.0] {
    if {[llength $group] < 2} continue
    leaf_buffer $net $group $index
    incr index
    incr fanout_buffers
  }
}
detailed_placement
puts "Buffers on clock nets over the fanout limit: $fanout_buffers"

# LEAF SIZES
# The builder's buffers are sized from its list (buf_4, buf_8, buf_16). A buffer that drives registers only takes
# the smallest of buf_4 and buf_8 that keeps its registers under the leaf bound. Buffers higher in the tree keep their
# size, because the builder balanced the tree with their delays, and the latency buffers (delaybuf) keep theirs too.
# Since placement parasitics miss detours, the size also follows the span of the leaf net with its driver, from the
# routed leaves of area-04's repair stage (slow corner, sign-off's extraction): buf_4 leaves within 200 um read at
# most 0.123 ns (1,792 leaves) and those of 200 to 300 um up to 0.165 ns, buf_8 leaves of 200 to 300 um at most
# 0.100 ns. So buf_4 serves up to 200 um and buf_8 up to 300 um; a longer leaf keeps the builder's size.
set leaf_span_limit {sg13g2_buf_4 200.0 sg13g2_buf_8 300.0}
proc leaf_slew {inst} {
  set worst 0.0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
      slew_max])}]
  }
  return $worst
}

estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match delaybuf* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set drives_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set drives_buffer 1
    }
  }
  if {!$drives_buffer} { lappend leaves $inst }
}
set resized {}
foreach inst $leaves {
  set original [[$inst getMaster] getName]
  set box [[[$inst findITerm X] getNet] getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
  foreach size {sg13g2_buf_4 sg13g2_buf_8} {
    if {$size eq $original} break
    if {$span > [dict get $leaf_span_limit $size]} continue
    replace_cell [$inst getName] $size
    if {[leaf_slew $inst] <= $leaf_slew_bound} {
      dict incr resized "$original to $size"
      break
    }
    replace_cell [$inst getName] $original
  }
}
puts "Leaf buffers resized: $resized"

# GATE ARRIVALS
# The builder balances a gate's subtree only against the tree that drives the gate, and its latency buffers in front
# of a gate follow its own estimate of the subtree. Both ends of the spread therefore sit behind gates, and each gate
# is measured here against the mean of every register.
proc gate_above {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

proc gate_depth {gate} {
  set depth 0
  while {[set gate [gate_above [$gate findITerm CLK]]] ne ""} { incr depth }
  return $depth
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

estimate_parasitics -placement
set registers {}
set gate_registers {}
foreach pin [sta::all_registers -clock_pins -clock clk_core] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
  lappend registers $pin
  set gate [gate_above $iterm]
  if {$gate ne ""} { dict lappend gate_registers [$gate getName] $pin }
}
set register_mean [mean_arrival $registers]
set gates [lsort -integer -index 1 [lmap name [dict keys $gate_registers] {
  list $name [gate_depth [$block findInst $name]]
}]]
puts [format "Register mean at slow: %.3f ns" $register_mean]

# LATE GATED SUBTREES
# In layout-01 span_fill's group gate (_255235_, 26 registers) sat behind 14 of the builder's buffers, 0.54 ns after
# the register mean at slow at this stage, and its registers launched into the map words 0.96 ns after those were
# clocked once routed (runs/skew-01.rst). A gate whose registers arrive more than 0.10 ns late on average is hung on
# the net above the buffer that drives it, one buffer at a time, while that buffer's delay takes it no further than
# 0.10 ns early and the net above stays within the fanout limit of 8. A buffer left with no load but its dummy
# loads is removed.
set gate_late_bound 0.10

proc clock_sinks {net} {
  set real {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
    } else {
      lappend real $iterm
    }
  }
  return [list $real $dummies]
}

proc lift_gate {gate late bound} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver eq ""} { return 0 }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return 0 }
  set above [[$buffer findITerm A] getNet]
  if {$above eq "NULL" || [net_driver $above] eq ""} { return 0 }
  set stage [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] -
                   [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  if {$late - $stage < -$bound} { return 0 }
  lassign [clock_sinks $net] sinks dummies
  set emptied [expr {[llength $sinks] == 1}]
  lassign [clock_sinks $above] above_sinks
  if {[llength $above_sinks] + ($emptied ? 0 : 1) > 8} { return 0 }
  $clock_pin disconnect
  $clock_pin connect $above
  if {$emptied} {
    foreach dummy $dummies { odb::dbInst_destroy $dummy }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 1
}

# One buffer a gate in each pass, with the parasitics estimated again between passes.
set lifts 0
set lifted {}
for {set pass 1} {$pass <= 16} {incr pass} {
  set moved 0
  foreach entry $gates {
    set gate [$block findInst [lindex $entry 0]]
    set late [expr {[mean_arrival [dict get $gate_registers [$gate getName]]] - $register_mean}]
    if {$late > $gate_late_bound && [lift_gate $gate $late $gate_late_bound]} {
      dict incr lifted [$gate getName]
      incr moved
    }
  }
  if {!$moved} break
  incr lifts $moved
  estimate_parasitics -placement
}
dict for {name count} $lifted {
  set pins [dict get $gate_registers $name]
  puts [format "Gate %s: %d registers, lifted %d buffers, now %+.3f ns from the register mean" $name [llength $pins] \
    $count [expr {[mean_arrival $pins] - $register_mean}]]
}
detailed_placement
puts "Buffers lifted over late gates: $lifts"

# EARLY GATED SUBTREES
# A gate behind another gate gets no latency buffers of its own: in area-06 the 101 registers behind u_run_cut's
# prep gate and the gate under it arrived 0.55 ns before the register mean at slow. A gate whose registers arrive
# more than 0.15 ns early on average gets buffers at its clock pin. Outer gates go first, since a buffer there also
# delays the gates behind them.
proc delay_gate {gate name} {
  global dbu
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 10.0}]] \
    -buffer_name ${name}_buf -net_name $name
  [[$gate findITerm CLK] getNet] setSigType CLOCK
  estimate_parasitics -placement
}

set gate_delays 0
foreach entry $gates {
  set gate [$block findInst [lindex $entry 0]]
  set pins [dict get $gate_registers [$gate getName]]
  set early [expr {$register_mean - [mean_arrival $pins]}]
  set added 0
  while {$early > 0.15 && $added < 8} {
    delay_gate $gate gate_delay_$gate_delays
    incr gate_delays
    incr added
    set early [expr {$register_mean - [mean_arrival $pins]}]
  }
  if {$added} {
    puts [format "Gate %s: %d registers, %d buffers at its clock pin, now %.3f ns before the register mean" \
      [$gate getName] [llength $pins] $added $early]
  }
}
detailed_placement
puts "Buffers at the clock pins of early gates: $gate_delays"

# GATES AHEAD OF THEIR LAUNCH
# A gated divider step register can be clocked well before the register that launches its operand: in layout-01 the
# ratio divider's step registers were clocked 0.69 ns before the aperture read register at global route, on a path
# that missed by 1.283 ns. Setup reads about 0.6 ns worse at global route than here, so a gate whose worst incoming
# path is within 0.3 ns of failing, launched more than 0.10 ns after the gate's registers are clocked, gets a buffer
# at its clock pin while the worst path out of its registers keeps 0.2 ns more slack than the path in. At most 4.
# Paths that start and end behind the same gate are left out on both sides, since a buffer at the gate moves both
# of their ends. In timing-05 the ratio divider's own step path (-0.280 ns) stood as the worst path both in and out
# and stopped the rule before it reached the start path from the aperture read register (-0.228 ns).
set launch_margin 0.3
set launch_lead 0.10

proc register_clock_arrival {pin} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
  if {![llength $clock_pin]} { return "" }
  return [get_property $clock_pin arrival_max_rise]
}

proc worst_path {direction cells names} {
  set far [expr {$direction eq "to" ? "startpoint" : "endpoint"}]
  set paths [find_timing_paths -$direction $cells -path_delay max -corner slow -group_path_count 200 \
    -endpoint_path_count 4 -sort_by_slack]
  foreach path $paths {
    set pin [get_property $path $far]
    if {![get_property $pin is_port] && [dict exists $names [get_full_name [$pin instance]]]} continue
    return $path
  }
  return {}
}

set launch_delays 0
foreach entry $gates {
  set gate [$block findInst [lindex $entry 0]]
  set names [dict create]
  foreach pin [dict get $gate_registers [$gate getName]] { dict set names [get_full_name [$pin instance]] 1 }
  set cells [get_cells [dict keys $names]]
  set added 0
  while {$added < 4} {
    set into [worst_path to $cells $names]
    if {![llength $into]} break
    # A path found earlier is no longer valid once the next search runs, so its properties are read first.
    set slack [get_property $into slack]
    set start [get_property $into startpoint]
    set end [get_property $into endpoint]
    if {$slack > $launch_margin || [get_property $start is_port]} break
    set launch [register_clock_arrival $start]
    if {$launch eq ""} break
    set lead [expr {$launch - [register_clock_arrival $end]}]
    set out [worst_path from $cells $names]
    set out_slack [expr {[llength $out] ? [get_property $out slack] : 1e9}]
    if {$lead < $launch_lead || $out_slack < $slack + 0.2} break
    delay_gate $gate launch_delay_$launch_delays
    incr launch_delays
    incr added
  }
  if {$added} {
    set into [worst_path to $cells $names]
    puts [format "Gate %s: %d buffers at its clock pin for its launch, worst path in now %.3f ns" [$gate getName] \
      $added [get_property $into slack]]
  }
}
detailed_placement
puts "Buffers at the clock pins of gates ahead of their launch: $launch_delays"

# The free register tree gets no delay buffers at its root. Layout-01 put two buf_16 there, which moved all 3,270
# free registers 0.2 ns later to meet a gated mean that span_fill's late gates had raised, and the aperture read
# registers launched the ratio divider's start path that much later (runs/skew-01.rst).

# TREE TAPS
# Every input pin of a buffer on the ungated clk_core tree is a place where an SRAM branch can start, at the arrival
# that the tree gives there.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set taps {}
set nets [list [[$block findBTerm clk_core] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    lappend taps [list $net {*}[pin_centre $iterm] $arrival]
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend nets $output }
  }
}
set mean [dict get [clock_register_means] clk_core slow]
set target [expr {$mean - $sram_clock_advance}]
puts [format "clk_core tree: %d buffer pins, register mean %.3f ns at slow, SRAM target %.3f ns" \
  [llength $taps] $mean $target]

# SRAM BRANCHES
# One buffer beside each SRAM clock pin, fed from the tree pin whose arrival plus the branch delay comes nearest the
# target. Where no pin within reach is early enough, the branch starts further up the tree and gets a relay buffer
# half way. The branch delay starts as an estimate and is replaced by the measured one in later rounds.
proc nearest_tap {taps x y branch_delay reach target} {
  global dbu
  set best {}
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
    if {$distance > $reach} continue
    set miss [expr {abs($arrival + $branch_delay + 0.0004 * $distance - $target)}]
    set cost [expr {$miss + 0.0002 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list {*}$tap $distance $miss]
    }
  }
  return $best
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_buffer {name master x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set master [[ord::get_db] findMaster $sram_clock_buffer]
set halo [expr {round(($macro_halo + 2.0) * $dbu)}]
set branches {}
foreach iterm $sram_pins {
  set macro [$iterm getInst]
  set box [$macro getBBox]
  lassign [pin_centre $iterm] x y
  set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $halo : [$box yMax] + $halo}]
  set name "sram_clock_[$macro getId]_[[$iterm getMTerm] getName]"
  set buffer [new_buffer ${name}_buf $master $x $y]
  set net [new_clock_net $name]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  dict set branches $iterm [list $buffer $x $y 0.15 {}]
}

for {set round 1} {$round <= 3} {incr round} {
  dict for {iterm branch} $branches {
    lassign $branch buffer x y branch_delay relay
    set input [$buffer findITerm A]
    $input disconnect
    if {[llength $relay]} {
      set relay_net [[$relay findITerm X] getNet]
      [$relay findITerm A] disconnect
      [$relay findITerm X] disconnect
      odb::dbInst_destroy $relay
      odb::dbNet_destroy $relay_net
      set branch_delay [expr {$branch_delay - $relay_delay}]
      set relay {}
    }
    set tap [nearest_tap $taps $x $y $branch_delay $tap_reach $target]
    if {![llength $tap] || [lindex $tap 5] > 0.15} {
      set far [nearest_tap $taps $x $y [expr {$branch_delay + $relay_delay}] $relay_reach $target]
      if {[llength $far] && (![llength $tap] || [lindex $far 5] < [lindex $tap 5])} {
        set tap $far
        set branch_delay [expr {$branch_delay + $relay_delay}]
        lassign $tap net tap_x tap_y
        set relay [new_buffer "[$buffer getName]_relay" $master [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}]]
        set relay_net [new_clock_net "[[[$buffer findITerm X] getNet] getName]_relay"]
        [$relay findITerm A] connect $net
        [$relay findITerm X] connect $relay_net
      }
    }
    if {![llength $tap]} { error "no clk_core tree pin within $relay_reach um of [[$iterm getInst] getName]" }
    lassign $tap net tap_x tap_y tap_arrival distance
    if {[llength $relay]} {
      $input connect [[$relay findITerm X] getNet]
    } else {
      $input connect $net
    }
    dict set branches $iterm [list $buffer $x $y $branch_delay $relay $tap_arrival $distance]
  }
  estimate_parasitics -placement
  dict for {iterm branch} $branches {
    lassign $branch buffer x y branch_delay relay tap_arrival distance
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    puts [format "  round %d %-50s tap %.3f at %4.0f um%s, arrival %.3f, offset %+.3f ns" $round $pin $tap_arrival \
      $distance [expr {[llength $relay] ? " with relay" : ""}] $arrival [expr {$arrival - $mean}]]
    dict set branches $iterm [list $buffer $x $y [expr {$arrival - $tap_arrival - 0.0004 * $distance}] $relay]
  }
}
detailed_placement

# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
read_sdc $flow_root/constraints/flow.sdc
back_constraints
estimate_parasitics -placement
clock_report $report_dir/clock_tree.txt
puts [read [open $report_dir/clock_tree.txt]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# SETUP AND HOLD REPAIR
repair_timing -setup -repair_tns 20 -verbose
remove_rebuffer_strings 20 200
# Hold is repaired to zero here. The routed stages repair what the wires take from it, on extracted parasitics, where
# the flow reads hold 12 ps worse than sign-off. A margin of 0.05 ns here cost 2,127 delay cells against 1,370.
repair_timing -hold -hold_margin 0.0 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
timing_reports $report_dir
save_stage $::env(FLOW_OUT)
