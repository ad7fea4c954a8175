# AXI_CONTROL.wait_records on release 2.2's final database, in spares alone.
# Gate by gate from eco/wait_records/rtl.patch on release 2.2's netlist (the
# revision's synthesis). Nets of that netlist used here:
#   _25140_   global_write & (global_offset == 2), the AXI_CONTROL write
#   _25141_   its complement (_54004_)
#   net3393   ~in_reset, the hold term of the AXI_CONTROL bank
#   _01788_   ~access_data[16] (QN of its register)
#   _15482_   global_space & ~access_write, a global read
#   _23829_   global_offset == 2
#   net1213   access_perform
#   _24813_   D of acknowledge_data[16], which reads 0 today
#   net1182   ~records_requested[0] into the half 0 candidate term (_46147_/E)
#   net3611   ~records_requested[1] into the half 1 candidate term (_46071_/C)

# REGISTER
# wait_records <= in_reset ? 0 : write ? access_data[16] : wait_records, as
# D = ~in_reset & ((write & data) | (~write & wait_records)). The spare flop
# has only QN, so the hold term takes ~wait_records from it.
net wait_records_n
net wait_records_d
net wait_records_load
net wait_records_hold
cell wait_load NOR2 A=_25141_ B=_01788_ Y=wait_records_load
cell wait_hold NOR2 A=_25140_ B=wait_records_n Y=wait_records_hold
cell wait_next OA21 A1=wait_records_load A2=wait_records_hold B=net3393 Y=wait_records_d near=_46147_
flop wait_records core_clk D=wait_records_d QN=wait_records_n near=_46147_

net wait_records
cell wait_true INV A=wait_records_n Y=wait_records near=_46147_

# READ-BACK
# Bit 16 of a read of AXI_CONTROL: access_perform, a global read, offset 2
# and the bit. Every other read and a write's acknowledge keep bit 16 at 0,
# so the term is ORed into the register's existing D.
net wait_records_read
net acknowledge_data_16_d
cell wait_read AND4 A=net1213 B=_15482_ C=_23829_ D=wait_records Y=wait_records_read
cell wait_acknowledge OR2 A=_24813_ B=wait_records_read Y=acknowledge_data_16_d
move u_register_file.acknowledge_data\[16\]$_DFFE_PP_/D acknowledge_data_16_d

# EARLY ISSUE
# records_requested enters each half's candidate term only in its early
# term (records near and requested), so ~records_requested | wait_records
# on those two pins masks the early term and nothing else.
net early_mask_0
net early_mask_1
cell wait_mask_0 OR2 A=net1182 B=wait_records Y=early_mask_0 near=_46147_
cell wait_mask_1 OR2 A=net3611 B=wait_records Y=early_mask_1 near=_46071_
move _46147_/E early_mask_0
move _46071_/C early_mask_1
