source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 12.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its delays take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# slew
set_max_transition 0.75 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# partition ports, registered on both sides
set inputs [get_ports {scan_in* smp_* jam_* dcs_valid dcs_data* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set outputs [all_outputs]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 8.4 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 8.4 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# reset
# In functional mode the reset pin reaches only the retiming flop. It arrives with the mean clock arrival, so that the
# flow repairs the flop's removal as sign-off's func mode judges it (excise-8 missed it by 0.086 ns with hold taken
# off this pin); func sign-off also times its recovery against the port budget, which the short path meets with
# margin. In test mode the pin passes the bypass to every flop's reset and every clock gate's enable around the
# retiming flop. The tester changes it only while no clock pulses, so that path is bounded at 12 ns as the top bounds
# its reset pins and as in capture, and is not checked for hold: against the port budget it left up to 2.93 ns of
# setup to the gates' enables after the tree.
set reset_bypass [get_pins u_reset_bypass/u_cell/A1]
if {[llength $reset_bypass] != 1} { error "flow.sdc: the reset bypass's test input u_reset_bypass/u_cell/A1 is not in the netlist" }
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
set_max_delay 12.0 -ignore_clock_latency -from [get_ports core_rst_n] -through $reset_bypass
set_false_path -hold -from [get_ports core_rst_n] -through $reset_bypass

# test controls
# test_mode and scan_en stay free here, so that the scan paths are timed on the functional clock and get hold repair.
# they change only between patterns, and 40% of the period keeps their trees short without driving the repair
set_input_delay {*}$outside -max 4.8 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
