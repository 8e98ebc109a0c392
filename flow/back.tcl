source [file join [file dirname [info script]] load.tcl]
source [file join $flow_root scripts clock_report.tcl]

set back_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SCAN ENABLE
# The flow SDC leaves scan_en free, so its setup is timed at the functional periods. The func mode holds scan_en at
# 0, and the shift mode runs both clocks at 40 ns, so a scan_en change has 4 core or 3 pixel periods (34.8 and
# 37.5 ns) here, which is still inside the shift period. Hold stays at the launching edge.
proc back_constraints {} {
  set scan_enable [get_ports scan_en]
  set_multicycle_path -setup 4 -from $scan_enable -to [get_clocks clk_core]
  set_multicycle_path -hold 3 -from $scan_enable -to [get_clocks clk_core]
  set_multicycle_path -setup 3 -from $scan_enable -to [get_clocks clk_pix]
  set_multicycle_path -hold 2 -from $scan_enable -to [get_clocks clk_pix]
}

# Every stage after the tree reads the SDC with the port budgets on the built tree.
proc load_back_stage {odb} {
  global back_dont_use
  set ::clock_tree_built 1
  load_stage $odb
  back_constraints
  set_dont_use $back_dont_use
}

# PORT BUDGETS ON THE WIRES
# at_mean_arrival picks its reference register when the SDC is read, and load_stage reads it before any parasitics.
# In layout-01 the flow's reference for the clk_core ports then arrived 0.50 ns after the register mean on the
# extracted wires, so the fix stage read hold at scan_in[27] as +0.073 ns at fast where sign-off, which picks the
# register on its own parasitics, read -0.116 ns, and -0.163 ns at slow. The SDC is read again whenever new
# parasitics are in place.
proc port_budgets {} {
  global flow_root
  read_sdc $flow_root/constraints/flow.sdc
  back_constraints
}

proc timing_reports {report_dir} {
  report_design_area
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -digits 3 \
    -fields {fanout cap slew} > $report_dir/setup_slow.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -digits 3 \
    -fields {fanout cap slew} > $report_dir/hold_fast.rpt
  report_check_types -max_fanout -max_slew -max_capacitance -violators -digits 3 > $report_dir/electrical.rpt
  clock_report $report_dir/clock.txt
  puts [read [open $report_dir/clock.txt]]
}

# EXTRACTION
# Sign-off's parasitics: the kit's rules with the kit's via resistances, capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one. On route-06's final database the flow's timer read sign-off's setup slack exactly
# with sign-off's own SPEF (-0.557 ns) and -0.216 ns with the kit's rules unscaled and the database's via resistance.
# The via resistances are put back after extraction, so that the saved database keeps the technology LEF's.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc extract_corners {spef_dir} {
  global platform_dir via_resistance
  set tech [ord::get_db_tech]
  set kept {}
  dict for {name ohms} $via_resistance {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  dict for {name ohms} $kept { [$tech findLayer $name] setResistance $ohms }
  file mkdir $spef_dir
  write_spef $spef_dir/typ.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef_dir/typ.spef > $spef_dir/$corner.spef
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
