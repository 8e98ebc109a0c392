source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_IN)

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SHARED TIE CELLS
# Every flop of the kit has a reset pin, so each one without a reset is held by a tie cell, and the floorplan's
# repair_tie_fanout gives every pin a tie of its own: 9,987 tie cells and 72,482 um2 in route-06, 1.3% of the core.
# Pins in the same 80 um square now share a tie, at most 8 to one.
set tie_bin 80.0
set tie_fanout 8

proc share_ties {master_name port} {
  global tie_bin tie_fanout
  set block [ord::get_db_block]
  set bin [expr {$tie_bin * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [[$iterm getInst] getLocation] x y
      dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $x $iterm $inst]
    }
  }
  set kept 0
  set removed 0
  dict for {key loads} $bins {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set group [lrange $loads $first [expr {$first + $tie_fanout - 1}]]
      set keeper [lindex $group 0 2]
      set keeper_net [[$keeper findITerm $port] getNet]
      incr kept
      foreach item [lrange $group 1 end] {
        lassign $item x iterm tie
        if {$tie eq $keeper} continue
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $keeper_net
        if {[llength [$old_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old_net
          incr removed
        }
      }
    }
  }
  puts "$master_name: $kept tie cells hold their pins, $removed removed"
}

share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO
report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# ELECTRICAL REPAIR
# The scan enable and the chain wires are buffered here for the first time. Wires are cut at 800 um, about 160 fF
# of Metal2 or Metal3 at the slow corner's maximum RC and half the kit's 300 fF default limit. The margins leave a
# fifth of each limit for routing detours, which the placement estimate does not see.
# repair_design skips nets held by case analysis, so test_mode is released for it. Left out, its 67 loads saw up to
# 5.6 ns of slew at route-05's detailed placement.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 800 -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_ports test_mode]
sram_input_buffers 0.5
report_design_area

# SETUP REPAIR
# Legalize first, because legalizing after repair on the global placement cost 0.7 ns of slack. Both corners are loaded, so a
# resize that helps setup at the slow corner is seen against the fast one too.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
remove_rebuffer_strings 100 200
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage $::env(FLOW_OUT)
