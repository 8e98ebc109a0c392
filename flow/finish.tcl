source [file join [file dirname [info script]] back.tcl]
set ::flow_stage finish
load_back_stage $::env(FLOW_IN)
set block [ord::get_db_block]
set final_dir [file dirname $::env(FLOW_OUT)]

# FILL
# Plain fill only, because the kit's decap cells break M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr floating }
  }
}
if {$floating} { error "$floating supply pins are on no net after global_connect" }

# PORT NET NAMES
# An output's port buffer leaves the port's name on the net behind the buffer, and the written netlist then joins
# that net to the port (92 loops and fighting drivers in route-10's sign-off). Each port's net takes the port's name
# again, and the net behind the buffer is renamed.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other ne "NULL"} { $other rename "[string map {[ _ ] {}} $name]_port_driver" }
  $net rename $name
  incr renamed
}
puts "Port nets renamed to their ports: $renamed"

# FINAL VIEWS
report_design_area
save_stage $::env(FLOW_OUT)
write_def $final_dir/ace.def
write_verilog $final_dir/ace.v
write_verilog -include_pwr_gnd $final_dir/ace_pg.v

# GDS
exec klayout -zz -r [file join $flow_root flow stream.py] -rd def_file=$final_dir/ace.def \
  -rd gds_file=$final_dir/ace.gds -rd masters=$sram_masters >@ stdout 2>@ stderr
