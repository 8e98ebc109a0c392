source [file join [file dirname [info script]] load.tcl]
load_stage $::env(FLOW_IN)

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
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
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage $::env(FLOW_OUT)
