# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the test pins at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical-only, so their delays get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# CORE_CLK: NORTH LINKS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set north_inputs [get_ports {work_ready* cpl_valid* cpl_data*}]
set north_outputs [get_ports {work_valid* work_data* cpl_ready*}]
set_input_delay {*}$core_outside -max 400 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 400 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# CORE_CLK: SOUTH AXI
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core_outside -max 451 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 451 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# REG_CLK: WEST REGISTER PORT
set reg_outside [at_mean_arrival reg_clk]

set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 2500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2500 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# RESETS
# Each reset enters its synchronizer asynchronously, so it is bounded to one period of that
# domain and has no hold check. Its release is timed from the synchronizer onwards.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The same holds for the register port's reset on reg_clk.
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CROSSINGS: REG_CLK TO CORE_CLK
# Every crossing is a level that stays until the other side has seen it, so each path is
# bounded to one period of the receiving clock, without clock latency, and has no hold check.
set request [get_cells {u_register_port.request$*}]
set request_first [get_pins {u_register_file.u_request_sync.first_stage*/D}]
set held [get_cells {u_register_port.request_write* u_register_port.request_address* u_register_port.request_data*}]
set held_capture [get_pins {u_register_file.access_write*/D u_register_file.access_address*/D u_register_file.access_data*/D}]
set reg_reset [get_cells {u_reg_reset.in_reset*}]
set reg_reset_first [get_pins {u_register_file.u_reg_reset_sync.first_stage*/D}]

# The request, held until the acknowledge is seen.
set_max_delay -ignore_clock_latency 1000 -from $request -to $request_first
set_false_path -hold -from $request -to $request_first

# Address, data and write flag, held while the request is high and taken only after the
# synchronized request is seen.
set_max_delay -ignore_clock_latency 1000 -from $held -to $held_capture
set_false_path -hold -from $held -to $held_capture

# The reg side's reset state, carried as the core side's peer-in-reset flag.
set_max_delay -ignore_clock_latency 1000 -from $reg_reset -to $reg_reset_first
set_false_path -hold -from $reg_reset -to $reg_reset_first

# CROSSINGS: CORE_CLK TO REG_CLK
set acknowledge [get_cells {u_register_file.acknowledge$*}]
set acknowledge_first [get_pins {u_register_port.u_acknowledge_sync.first_stage*/D}]
set read_data [get_cells {u_register_file.acknowledge_data*}]
set read_capture [get_pins {u_register_port.reg_rdata*/D}]
set core_reset [get_cells {u_core_reset.in_reset*}]
set core_reset_first [get_pins {u_register_port.u_core_reset_sync.first_stage*/D}]

# The acknowledge, held until the request falls.
set_max_delay -ignore_clock_latency 5000 -from $acknowledge -to $acknowledge_first
set_false_path -hold -from $acknowledge -to $acknowledge_first

# Read data, held with the acknowledge and taken only after the synchronized acknowledge is seen.
set_max_delay -ignore_clock_latency 5000 -from $read_data -to $read_capture
set_false_path -hold -from $read_data -to $read_capture

# The core side's reset state, carried as the reg side's peer-in-reset flag.
set_max_delay -ignore_clock_latency 5000 -from $core_reset -to $core_reset_first
set_false_path -hold -from $core_reset -to $core_reset_first

# TEST PORTS
# The chains shift only with scan_en high, so in this mode their ports carry no functional
# timing. Like the resets they keep a bound of one core_clk period and no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# The chains' outputs, likewise.
set_max_delay -ignore_clock_latency 1000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
