read_db $::env(UNITS_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc box_um {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set out [open $::env(UNITS_DUMP) w]
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"

# MACROS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [box_um [$inst getBBox]]"
}

# STANDARD CELLS
# Each cell with its area and the signal nets on its pins, by net id.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend nets [$net getId]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  puts $out [format "cell %s %s %.4f %s %s" [$inst getName] [$master getName] $area [box_um [$inst getBBox]] $nets]
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $out "pin [$bterm getName] [box_um [$pin getBBox]]"
  }
}
close $out
puts "\[INFO\] wrote $::env(UNITS_DUMP)"
