#!/usr/bin/env bash
# standin_sdc.sh LEVEL
# Prints clock and port constraints for the flow until constraints/LEVEL/flow.sdc
# lands. Periods, uncertainties, derates, drivers and loads are the
# specification's. Partition port delays are a guess of a third of the period.
set -euo pipefail
level=$1

cat <<'SDC'
create_clock -name core_clk -period 12.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.36 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
SDC

if [ "$level" = nbis ]; then
  cat <<'SDC'
create_clock -name adc_clk -period 13.333 [get_ports adc_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks adc_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {adc_clk reg_clk scan_clk}]

# stand-in only: the crossings get their bounds in the sign-off constraints
set_clock_groups -asynchronous -group core_clk -group adc_clk -group reg_clk -group scan_clk

set_input_delay -clock adc_clk -max 5.5 [get_ports adc_data*]
set_input_delay -clock adc_clk -min 2.0 [get_ports adc_data*]
set_input_delay -clock core_clk 4.8 [get_ports {dec_data* dec_valid}]
set_output_delay -clock core_clk 4.8 [get_ports dec_ready]
set_input_delay -clock core_clk 6.6 [get_ports out_ready]
set_output_delay -clock core_clk 6.6 [get_ports {out_data* out_valid}]
set_input_delay -clock reg_clk 8.0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay -clock reg_clk 8.0 [get_ports {reg_ack reg_rdata*}]
set_input_delay -clock scan_clk 16.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay -clock scan_clk 16.0 [get_ports scan_out*]
set_max_delay 12.0 -from [get_ports {core_rst_n adc_rst_n reg_rst_n}]
SDC
else
  cat <<'SDC'
set clocked_inputs [lsearch -all -inline -not [all_inputs] [get_ports core_clk]]
set_input_delay -clock core_clk 4.0 $clocked_inputs
set_output_delay -clock core_clk 4.0 [all_outputs]
SDC
fi

cat <<'SDC'
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have only a typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]
SDC
