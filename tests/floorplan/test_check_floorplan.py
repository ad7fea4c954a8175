import math
import os
import subprocess
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
NORTH_PINS = os.path.join(ROOT, "scripts", "north_pins.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import read_settings  # noqa: E402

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
MACRO TIELOx1_ASAP7_75t_R
  CLASS CORE TIELOW ;
  SIZE 0.162 BY 0.270 ;
END TIELOx1_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAPCELL_ASAP7_75t_R
"""

DIE = (420.0, 105.0)
MARGIN = 2.16
ROWS = 372
HALO = 1.08
TRACK = 0.048
PIN_DEPTH = 0.084

# Bits of each port of the block, 0 for a single-bit port.
PORT_BITS = {
    "work_valid": 8, "work_ready": 8, "work_data": 1024, "cpl_valid": 8, "cpl_ready": 8, "cpl_data": 256,
    "axi_arvalid": 0, "axi_arready": 0, "axi_arid": 4, "axi_araddr": 40, "axi_arlen": 8, "axi_arsize": 3,
    "axi_arburst": 2, "axi_rvalid": 0, "axi_rready": 0, "axi_rid": 4, "axi_rdata": 256, "axi_rresp": 2,
    "axi_rlast": 0, "axi_awvalid": 0, "axi_awready": 0, "axi_awid": 4, "axi_awaddr": 40, "axi_awlen": 8,
    "axi_awsize": 3, "axi_awburst": 2, "axi_wvalid": 0, "axi_wready": 0, "axi_wdata": 256, "axi_wstrb": 32,
    "axi_wlast": 0, "axi_bvalid": 0, "axi_bready": 0, "axi_bid": 4, "axi_bresp": 2,
    "reg_req": 0, "reg_write": 0, "reg_addr": 12, "reg_wdata": 32, "reg_ack": 0, "reg_rdata": 32,
    "core_clk": 0, "reg_clk": 0, "core_rst_n": 0, "reg_rst_n": 0,
    "scan_en": 0, "test_mode": 0, "scan_in": 12, "scan_out": 12,
}


def ports(signals):
    names = []
    for signal in signals:
        bits = PORT_BITS[signal]
        names += [f"{signal}[{bit}]" for bit in range(bits)] if bits else [signal]
    return names


def edge_pins():
    """Every port at its place by the flow's rules: name, layer, centre and half size."""
    settings = read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
    pins = []

    # North: one pattern a link, moved by the whole tracks nearest k W/8.
    north = settings["NORTH_PINS"].split()
    pitch = float(settings["NORTH_PIN_PITCH"])
    eighth = DIE[0] / 8
    for link in range(8):
        x = float(settings["NORTH_PIN_OFFSET"]) + math.floor(link * eighth / TRACK + 0.5) * TRACK
        for signal in north:
            width = PORT_BITS[signal] // 8
            for bit in range(width):
                pins.append([f"{signal}[{link * width + bit}]", "M5", x, DIE[1] - PIN_DEPTH / 2, 0.012, 0.042])
                x += pitch

    south = ports(settings["SOUTH_PINS"].split())
    pitch = float(settings["SOUTH_PIN_PITCH"])
    x = DIE[0] / 2 - (len(south) - 1) * pitch / 2
    for name in south:
        pins.append([name, "M5", x, PIN_DEPTH / 2, 0.012, 0.042])
        x += pitch

    west = ports(settings["WEST_PINS"].split())
    pitch = float(settings["WEST_PIN_PITCH"])
    y = DIE[1] / 2 - west.index("core_clk") * pitch
    for name in west:
        pins.append([name, "M4", PIN_DEPTH / 2, y, 0.042, 0.012])
        y += pitch
    return pins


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

    return components, edge_pins(), ROWS


def write_def(path, components, pins, rows):
    def dbu(value):
        return int(round(value * 1000))

    lines = ["VERSION 5.8 ;", "DESIGN vfe ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;"]
    for axis, size in (("X", DIE[0]), ("Y", DIE[1])):
        for layer in ("M4", "M5"):
            lines.append(f"TRACKS {axis} 12 DO {int(size / TRACK)} STEP {dbu(TRACK)} LAYER {layer} ;")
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
    for name, layer, x, y, half_width, half_height in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                     f"      + PORT\n        + LAYER {layer} ( {-dbu(half_width)} {-dbu(half_height)} ) "
                     f"( {dbu(half_width)} {dbu(half_height)} )\n"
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


def pin(pins, name):
    return next(entry for entry in pins if entry[0] == name)


def swap(pins, first, second, axis):
    index = 2 if axis == "x" else 3
    pin(pins, first)[index], pin(pins, second)[index] = pin(pins, second)[index], pin(pins, first)[index]


def links_swapped(components, pins, rows):
    swap(pins, "work_valid[0]", "work_valid[1]", "x")


def north_pin_narrow(components, pins, rows):
    pin(pins, "work_ready[5]")[4] = 0.009


def axi_on_west(components, pins, rows):
    axi = pin(pins, "axi_arvalid")
    axi[1], axi[2], axi[3], axi[4], axi[5] = "M4", 0.042, 60.0, 0.042, 0.012


def axi_channels_swapped(components, pins, rows):
    swap(pins, "axi_rdata[0]", "axi_awvalid", "x")


def west_pins_swapped(components, pins, rows):
    swap(pins, "scan_in[0]", "scan_out[0]", "y")


def clock_off_middle(components, pins, rows):
    for entry in pins:
        if entry[2] < 1.0:
            entry[3] += 1.0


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
    (links_swapped, "north link pattern"),
    (north_pin_narrow, "north link pattern"),
    (axi_on_west, "pin sides"),
    (axi_channels_swapped, "south channel order"),
    (west_pins_swapped, "west order"),
    (clock_off_middle, "west order"),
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


def test_one_north_pin_moved_a_track_fails(tmp_path):
    components, pins, rows = layout()
    pin(pins, "work_data[556]")[2] += TRACK
    result = run_check(tmp_path, components, pins, rows)
    assert result.returncode == 1
    assert "FAIL  north link pattern: 1 fault: work_data[556] of link 4" in result.stdout
    assert "+0.048 um apart, more than half a track (0.024 um)" in result.stdout


def test_north_pin_within_half_a_track_passes(tmp_path):
    components, pins, rows = layout()
    pin(pins, "work_data[140]")[2] -= 0.010
    result = run_check(tmp_path, components, pins, rows)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  north link pattern: 8 links of 164 pins on M5" in result.stdout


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


# SPARE FLOPS
# A spare flop is off the chains. It is accepted only with the spare
# record given and its clock on its own island's TIELO.
def run_spare_check(tmp_path, clock_net, record=True):
    components, pins, rows = layout()
    components += [["spare_1_sdfh_1", "SDFHx1_ASAP7_75t_R", 200.0, 50.22, "FS"],
                   ["spare_1_tielo", "TIELOx1_ASAP7_75t_R", 201.35, 50.22, "FS"]]
    chains = tmp_path / "scan_chains.tsv"
    chains.write_text("chain\tposition\tinstance\tkind\tclock\n"
                      "0\t1\tu_reference_scoreboard.slot_state$_DFF_P_\tflop\tcore_clk\n")
    spares = tmp_path / "spares.tsv"
    spares.write_text("island\tregion\tinstance\tmaster\tx_um\ty_um\torient\tpin\tnet\n"
                      + "".join(f"1\tcontrol\tspare_1_sdfh_1\tSDFHx1_ASAP7_75t_R\t200.000\t50.220\tMX\t{pin}\tspare_1_low\n"
                                for pin in ("CLK", "D", "SE", "SI")))
    lef = tmp_path / "sizes.lef"
    lef.write_text(LEF)
    def_file = tmp_path / "place.def"
    write_def(def_file, components, pins, rows)
    nets = ("NETS 2 ;\n"
            "    - spare_1_low ( spare_1_tielo L ) ( spare_1_sdfh_1 D ) ( spare_1_sdfh_1 SE ) ( spare_1_sdfh_1 SI )"
            + (" ( spare_1_sdfh_1 CLK )" if clock_net == "spare_1_low" else "") + " + USE SIGNAL ;\n"
            "    - core_clk ( PIN core_clk )" + (" ( spare_1_sdfh_1 CLK )" if clock_net == "core_clk" else "")
            + " + USE CLOCK ;\nEND NETS\n")
    def_file.write_text(def_file.read_text().replace("END DESIGN", nets + "END DESIGN"))
    options = ["--spares", str(spares)] if record else []
    env = dict(os.environ, SCAN_CHAINS="1")
    return subprocess.run([sys.executable, CHECK, str(def_file), "--lef", str(lef), "--chains", str(chains), *options],
                          capture_output=True, text=True, env=env)


def test_tied_spare_flop_passes(tmp_path):
    result = run_spare_check(tmp_path, "spare_1_low")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS  spare flops: 1 spare flops off the chains" in result.stdout


def test_spare_flop_without_the_record_fails(tmp_path):
    result = run_spare_check(tmp_path, "spare_1_low", record=False)
    assert result.returncode == 1
    assert "FAIL  chain members: 1 scan flops on no chain" in result.stdout


def test_clocked_spare_flop_fails(tmp_path):
    result = run_spare_check(tmp_path, "core_clk")
    assert result.returncode == 1
    assert "FAIL  spare flops" in result.stdout
    assert "FAIL  chain members" in result.stdout


def run_north_pins(tmp_path, pins):
    def_file = tmp_path / "final.def"
    write_def(def_file, [], pins, 0)
    return subprocess.run([sys.executable, NORTH_PINS, str(def_file), "--out", str(tmp_path / "north.csv"),
                           "--pattern", str(tmp_path / "pattern.rpt")], capture_output=True, text=True)


def test_north_pin_list(tmp_path):
    result = run_north_pins(tmp_path, edge_pins())
    assert result.returncode == 0, result.stdout + result.stderr
    rows = (tmp_path / "north.csv").read_text().splitlines()
    assert rows[0] == "pin,signal,link,layer,x_um,y_um,width_um,offset_um"
    assert len(rows) == 1 + 8 * 164
    assert rows[1].startswith("work_valid[0],work_valid,0,M5,1.500,104.958,0.024,1.50000")
    pattern = (tmp_path / "pattern.rpt").read_text()
    assert "       2  work_data[0]      work_data     0  M5         2.076     0.024" in pattern
    assert "   2   105.00000     105.024       +0.02400" in pattern


def test_north_pin_list_with_a_moved_pin_fails(tmp_path):
    pins = edge_pins()
    pin(pins, "cpl_data[40]")[2] += 0.006
    result = run_north_pins(tmp_path, pins)
    assert result.returncode == 1
    assert "FAIL  link 1: cpl_data[40] not at link 0's place moved by 52.512 um" in result.stdout
    assert not (tmp_path / "pattern.rpt").exists()
