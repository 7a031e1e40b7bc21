# pin name, layer and centre in um of each signal pin of a database
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
      puts [format "pin %s %s %.2f %.2f" [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
