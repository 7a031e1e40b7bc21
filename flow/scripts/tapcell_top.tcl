# The top's rows stop NBIS_READ_EDGE_CLEAR um short of u_line0's read edge,
# which faces u_line1 across the channel between the delay lines.
#
# The macros' met1 to met4 obstructions end 0.62 um inside their edges. Above
# u_line0 (top edge 1,505.0 um) they reach 0.18 um into the global-route row
# of 1,504.2 to 1,511.1 um, so that row's vertical edges over the macro keep
# only the tracks between the met4 obstructions, about one at each read pin.
# A read net leaves its pin upward there and needs a free row above it to
# reach its buffer. In eco-10 the placement's repair put two buffers
# (wire1023, wire991) in the channel's first cell row at 1,515.04 um, in the
# next global-route row, and global route stopped on two edges of capacity 0
# one over (GRT-0116). Without any rows in the channel (first try of eco-10)
# global route had no overflow, but the read nets ran 350 to 700 um unbuffered
# to the channel's ends and the ECO round left 64 of them over the SRAM
# pins' load limit. So only the cell rows that start within
# NBIS_READ_EDGE_CLEAR of the edge are cut: the channel keeps its other rows
# for the read nets' buffers, and the global-route row above the pins holds
# no cell.
set block [ord::get_db_block]

proc top_macro_box {pattern} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "tapcell_top: no macro matches $pattern"
}

set line0 [top_macro_box *u_line0*]
set line1 [top_macro_box *u_line1*]
set dbu [$block getDbUnitsPerMicron]
set x1 [$line0 xMin]
set x2 [$line0 xMax]
set y1 [$line0 yMax]
set y2 [expr {$y1 + round($::env(NBIS_READ_EDGE_CLEAR) * $dbu)}]
if {$y2 >= [$line1 yMin]} {
  error "tapcell_top: the clear strip reaches u_line1"
}

# each row that starts in the strip keeps its parts west and east of it
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y2 || [$box yMax] <= $y1} continue
  if {[$box xMax] <= $x1 || [$box xMin] >= $x2} continue
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set rx1 [$box xMin]
  set rx2 [$box xMax]
  set ry [$box yMin]
  odb::dbRow_destroy $row
  incr cut
  # west part: whole sites up to the strip's west edge
  set west [expr {($x1 - $rx1) / $width}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_w $site $rx1 $ry $orient HORIZONTAL $west $width
  }
  # east part: from the first site edge at or beyond the strip's east edge
  set skip [expr {($x2 - $rx1 + $width - 1) / $width}]
  set east [expr {($rx2 - $rx1) / $width - $skip}]
  if {$east > 0} {
    odb::dbRow_create $block ${name}_e $site [expr {$rx1 + $skip * $width}] $ry $orient HORIZONTAL $east $width
  }
}
if {$cut == 0} {
  error "tapcell_top: no row crossed the strip above u_line0"
}
puts [format "tapcell_top: %d rows cut at %.3f %.3f %.3f %.3f" $cut \
  [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]

source [file join [file dirname [info script]] tapcell.tcl]
