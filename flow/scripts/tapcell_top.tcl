# The top's rows leave out the channel between the two delay lines, where both
# macros' read pins (port 1) face each other.
#
# The macros' met1 to met4 obstructions end 0.62 um inside their edges, and the
# global router counts an obstruction that reaches into a cell of its grid as
# blocking that cell's vertical edges. Above u_line0 (top edge 1,505.0 um, grid
# row 1,504.2 to 1,511.1 um) no vertical edge leaves the first row of the
# channel, so its read nets run along that row to the macro's ends. In eco-10
# the placement's repair put two buffers of those nets (wire1023 and wire991)
# in the channel's first cell row, which the soft blockage of macro_place.tcl
# allows, and each of them left one edge of capacity 0 one over (GRT-0116).
# With no rows there, no cell can stand in the channel, and the read nets
# leave it at the ends of the lines.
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
set x1 [$line0 xMin]
set x2 [$line0 xMax]
set y1 [$line0 yMax]
set y2 [$line1 yMin]
if {$y2 <= $y1 || [$line1 xMin] != $x1} {
  error "tapcell_top: the delay lines are not stacked in one column"
}

# each row that crosses the channel keeps its parts west and east of it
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
  # west part: whole sites up to the channel's west edge
  set west [expr {($x1 - $rx1) / $width}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_w $site $rx1 $ry $orient HORIZONTAL $west $width
  }
  # east part: from the first site edge at or beyond the channel's east edge
  set skip [expr {($x2 - $rx1 + $width - 1) / $width}]
  set east [expr {($rx2 - $rx1) / $width - $skip}]
  if {$east > 0} {
    odb::dbRow_create $block ${name}_e $site [expr {$rx1 + $skip * $width}] $ry $orient HORIZONTAL $east $width
  }
}
if {$cut == 0} {
  error "tapcell_top: no row crossed the channel between the delay lines"
}
puts [format "tapcell_top: %d rows cut at the channel %.3f %.3f %.3f %.3f" $cut \
  [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]

source [file join [file dirname [info script]] tapcell.tcl]
