source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# each OCC and the reg_clk mux start a tree of their own, and the trees differ by several nanoseconds, so each gets its own clock
create_generated_clock -name scan_clk_core -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins u_occ_core/u_output_mux/u_cell/X]
# scan_clk through the adc OCC
create_generated_clock -name scan_clk_adc -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins u_occ_adc/u_output_mux/u_cell/X]
# scan_clk through the reg_clk test mux
create_generated_clock -name scan_clk_reg -source [get_ports scan_clk] -divide_by 1 -combinational [get_pins u_reg_clock_mux/u_cell/X]

set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk scan_clk_core scan_clk_adc scan_clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk scan_clk_core scan_clk_adc scan_clk_reg}]

# shift holds test mode high, so that scan_en alone selects scan_clk in both OCCs and in the reg_clk mux
set_case_analysis 1 [get_ports test_mode]

# scan_en holds every scan flop, functional clock gate and partition in shift, as the chains' shift cycles need. the pin itself stays
# free, so that its moves into and out of capture are timed on the clock-control logic that it also reaches: the OCCs' scan gates and
# control chains and the select of each clock mux (the OCCs' own gates tie their test enables low)
set shift_held [get_pins {u_detect/scan_en u_excise/scan_en}]
foreach pin [get_pins -hierarchical */SCE] {
  if {![string match u_occ_* [get_full_name $pin]]} {
    lappend shift_held $pin
  }
}
set_case_analysis 1 $shift_held

# each clock mux may switch only while its scan_clk input is low: its select (test_mode & scan_en, and test_mode changes only while
# scan_en is low) moves at least 0.1 ns after that input falls, and settles before it rises again
set clock_selects {}
foreach mux {u_occ_core/u_output_mux/u_cell u_occ_adc/u_output_mux/u_cell u_reg_clock_mux/u_cell} {
  set_data_check -fall_from [get_pins $mux/A1] -to [get_pins $mux/S] -hold 0.1
  set_data_check -rise_from [get_pins $mux/A1] -to [get_pins $mux/S] -setup 0.0
  lappend clock_selects [get_pins $mux/S]
}
# a data check takes its setup on the same edge and its hold on the edge before. these two move both onto the edges that the OCC
# description names: a move of scan_en after a fall of scan_clk is checked against that fall and against the rise that follows it.
# the gate-level OCC run drives scan_en 0.1 ns after that fall and checks every pulse at the muxes' outputs
set_multicycle_path -setup 1 -through $clock_selects
set_multicycle_path -hold -1 -through $clock_selects

# the tester stops both fast clocks during shift, and their only registers outside the OCC muxes are the OCC counters, held cleared here
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports adc_clk]

# the tester holds reg_clk low in shift (OCC description, timing of the test controls), so the reg_clk mux passes only scan_clk
set_case_analysis 0 [get_ports reg_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the delay-line SRAMs have a typical view only, so their delays take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# slew
set_max_transition 0.75 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# core tree ports, 40% of the scan clock each way
set core_outside [at_mean_arrival scan_clk_core]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12}
set core_inputs [get_ports [concat {dec_data* dec_valid out_ready} [lmap i $core_chains {string cat scan_in\[$i\]}]]]
set core_outputs [get_ports [concat {dec_ready out_data* out_valid} [lmap i $core_chains {string cat scan_out\[$i\]}]]]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# adc tree ports
set adc_outside [at_mean_arrival scan_clk_adc]
set_input_delay {*}$adc_outside -max 16.0 [get_ports {adc_data* scan_in[13]}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {adc_data* scan_in[13]}]
set_output_delay {*}$adc_outside -max 16.0 [get_ports {scan_out[13]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[13]}]

# reg tree ports
set reg_outside [at_mean_arrival scan_clk_reg]
set_input_delay {*}$reg_outside -max 16.0 [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[14]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[14]}]
set_output_delay {*}$reg_outside -max 16.0 [get_ports {reg_ack reg_rdata* scan_out[14]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata* scan_out[14]}]

# clock-control chain, on scan_clk directly
set control_outside [at_mean_arrival scan_clk]
set_input_delay {*}$control_outside -max 16.0 [get_ports {scan_in[15]}]
set_input_delay {*}$control_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$control_outside -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$control_outside -min 0.0 [get_ports {scan_out[15]}]

# the OCC description lets scan_en change while scan_clk is low, from the fall of scan_clk at its pin that follows the last shift
# edge, so its budget starts at that fall at the pin
set_input_delay -clock scan_clk -clock_fall -max 16.0 [get_ports scan_en]
set_input_delay -clock scan_clk -clock_fall -min 0.0 [get_ports scan_en]

# asynchronous resets
# in test mode each reset pin bypasses its synchronizer and reaches the flops directly, so it is bounded and not checked for hold
set reset_pins [get_ports {core_rst_n adc_rst_n reg_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# crossings
# in shift every scan mux takes its chain's input and no chain crosses trees, so the functional crossings carry nothing that
# a flop keeps, while the trees stand up to 5 ns apart. they keep the bounds of func mode and are not checked for hold

# sample fifo, adc to core
set write_sync [get_cells {u_sample_fifo/g_pointer_sync*u_write_sync/stage1*}]
set overflow_toggle [get_cells {u_sample_fifo/overflow_toggle$*}]
set overflow_sync [get_cells {u_sample_fifo/u_overflow_sync/stage1*}]
set fifo_words [get_cells {u_sample_fifo/storage*}]
set fifo_read [get_cells {u_sample_fifo/smp_data[* u_sample_fifo/smp_flag$*}]

# the write pointer is Gray coded and enters two-flop synchronizers, so only its delay is bounded. its top bit equals the binary
# pointer's, and synthesis merges the two registers, so the bound starts at the clock and not at the Gray register
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks scan_clk_adc] -to $write_sync
set_false_path -hold -from [get_clocks scan_clk_adc] -to $write_sync

# the overflow toggle enters a two-flop synchronizer and is read as an edge
set_max_delay 12.0 -ignore_clock_latency -from $overflow_toggle -to $overflow_sync
set_false_path -hold -from $overflow_toggle -to $overflow_sync

# a word is read only after its pointer has passed the synchronizer, so the storage is stable when the core side takes it
set_max_delay 12.0 -ignore_clock_latency -from $fifo_words -to $fifo_read
set_false_path -hold -from $fifo_words -to $fifo_read

# sample fifo, core to adc
set read_sync [get_cells {u_sample_fifo/g_pointer_sync*u_read_sync/stage1*}]

# the read pointer is Gray coded and enters two-flop synchronizers, so only its delay is bounded. its top bit is merged with the
# binary pointer's as on the write side
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks scan_clk_core] -to $read_sync
set_false_path -hold -from [get_clocks scan_clk_core] -to $read_sync

# impulse detector settings, core to adc and back
set settings_request [get_cells {u_settings/request$*}]
set settings_request_sync [get_cells {u_settings/u_request_sync/stage1*}]
set settings_acknowledge [get_cells {u_settings/acknowledge$*}]
set settings_acknowledge_sync [get_cells {u_settings/u_acknowledge_sync/stage1*}]
set settings_held [get_cells {u_settings/held_threshold[* u_settings/held_guard[*}]
set settings_copy [get_cells {u_settings/adc_threshold[* u_settings/adc_guard[*}]

# the settings request is a level into a two-flop synchronizer
set_max_delay 12.0 -ignore_clock_latency -from $settings_request -to $settings_request_sync
set_false_path -hold -from $settings_request -to $settings_request_sync

# the acknowledge is a level into a two-flop synchronizer
set_max_delay 12.0 -ignore_clock_latency -from $settings_acknowledge -to $settings_acknowledge_sync
set_false_path -hold -from $settings_acknowledge -to $settings_acknowledge_sync

# threshold and guard are held from the request until the acknowledge returns, and the adc side loads them after its synchronizer
set_max_delay 12.0 -ignore_clock_latency -from $settings_held -to $settings_copy
set_false_path -hold -from $settings_held -to $settings_copy

# register port, reg to core
set port_request [get_cells {u_register_port/request$*}]
set port_request_sync [get_cells {u_register_file/u_request_sync/stage1*}]
set port_held [get_cells {u_register_port/request_write$* u_register_port/request_address[* u_register_port/request_data[*}]
set port_taken [get_cells {u_register_file/cfg_we$* u_register_file/address[* u_register_file/cfg_wdata[*}]

# the four-phase request is a level into a two-flop synchronizer
set_max_delay 12.0 -ignore_clock_latency -from $port_request -to $port_request_sync
set_false_path -hold -from $port_request -to $port_request_sync

# write flag, address and data are held while the request is high, and the core side takes them after its synchronizer
set_max_delay 12.0 -ignore_clock_latency -from $port_held -to $port_taken
set_false_path -hold -from $port_held -to $port_taken

# register port, core to reg
set port_answer [get_cells {u_register_file/answer$*}]
set port_answer_sync [get_cells {u_register_port/u_answer_sync/stage1*}]
set port_answer_data [get_cells {u_register_file/answer_data[*}]
set port_read_data [get_cells {u_register_port/reg_rdata[*}]

# the four-phase answer is a level into a two-flop synchronizer
set_max_delay 12.0 -ignore_clock_latency -from $port_answer -to $port_answer_sync
set_false_path -hold -from $port_answer -to $port_answer_sync

# read data is held while the answer is high, and the reg side takes it after its synchronizer
set_max_delay 12.0 -ignore_clock_latency -from $port_answer_data -to $port_read_data
set_false_path -hold -from $port_answer_data -to $port_read_data
