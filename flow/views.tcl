source [file join [file dirname [info script]] back.tcl]
set corner $::env(VIEWS_CORNER)
set view_dir $::env(VIEWS_DIR)
file mkdir $view_dir

# LIBRARIES
# Exactly one corner per session. With several corners loaded, write_timing_model gave the fast model the slow
# corner's clock-to-output delays, which hides hold misses at the top. The SRAMs have no m40C view, so their m55C
# view stands in at the fast corner.
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
                           fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner.lib
}
read_db $::env(FLOW_IN)

# LAYOUT VIEWS
# No corner changes these, so only the typical session writes them. Fill cells hold no device and no signal.
if {$corner eq "typ_1p20V_25C"} {
  set fill_cells {sg13g2_fill_1 sg13g2_fill_2}
  write_abstract_lef -bloat_occupied_layers $view_dir/ace.lef
  write_verilog -remove_cells $fill_cells $view_dir/ace.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $view_dir/ace_pg.v
}

# CONSTRAINTS
# The SDC is read with set_driving_cell as a no-op, because write_timing_model would add the buffer on clk_core
# (about 0.5 ns into the 0.2 pF of the clock input at the slow corner) to every arc. OpenSTA keeps a driving cell
# once it is set, and neither set_drive nor set_input_transition takes it back. The ports get the buffer's output
# transition at the slow corner instead.
set ::clock_tree_built 1
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
read_sdc $flow_root/constraints/flow.sdc
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
back_constraints
set_propagated_clock [all_clocks]
set_input_transition 0.05 [all_inputs]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/ace_$corner.spef
read_spef $view_dir/ace_$corner.spef

# TIMING MODEL
# Written before any report, because a report_clock_latency ahead of it moved clock-to-output arcs by up to 0.09 ns.
write_timing_model -library_name ace_$corner -cell_name ace $view_dir/ace_$corner.lib
