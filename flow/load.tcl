source [file join [file dirname [info script]] settings.tcl]

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
                  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# The SRAMs have no m40C view, so their m55C view stands in at the fast corner.
proc read_corners {} {
  global platform_dir sram_dir sram_masters
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $sram_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  }
}

# SRAM INPUT SLEW
# The SRAM views measure slew from 30 to 70% with a derate of 0.5, and the cells from 20 to 80%, so that a cell's
# 0.463 ns read 0.618 ns at an SRAM data input in place-07, over its limit of 0.595 ns. repair_design leaves such
# pins, and OpenSTA takes no slew limit on a pin, so every SRAM input over the bound gets a buffer beside it.
proc sram_input_buffers {bound} {
  set count 0
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet *u_macro] -filter "direction == input"] {
    if {[string match *CLK [get_name $pin]] || [get_property $pin slew_max] <= $bound} continue
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set inst_box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set y [expr {abs($y - [$inst_box yMin] / double($dbu)) < abs($y - [$inst_box yMax] / double($dbu)) ?
                 [$inst_box yMin] / double($dbu) - 22.0 : [$inst_box yMax] / double($dbu) + 22.0}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name "sram_input_[incr count]_buf" -net_name "sram_input_$count"
  }
  puts "SRAM inputs over $bound ns of slew: $count, each buffered beside its pin"
}

proc load_stage {odb} {
  global platform_dir flow_root min_routing_layer max_routing_layer
  read_corners
  read_db $odb
  read_sdc $flow_root/constraints/flow.sdc
  source $platform_dir/setRC.tcl
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
  }
}

proc save_stage {odb} {
  write_db $odb
  puts "Wrote $odb"
}

# REBUFFER STRINGS
# Names of rebuffer cells (setup repair's naming) that stand in a series of at least min_length, each feeding the
# next.
proc rebuffer_strings {min_length} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set head 1
    if {$input ne "NULL"} {
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set head 0 }
      }
    }
    if {!$head} continue
    set chain [list [$inst getName]]
    set current $inst
    while {[llength $chain] < 1000} {
      set output [[$current findITerm X] getNet]
      if {$output eq "NULL"} break
      set next ""
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
      }
      if {$next eq ""} break
      lappend chain [$next getName]
      set current $next
    }
    if {[llength $chain] >= $min_length} { lappend found {*}$chain }
  }
  return $found
}

# Setup repair can string rebuffer cells into a delay line on a critical path (ten sg13g2_buf_1, about 1 ns, on the
# worst path of route-03). Strings of three and more are removed and the paths repaired again by sizing only.
proc remove_rebuffer_strings {repair_tns max_iterations} {
  set string_cells [rebuffer_strings 3]
  puts "Rebuffer cells in strings of three or more: [llength $string_cells]"
  if {[llength $string_cells]} {
    remove_buffers {*}$string_cells
    repair_timing -setup -repair_tns $repair_tns -max_iterations $max_iterations -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -verbose
  }
}
