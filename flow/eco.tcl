source [file join [file dirname [info script]] eco_common.tcl]
set ::flow_stage eco
load_back_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set report_dir [file dirname $::env(FLOW_OUT)]

# FILL AND INCREMENTAL ROUTING
# The base is reused at the routing level: base cells keep their places and nets whose pins did not change keep
# their wires, as a partition imported at the routing preservation level does in the study of incremental FPGA
# implementation with Xilinx Partitions, SmartGuide and HMFlow (section 2.1).
remove_fillers
set before [cell_states]
global_route -start_incremental

# NETLIST CHANGE
# The patch script's commands. Every net that gains or loses a pin is kept for rerouting.
set changed_nets {}

proc eco_add_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "net $name is already in the base" }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_add_cell {name master x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  if {[$block findInst $name] ne "NULL"} { error "instance $name is already in the base" }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_connect {inst_name pin net_name} {
  global changed_nets
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  if {$net eq "NULL"} { error "no net $net_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed_nets $net_name 1
}

proc eco_remove_cell {name} {
  global changed_nets
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
  }
  odb::dbInst_destroy $inst
}

source $::env(ECO_PATCH)

# Nets that the change left without a pin go with their wires.
set emptied 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset changed_nets $name
    incr emptied
  }
}
puts "Nets emptied by the change and removed: $emptied"

# NEW FLOPS ON THE CLOCK TREE
# The patch places a new flop by its data, which can stand hundreds of um from the other loads of the leaf that
# drives its clock and take that leaf's clock slew over its limit. Each new flop therefore joins the leaf of its own
# clock tree, below the same clock gate or port, whose nearest load is closest to it among the leaves with room under
# the fanout limit, and is placed beside that load.
set clock_fanout_limit 8

proc tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_leaves {net} {
  set visited {}
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![tree_buffer [$driver getInst]]} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [dict exists $visited [[$input getNet] getName]]} break
    dict set visited [$net getName] 1
    set net [$input getNet]
  }
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[tree_buffer [$iterm getInst]]} {
        set output [[$iterm getInst] findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } else {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

set moved_flops 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set own [$clock getNet]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf [clock_leaves $own] {
    set loads [expr {[llength [$leaf getITerms]] - 1 + ($leaf ne $own ? 1 : 0)}]
    if {$loads > $clock_fanout_limit} continue
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isOutputSignal] || $sink eq $inst || [tree_buffer $sink] || [[$sink getMaster] isBlock]} continue
      lassign [$sink getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf $sink_x $sink_y] }
    }
  }
  if {$best eq ""} {
    puts "New flop [$inst getName]: no leaf of its clock tree has room under the fanout limit"
    continue
  }
  lassign $best distance leaf sink_x sink_y
  if {$leaf ne $own} {
    $clock disconnect
    $clock connect $leaf
    dict set changed_nets [$own getName] 1
    dict set changed_nets [$leaf getName] 1
  }
  $inst setLocation $sink_x $sink_y
  incr moved_flops
  puts [format "New flop %s: leaf %s, placed beside its nearest load, %.1f um away" [$inst getName] \
    [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
puts "New flops placed at their clock leaves: $moved_flops"

# PLACEMENT
# New cells start next to the logic that they join, and go to the nearest free sites.
foreach {name net} [legalize_changed $before] { dict set changed_nets $name 1 }

# WIRES
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Nets whose pins changed or moved: [dict size $changed_nets], wires destroyed: $destroyed"
set touched [open $report_dir/touched_nets.txt w]
puts $touched [join [lsort [dict keys $changed_nets]] \n]
close $touched

# ROUTING
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
route_changed $report_dir

report_design_area
save_stage $::env(FLOW_OUT)
