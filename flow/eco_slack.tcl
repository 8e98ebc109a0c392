source [file join [file dirname [info script]] eco_common.tcl]

# EXTRACTION APART
# As in the repair stage: extract_parasitics rewrites the wires that it reads, so each extraction runs in a session
# of its own on a copy of the database, and this session only reads the SPEF.
proc extract_apart {spef_dir} {
  global flow_root
  file mkdir $spef_dir
  write_db $spef_dir/extract.odb
  exec env FLOW_IN=$spef_dir/extract.odb SPEF_DIR=$spef_dir openroad -no_init -no_splash -exit \
    -threads $::env(FLOW_THREADS) $flow_root/flow/extract.tcl >@ stdout 2>@ stderr
  file delete $spef_dir/extract.odb
  # The resizer estimates the nets that it changes from their placement. From global routes, a second round stopped
  # on a net that the first round had buffered and routed (RSZ-0074, found route to 7 pins, expected 8).
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $spef_dir/$corner.spef }
  port_budgets
}

proc slack_line {label} {
  set line [format "%s: setup %.3f ns at slow (TNS %.3f ns), %.3f ns at fast; hold %.3f ns at slow, %.3f ns at fast" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -max -corner fast] [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  puts $line
  return $line
}

# Worst slack of the paths through the touched nets at one corner, or 1e9 when none is timed.
proc touched_slack {nets min_max corner} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set worst 1e9
  set paths [find_timing_paths -through [get_pins -quiet $pins] -path_delay $min_max -corner $corner \
    -group_path_count 1]
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  return $worst
}

proc touched_line {label nets} {
  set line [format "%s, paths through the touched nets: setup %.3f ns at slow, hold %.3f ns at fast" $label \
    [touched_slack $nets max slow] [touched_slack $nets min fast]]
  puts $line
  return $line
}
