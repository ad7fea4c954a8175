# A value given in the environment wins over the one written here.
proc setting {name value} {
  if {![info exists ::env($name)]} {
    set ::env($name) [regsub -all {\$\{(\w+)\}} $value {$::env(\1)}]
    set ::env($name) [subst -nobackslashes -nocommands $::env($name)]
  }
}

# A speed grade keeps its own settings in files by stage under SETTINGS_DIR.
# They are read first, so their values win over those below. A revision of a
# grade lists its own folder ahead of the grade's.
if {[info exists ::env(SETTINGS_DIR)]} {
  foreach folder $::env(SETTINGS_DIR) {
    foreach file [lsort [glob -nocomplain $folder/*.tcl]] {
      source $file
    }
  }
}

# SETUP
setting DESIGN_NAME        vfe
setting PLATFORM_DIR       {${FLOW_HOME}/platforms/asap7}
setting NETLIST            build/synth/vfe.v
setting SDC_FILE           constraints/vfe_func.sdc
setting EXTRA_SDC_FILES    flow/scan_func.sdc
# Margins that the layout keeps beyond the constraints, in both modes.
setting MARGIN_SDC_FILES   flow/sram_hold.sdc
setting RESULTS_DIR        build/layout
setting VT_FLAVORS         {R L SL}
setting MACRO_MASTERS      {fakeram_256x128 fakeram_256x64}
setting MACRO_VIEWS_DIR    build/views
setting DONT_USE_CELLS     {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
setting MIN_ROUTING_LAYER  M2
setting MAX_ROUTING_LAYER  M7
setting MIN_CLK_ROUTING_LAYER M4

# FLOORPLAN
setting CORE_UTILIZATION   52
setting CORE_ASPECT_RATIO  0.25
setting CORE_MARGIN        2.16
setting FROZEN_CORE        {7317 353}
setting MACRO_HALO         {1.08 1.08}
setting COLUMN_HEIGHT      84.24
# The 52% outline leaves 35 rows (9.45 um) above the macro columns, short
# of the planned 12 um. The band there is narrowed rather than the outline
# changed, and link registers that do not fit go into the channels.
setting NORTH_BAND_MIN     9.18
setting PLACED_UTILIZATION_MAX 62
setting CHANNEL_WIDTH      6.48
setting ZONE_SHARES        {0.08 0.84 0.08}
setting COMMAND_MACROS     {u_command_buffer.*}
setting DESCRIPTOR_MACROS  {u_descriptor_table.*}
setting SLICE_MACROS       {u_slice_buffer.*}
setting TAP_DISTANCE       25

# PINS
# Each list runs along its edge, north and south from the west, west from the
# south, and each bus from bit 0 up. Pitches and first pins are in um and lie
# on the layer's tracks. The north offset is link 0's first pin from the west
# end of its eighth, which centres the pattern in the eighth.
setting NORTH_PINS         {work_valid work_ready work_data cpl_valid cpl_ready cpl_data}
setting NORTH_PIN_LAYER    M5
setting NORTH_PIN_PITCH    0.288
setting NORTH_PIN_OFFSET   1.500
setting SOUTH_PINS         {
  axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst
  axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast
  axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst
  axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast
  axi_bvalid axi_bready axi_bid axi_bresp
}
setting SOUTH_PIN_LAYER    M5
setting SOUTH_PIN_PITCH    0.192
setting SOUTH_PIN_OFFSET   134.364
setting WEST_PINS          {
  reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
  core_clk reg_clk core_rst_n reg_rst_n
  scan_en test_mode scan_in scan_out
}
setting WEST_PIN_LAYER     M4
setting WEST_PIN_PITCH     0.288
# Width along the edge and depth into the die, the least that M4 and M5 allow.
setting PIN_SIZE           {0.024 0.084}

# POWER GRID
setting PDN_STRAP_PITCH    5.4
setting PDN_MESH_PITCH     21.6
setting PDN_MESH_WIDTH     1.6
setting PDN_M7_WIDTH       0.544
setting M8_RESISTANCE      8.4e-3
setting M9_RESISTANCE      8.9e-3

# SCAN
setting SCAN_SWAP          {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3 DFFLQx4 SDFLx4}
setting SCAN_EXCLUDE       {u_core_reset.* u_core_port_reset.* u_reg_reset.* *_sync.first_stage*}
setting SCAN_ENABLE_PORT   scan_en
setting SCAN_CHAINS        12
setting SCAN_IN_PORT       scan_in
setting SCAN_OUT_PORT      scan_out
setting SCAN_OUT_BUFFER    BUFx2_ASAP7_75t_R
setting SCAN_TAIL_CLOCK    reg_clk
setting SCAN_LOCKUP_CLOCK  core_clk
setting SCAN_LOCKUP_CELL   DLLx1_ASAP7_75t_R
# Loads a buffer and its cell, level by level from the scan enable pins up.
setting SCAN_ENABLE_LEVELS {24 BUFx4_ASAP7_75t_R 12 BUFx8_ASAP7_75t_R 8 BUFx12f_ASAP7_75t_R}

# PLACE
setting PLACE_DENSITY      0.62
setting CLOCK_GATE_AT_BANK 0
setting HELD_PORT_BUFFERS  {test_mode}
setting PORT_BUFFER_CELL   BUFx4_ASAP7_75t_R

# CLOCK TREE
# The stage that the tree starts from: spares where a level has them.
setting TREE_INPUT         place
setting CLOCK_PORT         core_clk
setting REG_CLOCK_PORT     reg_clk
setting CLOCK_WIRE_LAYER   M5
setting CLOCK_LEAF_CELLS   {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
setting CLOCK_MAX_SKEW     30
# The root buffer's cell, where it is not the one that the tree builder chose.
setting CLOCK_ROOT_CELL    {}
# Each SRAM clock pin leads the mean flop arrival by this much (ps), so that
# its capture point lies as early at SS as it lies late at FF.
setting SRAM_CLOCK_LEAD    {fakeram_256x128 90 fakeram_256x64 50}
setting SRAM_CLOCK_TOLERANCE 8
setting SRAM_CLOCK_CELL    BUFx12f_ASAP7_75t_L
# A buffer or repeater on the way from a tree net to the pins is first taken
# to add SRAM_CLOCK_COST ps, and repeaters stand SRAM_CLOCK_STEP um apart.
setting SRAM_CLOCK_COST    40
setting SRAM_CLOCK_STEP    80
setting SRAM_CLOCK_REPEATER BUFx16f_ASAP7_75t_L
setting SRAM_CLOCK_TRIES   8
# reg_clk's mean flop arrival is brought to within this much (ps) of
# core_clk's.
setting REG_CLOCK_DELAY_CELL BUFx4_ASAP7_75t_L
setting REG_CLOCK_TOLERANCE 10
setting REG_CLOCK_MAX_BUFFERS 16

# TIMING REPAIR
# Ports that the constraints hold by case analysis in one mode or another.
setting CASE_PORTS         {scan_en test_mode}
# Slew and load keep a share of their limits in hand (percent) for what
# extraction adds to the estimates.
setting SLEW_MARGIN        10
setting CAP_MARGIN         10
setting SETUP_MARGIN       5
setting HOLD_MARGIN        5
setting HOLD_BUFFER_PERCENT 10

# SHIFT MODE
# Hold in shift mode, where both clocks run in phase from the tester, is
# repaired after the functional repair on global routes, with the functional
# margin. What extraction then shows is left to the ECO stage.
setting SHIFT_SDC_FILE     constraints/vfe_shift.sdc
setting SHIFT_HOLD_MARGIN  5
setting SCAN_IN_HOLD_MARGIN 45
setting SCAN_IN_DELAY_CELL BUFx2_ASAP7_75t_R

# ECO
# What still misses on the extracted routes is repaired in one pass a mode.
# The margins cover the gap between this extraction and sign-off's.
setting ECO_SETUP_MARGIN   0
setting ECO_HOLD_MARGIN    2

# FINISH
setting FILL_CELLS         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
