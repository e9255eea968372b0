# Times in ps and loads in fF, the units of the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {cmd_ready resp_valid resp_data[*] spill_valid spill_data[*]}]
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# LINK LAYER, NORTH
set link_arrival [at_mean_arrival clk]
set_input_delay {*}$link_arrival -max 450 [get_ports {cmd_valid cmd_data[*] resp_ready}]
set_input_delay {*}$link_arrival -min 0 [get_ports {cmd_valid cmd_data[*] resp_ready}]
set_output_delay {*}$link_arrival -max 400 [get_ports {cmd_ready resp_valid resp_data[*]}]
set_output_delay {*}$link_arrival -min 0 [get_ports {cmd_ready resp_valid resp_data[*]}]

# BULK MEMORY, SOUTH
set_input_delay {*}$link_arrival -max 550 [get_ports spill_ready]
set_input_delay {*}$link_arrival -min 0 [get_ports spill_ready]
set_output_delay {*}$link_arrival -max 550 [get_ports {spill_valid spill_data[*]}]
set_output_delay {*}$link_arrival -min 0 [get_ports {spill_valid spill_data[*]}]

# REGISTER PORT, WEST
set register_arrival [at_mean_arrival reg_clk]
set_input_delay {*}$register_arrival -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_arrival -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_arrival -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_arrival -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# The chains do not shift in this mode, but the ports keep a budget of 40% of their clock.
set_input_delay {*}$link_arrival -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$link_arrival -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$link_arrival -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$link_arrival -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$register_arrival -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$register_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_arrival -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_arrival -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both resets are asynchronous pins that only reach their two-flop synchronizers, so a bound replaces the clocked check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CROSSINGS
# The clocks are asynchronous. Every path between them ends at a synchronizer or at a register that a synchronized handshake qualifies, so each keeps a one-cycle bound of the core clock and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
