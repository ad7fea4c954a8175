# SPARES
# The island set, one of each but the flops. The cells are RVT at the drives
# that the revision's netlist uses most.
setting SPARE_CELLS {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R
  OA21x2_ASAP7_75t_R OAI21x1_ASAP7_75t_R OA222x2_ASAP7_75t_R AND4x1_ASAP7_75t_R OR5x1_ASAP7_75t_R
}
setting SPARE_TIES         {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
# Inputs tied high, so that the first input alone makes a gate a buffer or
# an inverter. Every other input is tied low.
setting SPARE_HIGH_INPUTS  {NAND2x1 {A B} AND2x2 {A B} OA21x2 B OAI21x1 B OA222x2 {B1 C1} AND4x1 {A B C D}}
setting SPARE_ISLAND_WIDTH 4.32
# Islands across and up the control region, and the heights of a channel's
# islands as fractions of the column height (doc/floorplan.rst, Spare cells).
setting SPARE_CONTROL_GRID {8 5}
setting SPARE_CHANNEL_ISLANDS {0.1 0.5 0.92}
