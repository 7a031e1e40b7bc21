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

# shift holds test mode and the scan enable high, which selects scan_clk in both OCCs and in the reg_clk mux
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester stops both fast clocks during shift, and their only registers outside the OCC muxes are the OCC counters, held cleared here
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports adc_clk]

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

# asynchronous resets
# in test mode each reset pin bypasses its synchronizer and reaches the flops directly, so it is bounded and not checked for hold
set reset_pins [get_ports {core_rst_n adc_rst_n reg_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
