# scan_clk enters on the east edge and clocks the register clock mux there
# and the OCCs at the southwest corner. The flow holds it low, so neither the
# tree builder nor repair sees it, and its loads get repeaters here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set repeater [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set step [expr {$::env(NBIS_TRUNK_STEP) * $dbu}]
set ::clock_port_cells {}

proc clock_port_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set site_width 460
  set row_height 2720
  set x [expr {max([$core xMin], min($x, [$core xMax] - 16 * $site_width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::clock_port_cells $inst
}

# moves every load of net behind a new cell of master placed at x y
proc clock_port_split {net master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  clock_port_place $inst $x $y
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  return $out
}

foreach port {core_clk adc_clk reg_clk scan_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "clock ports: no port $port"
  }
  lassign [$bterm getFirstPinLocation] found x y
  set net [clock_port_split [$bterm getNet] $port_buffer clock_port_$port $x $y]
  dict set port_nets $port $net
}

# scan_clk loads in groups of 400 um
set scan_net [dict get $port_nets scan_clk]
set groups {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set placed 0
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] sum_x sum_y members
    set count [llength $members]
    if {abs($sum_x / $count - $x) + abs($sum_y / $count - $y) < $step} {
      lset groups $i [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [concat $members [list $iterm]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $iterm]]
  }
}

# one repeater chain a group, along x first
set driver [$block findInst clock_port_scan_clk]
lassign [[$driver findITerm X] getAvgXY] found start_x start_y
set index 0
foreach group $groups {
  lassign $group sum_x sum_y members
  set end_x [expr {$sum_x / [llength $members]}]
  set end_y [expr {$sum_y / [llength $members]}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set net [odb::dbNet_create $block clock_scan_branch_$index]
  $net setSigType CLOCK
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  set input $scan_net
  for {set i 1} {$i <= $stages} {incr i} {
    set along [expr {$length * $i / double($stages + 1)}]
    set run_x [expr {abs($end_x - $start_x)}]
    if {$along <= $run_x} {
      set x [expr {$start_x + ($end_x > $start_x ? $along : -$along)}]
      set y $start_y
    } else {
      set x $end_x
      set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($along - $run_x)}]
    }
    set inst [odb::dbInst_create $block $repeater clock_scan_${index}_$i]
    clock_port_place $inst $x $y
    [$inst findITerm A] connect $input
    if {$i == $stages} {
      set output $net
    } else {
      set output [odb::dbNet_create $block clock_scan_${index}_${i}_out]
      $output setSigType CLOCK
    }
    [$inst findITerm X] connect $output
    set input $output
  }
  puts [format "scan_clk branch %d: %2d loads, %7.1f um, %d repeaters" $index [llength $members] [expr {$length / $dbu}] $stages]
  incr index
}

global_connect
foreach inst $::clock_port_cells {
  $inst setDoNotTouch 1
}
