source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_IN)
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# FREE SITES
# Rows are already cut around the macros and their halos, so any free run of sites in a row is a legal spot.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]

# Puts a cell on the free sites nearest to a point and fixes it there.
proc place_beside {inst x y} {
  global rows taken
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] x0 x1 y0 y1 site orient
    set dy [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$dy >= $best_cost || $x1 - $x0 < $width} continue
    set last [expr {$x1 - $width}]
    set used [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]
    set wanted [expr {$x0 + round(($x - $width / 2 - $x0) / double($site)) * $site}]
    set wanted [expr {min(max($wanted, $x0), $x0 + ($last - $x0) / $site * $site)}]
    set candidates [list $wanted]
    foreach span $used { lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}] }
    foreach left $candidates {
      if {$left < $x0 || $left > $last} continue
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$cost >= $best_cost} continue
      set clear 1
      foreach span $used {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $index $left $y0 $orient]
        set best_cost $cost
      }
    }
  }
  if {![llength $best]} { error "no free sites for [$inst getName]" }
  lassign $best index left bottom orient
  dict lappend taken $index [list $left [expr {$left + $width}]]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
}

# Splits a net with a buffer. Its driver stays on the outer net, and the given pins or ports move to the buffer's
# output.
proc split_net {outer moved name cell} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set inner [odb::dbNet_create $block ${name}_buffered]
  foreach pin $moved {
    $pin disconnect
    $pin connect $inner
  }
  [$buffer findITerm A] connect $outer
  [$buffer findITerm X] connect $inner
  return $buffer
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PORT BUFFERS
# Every port but the clocks meets the logic through a buffer fixed inside the core edge next to its pin, from
# global placement on. The unused scan ports get theirs too, so that chains.tcl stitches behind them. Being fixed,
# they are kept by the repairs, which remove no fixed buffer. Marked dont-touch instead, they stopped the placer's
# own repair (RSZ-3006, since no buffer may go in front of a dont-touch pin).
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set core [$block getCoreArea]
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$net isSpecial]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set moved [expr {[$bterm getIoType] eq "INPUT" ? [$net getITerms] : [list $bterm]}]
  set buffer [split_net $net $moved ${name}_port sg13g2_buf_4]
  lassign [centre [$bterm getBBox]] x y
  place_beside $buffer [expr {min(max($x, [$core xMin]), [$core xMax])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax])}]
  incr port_count
}
puts "Port buffers: $port_count"

# SRAM OUTPUT BUFFERS
# An SRAM data output may drive 64 fF, and the placer can take its capture register hundreds of microns away
# (78.8 fF in route-06's sign-off). A buffer at the edge of the halo beside each used output holds that wire
# to the halo's width.
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match *_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} continue
    set loads {}
    foreach pin [$net getITerms] { if {$pin ne $iterm} { lappend loads $pin } }
    if {![llength $loads]} continue
    set name "[$inst getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]"
    set buffer [split_net $net $loads $name sg13g2_buf_2]
    place_beside $buffer {*}[centre [$iterm getBBox]]
    incr sram_count
  }
}
puts "SRAM output buffers: $sram_count"

# GLOBAL PLACEMENT
# Timing driven, so that the placer buffers the wide nets that synthesis left unbuffered and keeps those buffers.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
save_stage $::env(FLOW_OUT)
