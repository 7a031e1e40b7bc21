# core_clk trunk at the top
#
# The core clock leaves its OCC at the southwest corner and crosses most of the
# die. Each partition's clock pin and the centroid of the top's own sinks get a
# branch of clkinv_16 pairs, placed along the route at NBIS_TRUNK_STEP, with
# double width and spacing. The tree builder then works only below the taps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
set step [expr {$::env(NBIS_TRUNK_STEP) * $dbu}]

create_ndr -name trunk -spacing {met1:met4 *2} -width {met1:met4 *2}

proc trunk_location {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width 460
  set row_height 2720
  set x [expr {max([$core xMin], min($x, [$core xMax] - 8 * $site_width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_width)) * $site_width}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_height)) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set root_inst [$block findInst u_occ_core/u_output_mux/u_cell]
if {$root_inst eq "NULL"} {
  error "clock trunk: no OCC output cell u_occ_core/u_output_mux/u_cell"
}
set root_net [[$root_inst findITerm X] getNet]
lassign [[$root_inst findITerm X] getAvgXY] found root_x root_y

# sinks by branch
# a top module far from the rest gets a branch of its own, because the tree
# builder reaches it over one long leaf net and clocks it a nanosecond late
set groups {}
if {[info exists ::env(NBIS_TRUNK_GROUPS)]} {
  set groups $::env(NBIS_TRUNK_GROUPS)
}
set branches [dict create]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set branch top
  if {[[$inst getMaster] getType] eq "BLOCK" && ![string match sky130_sram* [[$inst getMaster] getName]]} {
    set branch [$inst getName]
  } else {
    foreach group $groups {
      if {[string match $group/* [$inst getName]]} {
        set branch $group
      }
    }
  }
  dict lappend branches $branch $iterm
}

# the OCC's output mux is too weak for the trunk's first stages
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_trunk_root]
trunk_location $root_buffer $root_x $root_y
[$root_buffer findITerm A] connect $root_net
set trunk_root [odb::dbNet_create $block clock_trunk_root_out]
$trunk_root setSigType CLOCK
[$root_buffer findITerm X] connect $trunk_root

# extra inverter pairs per branch, to balance the partitions' own trees
set extra [dict create]
foreach {branch pairs} $::env(NBIS_TRUNK_EXTRA) {
  dict set extra $branch $pairs
}

set tap_nets {}
set ::trunk_cells {}
dict for {branch sinks} $branches {
  # the branch ends at the block pin, or at the centroid of the top's sinks
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set end_x [expr {$sum_x / [llength $sinks]}]
  set end_y [expr {$sum_y / [llength $sinks]}]
  set length [expr {abs($end_x - $root_x) + abs($end_y - $root_y)}]
  set stages [expr {2 * max(1, int(ceil($length / $step / 2.0)))}]
  if {[dict exists $extra $branch]} {
    incr stages [expr {2 * [dict get $extra $branch]}]
  }

  # inverters along x first, then along y
  set net $trunk_root
  set name [string map {/ _} $branch]
  for {set i 1} {$i <= $stages} {incr i} {
    set along [expr {$length * $i / double($stages + 1)}]
    set run_x [expr {abs($end_x - $root_x)}]
    if {$along <= $run_x} {
      set x [expr {$root_x + ($end_x > $root_x ? $along : -$along)}]
      set y $root_y
    } else {
      set x $end_x
      set y [expr {$root_y + ($end_y > $root_y ? 1 : -1) * ($along - $run_x)}]
    }
    set inst [odb::dbInst_create $block $inverter "clock_trunk_${name}_$i"]
    trunk_location $inst $x $y
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "clock_trunk_${name}_${i}_out"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_cells $inst
    assign_ndr -ndr trunk -net [$net getName]
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "clock trunk %-10s %3d sinks, %7.1f um, %2d inverters" $branch [llength $sinks] [expr {$length / $dbu}] $stages]
  if {$branch eq "top" || $branch in $groups} {
    lappend tap_nets [$net getName]
  }
}
assign_ndr -ndr trunk -net [$root_net getName]
assign_ndr -ndr trunk -net [$trunk_root getName]
lappend ::trunk_cells $root_buffer

# nets that get a tree: the top's tap, the other roots, and every gated clock
foreach cell {u_occ_adc/u_output_mux/u_cell u_reg_clock_mux/u_cell} {
  lappend tap_nets [[[[$block findInst $cell] findITerm X] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![string match u_occ_* [$inst getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tap_nets [$gated getName]
    }
  }
}
global_connect
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {$tap_nets}"
puts "clock tree nets: [llength $tap_nets]"
