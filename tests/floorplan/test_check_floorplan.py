import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

# Sizes only, as the check reads them.
LEF = """\
MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.720 BY 84.000 ;
END fakeram_256x128
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.350 BY 0.270 ;
END SDFHx1_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
END DFFHQNx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
"""

DIE = (420.0, 105.0)
MARGIN = 2.16
ROWS = 372
HALO = 1.08


def layout():
    """Components, pins and rows of a layout that meets every check."""
    components = []
    x = 40.0
    for index in range(4):
        components.append([f"u_command_buffer.g_macro\\[{index}\\].u_sram.u_macro", "fakeram_256x128", x, MARGIN, "FN"])
        x += 26.0
    components.append(["u_descriptor_table.g_bank\\[0\\].u_sram.u_macro", "fakeram_256x64", x, MARGIN, "FN"])
    components.append(["u_descriptor_table.g_bank\\[1\\].u_sram.u_macro", "fakeram_256x64", x, MARGIN + 42.12, "S"])
    x = 300.0
    for lane in range(4):
        components.append([f"u_slice_buffer.g_half\\[0\\].g_lane\\[{lane}\\].u_sram.u_macro", "fakeram_256x64",
                           x, MARGIN, "N"])
        components.append([f"u_slice_buffer.g_half\\[1\\].g_lane\\[{lane}\\].u_sram.u_macro", "fakeram_256x64",
                           x, MARGIN + 42.12, "FS"])
        x += 26.0
    components.append(["u_register_file.u_request_sync.first_stage$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 10.0, 50.0, "N"])
    components.append(["u_reference_scoreboard.slot_state$_DFF_P_", "SDFHx1_ASAP7_75t_R", 220.0, 50.22, "FS"])
    components.append(["TAP_0", "TAPCELL_ASAP7_75t_R", MARGIN, MARGIN, "N"])

    pins = []
    eighth = DIE[0] / 8.0
    for link in range(8):
        x = link * eighth + 5.0
        for name in (f"work_valid[{link}]", f"work_ready[{link}]", f"work_data[{128 * link}]",
                     f"cpl_valid[{link}]", f"cpl_ready[{link}]", f"cpl_data[{32 * link}]"):
            pins.append([name, "M5", x, DIE[1]])
            x += 1.0
    pins.append(["axi_arvalid", "M5", DIE[0] / 2.0, 0.0])
    pins.append(["axi_rdata[0]", "M5", DIE[0] / 2.0 + 1.0, 0.0])
    for index, name in enumerate(("core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "reg_req", "scan_en",
                                  "scan_in[0]", "test_mode")):
        pins.append([name, "M4", 0.0, 20.0 + index])
    return components, pins, ROWS


def write_def(path, components, pins, rows):
    def dbu(value):
        return int(round(value * 1000))

    lines = ["VERSION 5.8 ;", "DESIGN vfe ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    sites = int(round((DIE[0] - 2 * MARGIN) / 0.054))
    for row in range(rows):
        lines.append(f"ROW ROW_{row} asap7sc7p5t {dbu(MARGIN)} {dbu(MARGIN + 0.27 * row)} "
                     f"{'N' if row % 2 else 'FS'} DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y, orient in components:
        status = "FIXED" if master.startswith("fakeram") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(pins) + 1} ;")
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n"
                 "      + PORT\n        + LAYER M9 ( -800 -48000 ) ( 800 48000 )\n"
                 f"        + FIXED ( 100000 {dbu(DIE[1] / 2)} ) N ;")
    for name, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                     f"      + PORT\n        + LAYER {layer} ( -12 -12 ) ( 12 12 )\n"
                     f"        + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines.append("END PINS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_check(tmp_path, components, pins, rows, environment=None):
    lef = tmp_path / "sizes.lef"
    lef.write_text(LEF)
    def_file = tmp_path / "place.def"
    write_def(def_file, components, pins, rows)
    env = dict(os.environ)
    env.update(environment or {})
    return subprocess.run([sys.executable, CHECK, str(def_file), "--lef", str(lef)],
                          capture_output=True, text=True, env=env)


def test_good_layout_passes(tmp_path):
    result = run_check(tmp_path, *layout())
    assert result.returncode == 0, result.stdout + result.stderr
    assert "floorplan checks passed" in result.stdout


def turned_macro(components, pins, rows):
    components[0][4] = "E"


def cell_in_halo(components, pins, rows):
    components[-2][2] = components[0][2] + 16.72 + HALO / 2


def links_swapped(components, pins, rows):
    pins[0][2], pins[6][2] = pins[6][2], pins[0][2]


def axi_on_west(components, pins, rows):
    axi = next(pin for pin in pins if pin[0] == "axi_arvalid")
    axi[2], axi[3] = 0.0, 60.0


def plain_flop(components, pins, rows):
    components[-2][1] = "DFFHQNx1_ASAP7_75t_R"


def slice_pins_east(components, pins, rows):
    slice_macro = next(component for component in components if "slice" in component[0])
    slice_macro[4] = "FN"


def missing_macro(components, pins, rows):
    del components[5]


@pytest.mark.parametrize("damage, failing", [
    (turned_macro, "macro orientation"),
    (cell_in_halo, "macro halos"),
    (links_swapped, "pin sides and link order"),
    (axi_on_west, "pin sides and link order"),
    (plain_flop, "scan flops"),
    (slice_pins_east, "macro pins face their logic"),
    (missing_macro, "descriptor macros"),
])
def test_broken_layout_fails(tmp_path, damage, failing):
    components, pins, rows = layout()
    damage(components, pins, rows)
    result = run_check(tmp_path, components, pins, rows)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"FAIL  {failing}" in result.stdout


def test_short_north_band_fails(tmp_path):
    components, pins, rows = layout()
    result = run_check(tmp_path, components, pins, rows - 40)
    assert result.returncode == 1
    assert "FAIL  north band" in result.stdout


def test_signal_layer_above_m7_fails(tmp_path):
    result = run_check(tmp_path, *layout(), environment={"MAX_ROUTING_LAYER": "M8"})
    assert result.returncode == 1
    assert "FAIL  routing layers" in result.stdout


def chain_record(path, components, chains, drop=0):
    flops = [component[0] for component in components if component[1].startswith("SDF")]
    rows = ["chain\tposition\tinstance\tkind\tclock"]
    for index, name in enumerate(flops[drop:]):
        rows.append(f"{index % chains}\t{index // chains + 1}\t{name}\tflop\tcore_clk")
    path.write_text("\n".join(rows) + "\n")
    return len(flops)


def run_chain_check(tmp_path, chains, drop=0, wanted="12"):
    components, pins, rows = layout()
    record = tmp_path / "scan_chains.tsv"
    count = chain_record(record, components, chains, drop)
    lef = tmp_path / "sizes.lef"
    lef.write_text(LEF)
    def_file = tmp_path / "place.def"
    write_def(def_file, components, pins, rows)
    env = dict(os.environ, SCAN_CHAINS=wanted)
    result = subprocess.run([sys.executable, CHECK, str(def_file), "--lef", str(lef), "--chains", str(record)],
                            capture_output=True, text=True, env=env)
    return count, result


def test_chains_pass(tmp_path):
    count, result = run_chain_check(tmp_path, 1, wanted="1")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  scan chains: 1 chains" in result.stdout
    assert f"PASS  chain members: each of the {count} scan flops on one chain" in result.stdout


def test_a_flop_left_off_the_chains_fails(tmp_path):
    count, result = run_chain_check(tmp_path, 1, drop=1, wanted="1")
    assert result.returncode == 1
    assert "FAIL  chain members: 1 scan flops on no chain" in result.stdout


def test_a_wrong_chain_count_fails(tmp_path):
    count, result = run_chain_check(tmp_path, 1, wanted="12")
    assert result.returncode == 1
    assert "FAIL  scan chains" in result.stdout
