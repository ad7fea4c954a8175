# MACROS
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/signoff-views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/signoff-views/fakeram_256x64.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast"]
reason = "reads are bursts of 32-byte beats and the read-pointer write-back is one beat, so these AXI fields are fixed"

[[allow]]
what = "constant_output"
names = [
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
  "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wdata[48]", "axi_wdata[49]",
  "axi_wdata[50]", "axi_wdata[51]", "axi_wdata[52]", "axi_wdata[53]", "axi_wdata[54]", "axi_wdata[55]",
  "axi_wdata[56]", "axi_wdata[57]", "axi_wdata[58]", "axi_wdata[59]", "axi_wdata[60]", "axi_wdata[61]",
  "axi_wdata[62]", "axi_wdata[63]", "axi_wdata[80]", "axi_wdata[81]", "axi_wdata[82]", "axi_wdata[83]",
  "axi_wdata[84]", "axi_wdata[85]", "axi_wdata[86]", "axi_wdata[87]", "axi_wdata[88]", "axi_wdata[89]",
  "axi_wdata[90]", "axi_wdata[91]", "axi_wdata[92]", "axi_wdata[93]", "axi_wdata[94]", "axi_wdata[95]",
  "axi_wdata[112]", "axi_wdata[113]", "axi_wdata[114]", "axi_wdata[115]", "axi_wdata[116]", "axi_wdata[117]",
  "axi_wdata[118]", "axi_wdata[119]", "axi_wdata[120]", "axi_wdata[121]", "axi_wdata[122]", "axi_wdata[123]",
  "axi_wdata[124]", "axi_wdata[125]", "axi_wdata[126]", "axi_wdata[127]", "axi_wdata[144]", "axi_wdata[145]",
  "axi_wdata[146]", "axi_wdata[147]", "axi_wdata[148]", "axi_wdata[149]", "axi_wdata[150]", "axi_wdata[151]",
  "axi_wdata[152]", "axi_wdata[153]", "axi_wdata[154]", "axi_wdata[155]", "axi_wdata[156]", "axi_wdata[157]",
  "axi_wdata[158]", "axi_wdata[159]", "axi_wdata[176]", "axi_wdata[177]", "axi_wdata[178]", "axi_wdata[179]",
  "axi_wdata[180]", "axi_wdata[181]", "axi_wdata[182]", "axi_wdata[183]", "axi_wdata[184]", "axi_wdata[185]",
  "axi_wdata[186]", "axi_wdata[187]", "axi_wdata[188]", "axi_wdata[189]", "axi_wdata[190]", "axi_wdata[191]",
  "axi_wdata[208]", "axi_wdata[209]", "axi_wdata[210]", "axi_wdata[211]", "axi_wdata[212]", "axi_wdata[213]",
  "axi_wdata[214]", "axi_wdata[215]", "axi_wdata[216]", "axi_wdata[217]", "axi_wdata[218]", "axi_wdata[219]",
  "axi_wdata[220]", "axi_wdata[221]", "axi_wdata[222]", "axi_wdata[223]", "axi_wdata[240]", "axi_wdata[241]",
  "axi_wdata[242]", "axi_wdata[243]", "axi_wdata[244]", "axi_wdata[245]", "axi_wdata[246]", "axi_wdata[247]",
  "axi_wdata[248]", "axi_wdata[249]", "axi_wdata[250]", "axi_wdata[251]", "axi_wdata[252]", "axi_wdata[253]",
  "axi_wdata[254]", "axi_wdata[255]",
]
reason = "the write-back carries a 16-bit pointer zero-extended to 32 bits, so the upper half of each 32-bit lane of write data is 0"

[[allow]]
what = "unread_input"
names = [
  "cpl_data[9]", "cpl_data[10]", "cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]",
  "cpl_data[15]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]",
  "cpl_data[29]", "cpl_data[30]", "cpl_data[31]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]",
  "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[56]", "cpl_data[57]",
  "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]",
  "cpl_data[73]", "cpl_data[74]", "cpl_data[75]", "cpl_data[76]", "cpl_data[77]", "cpl_data[78]",
  "cpl_data[79]", "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]", "cpl_data[92]",
  "cpl_data[93]", "cpl_data[94]", "cpl_data[95]", "cpl_data[105]", "cpl_data[106]", "cpl_data[107]",
  "cpl_data[108]", "cpl_data[109]", "cpl_data[110]", "cpl_data[111]", "cpl_data[120]", "cpl_data[121]",
  "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]", "cpl_data[126]", "cpl_data[127]",
  "cpl_data[137]", "cpl_data[138]", "cpl_data[139]", "cpl_data[140]", "cpl_data[141]", "cpl_data[142]",
  "cpl_data[143]", "cpl_data[152]", "cpl_data[153]", "cpl_data[154]", "cpl_data[155]", "cpl_data[156]",
  "cpl_data[157]", "cpl_data[158]", "cpl_data[159]", "cpl_data[169]", "cpl_data[170]", "cpl_data[171]",
  "cpl_data[172]", "cpl_data[173]", "cpl_data[174]", "cpl_data[175]", "cpl_data[184]", "cpl_data[185]",
  "cpl_data[186]", "cpl_data[187]", "cpl_data[188]", "cpl_data[189]", "cpl_data[190]", "cpl_data[191]",
  "cpl_data[201]", "cpl_data[202]", "cpl_data[203]", "cpl_data[204]", "cpl_data[205]", "cpl_data[206]",
  "cpl_data[207]", "cpl_data[216]", "cpl_data[217]", "cpl_data[218]", "cpl_data[219]", "cpl_data[220]",
  "cpl_data[221]", "cpl_data[222]", "cpl_data[223]", "cpl_data[233]", "cpl_data[234]", "cpl_data[235]",
  "cpl_data[236]", "cpl_data[237]", "cpl_data[238]", "cpl_data[239]", "cpl_data[248]", "cpl_data[249]",
  "cpl_data[250]", "cpl_data[251]", "cpl_data[252]", "cpl_data[253]", "cpl_data[254]", "cpl_data[255]",
]
reason = "a completion's slice index and reserved byte are not needed: the scoreboard matches on session and picture and counts slices"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits below the word are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch between the core_clk part and the reg_clk tail of the last scan chain"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.in_reset", "u_core_port_reset.first_stage", "u_core_port_reset.in_reset"]
reason = "the core reset pin enters its two reset synchronizers, one for the logic and one for the port handshakes"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage", "u_reg_reset.in_reset"]
reason = "the register reset pin enters its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.in_reset", "u_reg_reset.in_reset"]
reason = "each domain's reset state is carried into the other through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_file.acknowledge"]
reason = "the four-phase register handshake: the request level into core_clk and the acknowledge level into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_data"]
to = ["u_register_file.access_write", "u_register_file.access_address", "u_register_file.access_data"]
reason = "held by the register side from the request until the acknowledge, and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.acknowledge_data"]
to = ["u_register_port.reg_rdata"]
reason = "read data held by the core side while its acknowledge is high, and loaded on the synchronized acknowledge"

# The stitching picks the tail's last flop by place among the register port's
# flops: request_in in the releases, a read data flop in the 1.0 GHz grade.
[[crossing]]
scheme = "other"
from = ["u_register_port.*"]
to = ["scan_out[11]"]
reason = "the reg_clk tail of the last scan chain drives scan_out[11], which the functional constraints time against core_clk only so that no end is left unconstrained; scan_en is 0 in this mode, so the port carries nothing"
