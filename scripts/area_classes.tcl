source [file join [file dirname [info script]] .. flow back.tcl]

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop_on_failures {} {
  global failures
  if {$failures} {
    puts "AREA CLASSES FAILED: $failures"
    exit 1
  }
}

# Columns after the first are right-aligned. Every cell is already a string.
proc table {header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set lines {}
  foreach row [list $header {} {*}$rows] {
    if {![llength $row]} {
      lappend lines [join [lmap width $widths {string repeat - $width}] "  "]
      continue
    }
    set cells {}
    set column 0
    foreach cell $row {
      set width [lindex $widths $column]
      if {$column} {
        lappend cells [format "%${width}s" $cell]
      } else {
        lappend cells [format "%-${width}s" $cell]
      }
      incr column
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  return $lines
}

proc grouped {value} {
  set digits [format %.0f $value]
  set sign ""
  if {[string index $digits 0] eq "-"} {
    set sign -
    set digits [string range $digits 1 end]
  }
  while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
  return $sign$digits
}

proc percent {part whole} {
  return [format %.2f%% [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]]
}

proc drive {master} {
  return [expr {[regexp {_(\d+)$} $master -> size] ? $size : 0}]
}

proc by_drive {masters} {
  return [lsort -command {apply {{a b} {expr {[drive $a] - [drive $b]}}}} $masters]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Half perimeter of the box around {x y} points
proc spread {points} {
  if {[llength $points] < 2} { return 0.0 }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
                [tcl::mathfunc::min {*}$ys]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set report {}
set summary {}

proc line {{text ""}} {
  global report
  lappend report $text
}

proc key {name value} {
  global summary
  lappend summary "$name $value"
}

# DATABASE
set odb $::env(AREA_ODB)
set run $::env(AREA_RUN)
set report_dir $::env(AREA_DIR)
file mkdir $report_dir
if {![file isfile $odb] || ![file readable $odb]} {
  fail "no database at $odb"
  stop_on_failures
}
if {[catch {load_back_stage $odb} message]} {
  fail "cannot load $odb with its Liberty: $message"
  stop_on_failures
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLASSES
# A buffer or inverter with its output unconnected and its input on a clock net is one of the clock tree
# builder's dummy loads (clkload), so it is counted with the tree.
set class_names {
  scan_flops      "scan flops"
  other_flops     "other flops and latches"
  clock_tree      "clock tree buffers and inverters"
  clock_gates     "clock gates"
  hold_delay      "hold delay cells"
  signal_buffers  "signal buffers"
  inverters       "inverters"
  ties            "ties"
  logic           "logic"
}
set physical_names {fill decap antenna tap}
foreach name [list {*}[dict keys $class_names] {*}$physical_names macros] {
  set cells($name) 0
  set area($name) 0.0
  set masters($name) {}
}
set database_cells 0
set database_area 0.0
set readiness_cells 0
set readiness_area 0.0
set physical_unfilled 0.0
set unclassed {}
set signal_buffer_insts {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set cell_area [master_area $master]
  incr database_cells
  set database_area [expr {$database_area + $cell_area}]
  if {![$master isBlock] && ![$master isFiller]} {
    incr readiness_cells
    set readiness_area [expr {$readiness_area + $cell_area}]
  }
  if {![info exists has_liberty($name)]} {
    set has_liberty($name) [expr {[sta::find_liberty_cell $name] ni {NULL ""}}]
  }

  set class ""
  if {[$master isBlock]} {
    if {$has_liberty($name)} { set class macros }
  } elseif {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]} {
    if {[string match *decap* $name]} {
      set class decap
    } elseif {$type eq "CORE_ANTENNACELL"} {
      set class antenna
    } elseif {$type eq "CORE_SPACER"} {
      set class fill
    } else {
      set class tap
    }
    if {![$master isFiller]} { set physical_unfilled [expr {$physical_unfilled + $cell_area}] }
  } elseif {[string match CORE* $type] && $has_liberty($name)} {
    switch -glob -- $name {
      sg13g2_sdf* { set class scan_flops }
      sg13g2_df* - sg13g2_dl[hl]* { set class other_flops }
      *lgcp* { set class clock_gates }
      sg13g2_dlygate* { set class hold_delay }
      sg13g2_tie* { set class ties }
      sg13g2_buf_* - sg13g2_inv_* {
        set input NULL
        set output NULL
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
          if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {($output ne "NULL" && [$output getSigType] eq "CLOCK") ||
            ($output eq "NULL" && $input ne "NULL" && [$input getSigType] eq "CLOCK")} {
          set class clock_tree
        } elseif {[string match sg13g2_buf_* $name]} {
          set class signal_buffers
          lappend signal_buffer_insts $inst
        } else {
          set class inverters
        }
      }
      default { set class logic }
    }
  }
  if {$class eq ""} {
    dict incr unclassed "$name $type [expr {$has_liberty($name) ? {with} : {no}}]"
    continue
  }
  set cell_class([$inst getId]) $class
  incr cells($class)
  set area($class) [expr {$area($class) + $cell_area}]
  dict incr masters($class) $name
}

dict for {entry count} $unclassed {
  lassign $entry name type liberty
  fail "cannot class master $name (type $type, $liberty Liberty model): $count cells"
}
stop_on_failures

# TOTALS
set std_cells 0
set std_area 0.0
foreach name [dict keys $class_names] {
  incr std_cells $cells($name)
  set std_area [expr {$std_area + $area($name)}]
}
set listed_cells [expr {$std_cells + $cells(macros)}]
set listed_area [expr {$std_area + $area(macros)}]
foreach name $physical_names {
  incr listed_cells $cells($name)
  set listed_area [expr {$listed_area + $area($name)}]
}
if {$listed_cells != $database_cells || abs($listed_area - $database_area) > 0.01} {
  fail [format "classes add up to %d cells and %.3f um2, the database holds %d cells and %.3f um2" \
    $listed_cells $listed_area $database_cells $database_area]
}
if {abs($readiness_area - $physical_unfilled - $std_area) > 0.01} {
  fail [format "standard cells %.3f um2, but the non-filler count less antenna and tap cells gives %.3f um2" \
    $std_area [expr {$readiness_area - $physical_unfilled}]]
}
stop_on_failures

# CLASS TABLE
line "Area by class, run $run"
line "database $odb"
line
set rows {}
foreach {name title} $class_names {
  lappend rows [list $title [grouped $cells($name)] [grouped $area($name)] [percent $area($name) $std_area]]
  key class.$name.cells $cells($name)
  key class.$name.area [format %.3f $area($name)]
}
lappend rows [list "standard cells" [grouped $std_cells] [grouped $std_area] 100.00%]
foreach text [table {class cells "area um2" share} $rows] { line $text }
key std_cells.cells $std_cells
key std_cells.area [format %.3f $std_area]

line
line "Outside the standard-cell total, by master:"
line
set rows {}
foreach name [list {*}$physical_names macros] {
  if {![dict size $masters($name)]} {
    lappend rows [list $name - 0 0]
  }
  foreach master [lsort [dict keys $masters($name)]] {
    set count [dict get $masters($name) $master]
    set each [master_area [[ord::get_db] findMaster $master]]
    lappend rows [list $name $master [grouped $count] [grouped [expr {$count * $each}]]]
  }
  key $name.cells $cells($name)
  key $name.area [format %.3f $area($name)]
}
foreach text [table {class master cells "area um2"} $rows] { line $text }

# UTILIZATION
# ECO readiness (scripts/eco_readiness.tcl) counts every cell that is neither a macro nor a filler, antenna cells
# included, and adds the allowance of eco_instances (flow/settings.tcl) at that count's mean cell area.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set eco_area [expr {$eco_instances * $readiness_area / $readiness_cells}]
set std_utilization [expr {$std_area / $core_area}]
set macro_utilization [expr {($std_area + $area(macros)) / $core_area}]
set readiness_utilization [expr {($readiness_area + $area(macros)) / $core_area}]
set readiness_eco_utilization [expr {($readiness_area + $eco_area + $area(macros)) / $core_area}]
line
set rows [list \
  [list "core area" [grouped $core_area] ""] \
  [list "standard cells / core" [grouped $std_area] [percent $std_area $core_area]] \
  [list "standard cells and macros / core" [grouped [expr {$std_area + $area(macros)}]] \
    [percent [expr {$std_area + $area(macros)}] $core_area]] \
  [list "ECO readiness count and macros / core" [grouped [expr {$readiness_area + $area(macros)}]] \
    [percent [expr {$readiness_area + $area(macros)}] $core_area]] \
  [list "the same with $eco_instances ECO instances" \
    [grouped [expr {$readiness_area + $eco_area + $area(macros)}]] \
    [percent [expr {$readiness_area + $eco_area + $area(macros)}] $core_area]]]
foreach text [table {utilization "area um2" share} $rows] { line $text }
line
line [format "ECO readiness counts %s cells of %s um2 (antenna cells in, fillers out), mean %.3f um2, so its" \
  [grouped $readiness_cells] [grouped $readiness_area] [expr {$readiness_area / $readiness_cells}]]
line [format "allowance for %d ECO instances is %s um2." $eco_instances [grouped $eco_area]]
key core.area [format %.3f $core_area]
key utilization.std_cells [format %.5f $std_utilization]
key utilization.with_macros [format %.5f $macro_utilization]
key readiness.cells $readiness_cells
key readiness.area [format %.3f $readiness_area]
key readiness.eco_area [format %.3f $eco_area]
key utilization.readiness [format %.5f $readiness_utilization]
key utilization.readiness_eco [format %.5f $readiness_eco_utilization]

# CLOCK TREE WALK
# From each clock's port through buffers, inverters and clock gates. role() records what each reached cell is;
# a buffer's level counts the buffers and inverters above it, gates not included.
set clocks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lappend clocks $clock_name
  set tree_buffers($clock_name) {}
  set tree_dummies($clock_name) {}
  set tree_gates($clock_name) {}
  set tree_registers($clock_name) 0
  set tree_macros($clock_name) 0
  set tree_others($clock_name) 0
  set tree_diodes($clock_name) 0
  set register_levels($clock_name) {}
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "clock $clock_name: no net on its source [get_full_name $port]"
      continue
    }
    set queue [list [list [$bterm getNet] 0 ""]]
    for {set next 0} {$next < [llength $queue]} {incr next} {
      lassign [lindex $queue $next] net level gate
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set id [$inst getId]
        set class $cell_class($id)
        if {$class eq "macros"} {
          set role($id) macro
          incr tree_macros($clock_name)
          continue
        }
        if {[info exists role($id)]} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
          set output [output_net $inst]
          set gate_of($id) $gate
          if {$output eq "NULL"} {
            set role($id) dummy
            lappend tree_dummies($clock_name) $inst
          } else {
            set role($id) buffer
            lappend tree_buffers($clock_name) $inst
            lappend queue [list $output [expr {$level + 1}] $gate]
            set output_of($id) $output
          }
        } elseif {$class eq "clock_gates"} {
          set role($id) gate
          set gate_of($id) $gate
          lappend tree_gates($clock_name) $inst
          set output [[$inst findITerm GCLK] getNet]
          if {$output ne "NULL"} {
            lappend queue [list $output $level $inst]
            set output_of($id) $output
          }
        } elseif {$class in {scan_flops other_flops}} {
          set role($id) register
          set register_inst($id) $inst
          set register_clock($id) $clock_name
          set gate_of($id) $gate
          incr tree_registers($clock_name)
          lappend register_levels($clock_name) $level
        } elseif {$class eq "antenna"} {
          set role($id) diode
          incr tree_diodes($clock_name)
        } else {
          set role($id) other
          incr tree_others($clock_name)
        }
      }
    }
  }
}

# Buffers of each tree in the clock class, and clock class cells that no walk reached
set walked 0
set walked_outside 0
foreach clock_name $clocks {
  foreach inst [list {*}$tree_buffers($clock_name) {*}$tree_dummies($clock_name)] {
    incr walked
    if {$cell_class([$inst getId]) ne "clock_tree"} { incr walked_outside }
  }
}
set unreached [expr {$cells(clock_tree) - ($walked - $walked_outside)}]

# CLOCK TREE FIGURES
# A subtree is the part of a tree behind one clock gate, or the free part that no gate drives, and a register
# belongs to its nearest gate up the tree. A leaf's diameter is the half perimeter of the box of its loads' cell
# centres, and a subtree's spread the same for its registers.
foreach id [array names role] {
  if {$role($id) ne "register"} continue
  set gate $gate_of($id)
  set subtree [expr {$gate eq "" ? "free $register_clock($id)" : [$gate getId]}]
  lappend subtree_points($subtree) [centre $register_inst($id)]
}

set tree_found 0
foreach clock_name $clocks {
  line
  line "Clock tree of $clock_name"
  line
  set leaf {}
  set inner {}
  set leaf_masters {}
  set inner_masters {}
  set dummy_masters {}
  set inner_with_registers 0
  set leaf_registers 0
  foreach bin {0 1 2 3 4 5 6 7 8 >8} {
    set histogram(leaf,$bin) 0
    set histogram(inner,$bin) 0
    set histogram(free,$bin) 0
    set histogram(gated,$bin) 0
  }
  set subtrees [list "free $clock_name" {*}[lmap inst $tree_gates($clock_name) {$inst getId}]]
  foreach subtree $subtrees {
    set subtree_leaves($subtree) 0
    set subtree_diameter($subtree) 0.0
    if {![info exists subtree_points($subtree)]} { set subtree_points($subtree) {} }
  }
  foreach inst $tree_buffers($clock_name) {
    set id [$inst getId]
    set counts {buffer 0 dummy 0 register 0 macro 0 gate 0 other 0}
    set points {}
    foreach iterm [$output_of($id) getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set kind $role([$load getId])
      if {$kind eq "diode"} continue
      dict incr counts $kind
      if {$kind ne "dummy"} { lappend points [centre $load] }
    }
    set fanout [tcl::mathop::+ {*}[dict values $counts]]
    set bin [expr {$fanout > 8 ? ">8" : $fanout}]
    set master [[$inst getMaster] getName]
    if {[dict get $counts buffer]} {
      lappend inner $inst
      dict incr inner_masters $master
      incr histogram(inner,$bin)
      if {[dict get $counts register]} { incr inner_with_registers }
      continue
    }
    lappend leaf $inst
    dict incr leaf_masters $master
    incr histogram(leaf,$bin)
    set registers [dict get $counts register]
    incr leaf_registers $registers
    set gate $gate_of($id)
    set subtree [expr {$gate eq "" ? "free $clock_name" : [$gate getId]}]
    incr subtree_leaves($subtree)
    set subtree_diameter($subtree) [expr {$subtree_diameter($subtree) + [spread $points]}]
    incr histogram([expr {$gate eq "" ? "free" : "gated"}],[expr {$registers > 8 ? ">8" : $registers}])
  }
  foreach inst $tree_dummies($clock_name) { dict incr dummy_masters [[$inst getMaster] getName] }
  set gate_area 0.0
  foreach inst $tree_gates($clock_name) { set gate_area [expr {$gate_area + [master_area [$inst getMaster]]}] }
  key clock.$clock_name.registers $tree_registers($clock_name)
  key clock.$clock_name.macro_pins $tree_macros($clock_name)
  key clock.$clock_name.gates [llength $tree_gates($clock_name)]
  key clock.$clock_name.gate_area [format %.3f $gate_area]
  if {![llength $tree_buffers($clock_name)]} {
    line [format "No tree buffers. %s registers, %d macro clock pins and %d clock gates (%s um2) are on the port's\
net and the gates' outputs." [grouped $tree_registers($clock_name)] $tree_macros($clock_name) \
      [llength $tree_gates($clock_name)] [grouped $gate_area]]
    foreach name {leaf_buffers inner_buffers dummy_loads tree_area leaf_registers_mean} {
      key clock.$clock_name.$name 0
    }
    continue
  }
  set tree_found 1

  # By master
  set rows {}
  set tree_area 0.0
  set totals {0 0.0 0 0.0 0 0.0}
  foreach master [by_drive [lsort -unique [concat [dict keys $leaf_masters] [dict keys $inner_masters] \
      [dict keys $dummy_masters]]]] {
    set each [master_area [[ord::get_db] findMaster $master]]
    set row [list $master]
    set column 0
    foreach counts [list $leaf_masters $inner_masters $dummy_masters] {
      set count [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
      lappend row [grouped $count] [grouped [expr {$count * $each}]]
      lset totals $column [expr {[lindex $totals $column] + $count}]
      lset totals [expr {$column + 1}] [expr {[lindex $totals [expr {$column + 1}]] + $count * $each}]
      set tree_area [expr {$tree_area + $count * $each}]
      incr column 2
    }
    lappend rows $row
  }
  lappend rows [list total {*}[lmap value $totals {grouped $value}]]
  foreach text [table {master leaf um2 inner um2 "dummy loads" um2} $rows] { line $text }
  line
  line [format "Tree area %s um2 in buffers, inverters and dummy loads, and %s um2 more in %d clock gates." \
    [grouped $tree_area] [grouped $gate_area] [llength $tree_gates($clock_name)]]
  line [format "Registers %s, macro clock pins %d, antenna diodes %d, other sinks %d." \
    [grouped $tree_registers($clock_name)] $tree_macros($clock_name) $tree_diodes($clock_name) \
    $tree_others($clock_name)]
  set levels $register_levels($clock_name)
  if {[llength $levels]} {
    line [format "Buffers from the port to a register: %d to %d, mean %.2f." [tcl::mathfunc::min {*}$levels] \
      [tcl::mathfunc::max {*}$levels] [expr {double([tcl::mathop::+ {*}$levels]) / [llength $levels]}]]
  }
  if {$inner_with_registers} {
    line "$inner_with_registers inner buffers also drive registers directly."
  }

  # By fanout
  line
  set rows {}
  foreach kind {leaf inner} {
    lappend rows [list "$kind buffers" {*}[lmap bin {1 2 3 4 5 6 7 8 >8} {set histogram($kind,$bin)}]]
  }
  foreach text [table {"fanout (dummy loads included)" 1 2 3 4 5 6 7 8 >8} $rows] { line $text }

  # Leaves
  if {[llength $leaf]} {
    line
    line [format "Leaf buffers drive %.2f registers on average (%s registers on %s leaves)." \
      [expr {double($leaf_registers) / [llength $leaf]}] [grouped $leaf_registers] [grouped [llength $leaf]]]
    line
    set rows {}
    foreach kind {free gated} title {"free tree" "behind a gate"} {
      lappend rows [list $title {*}[lmap bin {0 1 2 3 4 5 6 7 8 >8} {set histogram($kind,$bin)}]]
    }
    foreach text [table {"registers per leaf" 0 1 2 3 4 5 6 7 8 >8} $rows] { line $text }
    line
    set buckets {free "free tree" 8 "gates of 1 to 8" 16 "gates of 9 to 16" 32 "gates of 17 to 32"
                 64 "gates of 33 to 64" 128 "gates of 65 to 128" 1000000000 "gates of over 128"}
    set rows {}
    set low 0
    foreach {high title} $buckets {
      set members {}
      foreach subtree $subtrees {
        set count [llength $subtree_points($subtree)]
        set free [string match "free *" $subtree]
        if {($high eq "free") == $free && ($free || ($count > $low && $count <= $high))} {
          lappend members $subtree
        }
      }
      if {$high ne "free"} { set low $high }
      if {![llength $members]} continue
      set registers 0
      set leaves 0
      set diameter 0.0
      set register_spread 0.0
      foreach subtree $members {
        incr registers [llength $subtree_points($subtree)]
        incr leaves $subtree_leaves($subtree)
        set diameter [expr {$diameter + $subtree_diameter($subtree)}]
        set register_spread [expr {$register_spread + [spread $subtree_points($subtree)]}]
      }
      lappend rows [list $title [llength $members] [grouped $registers] [grouped $leaves] \
        [format %.2f [expr {$leaves ? double($registers) / $leaves : 0.0}]] \
        [format %.1f [expr {double($leaves) / [llength $members]}]] \
        [format %.0f [expr {$leaves ? $diameter / $leaves : 0.0}]] \
        [format %.0f [expr {$register_spread / [llength $members]}]]]
    }
    foreach text [table {subtrees count registers leaves "registers per leaf" "leaves each" "leaf diameter um" \
        "register spread um"} $rows] {
      line $text
    }
  }

  key clock.$clock_name.leaf_buffers [llength $leaf]
  key clock.$clock_name.inner_buffers [llength $inner]
  key clock.$clock_name.dummy_loads [llength $tree_dummies($clock_name)]
  key clock.$clock_name.tree_area [format %.3f $tree_area]
  key clock.$clock_name.leaf_registers_mean \
    [format %.3f [expr {[llength $leaf] ? double($leaf_registers) / [llength $leaf] : 0.0}]]
}

line
if {$walked_outside || $unreached} {
  line "Tree walks reached $walked_outside buffers and inverters outside the clock class, and missed $unreached\
of the class."
} else {
  line "Every cell of the clock tree class was reached from a clock port, and no other buffer or inverter was."
}
key clock.walk_outside_class $walked_outside
key clock.class_unreached $unreached

# INSERTION DELAY AND CLOCK POWER
# Only a database with a built tree is timed. A routed one is extracted with sign-off's rules unless AREA_SPEF_DIR
# names an extraction of the same database.
if {$tree_found} {
  set_propagated_clock [all_clocks]
  set spef_dir [expr {[info exists ::env(AREA_SPEF_DIR)] ? $::env(AREA_SPEF_DIR) : ""}]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef_dir ne ""} {
    set spef ""
    foreach name {slow.spef slow_1p08V_125C.spef} {
      if {[file readable $spef_dir/$name]} { set spef $spef_dir/$name }
    }
    if {$spef eq ""} {
      fail "no slow corner SPEF in $spef_dir"
      stop_on_failures
    }
    read_spef -corner slow $spef
    set parasitics "read from $spef"
    set parasitics_key spef
  } elseif {$routed} {
    extract_corners $report_dir/parasitics
    set parasitics "extracted from the routes with sign-off's rules"
    set parasitics_key extracted
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
    set parasitics_key placement
  }

  set arrivals [clock_sink_arrivals register]
  set scene [sta::find_scene slow]
  line
  line "Insertion delay and clock power at the slow corner, parasitics $parasitics:"
  line
  set delay_rows {}
  set power_rows {}
  set activity_count {}
  set activity_sum {}
  foreach clock_name $clocks {
    if {![dict exists $arrivals $clock_name slow]} {
      fail "clock $clock_name: no arrival at a register clock pin at slow"
      continue
    }
    lassign [clock_statistics [dict get $arrivals $clock_name slow]] count low mean high
    lappend delay_rows [list $clock_name [grouped $count] [format %.3f $low] [format %.3f $mean] \
      [format %.3f $high] [format %.3f [expr {$high - $low}]]]
    key clock.$clock_name.insertion_min [format %.4f $low]
    key clock.$clock_name.insertion_mean [format %.4f $mean]
    key clock.$clock_name.insertion_max [format %.4f $high]

    set power {0.0 0.0 0.0}
    foreach inst [list {*}$tree_buffers($clock_name) {*}$tree_dummies($clock_name) {*}$tree_gates($clock_name)] {
      set sta_inst [sta::find_instance [$inst getName]]
      if {$sta_inst eq "NULL" || $sta_inst eq ""} {
        fail "clock $clock_name: [$inst getName] not found by the timer"
        continue
      }
      lassign [sta::instance_power $sta_inst $scene] internal switching leakage
      set power [list [expr {[lindex $power 0] + $internal}] [expr {[lindex $power 1] + $switching}] \
        [expr {[lindex $power 2] + $leakage}]]
      if {![info exists output_of([$inst getId])]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] activity] density duty origin
        set entry [list $clock_name [expr {$role([$inst getId]) eq "gate" ? "gates" : "buffers"}] $origin]
        dict incr activity_count $entry
        dict set activity_sum $entry [expr {([dict exists $activity_sum $entry] ? [dict get $activity_sum $entry] : 0.0) +
          $density * [get_property [get_clocks $clock_name] period] * 1e-9}]
      }
    }
    lassign $power internal switching leakage
    lappend power_rows [list $clock_name [format %.3f [expr {$switching * 1e3}]] \
      [format %.3f [expr {$internal * 1e3}]] [format %.4f [expr {$leakage * 1e3}]] \
      [format %.3f [expr {($internal + $switching + $leakage) * 1e3}]]]
    key clock.$clock_name.switching_mw [format %.4f [expr {$switching * 1e3}]]
    key clock.$clock_name.internal_mw [format %.4f [expr {$internal * 1e3}]]
  }
  foreach text [table {clock registers "min ns" "mean ns" "max ns" "spread ns"} $delay_rows] { line $text }
  line
  foreach text [table {clock "switching mW" "internal mW" "leakage mW" "total mW"} $power_rows] { line $text }
  line
  line "Power of the tree's buffers, inverters, dummy loads and gates (instance_power), with the switching power"
  line "of the nets that they drive. The port's own net is not counted. Activity of those nets as OpenSTA sets it:"
  line
  set rows {}
  dict for {entry count} $activity_count {
    lappend rows [list {*}$entry [grouped $count] [format %.3f [expr {[dict get $activity_sum $entry] / $count}]]]
  }
  foreach text [table {clock drivers origin nets "transitions per period"} $rows] { line $text }
  key parasitics $parasitics_key
} else {
  line
  line "No clock tree in this database: the clocks are ideal, so no insertion delay or clock power is given."
  key parasitics none
}

# SIGNAL BUFFERS
# A buffer tree's source net is the first net up the tree that neither a signal buffer nor a hold delay cell
# drives, since hold repair puts delay cells in series with trees (scan_en at its port, for one). Its fanout counts
# the tree's loads other than its own buffers and delay cells.
set buffer_bins {1 2 3 4 5 6 7 8 9-16 17-32 >32}
foreach bin $buffer_bins { dict set buffer_histogram $bin 0 }
set sources {}
foreach inst $signal_buffer_insts {
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set fanout [llength [$output getBTerms]]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && $cell_class([[$iterm getInst] getId]) ne "antenna"} { incr fanout }
  }
  foreach bin $buffer_bins {
    lassign [split [string trimleft $bin >] -] low high
    if {$bin eq ">32" || ($fanout >= $low && $fanout <= ($high eq "" ? $low : $high))} break
  }
  dict incr buffer_histogram $bin
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || $cell_class([$driver getId]) ni {signal_buffers hold_delay}} break
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne "NULL"} { dict set sources [$net getId] $net }
}

set trees {}
set tie_trees 0
set tie_buffers 0
dict for {id net} $sources {
  set buffers {}
  set depth 0
  set fanout 0
  set queue [list [list $net 0]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] current level
    incr fanout [llength [$current getBTerms]]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set class $cell_class([$load getId])
      if {$class eq "antenna"} continue
      if {$class ni {signal_buffers hold_delay}} {
        incr fanout
        continue
      }
      dict incr buffers [[$load getMaster] getName]
      set depth [expr {max($depth, $level + 1)}]
      set output [[$load findITerm X] getNet]
      if {$output ne "NULL"} { lappend queue [list $output [expr {$level + 1}]] }
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set origin "port [join [lmap bterm [$net getBTerms] {$bterm getName}] ,]"
  } else {
    set origin "[$driver getName] ([[$driver getMaster] getName])"
    if {$cell_class([$driver getId]) eq "ties"} {
      incr tie_trees
      incr tie_buffers [tcl::mathop::+ 0 {*}[dict values $buffers]]
    }
  }
  lappend trees [list $fanout [string map {\\ ""} [$net getName]] [string map {\\ ""} $origin] $buffers $depth]
}
set trees [lsort -integer -decreasing -index 0 $trees]

line
line "Signal buffers"
line
line "Fanout of the nets that signal buffers drive, antenna diodes not counted:"
line
foreach text [table [list fanout {*}$buffer_bins] [list [list nets {*}[lmap count [dict values $buffer_histogram] {grouped $count}]]]] { line $text }
line
line "[grouped [dict size $sources]] source nets have a signal buffer tree. The ten of highest fanout, with the hold"
line "delay cells in their trees and the levels of both:"
line
set sizes [concat [by_drive [dict keys $masters(signal_buffers)]] [lsort [dict keys $masters(hold_delay)]]]
set rows {}
set rank 0
foreach tree [lrange $trees 0 9] {
  lassign $tree fanout name origin buffers depth
  set buffer_count 0
  dict for {master count} $buffers {
    if {![string match sg13g2_dlygate* $master]} { incr buffer_count $count }
  }
  set row [list $name $origin [grouped $fanout] [grouped $buffer_count]]
  foreach size $sizes {
    lappend row [grouped [expr {[dict exists $buffers $size] ? [dict get $buffers $size] : 0}]]
  }
  lappend row $depth
  lappend rows $row
  incr rank
  key signal_buffers.top$rank "$name fanout $fanout buffers $buffer_count depth $depth"
}
set size_titles [lmap size $sizes {regsub {^sg13g2_} $size ""}]
foreach text [table [list net driver fanout buffers {*}$size_titles depth] $rows] { line $text }
line
line "Tie cells drive $tie_trees of the source nets, with $tie_buffers signal buffers in their trees."
key signal_buffers.source_nets [dict size $sources]
key signal_buffers.tie_trees $tie_trees
key signal_buffers.tie_buffers $tie_buffers
foreach bin $buffer_bins { key signal_buffers.fanout.$bin [dict get $buffer_histogram $bin] }

stop_on_failures

# OUTPUT
set out [open $report_dir/report.txt w]
puts $out [join $report \n]
close $out
set out [open $report_dir/summary.txt w]
puts $out "run $run"
puts $out "database $odb"
puts $out [join $summary \n]
puts $out "status pass"
close $out
puts [join $report \n]
puts "AREA CLASSES PASSED: $report_dir/report.txt, $report_dir/summary.txt"
