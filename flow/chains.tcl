source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_IN)
set block [ord::get_db_block]

# SCAN FLOPS BY CLOCK
set domains [dict create clk_pix {} clk_core {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} { error "[$inst getName] is clocked by [llength $clocks] clocks" }
  dict lappend domains [get_name [lindex $clocks 0]] $inst
}
set pix_flops [dict get $domains clk_pix]
set core_flops [dict get $domains clk_core]
puts "Scan flops: [llength $pix_flops] on clk_pix, [llength $core_flops] on clk_core"

# ORDER BY LOCATION
# A domain is cut into as many vertical strips as it has chains, with equal counts. Each chain climbs the western
# half of its strip and comes down the eastern half, so it starts and ends low, near the scan pins.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_even {items parts} {
  set result {}
  set total [llength $items]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $total / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

proc order_chains {flops count} {
  set keyed {}
  foreach inst $flops { lappend keyed [list {*}[centre $inst] $inst] }
  set chains {}
  foreach strip [split_even [lsort -integer -index 0 $keyed] $count] {
    lassign [split_even $strip 2] up down
    set chain {}
    foreach item [lsort -integer -index 1 $up] { lappend chain [lindex $item 2] }
    foreach item [lsort -integer -decreasing -index 1 $down] { lappend chain [lindex $item 2] }
    lappend chains $chain
  }
  return $chains
}

# First stages of the crossing and reset synchronizers.
proc is_sync_first {inst} {
  set name [$inst getName]
  return [expr {[string match {*u_sync*stage1*} $name] || [string match {*u_rst*stage1*} $name]}]
}

set chains [concat [order_chains $pix_flops $scan_pix_chains] \
                   [order_chains $core_flops [expr {$scan_chains - $scan_pix_chains}]]]

# STITCH
proc net_of_iterm {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc net_of_bterm {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} { $iterm disconnect }
  $iterm connect $net
}

# The scan ports have buffers of their own from placement on, so the enable and each chain start at the output of
# the input port's buffer, and a chain ends at the input of scan_out's. Returns the buffer on a port's net, or
# nothing.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq "" || [llength [$net getITerms]] != 1} { return "" }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "" }
  return $inst
}

set enable_port [$block findBTerm scan_en]
set buffer [port_buffer $enable_port]
set scan_enable [expr {$buffer ne "" ? [[$buffer findITerm X] getNet] : [net_of_bterm $enable_port]}]
set report [open [file join [file dirname $::env(FLOW_OUT)] chains.txt] w]
set dropped_ties 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  if {[llength $chain] > $scan_max_length} { error "chain $index has [llength $chain] flops, over $scan_max_length" }

  # A synchronizer's first stage may not end a chain, so it moves one place up.
  if {[is_sync_first [lindex $chain end]]} {
    set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
  }

  set in [$block findBTerm "scan_in\[$index\]"]
  set buffer [port_buffer $in]
  if {$buffer ne ""} {
    set previous [net_of_iterm [$buffer findITerm X] "scan_in_${index}_buffered"]
  } else {
    set previous [net_of_bterm $in]
  }
  foreach inst $chain {
    attach $inst SCD $previous
    attach $inst SCE $scan_enable
    set previous [net_of_iterm [$inst findITerm Q] "scan_net_[$inst getId]"]
  }

  set out [$block findBTerm "scan_out\[$index\]"]
  set buffer [port_buffer $out]
  set end [expr {$buffer ne "" ? [$buffer findITerm A] : $out}]
  set tie_net [$end getNet]
  if {$tie_net ne "NULL" && $tie_net ne ""} {
    $end disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
      incr dropped_ties
    }
  }
  $end connect $previous
  set clock [expr {$index < $scan_pix_chains ? "clk_pix" : "clk_core"}]
  puts $report "$index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
close $report
puts "Stitched [llength $chains] chains, removed $dropped_ties tie cells from scan_out"

report_design_area

save_stage $::env(FLOW_OUT)
