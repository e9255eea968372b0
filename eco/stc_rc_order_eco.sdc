# PATCH SYNTHESIS
# The holds reach the response select and the hub round robin, which take
# about 600 ps of the cycle after them, so the patch is mapped for the
# shortest path from the register outputs to the held nets. The empty nets
# come out of an AND3 behind the count registers, so they arrive last and go
# into the last gate.
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 230 -clock clk [get_ports {resp_empty* spill_empty*}]
set_output_delay 760 -clock clk [all_outputs]
