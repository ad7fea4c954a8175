# SCAN PORTS AND LOCKUP LATCH IN FUNCTIONAL MODE
# The layout reads this after the functional constraints, which do not yet name
# the ports and the latch that the chain stitching brings. scan_en is held at 0
# in this mode, so none of these is a functional path.

# The heads of the chains and the scan outputs get the core clock's budget, so
# that no end is left unconstrained.
set scan_outside [at_mean_arrival core_clk]
set_input_delay {*}$scan_outside -max 0 [get_ports scan_in*]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# The tail of the last chain is on reg_clk, and its output carries nothing in
# this mode, as the functional constraints state for every scan output.
set_false_path -to [get_ports scan_out*]

# The lockup latch hands the last core_clk bit of a chain to its reg_clk tail.
# Only shift mode times that path for real, with both clocks in phase, so here
# it is bounded like the other crossings, to one reg_clk period.
set_max_delay -ignore_clock_latency 5000 -from [get_cells scan_lockup_*]
set_false_path -hold -from [get_cells scan_lockup_*]
