# Liberty model of nbis for one mode at one corner, measured on the flat
# netlists of all three levels, for scripts/timing_models.sh
set start [clock seconds]
set views $::env(MODEL_VIEWS)
set srams $::env(MODEL_SRAMS)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set logs $::env(MODEL_LOGS)

set extraction [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
set view [dict get {ss slow tt typical ff fast} $corner]
set library_name nbis_${mode}_$view

# the fast model carries the earliest arrivals, since it serves hold
set side [dict get {ss max tt max ff min} $corner]

# libraries, netlists and parasitics of the corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$extraction.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $srams/${macro}_$view.lib
}
read_verilog $views/nbis/nbis_hierarchical.v
link_design -no_black_boxes nbis
read_spef $views/nbis/nbis_$extraction.spef
read_spef -path u_detect $views/detect/detect_$extraction.spef
read_spef -path u_excise $views/excise/excise_$extraction.spef

# a driver with loads and no parasitics is a net that no SPEF covered. a
# partly annotated driver has loads that its RC network does not reach,
# which the antenna diodes missing from the netlists cause, so those are
# counted for scripts/timing_models.sh to judge
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {[regexp -all {Found [0-9]+ (partially )?unannotated drivers} $report] != 2} {
  error "report_parasitic_annotation gave no counts:\n$report"
}
set section 0
set unannotated 0
set partial 0
set partial_loads 0
foreach line [split $report "\n"] {
  if {[regexp {^Found} $line]} {
    incr section
  } elseif {$section == 1 && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "unannotated driver $name not found in the network"
    }
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      set other [$others next]
      if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
        incr unannotated
        puts "unannotated: $name"
        break
      }
    }
    $others finish
  } elseif {$section == 2 && [regexp {^ \S+$} $line]} {
    incr partial
  } elseif {$section == 2 && [regexp {^  \S+$} $line]} {
    incr partial_loads
  } elseif {[string trim $line] ne ""} {
    error "unread line of report_parasitic_annotation: $line"
  }
}
if {$unannotated > 0} {
  error "$unannotated loaded nets have no parasitics"
}
puts "annotation: $partial partly annotated drivers, $partial_loads loads outside their RC network"

# mode constraints without the boundary
# port delays, loads, driving cells and uncertainty are the chip's, and the
# port budgets measured by at_mean_arrival feed only port delays
set source [open $views/nbis/nbis.$mode.sdc]
set kept {}
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*(set_input_delay|set_output_delay|set_load|set_driving_cell|set_input_transition|set_clock_uncertainty)\s} $line]
      || [regexp {\[at_mean_arrival } $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $source
set constraints $logs/nbis.$mode.$corner.model.sdc
set copy [open $constraints w]
puts $copy [join $kept "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

puts "constraints: $dropped lines of nbis.$mode.sdc left out after [expr {[clock seconds] - $start}] s"

set written $logs/nbis.$mode.$corner.written.sdc
write_sdc -no_timestamp $written
set readback [open $written]
set leftover [regexp -all -line {^(set_input_delay|set_output_delay|set_load|set_driving_cell|set_input_transition|set_clock_uncertainty)\s} [read $readback]]
close $readback
if {$leftover} {
  error "$leftover boundary constraints are left in $written"
}

# the session's output load, before anything is timed
# the timer reduces a port net's RC network with the load it has when the
# net is first timed and keeps that reduction through later set_load
# commands, and reading the SPEF again changes how the nets that cross into
# a partition are annotated, so every point of the load axis gets a session
# of its own
set load $::env(MODEL_LOAD)
set loads $::env(MODEL_LOADS)
if {$load ni $loads} {
  error "load $load is not on the axis {$loads}"
}
set_load $load [all_outputs]

# clock ports
# a generated clock is traced back through the clocks that reach the inputs
# of its source cell, so every clock is named by the port it enters at
proc clock_port {clock} {
  set clock [get_clocks $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [get_name $clock] has [llength $sources] source pins"
  }
  set pin [lindex $sources 0]
  if {![get_property $clock is_generated]} {
    if {![$pin is_top_level_port]} {
      error "clock [get_name $clock] is defined on [get_full_name $pin], which is not a port"
    }
    return [get_full_name $pin]
  }
  set masters {}
  set cell_pins [[$pin instance] pin_iterator]
  while {[$cell_pins has_next]} {
    set cell_pin [$cell_pins next]
    if {![$cell_pin is_load]} continue
    foreach rf {rise fall} {
      set paths [[lindex [$cell_pin vertices] 0] path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] \(clock prop\)} [$path tag] -> master] && $master ni $masters} {
          lappend masters $master
        }
      }
      $paths finish
    }
  }
  $cell_pins finish
  if {[llength $masters] != 1} {
    error "generated clock [get_name $clock] is reached by the clocks {$masters}, expected one"
  }
  if {[[sta::find_clock [get_name $clock]] waveform] ne [[sta::find_clock $masters] waveform]} {
    error "generated clock [get_name $clock] has another waveform than $masters"
  }
  return [clock_port $masters]
}

sta::find_timing
set clock_ports {}
set launch {}
foreach clock [all_clocks] {
  set port [clock_port $clock]
  dict lappend clock_ports $port [get_name $clock]
  if {![get_property $clock is_generated]} {
    dict set launch $port [get_name $clock]
  }
}
dict for {port clocks} $clock_ports {
  puts "clock port $port: $clocks"
}

# ports
set inputs {}
set data_inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    lappend inputs $name
    if {![dict exists $clock_ports $name]} {
      lappend data_inputs $name
    }
  } elseif {[get_property $port direction] eq "output"} {
    lappend outputs $name
  } else {
    error "port $name is [get_property $port direction]"
  }
}

# arrival of every clock edge at a pin, by clock port, source edge and pin
# edge, less the time of the source edge
proc clock_arrivals {name side} {
  set found {}
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[regexp {^\S+ \S+ [v^](?:min|max) unclocked } $tag]} continue
      if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]} {
        error "unread path tag at $name: $tag"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set key [list [dict get $::clock_of $clock] $edge $rf]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
      if {![dict exists $found $key]} {
        dict set found $key $time
      } else {
        dict set found $key [tcl::mathfunc::$side $time [dict get $found $key]]
      }
    }
    $paths finish
  }
  return $found
}
set clock_of {}
dict for {port clocks} $clock_ports {
  foreach clock $clocks {
    dict set clock_of $clock $port
  }
}

# clock-to-output at the session's load
set table [open $logs/nbis.$mode.$corner.load_$load.txt w]
foreach name $outputs {
  dict for {key time} [clock_arrivals $name $side] {
    puts $table "arrival $name $key $time"
  }
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach rf {rise fall} {
    puts $table "slew $name $rf [expr {[$vertex slew $rf $side] * 1e9}]"
  }
}

# combinational paths from the data inputs
# an arc names one clock pin, so a port's path to another port's clock is not
# carried and the ports' clocks are taken as asynchronous from here on
if {[dict size $clock_ports] > 1} {
  set_clock_groups -asynchronous -name model_ports {*}[concat {*}[lmap clocks [dict values $clock_ports] {list -group [get_clocks $clocks]}]]
}
dict for {port clock} $launch {
  set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $data_inputs]
}
set through [find_timing_paths -from [get_ports $data_inputs] -to [all_outputs] -unconstrained -path_delay min_max \
  -group_path_count 100000 -endpoint_path_count 100]
set pairs {}
foreach end $through {
  set pair [list [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  if {$pair ni $pairs} {
    lappend pairs $pair
  }
}
foreach pair $pairs {
  lassign $pair from to
  foreach from_rf {rise fall} {
    foreach to_rf {rise fall} {
      set ends [find_timing_paths -${from_rf}_from [get_ports $from] -${to_rf}_to [get_ports $to] -unconstrained \
        -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        puts $table "through $from $to $from_rf $to_rf [expr {[[lindex $ends 0] data_arrival_time] * 1e9}]"
      }
    }
  }
}
puts $table "end"
close $table
puts "load $load: [llength $outputs] outputs, [llength $pairs] combinational input to output pairs after [expr {[clock seconds] - $start}] s"
if {![info exists ::env(MODEL_LIBRARY)]} {
  exit
}
set library_file $::env(MODEL_LIBRARY)

# the load axis from the tables of all sessions, each with the same arcs
set outgoing {}
set slews {}
set combinational {}
foreach point $loads {
  set file $logs/nbis.$mode.$corner.load_$point.txt
  if {![file exists $file]} {
    error "no table of load $point, $file"
  }
  set source [open $file]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  if {[lindex $lines end] ne "end"} {
    error "$file is not complete"
  }
  foreach line [lrange $lines 0 end-1] {
    switch -- [lindex $line 0] {
      arrival {
        lassign $line - name port edge rf time
        dict lappend outgoing [list $name $port $edge $rf] $time
      }
      slew {
        lassign $line - name rf time
        dict lappend slews [list $name $rf] $time
      }
      through {
        lassign $line - from to from_rf to_rf time
        dict lappend combinational [list $from $to $from_rf $to_rf] $time
      }
      default {
        error "$file: unread line $line"
      }
    }
  }
}
set arcs {}
foreach tables [list $outgoing $slews $combinational] {
  dict for {key times} $tables {
    if {[llength $times] != [llength $loads]} {
      error "[join $key] has [llength $times] values over [llength $loads] loads"
    }
  }
}
dict for {key times} $outgoing {
  lassign $key name port edge rf
  dict set arcs $name [list $port $edge $rf] $times
}
puts "clock-to-output: [dict size $arcs] of [llength $outputs] outputs, $side arrivals, [dict size $combinational] combinational arcs"

# setup and hold of the data inputs against each clock port
# the value is the check's capture time less the flat slack with a zero input
# delay on the port's own clock, so that the same input delay on the model
# gives the flat slack. that also holds where the reset ports' set_max_delay
# replaces the clock relation
# a data check (the shift mode's check of each clock mux's select against
# its scan_clk input) is carried as a setup or hold arc of the port that
# drives the select
set roles {setup setup hold hold recovery recovery removal removal {clock gating setup} setup {clock gating hold} hold
  {latch setup} setup {latch hold} hold {data check setup} setup {data check hold} hold}
set checks {}
set unclocked 0
foreach name $data_inputs {
  foreach rf {rise fall} {
    set ends [find_timing_paths -${rf}_from [get_ports $name] -path_delay min_max -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach end $ends {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} {
        incr unclocked
        continue
      }
      if {![dict exists $roles [$end check_role]]} {
        error "[get_full_name [$end pin]] from $name: check [$end check_role] is not modelled"
      }
      set role [dict get $roles [$end check_role]]
      set capture [dict get {^ rise v fall} [$edge transition]]
      set port [dict get $clock_of [get_name [$edge clock]]]
      set period [expr {[get_property [get_clocks [dict get $launch $port]] period] * 1e-9}]
      set edge_time [$edge time]
      if {$edge_time <= 0} {
        set edge_time [expr {$edge_time + $period}]
      }
      if {[$end min_max] eq "max"} {
        set value [expr {$edge_time - [$end slack]}]
        set direct [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}]
      } else {
        set value [expr {$period - $edge_time - [$end slack]}]
        set direct [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
      }
      # a data check's edges follow its multicycle settings, so its parts
      # count from an edge whole periods away from the one taken here
      if {[string match {data check*} [$end check_role]]} {
        set direct [expr {$direct + round(($value - $direct) / $period) * $period}]
      }
      if {![$end is_path_delay] && abs($value - $direct) > 1e-13} {
        error "[get_full_name [$end pin]] from $name: $role value [expr {$value * 1e9}] ns against [expr {$direct * 1e9}] ns from its parts"
      }
      set key [list $name $port $capture $role $rf]
      set value [expr {$value * 1e9}]
      if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
        dict set checks $key $value
      }
    }
  }
}
puts "checks: [dict size $checks] input arcs, $unclocked path ends without a clock left out after [expr {[clock seconds] - $start}] s"

# clock-tree paths, earliest and latest arrival at the register clock pins
set tree {}
foreach pin [all_registers -clock_pins] {
  foreach tree_side {min max} {
    dict for {key time} [clock_arrivals [get_full_name $pin] $tree_side] {
      set key [concat $key $tree_side]
      if {![dict exists $tree $key]} {
        dict set tree $key $time
      } else {
        dict set tree $key [tcl::mathfunc::$tree_side $time [dict get $tree $key]]
      }
    }
  }
}

# pin capacitance of the inputs, wire and loads
set capacitance {}
foreach name $inputs {
  set net [[[sta::find_pin $name] term] net]
  dict set capacitance $name [expr {$net eq "NULL" ? 0.0 : [$net capacitance [sta::cmd_scene] max] * 1e12}]
}

# outline from the abstract
set lef [open $views/nbis/nbis.lef]
if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $lef] -> width height]} {
  error "no SIZE in $views/nbis/nbis.lef"
}
close $lef

# Liberty
proc values {numbers} {
  return "values (\"[join [lmap number $numbers {format %.5f $number}] {, }]\");"
}

proc pin_group {out name indent} {
  global arcs slews checks tree capacitance clock_ports combinational
  set pad [string repeat " " $indent]
  puts $out "${pad}pin (\"$name\") {"
  if {[dict exists $arcs $name] || [lsearch -exact $::outputs $name] >= 0} {
    puts $out "$pad  direction : output;"
  } else {
    puts $out "$pad  direction : input;"
    if {[dict exists $clock_ports $name]} {
      puts $out "$pad  clock : true;"
    }
    puts $out "$pad  capacitance : [format %.6f [dict get $capacitance $name]];"
  }

  # clock-to-output
  if {[dict exists $arcs $name]} {
    set by_clock {}
    dict for {key times} [dict get $arcs $name] {
      lassign $key port edge rf
      dict set by_clock [list $port $edge] $rf $times
    }
    dict for {clock tables} $by_clock {
      lassign $clock port edge
      puts $out "$pad  timing () {"
      puts $out "$pad    related_pin : \"$port\";"
      puts $out "$pad    timing_type : [dict get {rise rising_edge fall falling_edge} $edge];"
      foreach rf {rise fall} {
        if {![dict exists $tables $rf]} continue
        puts $out "$pad    cell_$rf (output_load) {"
        puts $out "$pad      [values [dict get $tables $rf]]"
        puts $out "$pad    }"
        puts $out "$pad    ${rf}_transition (output_load) {"
        puts $out "$pad      [values [dict get $slews [list $name $rf]]]"
        puts $out "$pad    }"
      }
      puts $out "$pad  }"
    }
  }

  # combinational arcs into this output
  set by_input {}
  dict for {key times} $combinational {
    lassign $key from to from_rf to_rf
    if {$to eq $name} {
      dict set by_input $from [list $from_rf $to_rf] $times
    }
  }
  dict for {from tables} $by_input {
    set senses [lsort [dict keys $tables]]
    set sense non_unate
    if {$senses eq [lsort {{rise rise} {fall fall}}]} {
      set sense positive_unate
    } elseif {$senses eq [lsort {{rise fall} {fall rise}}]} {
      set sense negative_unate
    }
    puts $out "$pad  timing () {"
    puts $out "$pad    related_pin : \"$from\";"
    puts $out "$pad    timing_sense : $sense;"
    foreach rf {rise fall} {
      set worst {}
      dict for {pair times} $tables {
        if {[lindex $pair 1] ne $rf} continue
        set worst [expr {$worst eq {} ? $times : [lmap a $worst b $times {tcl::mathfunc::$::side $a $b}]}]
      }
      if {$worst eq {}} continue
      puts $out "$pad    cell_$rf (output_load) {"
      puts $out "$pad      [values $worst]"
      puts $out "$pad    }"
      puts $out "$pad    ${rf}_transition (output_load) {"
      puts $out "$pad      [values [dict get $slews [list $name $rf]]]"
      puts $out "$pad    }"
    }
    puts $out "$pad  }"
  }

  # setup, hold, recovery and removal
  set by_check {}
  dict for {key value} $checks {
    lassign $key input port capture role rf
    if {$input ne $name} continue
    dict set by_check [list $port $capture $role] $rf $value
  }
  dict for {check by_edge} $by_check {
    lassign $check port capture role
    puts $out "$pad  timing () {"
    puts $out "$pad    related_pin : \"$port\";"
    puts $out "$pad    timing_type : ${role}_[dict get {rise rising fall falling} $capture];"
    foreach rf {rise fall} {
      if {![dict exists $by_edge $rf]} continue
      puts $out "$pad    ${rf}_constraint (scalar) {"
      puts $out "$pad      [values [list [dict get $by_edge $rf]]]"
      puts $out "$pad    }"
    }
    puts $out "$pad  }"
  }

  # clock-tree paths
  foreach tree_side {min max} {
    foreach sense {positive_unate negative_unate} {
      set delays {}
      foreach edge {rise fall} {
        set rf [expr {$sense eq "positive_unate" ? $edge : [dict get {rise fall fall rise} $edge]}]
        set key [list $name $edge $rf $tree_side]
        if {[dict exists $tree $key]} {
          dict set delays $rf [dict get $tree $key]
        }
      }
      if {![dict size $delays]} continue
      puts $out "$pad  timing () {"
      puts $out "$pad    timing_sense : $sense;"
      puts $out "$pad    timing_type : ${tree_side}_clock_tree_path;"
      dict for {rf delay} $delays {
        puts $out "$pad    cell_$rf (scalar) {"
        puts $out "$pad      [values [list $delay]]"
        puts $out "$pad    }"
      }
      puts $out "$pad  }"
    }
  }
  puts $out "$pad}"
}

set temperature [dict get {ss 100 tt 25 ff -40} $corner]
set voltage [dict get {ss 1.60 tt 1.80 ff 1.95} $corner]
set out [open $library_file w]
puts $out "library ($library_name) {"
puts $out "  comment : \"written by sta/timing_model.tcl from flat timing of nbis in $mode mode at $extraction, derates included\";"
puts $out "  delay_model : table_lookup;"
puts $out "  time_unit : \"1ns\";"
puts $out "  voltage_unit : \"1V\";"
puts $out "  current_unit : \"1mA\";"
puts $out "  pulling_resistance_unit : \"1kohm\";"
puts $out "  leakage_power_unit : \"1nW\";"
puts $out "  capacitive_load_unit (1, pf);"
foreach rf {rise fall} {
  puts $out "  input_threshold_pct_$rf : 50;"
  puts $out "  output_threshold_pct_$rf : 50;"
  puts $out "  slew_lower_threshold_pct_$rf : 20;"
  puts $out "  slew_upper_threshold_pct_$rf : 80;"
}
puts $out "  slew_derate_from_library : 1;"
puts $out "  nom_process : 1;"
puts $out "  nom_temperature : $temperature;"
puts $out "  nom_voltage : $voltage;"
puts $out "  operating_conditions ($extraction) {"
puts $out "    process : 1;"
puts $out "    temperature : $temperature;"
puts $out "    voltage : $voltage;"
puts $out "  }"
puts $out "  default_operating_conditions : $extraction;"
puts $out "  voltage_map (VPWR, $voltage);"
puts $out "  voltage_map (VGND, 0);"
puts $out "  lu_table_template (output_load) {"
puts $out "    variable_1 : total_output_net_capacitance;"
puts $out "    index_1 (\"[join $loads {, }]\");"
puts $out "  }"

# buses, by the bits of each port
set buses {}
foreach name [concat $inputs $outputs] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
}
dict for {bus bits} $buses {
  set high [tcl::mathfunc::max {*}$bits]
  set low [tcl::mathfunc::min {*}$bits]
  if {$high - $low + 1 != [llength $bits]} {
    error "bus $bus has the bits {$bits}"
  }
  puts $out "  type ($bus) {"
  puts $out "    base_type : array;"
  puts $out "    data_type : bit;"
  puts $out "    bit_width : [llength $bits];"
  puts $out "    bit_from : $high;"
  puts $out "    bit_to : $low;"
  puts $out "    downto : true;"
  puts $out "  }"
}

puts $out "  cell (nbis) {"
puts $out "    area : [format %.3f [expr {$width * $height}]];"
puts $out "    is_macro_cell : true;"
puts $out "    dont_touch : true;"
puts $out "    dont_use : true;"
puts $out "    interface_timing : true;"
puts $out "    pg_pin (VPWR) {"
puts $out "      voltage_name : VPWR;"
puts $out "      pg_type : primary_power;"
puts $out "    }"
puts $out "    pg_pin (VGND) {"
puts $out "      voltage_name : VGND;"
puts $out "      pg_type : primary_ground;"
puts $out "    }"
set done {}
foreach name [concat $inputs $outputs] {
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
    if {$bus in $done} continue
    lappend done $bus
    set direction [expr {$name in $outputs ? "output" : "input"}]
    puts $out "    bus (\"$bus\") {"
    puts $out "      bus_type : $bus;"
    puts $out "      direction : $direction;"
    foreach bit [lsort -integer -decreasing [dict get $buses $bus]] {
      pin_group $out "$bus\[$bit\]" 6
    }
    puts $out "    }"
  } else {
    pin_group $out $name 4
  }
}
puts $out "  }"
puts $out "}"
close $out

# read back under its own name and find every port
read_liberty $library_file
set library [sta::find_liberty $library_name]
if {$library eq "NULL"} {
  error "$library_file does not define library $library_name"
}
set cell [$library find_liberty_cell nbis]
if {$cell eq "NULL"} {
  error "$library_file has no cell nbis"
}
set missing {}
foreach name [concat $inputs $outputs] {
  if {[$cell find_liberty_port $name] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports are not in $library_file, first [lrange $missing 0 9]"
}
set arc_sets [llength [$cell timing_arc_sets]]
puts "model: [llength [concat $inputs $outputs]] ports, $arc_sets arc sets in $library_file"
