# First session of the top's ECO round: the core_clk trunk and the clock-mux
# selects are edited and routed here, and the database and its extraction
# are written back as the round's input, so that the clock session
# (eco_clock.tcl) plans its trim on them.
#
# Trunk. The flat clock report read core_clk at 5.470 to 5.960 ns at ss in
# eco-11, against 5.219 to 5.688 ns in eco-9. The trunk's root clkbuf_16
# drives the first inverter of all nine branches, 0.413 pF at 0.63 ns of
# transition (0.64 ns), and the tree stage balanced every top branch with
# clkbuf_16 delay buffers (about 0.21 ns each) onto detect's branch, whose six
# inverters reach its pin at 2.87 ns. In trials on eco-11's database with
# placement parasitics, clkinv_8 first stages made every branch 0.19 ns
# earlier, and detect's branch without its third and fourth inverters 0.18 ns
# earlier again at its pin, with the same transition there. So, on the routed
# database:
# - NBIS_ECO_TRUNK_FIRST names the master of each branch's first inverter;
# - NBIS_ECO_TRUNK_DROP lists inverter pairs taken out, as branch, first
#   stage, second stage (the stages' numbers of clock_trunk.tcl);
# - NBIS_ECO_TRUNK_DELAYS is the number of delay buffers taken out of each
#   branch that the tree stage's balance delayed, first in the chain first.
#
# Clock-mux selects. The shift constraints check each clock mux's select against its
# scan_clk input (the select moves after that input falls and settles before
# it rises). On eco-11 the hold side failed by 1.47 ns (core OCC) and 1.32 ns
# (adc OCC) at ss and by 0.52 and 0.47 ns at ff, since scan_en reached the
# select before scan_clk's fall reached the mux. A session of its own times
# those checks on the extraction of a routed database at ss (max RC) and ff (min
# RC), and each select gets NBIS_ECO_SELECT_CELL delay cells in front of it,
# as many as bring its hold slack to NBIS_ECO_SELECT_HOLD (ns) at both
# corners, as long as its setup slack at ss keeps NBIS_ECO_SELECT_SETUP.
# The slacks are read on the round's input database, before any edit. In the
# first try of eco-12 they read within 0.021 ns of the same checks on the
# repaired database at the end of the round, whose far-load buffers and
# repair change the scan-enable tree; a session of its own for the cells at
# the end of the round left 93 to 98 router violations on the trunk's
# parallel branches east of its root, so the cells go in here, and the
# clock and repair sessions route after them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
source [file join [file dirname [info script]] eco_procs.tcl]

set ::clock_tree_built 1
source $::env(NBIS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# {mux corner} -> {hold setup}: the data checks of each clock mux's select in
# shift, timed in a session of their own, one per corner
proc eco_select_slacks {odb} {
  set slacks [dict create]
  foreach corner {ss ff} rc {max min} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
    if {![file exists $rules]} {
      error "eco select: no extraction rules $rules"
    }
    set script $::env(RESULTS_DIR)/6_0_eco_select_$corner.tcl
    set handle [open $script w]
    foreach lib $libs {
      puts $handle "read_liberty $lib"
    }
    puts $handle "read_db $odb"
    puts $handle "define_process_corner -ext_model_index 0 $rc"
    puts $handle "extract_parasitics -ext_model_file $rules"
    puts $handle "set ::clock_tree_built 1"
    puts $handle "source $::env(NBIS_SHIFT_SDC)"
    puts $handle "set_propagated_clock \[all_clocks\]"
    puts $handle "foreach mux {$::env(NBIS_ECO_SELECT_MUXES)} {"
    puts $handle "  set hold \[get_property \[lindex \[find_timing_paths -to \[get_pins \$mux/S\] -path_delay min\] 0\] slack\]"
    puts $handle "  set setup \[get_property \[lindex \[find_timing_paths -to \[get_pins \$mux/S\] -path_delay max\] 0\] slack\]"
    puts $handle "  puts \"eco select: \$mux $corner \$hold \$setup\""
    puts $handle "}"
    close $handle
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set log $::env(LOG_DIR)/6_0_eco_select_$corner.log
    exec $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script > $log 2>@1
    set handle [open $log]
    set text [read $handle]
    close $handle
    foreach mux $::env(NBIS_ECO_SELECT_MUXES) {
      if {![regexp "eco select: [string map {/ \\/} $mux] $corner (\\S+) (\\S+)" $text -> hold setup]
          || ![string is double -strict $hold] || ![string is double -strict $setup]} {
        error "eco select: no slack of $mux/S at $corner in $log"
      }
      dict set slacks [list $mux $corner] [list $hold $setup]
    }
  }
  return $slacks
}

# Each select's delay cells, from the slacks before the edit. A cell's delays
# (ns, early at ss and ff, late at ss) were read on eco-11's core OCC select
# with placement parasitics, one to three cells in a row. Per ns of setup
# used at ss, clkdlybuf4s50_1 gives 0.32 ns of hold at ff, dlygate4sd3_1 0.32
# and dlymetal6s4s_1 0.24 (seven in a row).
proc eco_select_plan {slacks} {
  set cells {sky130_fd_sc_hd__clkdlybuf4s50_1 {0.67 0.26 0.84} sky130_fd_sc_hd__dlygate4sd3_1 {1.07 0.35 1.10}}
  set cell $::env(NBIS_ECO_SELECT_CELL)
  if {![dict exists $cells $cell]} {
    error "eco select: no delays known for $cell"
  }
  lassign [dict get $cells $cell] ss_early ff_early ss_late
  set target $::env(NBIS_ECO_SELECT_HOLD)
  set plan {}
  foreach mux $::env(NBIS_ECO_SELECT_MUXES) {
    lassign [dict get $slacks [list $mux ss]] ss_hold ss_setup
    lassign [dict get $slacks [list $mux ff]] ff_hold ff_setup
    set count 0
    while {$ss_hold + $count * $ss_early < $target || $ff_hold + $count * $ff_early < $target} {
      incr count
    }
    set setup_after [expr {$ss_setup - $count * $ss_late}]
    puts [format "eco select: %s hold %.3f ns at ss, %.3f ns at ff, setup %.3f ns at ss; %d cells, about %.3f, %.3f and %.3f ns after" \
      $mux $ss_hold $ff_hold $ss_setup $count [expr {$ss_hold + $count * $ss_early}] [expr {$ff_hold + $count * $ff_early}] $setup_after]
    if {$setup_after < $::env(NBIS_ECO_SELECT_SETUP)} {
      error "eco select: $mux/S would keep [format %.3f $setup_after] ns of setup at ss, under $::env(NBIS_ECO_SELECT_SETUP) ns"
    }
    lappend plan $mux $count
  }
  return $plan
}


# puts the planned delay cells in front of each select, nearest the mux
# last, marked dont_touch after their supplies are connected
proc eco_select_apply {block plan} {
  set db [ord::get_db]
  set cells {}
  foreach {mux count} $plan {
    set mux_inst [$block findInst $mux]
    set pin [$mux_inst findITerm S]
    set name [string map {/ _} [string range $mux 0 [expr {[string last / $mux] - 1}]]]
    for {set i 1} {$i <= $count} {incr i} {
      set net [$pin getNet]
      set cell [odb::dbInst_create $block [$db findMaster $::env(NBIS_ECO_SELECT_CELL)] ${name}_select_delay_$i]
      set out [odb::dbNet_create $block ${name}_select_delay_${i}_out]
      [$cell findITerm A] connect $net
      $pin disconnect
      $pin connect $out
      [$cell findITerm X] connect $out
      $cell setLocation {*}[$mux_inst getLocation]
      $cell setPlacementStatus PLACED
      lappend cells $cell
    }
  }
  global_connect
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  puts "eco select: [llength $cells] delay cells in front of the clock-mux selects"
}

# takes out inverters FIRST and SECOND, which follow each other on a branch:
# the loads of SECOND's output move to FIRST's input net, and the antenna
# diodes on the nets that go are removed (the router's antenna repair runs
# again)
proc eco_trunk_drop_pair {block first second} {
  set first_inst [$block findInst $first]
  set second_inst [$block findInst $second]
  if {$first_inst eq "NULL" || $second_inst eq "NULL"} {
    error "eco trunk: no inverters $first and $second"
  }
  set feed [[$first_inst findITerm A] getNet]
  set middle [[$first_inst findITerm Y] getNet]
  set out [[$second_inst findITerm Y] getNet]
  if {[[$second_inst findITerm A] getNet] ne $middle} {
    error "eco trunk: $second does not follow $first"
  }
  eco_trunk_merge $block $out $feed [list $first_inst $second_inst] [list $middle $out]
  puts "eco trunk: $first and $second taken out, their loads on [$feed getName]"
}

# takes out the buffer INST: its output's loads move to its input net
proc eco_trunk_drop_buffer {block inst} {
  set feed [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  set name [$inst getName]
  eco_trunk_merge $block $out $feed [list $inst] [list $out]
  puts "eco trunk: $name taken out, its loads on [$feed getName]"
}

proc eco_trunk_merge {block out feed cells nets} {
  foreach iterm [$out getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $inst in $cells} {
      continue
    }
    if {[string match *diode* [[$inst getMaster] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $feed
  }
  if {[llength [$out getBTerms]] > 0} {
    error "eco trunk: [$out getName] reaches a port"
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match *diode* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    # the rule that eco_start took off goes with the net
    set kept {}
    foreach {rule_net rule} $::eco_rules {
      if {$rule_net ne $net} {
        lappend kept $rule_net $rule
      }
    }
    set ::eco_rules $kept
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# the driver of NET, or ""
proc eco_trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the selects' slacks before any edit
set select_plan {}
if {[env_var_exists_and_non_empty NBIS_ECO_SELECT_MUXES]} {
  set select_plan [eco_select_plan [eco_select_slacks $::env(RESULTS_DIR)/6_0_eco_in.odb]]
}

eco_snapshot $block
source $::env(PRE_GLOBAL_ROUTE_TCL)
eco_start $block

# the trunk's cells were marked dont_touch at the tree stage
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend trunk_cells [$inst getName]
  }
}

set root_net [$block findNet clock_trunk_root_out]
if {$root_net eq "NULL"} {
  error "eco trunk: no trunk root net clock_trunk_root_out"
}

# first stages
if {[env_var_exists_and_non_empty NBIS_ECO_TRUNK_FIRST]} {
  set master [$db findMaster $::env(NBIS_ECO_TRUNK_FIRST)]
  if {$master eq "NULL"} {
    error "eco trunk: no master $::env(NBIS_ECO_TRUNK_FIRST)"
  }
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match clock_trunk_* [$inst getName]]} {
      continue
    }
    puts "eco trunk: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
  }
}

# inverter pairs
if {[env_var_exists_and_non_empty NBIS_ECO_TRUNK_DROP]} {
  foreach {branch first second} $::env(NBIS_ECO_TRUNK_DROP) {
    eco_trunk_drop_pair $block clock_trunk_${branch}_$first clock_trunk_${branch}_$second
  }
}

# delay buffers of the balance, first of each chain first
if {[env_var_exists_and_non_empty NBIS_ECO_TRUNK_DELAYS] && $::env(NBIS_ECO_TRUNK_DELAYS) > 0} {
  set firsts {}
  foreach inst [$block getInsts] {
    if {![string match clock_trunk_delay_* [$inst getName]]} {
      continue
    }
    set driver [eco_trunk_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && ![string match clock_trunk_delay_* [$driver getName]]} {
      lappend firsts [$inst getName]
    }
  }
  foreach name [lsort -dictionary $firsts] {
    set inst [$block findInst $name]
    for {set taken 0} {$taken < $::env(NBIS_ECO_TRUNK_DELAYS)} {incr taken} {
      if {$inst eq "NULL" || ![string match *clkbuf_16 [[$inst getMaster] getName]]} {
        break
      }
      set out [[$inst findITerm X] getNet]
      set next ""
      foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal] && [string match clock_trunk_delay_* [[$iterm getInst] getName]]} {
          set next [[$iterm getInst] getName]
        }
      }
      eco_trunk_drop_buffer $block $inst
      set inst [expr {$next eq "" ? "NULL" : [$block findInst $next]}]
    }
  }
}

# delay cells in front of the selects
if {[llength $select_plan] > 0} {
  eco_select_apply $block $select_plan
}

# supplies before the marks, since global_connect skips a dont_touch cell
global_connect
foreach name $trunk_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}

eco_legalize $block
eco_end_incremental eco_trunk
eco_detailed_route 6_0_eco_trunk

# back as the round's input, with the extraction that the final report would
# make of it, in a session of its own (OpenRCX rewrites the wires it reads)
orfs_write_db $::env(RESULTS_DIR)/6_0_eco_in.odb
set spef $::env(RESULTS_DIR)/6_0_eco_in.spef
set script $::env(RESULTS_DIR)/6_0_eco_trunk_rcx.tcl
set handle [open $script w]
puts $handle "read_db $::env(RESULTS_DIR)/6_0_eco_in.odb"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $handle "write_spef $spef.tmp"
puts $handle "file rename -force $spef.tmp $spef"
close $handle
file delete -force $spef
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
exec $openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script > $::env(LOG_DIR)/6_0_eco_trunk_rcx.log 2>@1
if {![file exists $spef]} {
  error "eco trunk: the extraction wrote no $spef"
}
puts "eco trunk: session done"
