source [file join [file dirname [info script]] back.tcl]
load_back_stage $::env(FLOW_IN)
extract_corners $::env(SPEF_DIR)
