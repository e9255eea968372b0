# Times in ps and loads in fF, the units of the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# MODE
# Shift holds the scan enable high and both resets inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The link layer and bulk-memory ports have no load of their own in this mode, so they take the 10 fF of every other port.
set_load 10 [all_outputs]

# SCAN CHAINS, WEST
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]
set_input_delay {*}$core_arrival -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$register_arrival -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$register_arrival -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$register_arrival -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$register_arrival -min 0 [get_ports {scan_out[8]}]

# FUNCTIONAL PORTS
# These keep 40% of the shift period, the budget of a port that the specification does not name for this mode.
set_input_delay {*}$core_arrival -max 4000 [get_ports {cmd_valid cmd_data[*] resp_ready spill_ready}]
set_input_delay {*}$core_arrival -min 0 [get_ports {cmd_valid cmd_data[*] resp_ready spill_ready}]
set_output_delay {*}$core_arrival -max 4000 [get_ports {cmd_ready resp_valid resp_data[*] spill_valid spill_data[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {cmd_ready resp_valid resp_data[*] spill_valid spill_data[*]}]
set_input_delay {*}$register_arrival -max 4000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_arrival -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_arrival -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_arrival -min 0 [get_ports {reg_ack reg_rdata[*]}]

# CROSSINGS
# The synchronizer flops are not scan flops, so they still sample the other clock's handshake while the chains shift. Each such path keeps a one-cycle bound of the core clock and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
