# ============================================================================
# td_rake_block.toml  Sign-off settings shared by both speed grades
# ============================================================================

# axi_clk is core_clk divided by two from the same source, with coincident rising edges,
# and the register crossing between them is timed by STA.
related_clocks = [["core_clk", "axi_clk"]]

# The layout is built from the kit's own views, whose technology LEF names the
# TopMetal1 via rule viaTop1Array, so sign-off reads the same views.
[platform]
lef     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
           "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
gds     = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# core_rst_n is an axi_clk input with the budget of the td_rake Interface Specification,
# sections 2 and 9, because it cuts the AXI readies within the cycle.
[[timing.port]]
name     = "core_rst_n"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"
load_ff  = 10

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

# The rtl check reads each unpacked array of packed vectors in the RTL as one flat
# vector (age[0] to age[11]), while synthesis names its flops by element and bit
# (age[5][1]), so these registers find no partner by name and all that they feed is
# read as unmatched. Equivalence proves the netlist equal to the RTL with these
# registers paired by function (make equiv).
[[retimed]]
registers = ["u_combiner.age*", "u_combiner.partial*", "u_finger*.u_finger.config_row*",
             "u_finger*.u_finger.config_length*", "u_mrc*.u_mrc.sum*"]
reason    = "unpacked arrays of packed vectors are named per element and bit by synthesis and as one flat vector by the rtl check's reader; make equiv proves these modules equal to the RTL"

# A chain that passes between the axi_clk and core_clk flops does so through a lockup
# latch, which the structure check otherwise refuses.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
          "s_axi_awprot", "s_axi_arprot"]
reason = "word registers ignore the byte offset, and the slave does not use AxPROT"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

# ----------------------------------------------------------------------------
# Gate bench
# ----------------------------------------------------------------------------

# The testbench again, with probes on the unit clock gates that hold them to the
# closed cycles of the plan (section 13.1). The probes sit inside the design, so
# this bench is kept out of the main one and serves the mutation and coverage
# checks only.
[[extra_bench]]
top      = "tb_td_rake"
files    = ["tb/tb_td_rake_pkg.sv", "tb/tb_symbol_scoreboard.sv", "tb/tb_port_checks.sv",
            "tb/tb_gate_pkg.sv", "tb/tb_unit_gate_probe.sv", "tb/tb_gate_checks.sv",
            "tb/tb_td_rake.sv"]
defines  = ["UNIT_GATE_CHECKS"]
plusargs = ["+test=idle", "+test=axi"]

# The fall of axi_rst_n while the port shows a write's readies, with a master reset at
# the next edge and one reset with axi_rst_n (make axi-reset-fall): the port must show
# no ready at that edge, and the write must change no register. It catches a stuck
# stage of the readies' delay line, which the locked bench never reaches; like the gate
# bench it does not count at the release bars.
[[extra_bench]]
top      = "tb_axi_reset_fall"
files    = ["tb/tb_axi_reset_fall.sv"]
plusargs = ["+master=0", "+master=1"]

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------

# In func, core_rst_n is an axi_clk input with an input delay and no exception, since it
# cuts the AXI readies within the cycle (the modem drives it from its reset controller on
# the common clock source), so it is no crossing there. It still passes the synchronizers.
[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "axi_rst_n is released through the two-flop synchronizers of rake_reset_sync. Its assertion is asynchronous only through u_axi_reset_sync, which clears the AXI response data, cuts the valid outputs, and cuts the readies that busy, bvalid and the request sample and, through the delay line u_axi.u_ready_cut, the ready outputs. The constraints bound the way to the request from above and to the ready outputs from below, so a fall that the port shows at an edge has reached the request by that edge and no transfer is taken that the port did not show; make reset-fall-axi times the fall. The handshake flops clear at an edge through u_axi.u_axi_reset_full, and the core side sees the assertion at a clock edge through u_regs.u_axi_reset_sync. The payload, without reset, is loaded only at the edge at which a ready rises, from the offer that the master holds, a period before the request can take it."

# The core-side synchronizer takes core_rst_n as an asynchronous input: its core_clk tree
# arrives about 1 ns after the axi_clk registers, so the constraints bound that path and
# leave its removal to the synchronizer.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.stages"]
modes  = ["func"]
reason = "core_rst_n is released into core_clk through the two-flop synchronizer of rake_reset_sync, with its assertion asynchronous there"

# test_mode bypasses the synchronizers, so in shift the raw resets reach the reset pin of
# every flop.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "under test the reset synchronizers are bypassed and the tester changes the resets only between shift bursts"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The block is fed where the modem's horizontal TopMetal2 straps, 100 um apart from
# y = 50 um, cross the block's TopMetal1 straps. The grid step writes the crossings of
# the outline to build/td_rake/power_sources.toml. make check-power-sources compares
# them with the lists below, and make power-sources copies them in.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal1", 25.200, 50.000], ["TopMetal1", 25.200, 150.000], ["TopMetal1", 25.200, 250.000],
    ["TopMetal1", 25.200, 350.000], ["TopMetal1", 25.200, 450.000], ["TopMetal1", 25.200, 550.000],
    ["TopMetal1", 25.200, 650.000], ["TopMetal1", 25.200, 750.000], ["TopMetal1", 25.200, 850.000],
    ["TopMetal1", 25.200, 950.000], ["TopMetal1", 85.680, 50.000], ["TopMetal1", 85.680, 150.000],
    ["TopMetal1", 85.680, 250.000], ["TopMetal1", 85.680, 350.000], ["TopMetal1", 85.680, 450.000],
    ["TopMetal1", 85.680, 550.000], ["TopMetal1", 85.680, 650.000], ["TopMetal1", 85.680, 750.000],
    ["TopMetal1", 85.680, 850.000], ["TopMetal1", 85.680, 950.000], ["TopMetal1", 146.160, 50.000],
    ["TopMetal1", 146.160, 150.000], ["TopMetal1", 146.160, 250.000], ["TopMetal1", 146.160, 350.000],
    ["TopMetal1", 146.160, 450.000], ["TopMetal1", 146.160, 550.000], ["TopMetal1", 146.160, 650.000],
    ["TopMetal1", 146.160, 750.000], ["TopMetal1", 146.160, 850.000], ["TopMetal1", 146.160, 950.000],
    ["TopMetal1", 206.640, 50.000], ["TopMetal1", 206.640, 150.000], ["TopMetal1", 206.640, 250.000],
    ["TopMetal1", 206.640, 350.000], ["TopMetal1", 206.640, 450.000], ["TopMetal1", 206.640, 550.000],
    ["TopMetal1", 206.640, 650.000], ["TopMetal1", 206.640, 750.000], ["TopMetal1", 206.640, 850.000],
    ["TopMetal1", 206.640, 950.000], ["TopMetal1", 267.120, 50.000], ["TopMetal1", 267.120, 150.000],
    ["TopMetal1", 267.120, 250.000], ["TopMetal1", 267.120, 350.000], ["TopMetal1", 267.120, 450.000],
    ["TopMetal1", 267.120, 550.000], ["TopMetal1", 267.120, 650.000], ["TopMetal1", 267.120, 750.000],
    ["TopMetal1", 267.120, 850.000], ["TopMetal1", 267.120, 950.000], ["TopMetal1", 327.600, 50.000],
    ["TopMetal1", 327.600, 150.000], ["TopMetal1", 327.600, 250.000], ["TopMetal1", 327.600, 350.000],
    ["TopMetal1", 327.600, 450.000], ["TopMetal1", 327.600, 550.000], ["TopMetal1", 327.600, 650.000],
    ["TopMetal1", 327.600, 750.000], ["TopMetal1", 327.600, 850.000], ["TopMetal1", 327.600, 950.000],
    ["TopMetal1", 388.080, 50.000], ["TopMetal1", 388.080, 150.000], ["TopMetal1", 388.080, 250.000],
    ["TopMetal1", 388.080, 350.000], ["TopMetal1", 388.080, 450.000], ["TopMetal1", 388.080, 550.000],
    ["TopMetal1", 388.080, 650.000], ["TopMetal1", 388.080, 750.000], ["TopMetal1", 388.080, 850.000],
    ["TopMetal1", 388.080, 950.000], ["TopMetal1", 448.560, 50.000], ["TopMetal1", 448.560, 150.000],
    ["TopMetal1", 448.560, 250.000], ["TopMetal1", 448.560, 350.000], ["TopMetal1", 448.560, 450.000],
    ["TopMetal1", 448.560, 550.000], ["TopMetal1", 448.560, 650.000], ["TopMetal1", 448.560, 750.000],
    ["TopMetal1", 448.560, 850.000], ["TopMetal1", 448.560, 950.000], ["TopMetal1", 509.040, 50.000],
    ["TopMetal1", 509.040, 150.000], ["TopMetal1", 509.040, 250.000], ["TopMetal1", 509.040, 350.000],
    ["TopMetal1", 509.040, 450.000], ["TopMetal1", 509.040, 550.000], ["TopMetal1", 509.040, 650.000],
    ["TopMetal1", 509.040, 750.000], ["TopMetal1", 509.040, 850.000], ["TopMetal1", 509.040, 950.000],
    ["TopMetal1", 569.520, 50.000], ["TopMetal1", 569.520, 150.000], ["TopMetal1", 569.520, 250.000],
    ["TopMetal1", 569.520, 350.000], ["TopMetal1", 569.520, 450.000], ["TopMetal1", 569.520, 550.000],
    ["TopMetal1", 569.520, 650.000], ["TopMetal1", 569.520, 750.000], ["TopMetal1", 569.520, 850.000],
    ["TopMetal1", 569.520, 950.000], ["TopMetal1", 630.000, 50.000], ["TopMetal1", 630.000, 150.000],
    ["TopMetal1", 630.000, 250.000], ["TopMetal1", 630.000, 350.000], ["TopMetal1", 630.000, 450.000],
    ["TopMetal1", 630.000, 550.000], ["TopMetal1", 630.000, 650.000], ["TopMetal1", 630.000, 750.000],
    ["TopMetal1", 630.000, 850.000], ["TopMetal1", 630.000, 950.000], ["TopMetal1", 690.480, 50.000],
    ["TopMetal1", 690.480, 150.000], ["TopMetal1", 690.480, 250.000], ["TopMetal1", 690.480, 350.000],
    ["TopMetal1", 690.480, 450.000], ["TopMetal1", 690.480, 550.000], ["TopMetal1", 690.480, 650.000],
    ["TopMetal1", 690.480, 750.000], ["TopMetal1", 690.480, 850.000], ["TopMetal1", 690.480, 950.000],
    ["TopMetal1", 750.960, 50.000], ["TopMetal1", 750.960, 150.000], ["TopMetal1", 750.960, 250.000],
    ["TopMetal1", 750.960, 350.000], ["TopMetal1", 750.960, 450.000], ["TopMetal1", 750.960, 550.000],
    ["TopMetal1", 750.960, 650.000], ["TopMetal1", 750.960, 750.000], ["TopMetal1", 750.960, 850.000],
    ["TopMetal1", 750.960, 950.000], ["TopMetal1", 811.440, 50.000], ["TopMetal1", 811.440, 150.000],
    ["TopMetal1", 811.440, 250.000], ["TopMetal1", 811.440, 350.000], ["TopMetal1", 811.440, 450.000],
    ["TopMetal1", 811.440, 550.000], ["TopMetal1", 811.440, 650.000], ["TopMetal1", 811.440, 750.000],
    ["TopMetal1", 811.440, 850.000], ["TopMetal1", 811.440, 950.000], ["TopMetal1", 871.920, 50.000],
    ["TopMetal1", 871.920, 150.000], ["TopMetal1", 871.920, 250.000], ["TopMetal1", 871.920, 350.000],
    ["TopMetal1", 871.920, 450.000], ["TopMetal1", 871.920, 550.000], ["TopMetal1", 871.920, 650.000],
    ["TopMetal1", 871.920, 750.000], ["TopMetal1", 871.920, 850.000], ["TopMetal1", 871.920, 950.000],
    ["TopMetal1", 932.400, 50.000], ["TopMetal1", 932.400, 150.000], ["TopMetal1", 932.400, 250.000],
    ["TopMetal1", 932.400, 350.000], ["TopMetal1", 932.400, 450.000], ["TopMetal1", 932.400, 550.000],
    ["TopMetal1", 932.400, 650.000], ["TopMetal1", 932.400, 750.000], ["TopMetal1", 932.400, 850.000],
    ["TopMetal1", 932.400, 950.000], ["TopMetal1", 992.880, 50.000], ["TopMetal1", 992.880, 150.000],
    ["TopMetal1", 992.880, 250.000], ["TopMetal1", 992.880, 350.000], ["TopMetal1", 992.880, 450.000],
    ["TopMetal1", 992.880, 550.000], ["TopMetal1", 992.880, 650.000], ["TopMetal1", 992.880, 750.000],
    ["TopMetal1", 992.880, 850.000], ["TopMetal1", 992.880, 950.000], ["TopMetal1", 1053.360, 50.000],
    ["TopMetal1", 1053.360, 150.000], ["TopMetal1", 1053.360, 250.000], ["TopMetal1", 1053.360, 350.000],
    ["TopMetal1", 1053.360, 450.000], ["TopMetal1", 1053.360, 550.000], ["TopMetal1", 1053.360, 650.000],
    ["TopMetal1", 1053.360, 750.000], ["TopMetal1", 1053.360, 850.000], ["TopMetal1", 1053.360, 950.000],
    ["TopMetal1", 1113.840, 50.000], ["TopMetal1", 1113.840, 150.000], ["TopMetal1", 1113.840, 250.000],
    ["TopMetal1", 1113.840, 350.000], ["TopMetal1", 1113.840, 450.000], ["TopMetal1", 1113.840, 550.000],
    ["TopMetal1", 1113.840, 650.000], ["TopMetal1", 1113.840, 750.000], ["TopMetal1", 1113.840, 850.000],
    ["TopMetal1", 1113.840, 950.000], ["TopMetal1", 1174.320, 50.000], ["TopMetal1", 1174.320, 150.000],
    ["TopMetal1", 1174.320, 250.000], ["TopMetal1", 1174.320, 350.000], ["TopMetal1", 1174.320, 450.000],
    ["TopMetal1", 1174.320, 550.000], ["TopMetal1", 1174.320, 650.000], ["TopMetal1", 1174.320, 750.000],
    ["TopMetal1", 1174.320, 850.000], ["TopMetal1", 1174.320, 950.000], ["TopMetal1", 1234.800, 50.000],
    ["TopMetal1", 1234.800, 150.000], ["TopMetal1", 1234.800, 250.000], ["TopMetal1", 1234.800, 350.000],
    ["TopMetal1", 1234.800, 450.000], ["TopMetal1", 1234.800, 550.000], ["TopMetal1", 1234.800, 650.000],
    ["TopMetal1", 1234.800, 750.000], ["TopMetal1", 1234.800, 850.000], ["TopMetal1", 1234.800, 950.000],
    ["TopMetal1", 1295.280, 50.000], ["TopMetal1", 1295.280, 150.000], ["TopMetal1", 1295.280, 250.000],
    ["TopMetal1", 1295.280, 350.000], ["TopMetal1", 1295.280, 450.000], ["TopMetal1", 1295.280, 550.000],
    ["TopMetal1", 1295.280, 650.000], ["TopMetal1", 1295.280, 750.000], ["TopMetal1", 1295.280, 850.000],
    ["TopMetal1", 1295.280, 950.000], ["TopMetal1", 1355.760, 50.000], ["TopMetal1", 1355.760, 150.000],
    ["TopMetal1", 1355.760, 250.000], ["TopMetal1", 1355.760, 350.000], ["TopMetal1", 1355.760, 450.000],
    ["TopMetal1", 1355.760, 550.000], ["TopMetal1", 1355.760, 650.000], ["TopMetal1", 1355.760, 750.000],
    ["TopMetal1", 1355.760, 850.000], ["TopMetal1", 1355.760, 950.000], ["TopMetal1", 1416.240, 50.000],
    ["TopMetal1", 1416.240, 150.000], ["TopMetal1", 1416.240, 250.000], ["TopMetal1", 1416.240, 350.000],
    ["TopMetal1", 1416.240, 450.000], ["TopMetal1", 1416.240, 550.000], ["TopMetal1", 1416.240, 650.000],
    ["TopMetal1", 1416.240, 750.000], ["TopMetal1", 1416.240, 850.000], ["TopMetal1", 1416.240, 950.000],
    ["TopMetal1", 1476.720, 50.000], ["TopMetal1", 1476.720, 150.000], ["TopMetal1", 1476.720, 250.000],
    ["TopMetal1", 1476.720, 350.000], ["TopMetal1", 1476.720, 450.000], ["TopMetal1", 1476.720, 550.000],
    ["TopMetal1", 1476.720, 650.000], ["TopMetal1", 1476.720, 750.000], ["TopMetal1", 1476.720, 850.000],
    ["TopMetal1", 1476.720, 950.000], ["TopMetal1", 1537.200, 50.000], ["TopMetal1", 1537.200, 150.000],
    ["TopMetal1", 1537.200, 250.000], ["TopMetal1", 1537.200, 350.000], ["TopMetal1", 1537.200, 450.000],
    ["TopMetal1", 1537.200, 550.000], ["TopMetal1", 1537.200, 650.000], ["TopMetal1", 1537.200, 750.000],
    ["TopMetal1", 1537.200, 850.000], ["TopMetal1", 1537.200, 950.000], ["TopMetal1", 1597.680, 50.000],
    ["TopMetal1", 1597.680, 150.000], ["TopMetal1", 1597.680, 250.000], ["TopMetal1", 1597.680, 350.000],
    ["TopMetal1", 1597.680, 450.000], ["TopMetal1", 1597.680, 550.000], ["TopMetal1", 1597.680, 650.000],
    ["TopMetal1", 1597.680, 750.000], ["TopMetal1", 1597.680, 850.000], ["TopMetal1", 1597.680, 950.000],
    ["TopMetal1", 1658.160, 50.000], ["TopMetal1", 1658.160, 150.000], ["TopMetal1", 1658.160, 250.000],
    ["TopMetal1", 1658.160, 350.000], ["TopMetal1", 1658.160, 450.000], ["TopMetal1", 1658.160, 550.000],
    ["TopMetal1", 1658.160, 650.000], ["TopMetal1", 1658.160, 750.000], ["TopMetal1", 1658.160, 850.000],
    ["TopMetal1", 1658.160, 950.000], ["TopMetal1", 1718.640, 50.000], ["TopMetal1", 1718.640, 150.000],
    ["TopMetal1", 1718.640, 250.000], ["TopMetal1", 1718.640, 350.000], ["TopMetal1", 1718.640, 450.000],
    ["TopMetal1", 1718.640, 550.000], ["TopMetal1", 1718.640, 650.000], ["TopMetal1", 1718.640, 750.000],
    ["TopMetal1", 1718.640, 850.000], ["TopMetal1", 1718.640, 950.000], ["TopMetal1", 1779.120, 50.000],
    ["TopMetal1", 1779.120, 150.000], ["TopMetal1", 1779.120, 250.000], ["TopMetal1", 1779.120, 350.000],
    ["TopMetal1", 1779.120, 450.000], ["TopMetal1", 1779.120, 550.000], ["TopMetal1", 1779.120, 650.000],
    ["TopMetal1", 1779.120, 750.000], ["TopMetal1", 1779.120, 850.000], ["TopMetal1", 1779.120, 950.000],
    ["TopMetal1", 1839.600, 50.000], ["TopMetal1", 1839.600, 150.000], ["TopMetal1", 1839.600, 250.000],
    ["TopMetal1", 1839.600, 350.000], ["TopMetal1", 1839.600, 450.000], ["TopMetal1", 1839.600, 550.000],
    ["TopMetal1", 1839.600, 650.000], ["TopMetal1", 1839.600, 750.000], ["TopMetal1", 1839.600, 850.000],
    ["TopMetal1", 1839.600, 950.000], ["TopMetal1", 1900.080, 50.000], ["TopMetal1", 1900.080, 150.000],
    ["TopMetal1", 1900.080, 250.000], ["TopMetal1", 1900.080, 350.000], ["TopMetal1", 1900.080, 450.000],
    ["TopMetal1", 1900.080, 550.000], ["TopMetal1", 1900.080, 650.000], ["TopMetal1", 1900.080, 750.000],
    ["TopMetal1", 1900.080, 850.000], ["TopMetal1", 1900.080, 950.000], ["TopMetal1", 1960.560, 50.000],
    ["TopMetal1", 1960.560, 150.000], ["TopMetal1", 1960.560, 250.000], ["TopMetal1", 1960.560, 350.000],
    ["TopMetal1", 1960.560, 450.000], ["TopMetal1", 1960.560, 550.000], ["TopMetal1", 1960.560, 650.000],
    ["TopMetal1", 1960.560, 750.000], ["TopMetal1", 1960.560, 850.000], ["TopMetal1", 1960.560, 950.000],
    ["TopMetal1", 2021.040, 50.000], ["TopMetal1", 2021.040, 150.000], ["TopMetal1", 2021.040, 250.000],
    ["TopMetal1", 2021.040, 350.000], ["TopMetal1", 2021.040, 450.000], ["TopMetal1", 2021.040, 550.000],
    ["TopMetal1", 2021.040, 650.000], ["TopMetal1", 2021.040, 750.000], ["TopMetal1", 2021.040, 850.000],
    ["TopMetal1", 2021.040, 950.000],
]
sources.VSS = [
    ["TopMetal1", 55.440, 50.000], ["TopMetal1", 55.440, 150.000], ["TopMetal1", 55.440, 250.000],
    ["TopMetal1", 55.440, 350.000], ["TopMetal1", 55.440, 450.000], ["TopMetal1", 55.440, 550.000],
    ["TopMetal1", 55.440, 650.000], ["TopMetal1", 55.440, 750.000], ["TopMetal1", 55.440, 850.000],
    ["TopMetal1", 55.440, 950.000], ["TopMetal1", 115.920, 50.000], ["TopMetal1", 115.920, 150.000],
    ["TopMetal1", 115.920, 250.000], ["TopMetal1", 115.920, 350.000], ["TopMetal1", 115.920, 450.000],
    ["TopMetal1", 115.920, 550.000], ["TopMetal1", 115.920, 650.000], ["TopMetal1", 115.920, 750.000],
    ["TopMetal1", 115.920, 850.000], ["TopMetal1", 115.920, 950.000], ["TopMetal1", 176.400, 50.000],
    ["TopMetal1", 176.400, 150.000], ["TopMetal1", 176.400, 250.000], ["TopMetal1", 176.400, 350.000],
    ["TopMetal1", 176.400, 450.000], ["TopMetal1", 176.400, 550.000], ["TopMetal1", 176.400, 650.000],
    ["TopMetal1", 176.400, 750.000], ["TopMetal1", 176.400, 850.000], ["TopMetal1", 176.400, 950.000],
    ["TopMetal1", 236.880, 50.000], ["TopMetal1", 236.880, 150.000], ["TopMetal1", 236.880, 250.000],
    ["TopMetal1", 236.880, 350.000], ["TopMetal1", 236.880, 450.000], ["TopMetal1", 236.880, 550.000],
    ["TopMetal1", 236.880, 650.000], ["TopMetal1", 236.880, 750.000], ["TopMetal1", 236.880, 850.000],
    ["TopMetal1", 236.880, 950.000], ["TopMetal1", 297.360, 50.000], ["TopMetal1", 297.360, 150.000],
    ["TopMetal1", 297.360, 250.000], ["TopMetal1", 297.360, 350.000], ["TopMetal1", 297.360, 450.000],
    ["TopMetal1", 297.360, 550.000], ["TopMetal1", 297.360, 650.000], ["TopMetal1", 297.360, 750.000],
    ["TopMetal1", 297.360, 850.000], ["TopMetal1", 297.360, 950.000], ["TopMetal1", 357.840, 50.000],
    ["TopMetal1", 357.840, 150.000], ["TopMetal1", 357.840, 250.000], ["TopMetal1", 357.840, 350.000],
    ["TopMetal1", 357.840, 450.000], ["TopMetal1", 357.840, 550.000], ["TopMetal1", 357.840, 650.000],
    ["TopMetal1", 357.840, 750.000], ["TopMetal1", 357.840, 850.000], ["TopMetal1", 357.840, 950.000],
    ["TopMetal1", 418.320, 50.000], ["TopMetal1", 418.320, 150.000], ["TopMetal1", 418.320, 250.000],
    ["TopMetal1", 418.320, 350.000], ["TopMetal1", 418.320, 450.000], ["TopMetal1", 418.320, 550.000],
    ["TopMetal1", 418.320, 650.000], ["TopMetal1", 418.320, 750.000], ["TopMetal1", 418.320, 850.000],
    ["TopMetal1", 418.320, 950.000], ["TopMetal1", 478.800, 50.000], ["TopMetal1", 478.800, 150.000],
    ["TopMetal1", 478.800, 250.000], ["TopMetal1", 478.800, 350.000], ["TopMetal1", 478.800, 450.000],
    ["TopMetal1", 478.800, 550.000], ["TopMetal1", 478.800, 650.000], ["TopMetal1", 478.800, 750.000],
    ["TopMetal1", 478.800, 850.000], ["TopMetal1", 478.800, 950.000], ["TopMetal1", 539.280, 50.000],
    ["TopMetal1", 539.280, 150.000], ["TopMetal1", 539.280, 250.000], ["TopMetal1", 539.280, 350.000],
    ["TopMetal1", 539.280, 450.000], ["TopMetal1", 539.280, 550.000], ["TopMetal1", 539.280, 650.000],
    ["TopMetal1", 539.280, 750.000], ["TopMetal1", 539.280, 850.000], ["TopMetal1", 539.280, 950.000],
    ["TopMetal1", 599.760, 50.000], ["TopMetal1", 599.760, 150.000], ["TopMetal1", 599.760, 250.000],
    ["TopMetal1", 599.760, 350.000], ["TopMetal1", 599.760, 450.000], ["TopMetal1", 599.760, 550.000],
    ["TopMetal1", 599.760, 650.000], ["TopMetal1", 599.760, 750.000], ["TopMetal1", 599.760, 850.000],
    ["TopMetal1", 599.760, 950.000], ["TopMetal1", 660.240, 50.000], ["TopMetal1", 660.240, 150.000],
    ["TopMetal1", 660.240, 250.000], ["TopMetal1", 660.240, 350.000], ["TopMetal1", 660.240, 450.000],
    ["TopMetal1", 660.240, 550.000], ["TopMetal1", 660.240, 650.000], ["TopMetal1", 660.240, 750.000],
    ["TopMetal1", 660.240, 850.000], ["TopMetal1", 660.240, 950.000], ["TopMetal1", 720.720, 50.000],
    ["TopMetal1", 720.720, 150.000], ["TopMetal1", 720.720, 250.000], ["TopMetal1", 720.720, 350.000],
    ["TopMetal1", 720.720, 450.000], ["TopMetal1", 720.720, 550.000], ["TopMetal1", 720.720, 650.000],
    ["TopMetal1", 720.720, 750.000], ["TopMetal1", 720.720, 850.000], ["TopMetal1", 720.720, 950.000],
    ["TopMetal1", 781.200, 50.000], ["TopMetal1", 781.200, 150.000], ["TopMetal1", 781.200, 250.000],
    ["TopMetal1", 781.200, 350.000], ["TopMetal1", 781.200, 450.000], ["TopMetal1", 781.200, 550.000],
    ["TopMetal1", 781.200, 650.000], ["TopMetal1", 781.200, 750.000], ["TopMetal1", 781.200, 850.000],
    ["TopMetal1", 781.200, 950.000], ["TopMetal1", 841.680, 50.000], ["TopMetal1", 841.680, 150.000],
    ["TopMetal1", 841.680, 250.000], ["TopMetal1", 841.680, 350.000], ["TopMetal1", 841.680, 450.000],
    ["TopMetal1", 841.680, 550.000], ["TopMetal1", 841.680, 650.000], ["TopMetal1", 841.680, 750.000],
    ["TopMetal1", 841.680, 850.000], ["TopMetal1", 841.680, 950.000], ["TopMetal1", 902.160, 50.000],
    ["TopMetal1", 902.160, 150.000], ["TopMetal1", 902.160, 250.000], ["TopMetal1", 902.160, 350.000],
    ["TopMetal1", 902.160, 450.000], ["TopMetal1", 902.160, 550.000], ["TopMetal1", 902.160, 650.000],
    ["TopMetal1", 902.160, 750.000], ["TopMetal1", 902.160, 850.000], ["TopMetal1", 902.160, 950.000],
    ["TopMetal1", 962.640, 50.000], ["TopMetal1", 962.640, 150.000], ["TopMetal1", 962.640, 250.000],
    ["TopMetal1", 962.640, 350.000], ["TopMetal1", 962.640, 450.000], ["TopMetal1", 962.640, 550.000],
    ["TopMetal1", 962.640, 650.000], ["TopMetal1", 962.640, 750.000], ["TopMetal1", 962.640, 850.000],
    ["TopMetal1", 962.640, 950.000], ["TopMetal1", 1023.120, 50.000], ["TopMetal1", 1023.120, 150.000],
    ["TopMetal1", 1023.120, 250.000], ["TopMetal1", 1023.120, 350.000], ["TopMetal1", 1023.120, 450.000],
    ["TopMetal1", 1023.120, 550.000], ["TopMetal1", 1023.120, 650.000], ["TopMetal1", 1023.120, 750.000],
    ["TopMetal1", 1023.120, 850.000], ["TopMetal1", 1023.120, 950.000], ["TopMetal1", 1083.600, 50.000],
    ["TopMetal1", 1083.600, 150.000], ["TopMetal1", 1083.600, 250.000], ["TopMetal1", 1083.600, 350.000],
    ["TopMetal1", 1083.600, 450.000], ["TopMetal1", 1083.600, 550.000], ["TopMetal1", 1083.600, 650.000],
    ["TopMetal1", 1083.600, 750.000], ["TopMetal1", 1083.600, 850.000], ["TopMetal1", 1083.600, 950.000],
    ["TopMetal1", 1144.080, 50.000], ["TopMetal1", 1144.080, 150.000], ["TopMetal1", 1144.080, 250.000],
    ["TopMetal1", 1144.080, 350.000], ["TopMetal1", 1144.080, 450.000], ["TopMetal1", 1144.080, 550.000],
    ["TopMetal1", 1144.080, 650.000], ["TopMetal1", 1144.080, 750.000], ["TopMetal1", 1144.080, 850.000],
    ["TopMetal1", 1144.080, 950.000], ["TopMetal1", 1204.560, 50.000], ["TopMetal1", 1204.560, 150.000],
    ["TopMetal1", 1204.560, 250.000], ["TopMetal1", 1204.560, 350.000], ["TopMetal1", 1204.560, 450.000],
    ["TopMetal1", 1204.560, 550.000], ["TopMetal1", 1204.560, 650.000], ["TopMetal1", 1204.560, 750.000],
    ["TopMetal1", 1204.560, 850.000], ["TopMetal1", 1204.560, 950.000], ["TopMetal1", 1265.040, 50.000],
    ["TopMetal1", 1265.040, 150.000], ["TopMetal1", 1265.040, 250.000], ["TopMetal1", 1265.040, 350.000],
    ["TopMetal1", 1265.040, 450.000], ["TopMetal1", 1265.040, 550.000], ["TopMetal1", 1265.040, 650.000],
    ["TopMetal1", 1265.040, 750.000], ["TopMetal1", 1265.040, 850.000], ["TopMetal1", 1265.040, 950.000],
    ["TopMetal1", 1325.520, 50.000], ["TopMetal1", 1325.520, 150.000], ["TopMetal1", 1325.520, 250.000],
    ["TopMetal1", 1325.520, 350.000], ["TopMetal1", 1325.520, 450.000], ["TopMetal1", 1325.520, 550.000],
    ["TopMetal1", 1325.520, 650.000], ["TopMetal1", 1325.520, 750.000], ["TopMetal1", 1325.520, 850.000],
    ["TopMetal1", 1325.520, 950.000], ["TopMetal1", 1386.000, 50.000], ["TopMetal1", 1386.000, 150.000],
    ["TopMetal1", 1386.000, 250.000], ["TopMetal1", 1386.000, 350.000], ["TopMetal1", 1386.000, 450.000],
    ["TopMetal1", 1386.000, 550.000], ["TopMetal1", 1386.000, 650.000], ["TopMetal1", 1386.000, 750.000],
    ["TopMetal1", 1386.000, 850.000], ["TopMetal1", 1386.000, 950.000], ["TopMetal1", 1446.480, 50.000],
    ["TopMetal1", 1446.480, 150.000], ["TopMetal1", 1446.480, 250.000], ["TopMetal1", 1446.480, 350.000],
    ["TopMetal1", 1446.480, 450.000], ["TopMetal1", 1446.480, 550.000], ["TopMetal1", 1446.480, 650.000],
    ["TopMetal1", 1446.480, 750.000], ["TopMetal1", 1446.480, 850.000], ["TopMetal1", 1446.480, 950.000],
    ["TopMetal1", 1506.960, 50.000], ["TopMetal1", 1506.960, 150.000], ["TopMetal1", 1506.960, 250.000],
    ["TopMetal1", 1506.960, 350.000], ["TopMetal1", 1506.960, 450.000], ["TopMetal1", 1506.960, 550.000],
    ["TopMetal1", 1506.960, 650.000], ["TopMetal1", 1506.960, 750.000], ["TopMetal1", 1506.960, 850.000],
    ["TopMetal1", 1506.960, 950.000], ["TopMetal1", 1567.440, 50.000], ["TopMetal1", 1567.440, 150.000],
    ["TopMetal1", 1567.440, 250.000], ["TopMetal1", 1567.440, 350.000], ["TopMetal1", 1567.440, 450.000],
    ["TopMetal1", 1567.440, 550.000], ["TopMetal1", 1567.440, 650.000], ["TopMetal1", 1567.440, 750.000],
    ["TopMetal1", 1567.440, 850.000], ["TopMetal1", 1567.440, 950.000], ["TopMetal1", 1627.920, 50.000],
    ["TopMetal1", 1627.920, 150.000], ["TopMetal1", 1627.920, 250.000], ["TopMetal1", 1627.920, 350.000],
    ["TopMetal1", 1627.920, 450.000], ["TopMetal1", 1627.920, 550.000], ["TopMetal1", 1627.920, 650.000],
    ["TopMetal1", 1627.920, 750.000], ["TopMetal1", 1627.920, 850.000], ["TopMetal1", 1627.920, 950.000],
    ["TopMetal1", 1688.400, 50.000], ["TopMetal1", 1688.400, 150.000], ["TopMetal1", 1688.400, 250.000],
    ["TopMetal1", 1688.400, 350.000], ["TopMetal1", 1688.400, 450.000], ["TopMetal1", 1688.400, 550.000],
    ["TopMetal1", 1688.400, 650.000], ["TopMetal1", 1688.400, 750.000], ["TopMetal1", 1688.400, 850.000],
    ["TopMetal1", 1688.400, 950.000], ["TopMetal1", 1748.880, 50.000], ["TopMetal1", 1748.880, 150.000],
    ["TopMetal1", 1748.880, 250.000], ["TopMetal1", 1748.880, 350.000], ["TopMetal1", 1748.880, 450.000],
    ["TopMetal1", 1748.880, 550.000], ["TopMetal1", 1748.880, 650.000], ["TopMetal1", 1748.880, 750.000],
    ["TopMetal1", 1748.880, 850.000], ["TopMetal1", 1748.880, 950.000], ["TopMetal1", 1809.360, 50.000],
    ["TopMetal1", 1809.360, 150.000], ["TopMetal1", 1809.360, 250.000], ["TopMetal1", 1809.360, 350.000],
    ["TopMetal1", 1809.360, 450.000], ["TopMetal1", 1809.360, 550.000], ["TopMetal1", 1809.360, 650.000],
    ["TopMetal1", 1809.360, 750.000], ["TopMetal1", 1809.360, 850.000], ["TopMetal1", 1809.360, 950.000],
    ["TopMetal1", 1869.840, 50.000], ["TopMetal1", 1869.840, 150.000], ["TopMetal1", 1869.840, 250.000],
    ["TopMetal1", 1869.840, 350.000], ["TopMetal1", 1869.840, 450.000], ["TopMetal1", 1869.840, 550.000],
    ["TopMetal1", 1869.840, 650.000], ["TopMetal1", 1869.840, 750.000], ["TopMetal1", 1869.840, 850.000],
    ["TopMetal1", 1869.840, 950.000], ["TopMetal1", 1930.320, 50.000], ["TopMetal1", 1930.320, 150.000],
    ["TopMetal1", 1930.320, 250.000], ["TopMetal1", 1930.320, 350.000], ["TopMetal1", 1930.320, 450.000],
    ["TopMetal1", 1930.320, 550.000], ["TopMetal1", 1930.320, 650.000], ["TopMetal1", 1930.320, 750.000],
    ["TopMetal1", 1930.320, 850.000], ["TopMetal1", 1930.320, 950.000], ["TopMetal1", 1990.800, 50.000],
    ["TopMetal1", 1990.800, 150.000], ["TopMetal1", 1990.800, 250.000], ["TopMetal1", 1990.800, 350.000],
    ["TopMetal1", 1990.800, 450.000], ["TopMetal1", 1990.800, 550.000], ["TopMetal1", 1990.800, 650.000],
    ["TopMetal1", 1990.800, 750.000], ["TopMetal1", 1990.800, 850.000], ["TopMetal1", 1990.800, 950.000],
    ["TopMetal1", 2051.280, 50.000], ["TopMetal1", 2051.280, 150.000], ["TopMetal1", 2051.280, 250.000],
    ["TopMetal1", 2051.280, 350.000], ["TopMetal1", 2051.280, 450.000], ["TopMetal1", 2051.280, 550.000],
    ["TopMetal1", 2051.280, 650.000], ["TopMetal1", 2051.280, 750.000], ["TopMetal1", 2051.280, 850.000],
    ["TopMetal1", 2051.280, 950.000],
]

# ----------------------------------------------------------------------------
# Rule decks
# ----------------------------------------------------------------------------

# The extra rules of the kit's deck run on one core and take over an hour at this size.
# A release of over 10,000 cells leaves them out, as make signoff does with its release
# bars, while a run at the working bars (SIGNOFF_BARS=) includes them. make drc-full runs
# them alone with signoff/td_rake_full_drc.toml.
