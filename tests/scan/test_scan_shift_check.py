import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "scan")
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift_check.py")
SIMULATOR = os.path.join(ROOT, "tools", "simulate_netlist.sh")
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")


def run_check(tmp_path, netlist_text, *options):
    netlist = tmp_path / "scan_pair.v"
    netlist.write_text(netlist_text)
    result = subprocess.run(
        [sys.executable, SCRIPT, str(netlist),
         "--chains-record", os.path.join(CASES, "scan_pair_chains.tsv"),
         "--simulator", SIMULATOR, "--cells", CELLS, "--work", str(tmp_path / "work"),
         "--clock", "clock", "--hold", "scan_en=1", "--chains", "2", *options],
        capture_output=True, text=True)
    return result.returncode, result.stdout


def original():
    with open(os.path.join(CASES, "scan_pair.v")) as handle:
        return handle.read()


def test_both_chains_shift(tmp_path):
    code, output = run_check(tmp_path, original())
    assert code == 0, output
    assert "PASS  chain 0: 3 flops" in output
    assert "PASS  chain 1: 3 flops" in output


def test_a_skipped_flop_fails(tmp_path):
    broken = original().replace(".SI(a0_inverted));", ".SI(scan_in[0]));")
    assert broken != original()
    code, output = run_check(tmp_path, broken)
    assert code == 1
    assert "FAIL  chain 0" in output


def test_a_flop_that_does_not_shift_fails(tmp_path):
    # The chain is wired right, but one flop has its scan enable held low, so
    # only the simulation can find it.
    text = original()
    start = text.index("SDFHx1_ASAP7_75t_R b1")
    broken = text[:start] + text[start:].replace(".SE(scan_en)", ".SE(1'b0)", 1)
    code, output = run_check(tmp_path, broken)
    assert code == 1
    assert "FAIL  chain 1" in output
    assert "PASS  chain 0" in output


def test_an_unbalanced_record_fails(tmp_path):
    record = tmp_path / "chains.tsv"
    with open(os.path.join(CASES, "scan_pair_chains.tsv")) as handle:
        rows = [line for line in handle if not line.startswith("0\t3\t")]
    record.write_text("".join(rows))
    netlist = tmp_path / "scan_pair.v"
    netlist.write_text(original())
    result = subprocess.run(
        [sys.executable, SCRIPT, str(netlist), "--chains-record", str(record),
         "--simulator", SIMULATOR, "--cells", CELLS, "--work", str(tmp_path / "work"),
         "--clock", "clock", "--hold", "scan_en=1", "--chains", "2"],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "differ by more than" in result.stdout


def test_a_simulator_that_cannot_run_fails(tmp_path):
    netlist = tmp_path / "scan_pair.v"
    netlist.write_text(original())
    result = subprocess.run(
        [sys.executable, SCRIPT, str(netlist),
         "--chains-record", os.path.join(CASES, "scan_pair_chains.tsv"),
         "--simulator", "false", "--cells", CELLS, "--work", str(tmp_path / "work"),
         "--clock", "clock", "--hold", "scan_en=1", "--chains", "2"],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert "did not run to its end" in result.stdout


# SPARE FLOPS
# A spare flop off the chains passes only with --spares and its clock on its
# own island's TIELO.
SPARE = """  wire spare_1_low;
  TIELOx1_ASAP7_75t_R spare_1_tielo (.L(spare_1_low));
  SDFHx1_ASAP7_75t_R spare_1_sdfh_1 (.CLK(CLOCK),
    .D(spare_1_low),
    .SE(spare_1_low),
    .SI(spare_1_low));
endmodule"""


def with_spare(clock):
    text = original()
    assert text.rstrip().endswith("endmodule")
    return text.rstrip()[:-len("endmodule")] + SPARE.replace("CLOCK", clock) + "\n"


def test_tied_spare_flop_passes_with_spares(tmp_path):
    code, output = run_check(tmp_path, with_spare("spare_1_low"), "--spares")
    assert code == 0, output
    assert "1 spare flops off the chains" in output


def test_spare_flop_fails_without_spares(tmp_path):
    code, output = run_check(tmp_path, with_spare("spare_1_low"))
    assert code == 1
    assert "FAIL  1 scan flops are on no chain, such as spare_1_sdfh_1" in output


def test_clocked_spare_flop_fails(tmp_path):
    code, output = run_check(tmp_path, with_spare("clock"), "--spares")
    assert code == 1
    assert "FAIL  1 scan flops are on no chain" in output
