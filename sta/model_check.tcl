# output arrivals of the top at one corner, from the flat netlists or from
# the top's Liberty model, for sta/model_check.py
set views $::env(MODEL_VIEWS)
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set out [open $::env(MODEL_OUT) w]

set library [dict get {ss sky130_fd_sc_hd__ss_100C_1v60 ff sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set view [dict get {ss slow ff fast} $corner]
set spef [dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner]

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

  # the constraints the model was written from
  set ::clock_tree_built 1
  read_sdc $views/logs/nbis.func.sdc
  set_propagated_clock [all_clocks]
  set unconstrained {}
} else {
  read_liberty $views/nbis/nbis_$view.lib
  read_verilog $::env(MODEL_WRAPPER)
  link_design nbis_wrapper
  create_clock -name core_clk -period 12.0 [get_ports core_clk]
  create_clock -name adc_clk -period 13.333 [get_ports adc_clk]
  create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
  set_case_analysis 0 [get_ports {scan_clk test_mode scan_en}]
  set_load 0.020 [all_outputs]
  set_propagated_clock [all_clocks]
  set unconstrained -unconstrained
}

# the flat run's outputs carry output delays, the model's none
proc arrival {port edge delay} {
  set ends [find_timing_paths -${edge}_to $port -path_delay $delay {*}$::unconstrained]
  if {[llength $ends] == 0} {
    return "-"
  }
  set points [get_property [lindex $ends 0] points]
  return [format %.4f [get_property [lindex $points end] arrival]]
}

proc write_arrivals {out label} {
  set names {}
  foreach port [all_outputs] {
    lappend names [get_full_name $port]
  }
  foreach name [lsort $names] {
    foreach edge {rise fall} {
      puts $out "$label $name $edge [arrival [get_ports $name] $edge max] [arrival [get_ports $name] $edge min]"
    }
  }
}

write_arrivals $out derated
if {$side eq "flat"} {
  unset_timing_derate
  write_arrivals $out plain
}
close $out
puts "model check: $side $corner written"
