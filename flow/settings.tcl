# ============================================================================
# settings.tcl  Flow settings for td_rake, by stage
# ============================================================================

set design   td_rake
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads  4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set kit        $::env(PDK_ROOT)/ihp-sg13g2
set tech_lef   $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef   $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram       RM_IHPSG13_1P_256x48_c2_bm_bist
set sram_lef   $kit/libs.ref/sg13g2_sram/lef/$sram.lef
set slow_libs  [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $kit/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
set fast_libs  [list $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $kit/libs.ref/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib]
set rc_rules   $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set site       CoreSite

set func_sdc   constraints/td_rake_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization     0.54
set aspect          2.0

# Outline frozen at RTL freeze (commit 9b75c23), from 54% of its synthesized area
set frozen_die      {2071.68 1035.72}
set core_margin_x   10.08
set core_margin_y   11.34

# Routing pitches that match the cell grid, on Metal1 to Metal5
set track_x_pitch   0.48
set track_y_pitch   0.42

set signal_layers   Metal2-Metal5
set clock_layers    Metal3-Metal5

# ----------------------------------------------------------------------------
# Macros and pins
# ----------------------------------------------------------------------------

# Keep-outs beside each SRAM, deeper along the edge where its 266 signal pins fan out
set macro_keepout_pins   15.12
set macro_keepout_side   10.08

set pin_layer_south   Metal2
set pin_layer_west    Metal3
set pin_pitch_south   3.84
set pin_pitch_west    2.52
set pin_group_gap     10.08

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.44
set metal5_width     2.2
set metal5_pitch     45.36
set top1_width       5.0
set top1_pitch       60.48

# Horizontal TopMetal2 straps of the modem, whose crossings feed the block
set top2_pitch       100.0
set top2_offset      50.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chains   8
set scan_twins    {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_cell   sg13g2_dllrq_1
set scan_out_gate sg13g2_and2_1
set scan_out_buffer sg13g2_buf_2
set tie_high      {sg13g2_tiehi L_HI}
set tie_low       {sg13g2_tielo L_LO}

# Constant SRAM pins on one tie cell, up to the fanout limit
set sram_tie_fanout 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.62

# Unit regions: share of each box that the unit's cells fill at global placement, the
# highest share allowed, the channel between neighbouring regions, and the fill of the
# region that holds the root clock gates
set region_fill     0.70
set region_limit    0.80
set region_gap      10.0
set root_fill       0.4

# Region boxes of release 1.1 (run 26), kept for every later layout of the frozen
# outline: left, bottom, right, top in um. From release 2.4 the AXI region also holds the
# AXI reset synchronizer and the ready delay line, and takes 2.4 um of the regs region.
set frozen_regions {
    mrc_0       {10.08 143.64 606.72 272.16}
    mrc_1       {1464.96 143.64 2061.60 272.16}
    mrc_2       {10.08 763.56 606.72 892.08}
    mrc_3       {1464.96 763.56 2061.60 892.08}
    code        {616.80 11.34 1240.32 185.22}
    outq        {1240.32 11.34 1454.88 185.22}
    combiner    {989.28 196.56 1202.88 752.22}
    finger_0    {155.52 283.50 423.36 752.22}
    finger_1    {433.44 283.50 701.28 752.22}
    finger_2    {711.36 283.50 979.20 752.22}
    finger_3    {1212.96 283.50 1480.80 752.22}
    finger_4    {1490.40 283.50 1758.24 752.22}
    finger_5    {1768.32 283.50 2036.16 752.22}
    filter      {972.96 763.56 1218.72 1024.38}
    axi         {10.08 283.50 33.60 752.22}
    regs        {33.60 283.50 120.00 752.22}
    clock_root  {901.44 196.56 979.20 272.16}
}

# Spare cells: kinds and count in each cluster, one cluster for each this much region
# area, and the regions that get none
set spare_kinds {
    sg13g2_inv_2      2
    sg13g2_buf_2      1
    sg13g2_nand2_1    2
    sg13g2_nor2_1     2
    sg13g2_and2_1     1
    sg13g2_or2_1      1
    sg13g2_xor2_1     1
    sg13g2_mux2_1     1
    sg13g2_a21oi_1    1
    sg13g2_o21ai_1    1
    sg13g2_sdfrbpq_1  1
}
set spare_region_area  60000.0
set spare_skip_regions {clock_root}

# Port clusters in the regions of the AXI slave and the register block: three each, with
# twice the kinds that both metal fixes of release 1.x used first, and flops on the
# clocks of the region's registers, so that a fix can take a register. A flop's clock is
# a clock port, or the output pin of the clock gate that serves the register block.
set spare_port_regions  {axi regs}
set spare_port_clusters 3
set spare_port_flops {
    axi   {axi_clk}
    regs  {axi_clk u_regs.u_gate_unit.u_cell/GCLK}
}
set spare_port_kinds {
    sg13g2_inv_2      2
    sg13g2_buf_2      1
    sg13g2_nand2_1    4
    sg13g2_nor2_1     4
    sg13g2_and2_1     2
    sg13g2_or2_1      1
    sg13g2_xor2_1     1
    sg13g2_mux2_1     1
    sg13g2_a21oi_1    2
    sg13g2_o21ai_1    2
}
set spare_flop       sg13g2_sdfrbpq_1

# Reset and scan enable trees: pins per buffer, and the buffer of each level from the pins
set tree_fanout     8
set tree_cells      {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_inverter   sg13g2_inv_2
# Widest leaf group, here and for the root flops' clock tree, in microns
set tree_leaf_span  120.0
set timing_driven   1
set dont_use        {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
                     sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Layers that the LEF abstract obstructs over the whole outline
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
