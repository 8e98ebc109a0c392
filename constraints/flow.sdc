source $::env(FLOW_ROOT)/constraints/func.sdc

# FLOW MODE
# The flow leaves scan_en free, so that shift paths are timed at the functional periods and get hold repair
# together with the functional paths.
unset_case_analysis [get_ports scan_en]

# test_mode is held at 0 here too. Left free, it passes the raw resets through the test bypass of every reset
# synchronizer to all flops, a recovery path that neither mode has, because shift holds both resets inactive.
set_case_analysis 0 [get_ports test_mode]

# The free scan enable reaches registers of both clocks. Each clock times it from its own edge, so that no path is
# timed from one asynchronous clock to the other through a static control.
set scan_enable [get_ports scan_en]
set_input_delay {*}$pix_edge -max 3.5 -add_delay $scan_enable
set_input_delay {*}$pix_edge -min 0.0 -add_delay $scan_enable
# Same reason, clk_core launch into clk_pix registers.
set_false_path -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_pix]
# Same reason, clk_pix launch into clk_core registers.
set_false_path -from [get_clocks clk_pix] -through $scan_enable -to [get_clocks clk_core]

# RESET SYNCHRONIZERS
# The first stage of each path-reset synchronizer also samples the other domain's raw reset. The ports' bound in
# func.sdc times that path, but the flow's endpoint check counts only clocked paths, so here each reset is also
# clocked by the domain that samples it.
set_input_delay 0.0 -clock clk_core [get_ports rst_pix_n]
set_input_delay 0.0 -clock clk_pix [get_ports rst_core_n]
