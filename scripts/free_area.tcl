# area in um2 that cells may use: the core less every macro with its halo and
# every placement blockage, counting overlaps once
proc free_area_um2 {halo} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
        [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set cx1 [expr {[$core xMin] / $dbu}]
  set cy1 [expr {[$core yMin] / $dbu}]
  set cx2 [expr {[$core xMax] / $dbu}]
  set cy2 [expr {[$core yMax] / $dbu}]

  # sweep over x, joining the y spans of the boxes clipped to the core
  set xs [list $cx1 $cx2]
  foreach box $boxes {
    lassign $box x1 - x2
    lappend xs [expr {max($cx1, min($cx2, $x1))}] [expr {max($cx1, min($cx2, $x2))}]
  }
  set xs [lsort -real -unique $xs]
  set covered 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x1 <= $xa && $x2 >= $xb} {
        lappend spans [list [expr {max($cy1, $y1)}] [expr {min($cy2, $y2)}]]
      }
    }
    set length 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span ya yb
      if {$yb <= $top} {
        continue
      }
      set length [expr {$length + $yb - max($ya, $top)}]
      set top $yb
    }
    set covered [expr {$covered + $length * ($xb - $xa)}]
  }
  return [expr {($cx2 - $cx1) * ($cy2 - $cy1) - $covered}]
}
