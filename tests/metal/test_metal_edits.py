import os
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "metal")
DRIVER = os.path.join(ROOT, "tests", "metal", "read_edits.tcl")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def run_edits(tmp_path, text):
    edits = tmp_path / "change.edits"
    edits.write_text(text)
    environment = dict(os.environ, PLATFORM_DIR=PLATFORM, EDIT_DEF=os.path.join(CASES, "strip.def"),
                       SPARE_RECORD=os.path.join(CASES, "strip_spares.tsv"),
                       METAL_CHAINS=os.path.join(CASES, "strip_chains.tsv"),
                       METAL_EDITS=str(edits), RESULTS_DIR=str(tmp_path))
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", DRIVER], env=environment,
                            capture_output=True, text=True, timeout=120)
    nets = {}
    if (tmp_path / "nets.tsv").exists():
        for line in (tmp_path / "nets.tsv").read_text().splitlines():
            name, *pins = line.split("\t")
            nets[name] = set(pins)
    return result.returncode, result.stdout + result.stderr, nets


def case(name):
    with open(os.path.join(CASES, name)) as handle:
        return handle.read()


def chain(tmp_path):
    rows = (tmp_path / "scan_chains.tsv").read_text().splitlines()[1:]
    return [row.split("\t")[2] for row in rows]


# WORKING FLOP

def test_named_output_drives_logic_and_chain(tmp_path):
    code, output, nets = run_edits(tmp_path, case("named_output.edits"))
    assert code == 0, output
    assert nets["keep_q"] == {"spare_2_sdfh_1/QN", "spare_2_nand2/A", "reg_g/SI"}
    assert "keep_scan_out" not in nets
    assert "spare_2_sdfh_1/D" in nets["d_c"]
    assert "spare_2_sdfh_1/SI" in nets["q_c"]
    assert chain(tmp_path) == ["reg_a", "reg_b", "reg_c", "spare_2_sdfh_1", "reg_g"]
    assert "7 edited nets, each with one driver and a load" in (tmp_path / "metal_edit.rpt").read_text()


def test_leaf_clocks_flops_not_gates(tmp_path):
    # clknet_leaf_2 lies nearer the spare but clocks only a clock gate.
    code, output, nets = run_edits(tmp_path, case("named_output.edits"))
    assert code == 0, output
    assert "spare_2_sdfh_1/CLK" in nets["clknet_leaf_1"]
    assert nets["clknet_leaf_2"] == {"clkbuf_leaf_2/Y", "icg_1/CLK"}
    assert "spare_2_sdfh_1/SE" in nets["scan_enable_1"]


def test_unnamed_output_gets_a_chain_net(tmp_path):
    code, output, nets = run_edits(tmp_path, "flop plain core_clk near=reg_b\n")
    assert code == 0, output
    assert nets["plain_scan_out"] == {"spare_1_sdfh_1/QN", "reg_c/SI"}
    assert "spare_1_sdfh_1/SI" in nets["q_b"]
    assert chain(tmp_path) == ["reg_a", "reg_b", "spare_1_sdfh_1", "reg_c", "reg_g"]


# PLACE OF THE FLOP
# With D on a net that has no pins yet, the flop goes where the edit says.
# The inverter that drives D comes from the other island, so that no tie
# net is left without a load.

PLACE_EDITS = """net place_q
net place_d
flop place core_clk D=place_d QN=place_q {where}
cell place_drive INV A=q_b Y=place_d near={driver_near}
"""


def test_island_places_the_flop(tmp_path):
    code, output, nets = run_edits(tmp_path, PLACE_EDITS.format(where="island=2", driver_near="reg_c"))
    assert code == 0, output
    assert "spare_2_sdfh_1/D" in nets["place_d"]
    assert "spare_1_inv_1/Y" in nets["place_d"]
    assert "spare_2_sdfh_1/CLK" in nets["clknet_leaf_1"]


def test_near_places_the_flop(tmp_path):
    code, output, nets = run_edits(tmp_path, PLACE_EDITS.format(where="near=reg_a", driver_near="reg_g"))
    assert code == 0, output
    assert "spare_1_sdfh_1/D" in nets["place_d"]


def test_unknown_island_fails(tmp_path):
    code, output, _ = run_edits(tmp_path, PLACE_EDITS.format(where="island=9", driver_near="reg_c"))
    assert code != 0
    assert "the spare record has no island 9" in output


# EDITED NETS

def test_undriven_net_fails(tmp_path):
    code, output, nets = run_edits(tmp_path, case("undriven.edits"))
    assert code != 0
    assert "net cut has no driver" in output
    assert "net n_b has no load" in output
    assert not nets


def test_second_driver_fails(tmp_path):
    code, output, _ = run_edits(tmp_path, "cell twice INV A=q_a Y=d_c near=reg_c\n")
    assert code != 0
    assert "net d_c has 2 drivers (" in output
    assert "and_1/Y" in output and "spare_1_inv_1/Y" in output


def test_unread_net_fails(tmp_path):
    code, output, _ = run_edits(tmp_path, "net unread\ncell lonely INV A=q_a Y=unread near=reg_c\n")
    assert code != 0
    assert "net unread has no load" in output



def test_emptied_tie_fails(tmp_path):
    # Both inputs of island 1's NAND2 taken off its TIEHI leave the tie unread.
    code, output, _ = run_edits(tmp_path, "cell both NAND2 A=q_a B=q_b near=reg_b\n")
    assert code != 0
    assert "net spare_1_high has no load" in output
