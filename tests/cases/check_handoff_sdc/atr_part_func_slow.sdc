###############################################################################
# Created by write_sdc
###############################################################################
current_design atr_part
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 6.4510 [get_ports {clk}]
set_clock_uncertainty -setup 0.2000 clk
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_chan[0].u_channel.u_nco.phase[13]$_DFF_PP0_/CLK}] [get_ports {cfg_valid}]
set_input_delay 1.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_chan[0].u_channel.u_nco.phase[13]$_DFF_PP0_/CLK}] [get_ports {cfg_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_chan[0].u_channel.u_nco.phase[13]$_DFF_PP0_/CLK}] [get_ports {cfg_rvalid}]
set_output_delay 1.2000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_chan[0].u_channel.u_nco.phase[13]$_DFF_PP0_/CLK}] [get_ports {cfg_rvalid}]
set_load -pin_load 0.0200 [get_ports {cfg_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
