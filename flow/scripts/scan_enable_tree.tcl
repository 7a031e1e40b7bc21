# Left to repair_design, scan_en is buffered along its Steiner tree, each
# buffer driving the loads beside it and the next stretch of wire (26 buffers
# and 13.2 ns to the last scan flop in eco-8). The loads are grouped by
# position instead, a buf_8 at the centre of each group and a buf_16 at the
# centre of each group of those, and the repair only mends what is left.

proc scan_enable_groups {points count} {
  # k-means on {object x y}, Manhattan distance, started from points in order of x
  set sorted [lsort -real -index 1 $points]
  set step [expr {double([llength $sorted]) / $count}]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $sorted [expr {int(($k + 0.5) * $step)}]]
    lappend centres [lrange $point 1 2]
  }

  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point object x y
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $k
        }
      }
      lset members $best [linsert [lindex $members $best] end $point]
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $members $k]
      if {[llength $group] == 0} {
        lappend moved [lindex $centres $k]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
      }
      lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set centres $moved
  }
  return [list $centres $members]
}

proc scan_enable_level {points count master prefix driver_net} {
  set block [ord::get_db_block]
  lassign [scan_enable_groups $points $count] centres members
  set inputs {}
  for {set k 0} {$k < $count} {incr k} {
    set group [lindex $members $k]
    if {[llength $group] == 0} {
      continue
    }
    lassign [lindex $centres $k] x y
    set buffer [odb::dbInst_create $block $master ${prefix}_$k]
    set net [odb::dbNet_create $block ${prefix}_net_$k]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach point $group {
      set load [lindex $point 0]
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $driver_net
    set pin [$buffer findITerm A]
    lappend inputs [list $pin $x $y]
    puts "scan_en tree: $prefix $k at ([format %.0f [expr {$x / 1000.0}]], [format %.0f [expr {$y / 1000.0}]]) um drives [llength $group]"
  }
  return $inputs
}

set block [ord::get_db_block]
set db [ord::get_db]

# the net behind the port buffer
set root_net [$block findNet scan_en]
set port_loads [$root_net getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d+)_} [[$port_buffer getMaster] getName]]} {
    set root_net [[$port_buffer findITerm X] getNet]
  }
}

set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
}
set leaf_count [expr {int(ceil([llength $loads] / double($::env(NBIS_SCAN_ENABLE_LOADS))))}]
if {$leaf_count <= $::env(NBIS_SCAN_ENABLE_BRANCHES)} {
  error "scan_en tree: only [llength $loads] loads on [$root_net getName]"
}
puts "scan_en tree: [llength $loads] loads on [$root_net getName], $leaf_count leaves"

set leaves [scan_enable_level $loads $leaf_count [$db findMaster sky130_fd_sc_hd__buf_8] scan_enable_leaf $root_net]
scan_enable_level $leaves $::env(NBIS_SCAN_ENABLE_BRANCHES) [$db findMaster sky130_fd_sc_hd__buf_16] \
  scan_enable_branch $root_net
global_connect
