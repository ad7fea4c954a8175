# Options of laypnr's repair_timing for the ECO stage (flow/eco.tcl).
# -hold_missed_only pads only the ends under the margin, where the stock
# repair also pads ends that meet it narrowly. -skip_cell_moves and
# -skip_placing_again leave the routed cells where they stand.
set eco_setup_options {-skip_cell_moves -skip_placing_again}
set eco_hold_options {-hold_missed_only -skip_cell_moves -skip_placing_again}
