# port timing of nbis in one mode at one corner, from the flat netlists or
# from the mode's Liberty model, for sta/model_check.py
set views $::env(MODEL_VIEWS)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)

set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set view [dict get {ss slow ff fast} $corner]
set spef [dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner]

# clock-to-output is compared on the corner's own side
set arrival_side [dict get {ss max ff min} $corner]

# clocks of the mode by the port they enter at, from its SDC
set source [open $views/nbis/nbis.$mode.sdc]
set constraints [read $source]
close $source
set port_clocks {}
set clock_ports {}
foreach {line name period port} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports \{?(\w+)\}?\]$} $constraints] {
  dict set port_clocks $name [list $period $port]
  dict lappend clock_ports $port $name
}
foreach {line name port} [regexp -all -inline -line {^create_generated_clock -name (\S+) -source \[get_ports \{?(\w+)\}?\] .*$} $constraints] {
  dict lappend clock_ports $port $name
}
if {![dict size $port_clocks] || [regexp -all -line {^create_(generated_)?clock } $constraints] != [llength [concat {*}[dict values $clock_ports]]]} {
  error "nbis.$mode.sdc: the clocks were not all read"
}

if {$side eq "flat"} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib
  foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    read_liberty $::env(MODEL_SRAMS)/${macro}_$view.lib
  }
  read_verilog $views/nbis/nbis_hierarchical.v
  link_design -no_black_boxes nbis
  read_spef $views/nbis/nbis_$spef.spef
  read_spef -path u_detect $views/detect/detect_$spef.spef
  read_spef -path u_excise $views/excise/excise_$spef.spef

  # loads that the RC network misses, from antenna diodes the netlists lack
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found ([0-9]+) unannotated drivers.*Found ([0-9]+) partially unannotated drivers} $report -> none partial]} {
    error "report_parasitic_annotation gave no counts:\n$report"
  }
  puts "annotation: $partial partly annotated drivers"

  # the mode's constraints inside the block, and the chip's boundary below
  set kept {}
  foreach line [split $constraints "\n"] {
    if {[regexp {^\s*(set_input_delay|set_output_delay|set_load|set_driving_cell|set_input_transition|set_clock_uncertainty)\s} $line]
        || [regexp {\[at_mean_arrival } $line]} {
      continue
    }
    lappend kept $line
  }
  set copy [open $::env(MODEL_OUT).sdc w]
  puts $copy [join $kept "\n"]
  close $copy
  set ::clock_tree_built 1
  read_sdc $::env(MODEL_OUT).sdc
} else {
  read_liberty $views/nbis/nbis_${mode}_$view.lib
  read_verilog $::env(MODEL_WRAPPER)
  link_design nbis_wrapper
  dict for {name clock} $port_clocks {
    lassign $clock period port
    create_clock -name $name -period $period [get_ports $port]
  }
}
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]
if {[dict size $clock_ports] > 1} {
  set_clock_groups -asynchronous -name boundary {*}[concat {*}[lmap clocks [dict values $clock_ports] {list -group [get_clocks $clocks]}]]
}
set out [open $::env(MODEL_OUT) w]

# clock-to-output from each clock port, before any input delay
dict for {port clocks} $clock_ports {
  set launching [get_clocks -quiet $clocks]
  foreach rf {rise fall} {
    set ends [find_timing_paths -from $launching -${rf}_to [all_outputs] -unconstrained -path_delay $arrival_side \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      puts $out [format "output %s %s %s %.5f" [get_full_name [$end pin]] $port $rf [expr {[$end data_arrival_time] * 1e9}]]
    }
  }
}

# setup and hold slack of every data input, with no input delay on the
# clock of each port
set data_inputs {}
foreach port [all_inputs] {
  if {![dict exists $clock_ports [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set clock_of {}
dict for {port clocks} $clock_ports {
  foreach clock $clocks {
    dict set clock_of $clock $port
  }
}
dict for {name clock} $port_clocks {
  set_input_delay 0 -clock [get_clocks $name] -add_delay $data_inputs
}
set unclocked 0
foreach port $data_inputs {
  foreach rf {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      set edge [$end target_clk_edge]
      if {$edge eq "NULL"} {
        incr unclocked
        continue
      }
      set key [list [dict get {max setup min hold} [$end min_max]] [dict get $clock_of [get_name [$edge clock]]]]
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    dict for {key slack} $worst {
      lassign $key check clock_port
      puts $out [format "%s %s %s %s %.5f" $check [get_full_name $port] $clock_port $rf $slack]
    }
  }
}
puts $out "unclocked $unclocked"
close $out
puts "model check: $side $mode $corner written"
