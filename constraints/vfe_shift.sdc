# CLOCKS
# The tester drives both clocks in phase, so paths between them are timed as synchronous.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
# The SRAM wrappers keep the macros idle under test mode.
set_case_analysis 1 [get_ports test_mode]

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

# RESETS
# The tester holds both resets, which still enter their synchronizers asynchronously: each
# is bounded to one shift period and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The register port's reset, likewise.
set_max_delay -ignore_clock_latency 10000 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CORE_CLK: NORTH, SOUTH AND SCAN PORTS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set core_inputs [get_ports {work_ready* cpl_valid* cpl_data* axi_* scan_in*} -filter "direction == input"]
set core_outputs [get_ports {work_valid* work_data* cpl_ready* axi_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]} -filter "direction == output"]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REG_CLK: WEST REGISTER PORT AND THE LAST CHAIN
# The reg_clk flops end the last scan chain.
set reg_outside [at_mean_arrival reg_clk]

set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[11]}]
set_input_delay {*}$reg_outside -max 4000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs
