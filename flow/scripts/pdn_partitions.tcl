# pdngen stops the top's met5 straps short of each partition. Every strap that
# ends at a partition's west edge and starts again past its east edge is
# joined across it here, over the partition's own straps, which are its supply
# pins on the same pitch and offset.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set met5 [[$block getTech] findLayer met5]
set reach [expr {10 * $dbu}]
set joined 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set west {}
    set east {}
    set swire [lindex [$net getSWires] 0]
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5 || [$wire isVia]} {
        continue
      }
      if {[$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} {
        continue
      }
      if {[$wire xMax] <= [$box xMin] && [$wire xMax] > [$box xMin] - $reach} {
        dict set west [$wire yMin] [list [$wire xMax] [$wire yMax]]
      }
      if {[$wire xMin] >= [$box xMax] && [$wire xMin] < [$box xMax] + $reach} {
        dict set east [$wire yMin] [$wire xMin]
      }
    }
    dict for {y1 left} $west {
      lassign $left x1 y2
      set x2 [expr {[dict exists $east $y1] ? [dict get $east $y1] : [$box xMax]}]
      odb::dbSBox_create $swire $met5 $x1 $y1 $x2 $y2 STRIPE
      incr joined
    }
  }
}
puts "met5 straps joined across partitions: $joined"
