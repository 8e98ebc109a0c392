source [file join [file dirname [info script]] .. flow load.tcl]
load_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# OUTLINE
# The core must be the frozen outline, at 1.25:1.
set core [$block getCoreArea]
set line [format "core %.2f x %.2f um, frozen outline %.2f x %.2f um" [um [$core dx]] [um [$core dy]] $core_width $core_height]
if {abs([um [$core dx]] - $core_width) > 0.001 || abs([um [$core dy]] - $core_height) > 0.001} { fail $line } else { pass $line }
set ratio [expr {double([$core dx]) / [$core dy]}]
set line [format "aspect ratio %.4f:1, target %.2f:1 within 0.5%%" $ratio $aspect_ratio]
if {abs($ratio / $aspect_ratio - 1) > 0.005} { fail $line } else { pass $line }

# UTILIZATION
# The outline is sized for 48% after routing with both ECOs in. Cell area only grows after placement, so the placed
# cells and macros with the ECO allowance must already fill no more than 48%, and at least 42%.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {[info exists macro_area] ? $macro_area + $area : $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set eco_area [expr {$eco_instances * $cell_area / $cells}]
set utilization [expr {($cell_area + $eco_area + $macro_area) / $core_area}]
set low [expr {$target_utilization - 0.06}]
set high $target_utilization
set line [format "utilization %.1f%% (cells %.0f, ECO allowance %.0f, macros %.0f um2, core %.0f um2), allowed %.0f%% to %.0f%%" \
  [expr {100 * $utilization}] $cell_area $eco_area $macro_area $core_area [expr {100 * $low}] [expr {100 * $high}]]
if {$utilization < $low || $utilization > $high} { fail $line } else { pass $line }

# MACROS
set grid [expr {round(0.005 * $dbu)}]
if {[llength $macros] != 9} { fail "[llength $macros] macros, expected 9" } else { pass "9 macros" }
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$orientation ni {R0 MX}} { fail "$name is placed $orientation, only R0 and MX keep the supply pins upright" }
  if {$x % $grid || $y % $grid} { fail "$name at [um $x] [um $y] is off the manufacturing grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed ([$inst getPlacementStatus])" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax], \
                       [$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$gap < round(2 * $macro_halo * $dbu)} { fail "$name and [$other getName] stand [um $gap] um apart, under two halos" }
  }
}
pass "macro orientation, grid, overlap and spacing checked"

# KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {$intruders < 10} { fail "[$inst getName] lies within the halo of [$macro getName]" }
      incr intruders
    }
  }
}
if {$intruders} { fail "$intruders cells inside macro halos" } else { pass "no cell inside a [format %.0f $macro_halo] um halo" }

# PIN SIDES
set die [$block getDieArea]
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box xMin] == [$die xMin]} { return west }
      if {[$box xMax] == [$die xMax]} { return east }
      if {[$box yMin] == [$die yMin]} { return south }
      if {[$box yMax] == [$die yMax]} { return north }
    }
  }
  return none
}
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    clk_pix - rst_pix_n - pix_* { set want west }
    pkt_* { set want north }
    res_* - sts_* { set want east }
    default { set want south }
  }
  set side [pin_side $bterm]
  if {$side ne $want} { fail "pin $name is on the $side side, expected $want"; incr wrong_side }
}
if {!$wrong_side} { pass "every signal pin on its side" }

# ROUTING LAYERS
if {$max_routing_layer ne "Metal5"} { fail "flow routes signals up to $max_routing_layer, not Metal5" }
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        fail "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} { fail "supply wire of [$net getName] on TopMetal2"; break }
    }
  }
}
pass "signals end at $max_routing_layer, no TopMetal2"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers and inverters to the scan inputs of the flops.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      if {[[$iterm getMTerm] getName] eq "SCD"} { lappend loads [list flop $inst] }
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[next_loads [$output getNet]] }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
  }
  return $loads
}

set stitched 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {$net ne "NULL" && $net ne ""} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} { fail "chain $index forks or stops after $length flops"; break }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} { set end $object; break }
    incr length
    set last $object
    foreach clock [get_property [get_pins [$object getName]/CLK] clocks] {
      if {[get_name $clock] ni $clocks} { lappend clocks [get_name $clock] }
    }
    set net [[$object findITerm Q] getNet]
  }
  set want [expr {$index < $scan_pix_chains ? "clk_pix" : "clk_core"}]
  if {$end ne "scan_out\[$index\]"} { fail "chain $index ends at '$end'"; continue }
  if {$length == 0 || $length > $scan_max_length} { fail "chain $index has $length flops" }
  if {$clocks ne [list $want]} { fail "chain $index is clocked by {$clocks}, expected $want" }
  if {[string match {*u_sync*stage1*} [$last getName]] || [string match {*u_rst*stage1*} [$last getName]]} { fail "chain $index ends on synchronizer stage [$last getName]" }
  incr stitched $length
  puts [format "     chain %2d  %-8s %3d flops" $index $want $length]
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} { fail "[$inst getName] is not a scan flop" }
}
if {$stitched != $flops} { fail "chains hold $stitched of $flops scan flops" } else { pass "$scan_chains chains hold all $flops scan flops" }

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
