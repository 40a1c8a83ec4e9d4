# ============================================================================
# test_checks.py  Checks of the netlist and layout check scripts
# ============================================================================
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
sys.path.insert(0, SCRIPTS)

import check_views  # noqa: E402
import remove_ports  # noqa: E402


def run(script, *arguments):
    return subprocess.run([sys.executable, os.path.join(SCRIPTS, script)] + list(arguments),
                          capture_output=True, text=True)


# ============================================================================
# Port removal
# ============================================================================

NETLIST = """module top (clock,
    data,
    scan_out);
 input clock;
 input [1:0] data;
 output [1:0] scan_out;

 cell_a u0 (.A(data[0]), .X(scan_out[0]));
 cell_a u1 (.A(data[1]), .X(scan_out[1]));
endmodule
"""


def test_remove_ports_keeps_the_nets():
    text = remove_ports.remove(NETLIST, "top", ["scan_out"])
    header = text[:text.index(";")]
    assert "scan_out" not in header
    assert header.rstrip().endswith("data)")
    assert " wire [1:0] scan_out;" in text
    assert ".X(scan_out[0])" in text


def test_remove_ports_refuses_an_unknown_port():
    try:
        remove_ports.remove(NETLIST, "top", ["scan_in"])
    except ValueError as error:
        assert "scan_in" in str(error)
    else:
        raise AssertionError("an unknown port was accepted")


# ============================================================================
# Scan shift
# ============================================================================

REPORT = """chain     flops  lockups  first   last
0          5        0  a  b
1          5        1  c  d
2          5        0  e  f
3          5        0  e  f
4          5        0  e  f
5          5        0  e  f
6          5        0  e  f
7          4        0  g  h
"""


def test_scan_shift_harness_has_every_chain(tmp_path):
    report = tmp_path / "scan_chains.rpt"
    report.write_text(REPORT)
    harness = tmp_path / "tb_scan_shift.sv"
    result = run("scan_shift.py", "harness", "--report", str(report), "--output", str(harness))
    assert result.returncode == 0, result.stdout
    assert "'{5, 5, 5, 5, 5, 5, 5, 4}" in harness.read_text()


def test_scan_shift_check_needs_every_chain(tmp_path):
    report = tmp_path / "scan_chains.rpt"
    report.write_text(REPORT)
    lines = ["chain %d passed: %d flops, 10 bits compared" % (chain, 4 if chain == 7 else 5) for chain in range(8)]
    log = tmp_path / "shift.log"
    log.write_text("\n".join(lines + ["SCAN PASS"]) + "\n")
    assert run("scan_shift.py", "check", "--report", str(report), "--log", str(log)).returncode == 0
    log.write_text("\n".join(lines[:7] + ["chain 7 failed: 4 flops, 3 of 10 bits wrong", "SCAN FAIL"]) + "\n")
    assert run("scan_shift.py", "check", "--report", str(report), "--log", str(log)).returncode == 1


# ============================================================================
# Placed-database checks
# ============================================================================

FUNC_LOG = """=== read_sdc func
read constraints/td_rake_func.sdc
=== check_setup func
Warning: There are 1 unconstrained endpoints.
  u_sync.stages[0]/D
=== endpoints func
bounded by a path delay: u_sync.stages[0]/D slack 3.1
endpoints listed 1
=== check_placement
placement legal
=== macros
macro legal: u_ram at 10.0 11.0 MX
macros 1
=== supply pins
unconnected supply pins 0
=== check_power_grid VDD
power grid connected: VDD
=== check_power_grid VSS
power grid connected: VSS
=== end
"""


def test_place_checks_pass_on_a_clean_log(tmp_path):
    log = tmp_path / "func.log"
    log.write_text(FUNC_LOG)
    result = run("check_place_log.py", "--log", "func=%s" % log)
    assert result.returncode == 0, result.stdout


def test_place_checks_fail_on_each_fault(tmp_path):
    faults = [
        FUNC_LOG.replace("=== check_power_grid VSS\npower grid connected: VSS\n", ""),
        FUNC_LOG.replace("bounded by a path delay: u_sync.stages[0]/D slack 3.1", "unconstrained: u_sync.stages[0]/D"),
        FUNC_LOG.replace("read constraints/td_rake_func.sdc", "[WARNING STA-0366] port 'x' not found."),
        FUNC_LOG.replace("macro legal: u_ram", "illegal macro: u_ram"),
        FUNC_LOG.replace("unconnected supply pins 0", "unconnected supply pins 2"),
        FUNC_LOG.replace("placement legal", "placement failed: overlap"),
    ]
    for index, text in enumerate(faults):
        log = tmp_path / ("func%d.log" % index)
        log.write_text(text)
        assert run("check_place_log.py", "--log", "func=%s" % log).returncode == 1, text


# ============================================================================
# Power ratios
# ============================================================================

POWER = """load {load}
annotated       1000
unannotated     0
Group                    Internal    Switching      Leakage        Total
                            Power        Power        Power        Power (Watts)
------------------------------------------------------------------------
Sequential           1.0e-04 1.0e-05 1.0e-06 {cells:e}  50.0%
Macro                0.0 0.0 0.0 1.000000e-03  50.0%
Total                1.0e-04 1.0e-05 1.0e-06 {total:e} 100.0%
"""


def power_files(tmp_path, idle, partial, full):
    paths = []
    for load, cells in (("idle", idle), ("partial", partial), ("full", full)):
        path = tmp_path / ("%s.rpt" % load)
        path.write_text(POWER.format(load=load, cells=cells, total=cells + 1e-3))
        paths += ["--%s" % load, str(path)]
    return paths


def test_power_ratios_exclude_the_macros(tmp_path):
    result = run("power_report.py", *power_files(tmp_path, 1.4e-4, 3.9e-4, 1.0e-3))
    assert result.returncode == 0, result.stdout
    assert "FIGURE idle_share_pct 14.00" in result.stdout


def test_power_ratios_fail_over_the_targets(tmp_path):
    assert run("power_report.py", *power_files(tmp_path, 1.6e-4, 3.0e-4, 1.0e-3)).returncode == 1
    assert run("power_report.py", *power_files(tmp_path, 1.0e-4, 4.1e-4, 1.0e-3)).returncode == 1


# ============================================================================
# Hand-off views
# ============================================================================

PORTS = {"clock": "input", "rx_data[0]": "input", "sym_valid": "output"}
FLAT = [("rx_data[0]", "rise", "setup", "clock", "-1.0200"),
        ("rx_data[0]", "rise", "hold", "clock", "1.4400"),
        ("sym_valid", "rise", "late", "clock", "3.3500")]


def test_view_models_within_the_tolerance_pass():
    check = check_views.Check("views", "top", "true")
    model = [record[:4] + ("%.4f" % (float(record[4]) + 0.015),) for record in FLAT]
    assert abs(check.compare("slow", FLAT, model, PORTS) - 0.015) < 1e-9
    assert check.faults == []


def test_view_models_fail_on_a_changed_or_missing_arc():
    check = check_views.Check("views", "top", "true")
    model = [FLAT[0][:4] + ("-0.9200",), FLAT[1]]
    check.compare("slow", FLAT, model, PORTS)
    assert any("setup rise clock of rx_data[0]" in fault for fault in check.faults)
    assert any("no late rise clock for sym_valid" in fault for fault in check.faults)


RESET_FLAT = [("core_rst_n", edge, kind, "axi_clk", value)
              for edge, kind, value in (("rise", "setup", "2.2230"), ("fall", "setup", "2.2795"),
                                        ("rise", "hold", "0.4519"), ("fall", "hold", "0.4786"))]


def test_view_reset_checks_within_the_tolerance_pass():
    check = check_views.Check("views", "top", "true")
    model = [record[:4] + ("%.4f" % (float(record[4]) - 0.015),) for record in RESET_FLAT]
    model.append(("core_rst_n", "rise", "setup", "core_clk", "-1.2237"))
    assert abs(check.compare_reset("slow", RESET_FLAT, model) - 0.015) < 1e-9
    assert check.faults == []


def test_view_reset_checks_fail_on_a_changed_or_missing_arc():
    check = check_views.Check("views", "top", "true")
    model = [RESET_FLAT[0][:4] + ("2.1230",), RESET_FLAT[1], RESET_FLAT[2][:4] + ("0.4819",)]
    check.compare_reset("slow", RESET_FLAT, model)
    assert len(check.faults) == 3, check.faults
    assert "setup rise axi_clk of core_rst_n: model 2.1230 ns, flat 2.2230 ns" in check.faults[0]
    assert "hold rise axi_clk of core_rst_n: model 0.4819 ns, flat 0.4519 ns" in check.faults[1]
    assert "the model has no hold fall axi_clk for core_rst_n" in check.faults[2]


def test_view_reset_setup_may_be_pessimistic_within_the_period():
    check = check_views.Check("views", "top", "true")
    model = [RESET_FLAT[0][:4] + ("3.3325",)] + RESET_FLAT[1:]
    check.compare_reset("slow", RESET_FLAT, model)
    assert check.faults == []
    model = [RESET_FLAT[0][:4] + ("10.2000",)] + RESET_FLAT[1:]
    check.compare_reset("slow", RESET_FLAT, model)
    assert len(check.faults) == 1 and "leaves no room for the 4.0 ns input delay" in check.faults[0]

    check.faults = []
    check.compare_reset("slow", [], RESET_FLAT)
    assert len(check.faults) == 4 and all("the flat block has no" in fault for fault in check.faults)


def test_view_sessions_fail_on_unparsed_lines_and_warnings(tmp_path):
    log = tmp_path / "session.log"
    log.write_text("=== read model\n[WARNING X-1] pin sym_valid of top has no timing\n"
                   "=== port timing\nview timing rx_data[0] rise setup clock -1.0200\nview timing broken\n")
    check = check_views.Check(str(tmp_path), "top", "sh -c 'cat %s' session" % log)
    check.folder = str(tmp_path)
    records = check.session("model", ["read model", "port timing"])
    assert records["timing"] == [FLAT[0]]
    assert any("unparsed line: view timing broken" in fault for fault in check.faults)
    assert any("section 'end' missing" in fault for fault in check.faults)

    check.faults = []
    check.messages("model", records, ["sym_valid"])
    assert check.faults == [] and len(check.notes) == 1
    check.messages("model", records, [])
    assert len(check.faults) == 1


def test_view_abstract_needs_pins_supplies_and_open_top_metal():
    box = ("0", "0", "100", "50")
    records = {
        "macro": [("top", "BLOCK", "100", "50")],
        "pin": [("clock", "SIGNAL", "INPUT"), ("rx_data[0]", "SIGNAL", "INPUT"), ("sym_valid", "SIGNAL", "OUTPUT"),
                ("VDD", "POWER", "INOUT"), ("VSS", "GROUND", "INOUT")],
        "shape": [("clock", "Metal3", "0", "10", "0.8", "10.2"), ("rx_data[0]", "Metal2", "10", "0", "10.2", "0.8"),
                  ("sym_valid", "Metal2", "20", "0", "20.2", "0.8"),
                  ("VDD", "TopMetal1", "10", "1", "15", "49"), ("VSS", "TopMetal1", "20", "1", "25", "49")],
        "obstruction": [(layer,) + box for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")],
    }
    check = check_views.Check("views", "top", "true")
    check.check_abstract(records, PORTS, None)
    assert check.faults == []

    check.check_abstract(dict(records, obstruction=records["obstruction"] + [("TopMetal1",) + box]), PORTS, None)
    check.check_abstract(dict(records, pin=records["pin"][1:]), PORTS, None)
    check.check_abstract(dict(records, shape=records["shape"][:3] + [("VDD", "Metal5", "10", "1", "15", "49")] +
                              records["shape"][4:]), PORTS, None)
    assert len(check.faults) == 3, check.faults


# ============================================================================
# Unit regions of the floorplan check
# ============================================================================

import check_floorplan  # noqa: E402


def region_design(places, regions, groups):
    """A design as check_floorplan reads it, with inv_1 cells at the given places"""
    return {
        "dbu": 1000,
        "components": {name: ("sg13g2_inv_1", (str(x), str(y), "N")) for name, (x, y) in places.items()},
        "regions": regions,
        "groups": groups,
    }


REGION_PLACES = {
    "u_finger[0].u_finger.a": (1000, 1000),
    "u_finger[0].u_finger.b": (2000, 1000),
    "u_finger[1].u_finger.a": (21000, 1000),
    "u_code.a": (41000, 1000),
    "root_gate": (61000, 1000),
}
REGIONS = {
    "finger_0": [(0, 0, 10000, 10000)],
    "finger_1": [(20000, 0, 30000, 10000)],
    "code": [(40000, 0, 50000, 10000)],
    "clock_root": [(60000, 0, 62000, 2000)],
}


def region_failures(design):
    check = check_floorplan.Check()
    check_floorplan.check_regions(check, design)
    return check.failures


def test_regions_pass_when_every_unit_holds_its_region():
    assert region_failures(region_design(REGION_PLACES, REGIONS, {})) == []


def test_regions_fail_on_a_unit_left_free():
    regions = {name: boxes for name, boxes in REGIONS.items() if name != "finger_1"}
    failures = region_failures(region_design(REGION_PLACES, regions, {}))
    assert any("finger_1 exists" in failure for failure in failures)


def test_regions_fail_on_cells_outside_their_region():
    places = dict(REGION_PLACES, **{"u_finger[0].u_finger.b": (15000, 1000)})
    failures = region_failures(region_design(places, REGIONS, {}))
    assert any("finger_0 holds its unit" in failure for failure in failures)


def test_regions_fail_on_fingers_of_different_size():
    regions = dict(REGIONS, finger_1=[(20000, 0, 31000, 10000)])
    failures = region_failures(region_design(REGION_PLACES, regions, {}))
    assert any("one size" in failure for failure in failures)


# ============================================================================
# LEF pins against the reference of release 1.1
# ============================================================================

def pin_lef(pins, size="SIZE 100 BY 50 ;"):
    lines = ["MACRO top", f"  {size}"]
    for name, layer, rect in pins:
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;",
                  "    ANTENNAGATEAREA 0.1 LAYER Metal3 ;", "    PORT", f"      LAYER {layer} ;",
                  f"        RECT {rect} ;", "    END", f"  END {name}"]
    return "\n".join(lines + ["END top", "END LIBRARY", ""])


PINS = [("a", "Metal3", "0 1 0.8 1.2"), ("b", "Metal3", "0 3 0.8 3.2"), ("c", "Metal2", "5 0 5.2 0.8")]


def lef_compare(tmp_path, reference, candidate):
    (tmp_path / "reference.lef").write_text(reference)
    (tmp_path / "candidate.lef").write_text(candidate)
    return run("lef_pins.py", str(tmp_path / "reference.lef"), str(tmp_path / "candidate.lef"))


def test_lef_pins_pass_on_the_same_pins(tmp_path):
    assert lef_compare(tmp_path, pin_lef(PINS), pin_lef(PINS)).returncode == 0


def test_lef_pins_fail_on_order_layer_shape_and_size(tmp_path):
    swapped = [PINS[1], PINS[0], PINS[2]]
    result = lef_compare(tmp_path, pin_lef(PINS), pin_lef(swapped))
    assert result.returncode == 1 and "pin order differs" in result.stdout
    moved = PINS[:2] + [("c", "Metal4", "5 0 5.2 0.8")]
    result = lef_compare(tmp_path, pin_lef(PINS), pin_lef(moved))
    assert result.returncode == 1 and "pin c differs" in result.stdout
    result = lef_compare(tmp_path, pin_lef(PINS), pin_lef(PINS[:2]))
    assert result.returncode == 1 and "pin c missing" in result.stdout
    result = lef_compare(tmp_path, pin_lef(PINS), pin_lef(PINS, "SIZE 100 BY 60 ;"))
    assert result.returncode == 1 and "size" in result.stdout


def test_lef_pins_extract_keeps_size_and_pins(tmp_path):
    (tmp_path / "full.lef").write_text(pin_lef(PINS).replace("END top", "  OBS\n    LAYER Metal1 ;\n  END\nEND top"))
    result = run("lef_pins.py", "--extract", str(tmp_path / "full.lef"), str(tmp_path / "pins.lef"))
    assert result.returncode == 0
    text = (tmp_path / "pins.lef").read_text()
    assert "OBS" not in text and text.startswith("# generated by scripts/lef_pins.py")
    assert lef_compare(tmp_path, text, pin_lef(PINS)).returncode == 0


# ============================================================================
# Clock pin buffers
# ============================================================================

PIN_DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - core_clk_pin_buffer sg13g2_buf_8 + PLACED ( 15840 510300 ) N ;
    - other sg13g2_buf_2 + PLACED ( 900000 500000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -100 ) ( 400 100 )
        + FIXED ( 400 514080 ) N ;
END PINS
NETS 1 ;
    - core_clk ( PIN core_clk ) ( core_clk_pin_buffer A ) + USE CLOCK
      + ROUTED Metal3 ( 1320 514080 ) ( 16800 * ) ;
END NETS
END DESIGN
"""


def pin_buffers(tmp_path, text):
    path = tmp_path / "final.def"
    path.write_text(text)
    return run("pin_buffers.py", "--def", str(path), "--clocks", "core_clk")


def test_pin_buffer_beside_the_pin_passes(tmp_path):
    result = pin_buffers(tmp_path, PIN_DEF)
    assert result.returncode == 0, result.stdout
    assert "15.9 um" in result.stdout


def test_pin_buffer_fails_far_shared_or_wrong(tmp_path):
    far = PIN_DEF.replace("( 15840 510300 )", "( 915840 510300 )")
    shared = PIN_DEF.replace("( core_clk_pin_buffer A )", "( core_clk_pin_buffer A ) ( other A )")
    small = PIN_DEF.replace("core_clk_pin_buffer sg13g2_buf_8", "core_clk_pin_buffer sg13g2_buf_2")
    for text, message in ((far, "um from the pin"), (shared, "drives 2 cell pins"),
                          (small, "not a clock pin buffer"), (PIN_DEF.replace("PINS 1", "PIN 1"), "no placed pin")):
        result = pin_buffers(tmp_path, text)
        assert result.returncode == 1, text
        assert message in result.stdout


def spare_utilization(utilization):
    """Floorplan check of the start with one spare buf_1, at the given utilization"""
    spare = check_floorplan.cell_sizes()["sg13g2_buf_1"]
    design = {"dbu": 1000, "components": {"spare_axi_0_buf": ("sg13g2_buf_1", None)}}
    report = {"core_width_um": 1000.0, "core_height_um": 1000.0, "sram_area_um2": 0.0,
              "cell_area_um2": utilization * 1e6 - spare[0] * spare[1]}
    check = check_floorplan.Check()
    check_floorplan.check_utilization(check, design, report, {"utilization": "0.54"})
    return check.failures


def test_spare_utilization_passes_in_the_band_and_is_waived_to_its_bound():
    assert spare_utilization(0.545) == []
    assert spare_utilization(0.5514) == []


def test_spare_utilization_fails_over_the_waiver_and_under_the_band():
    assert len(spare_utilization(0.5516)) == 1
    assert len(spare_utilization(0.5290)) == 1


# ============================================================================
# Asynchronous samplers
# ============================================================================

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                     "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


SAMPLERS = """module top (clock, reset_n, test_mode, offer, level);
 input clock;
 input reset_n;
 input test_mode;
 input offer;
 output level;

 sg13g2_tiehi tie (.L_HI(high));
 sg13g2_dfrbpq_1 stage (.CLK(clock), .D(high), .RESET_B(reset_n), .Q(reset_sync));
 sg13g2_mux2_1 bypass (.A0(reset_sync), .A1(reset_n), .S(test_mode), .X(clear_n));
 sg13g2_dfrbpq_1 ready (.CLK(clock), .D(offer), .RESET_B(clear_n), .Q(ready_q));
 sg13g2_and2_1 start (.A(ready_q), .B(offer), .X(start_d));
 sg13g2_dfrbpq_1 request (.CLK(clock), .D(start_d), .RESET_B(high), .Q(level));
endmodule
"""


def samplers(tmp_path, text, *extra):
    path = tmp_path / "netlist.v"
    path.write_text(text)
    return run("async_samplers.py", str(path), "--liberty", CELLS, "--top", "top", "--reset", "reset_n",
               "--hold", "test_mode=0", *extra)


def test_async_samplers_fail_on_a_register_without_the_clear(tmp_path):
    result = samplers(tmp_path, SAMPLERS)
    assert result.returncode == 1
    assert "sampler   request/D" in result.stdout
    assert "from ready" in result.stdout


def test_async_samplers_pass_when_the_ready_clears_on_an_edge(tmp_path):
    result = samplers(tmp_path, SAMPLERS.replace(".RESET_B(clear_n)", ".RESET_B(high)"))
    assert result.returncode == 0, result.stdout
    assert result.stdout.rstrip().endswith("ASYNC SAMPLERS PASS")


def test_async_samplers_pass_a_listed_taker_and_fail_a_stale_one(tmp_path):
    taken = samplers(tmp_path, SAMPLERS, "--taker", "request")
    assert taken.returncode == 0, taken.stdout
    assert "taker     request/D" in taken.stdout
    stale = samplers(tmp_path, SAMPLERS.replace(".RESET_B(clear_n)", ".RESET_B(high)"), "--taker", "request")
    assert stale.returncode == 1
    assert "--taker request matches no register" in stale.stdout
    other = samplers(tmp_path, SAMPLERS, "--taker", "ready")
    assert other.returncode == 1 and "sampler   request/D" in other.stdout


def test_async_samplers_fail_on_an_unknown_cell_or_a_cut_netlist(tmp_path):
    unknown = samplers(tmp_path, SAMPLERS.replace("sg13g2_and2_1", "sg13g2_and2_9"))
    assert unknown.returncode == 1 and "not in the libraries" in unknown.stdout
    cut = samplers(tmp_path, SAMPLERS[:SAMPLERS.index("endmodule")])
    assert cut.returncode == 1 and "FAIL" in cut.stdout
    missing = run("async_samplers.py", str(tmp_path / "none.v"), "--liberty", CELLS)
    assert missing.returncode == 1 and "FAIL" in missing.stdout
