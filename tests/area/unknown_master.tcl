# Bad input for the area classes: one cell of a master with no Liberty model.
read_db $::env(FLOW_IN)
set db [ord::get_db]
set inverter [$db findMaster sg13g2_inv_1]
set library [odb::dbLib_create $db area_bad [ord::get_db_tech]]
set master [odb::dbMaster_create $library area_unknown_1]
$master setType CORE
$master setWidth [$inverter getWidth]
$master setHeight [$inverter getHeight]
$master setFrozen
set inst [odb::dbInst_create [ord::get_db_block] $master area_unknown_cell]
puts "added [$inst getName] of master [$master getName]"
write_db $::env(FLOW_OUT)
