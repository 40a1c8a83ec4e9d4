# ============================================================================
# td_rake.toml  Sign-off configuration of the td_rake block
# ============================================================================

include = "signoff/td_rake.limits.toml"
design  = "design.json"

[files]
synth = "build/td_rake/synth.v"
def   = "build/td_rake/final.def"
gds   = "build/td_rake/final.gds"

# The layout is built from the kit's own views, whose technology LEF names the
# TopMetal1 via rule viaTop1Array, so sign-off reads the same views.
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# ----------------------------------------------------------------------------
# Timing modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/td_rake_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/td_rake_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and inserted test logic
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added in the layout after synthesis"

# A chain that passes between the axi_clk and core_clk flops does so through a lockup
# latch, which the structure check otherwise refuses.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block is fed where the modem's horizontal TopMetal2 straps, 100 um apart from
# y = 50 um, cross the block's TopMetal1 straps. The grid step writes the crossings of
# the frozen outline to build/td_rake/power_sources.toml, and they are copied here.
[power]
mode = "func"
