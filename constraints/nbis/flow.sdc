source /opt/signoff/sdc.tcl

# functional clocks
create_clock -name core_clk -period 12.0 [get_ports core_clk]
create_clock -name adc_clk -period 13.333 [get_ports adc_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk adc_clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_clk is held low here because the flow times the chains on the functional clocks, and the short clock-control chain on scan_clk
# itself is left to the shift mode. held low, it keeps the OCCs on their fast clocks whatever test_mode and scan_en do
set_case_analysis 0 [get_ports scan_clk]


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

# adc input, against the adc_clk pin
set_input_delay -clock adc_clk -max 5.5 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 2.0 [get_ports adc_data*]

# decision stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 4.8 [get_ports {dec_data* dec_valid}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {dec_data* dec_valid}]
set_output_delay {*}$core_outside -max 4.8 [get_ports dec_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports dec_ready]

# output stream
set_input_delay {*}$core_outside -max 6.6 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 6.6 [get_ports {out_data* out_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_data* out_valid}]

# register port
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 8.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 8.0 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata*}]

# scan ports, 40% of the clock of their chain's tree
set adc_outside [at_mean_arrival adc_clk]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 15}
set_input_delay {*}$core_outside -max 4.8 [get_ports [lmap i $core_chains {string cat scan_in\[$i\]}]]
set_input_delay {*}$core_outside -min 0.0 [get_ports [lmap i $core_chains {string cat scan_in\[$i\]}]]
set_output_delay {*}$core_outside -max 4.8 [get_ports [lmap i $core_chains {string cat scan_out\[$i\]}]]
set_output_delay {*}$core_outside -min 0.0 [get_ports [lmap i $core_chains {string cat scan_out\[$i\]}]]
set_input_delay {*}$adc_outside -max 5.333 [get_ports {scan_in[13]}]
set_input_delay {*}$adc_outside -min 0.0 [get_ports {scan_in[13]}]
set_output_delay {*}$adc_outside -max 5.333 [get_ports {scan_out[13]}]
set_output_delay {*}$adc_outside -min 0.0 [get_ports {scan_out[13]}]
set_input_delay {*}$reg_outside -max 8.0 [get_ports {scan_in[14]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[14]}]
set_output_delay {*}$reg_outside -max 8.0 [get_ports {scan_out[14]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[14]}]

# test controls
# test_mode and scan_en stay free, so that the scan paths are timed on the functional clocks and get hold repair.
# they fan out to every domain but change only between patterns, while no clock pulse reaches the registers, so they are bounded
# like the resets and not checked for hold against any one clock. the zero input delay only gives the bound a start, so that the
# flow repairs these paths
set test_controls [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk 0.0 $test_controls
set_max_delay 12.0 -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls

# free here, the test controls also reach the clock trees through the clock selects and end at their dummy loads, where repair
# would buffer the clock nets as data. sign-off holds them by case analysis, under which these paths do not exist
set clock_selects [get_pins {u_occ_core/u_output_mux/u_cell/X u_occ_adc/u_output_mux/u_cell/X u_reg_clock_mux/u_cell/X}]
set_false_path -from $test_controls -through $clock_selects

# asynchronous resets
# each reset pin enters a two-flop synchronizer in its own domain and one in every domain it shares a crossing with, and with test_mode
# free it also reaches the flops through the synchronizer bypass. it is bounded and not checked for hold
set reset_pins [get_ports {core_rst_n adc_rst_n reg_rst_n}]
set_input_delay -clock core_clk 0.0 $reset_pins
set_max_delay 12.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# sample fifo, adc to core
set write_sync [get_cells {u_sample_fifo/g_pointer_sync*u_write_sync/stage1*}]
set overflow_toggle [get_cells {u_sample_fifo/overflow_toggle$*}]
set overflow_sync [get_cells {u_sample_fifo/u_overflow_sync/stage1*}]
set fifo_words [get_cells {u_sample_fifo/storage*}]
set fifo_read [get_cells {u_sample_fifo/smp_data[* u_sample_fifo/smp_flag$*}]

# the write pointer is Gray coded and enters two-flop synchronizers, so only its delay is bounded. its top bit equals the binary
# pointer's, and synthesis merges the two registers, so the bound starts at the clock and not at the Gray register
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks adc_clk] -to $write_sync
set_false_path -hold -from [get_clocks adc_clk] -to $write_sync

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
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to $read_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_sync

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
