# A placed database with 5% of the core area added in unconnected buffers, which the floorplan check must reject.
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set count [expr {int(ceil(0.05 * $core_area / ([$master getWidth] * [$master getHeight])))}]

# Stacked on a placed standard cell, away from the macros' halos, so that only the utilization fails.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set location [$inst getLocation]
    break
  }
}
for {set k 0} {$k < $count} {incr k} {
  set inst [odb::dbInst_create $block $master "over_utilization_$k"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
puts "added $count instances of [$master getName]"
write_db $::env(FLOW_OUT)
