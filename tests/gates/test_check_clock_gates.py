import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "gates")
SCRIPT = os.path.join(ROOT, "scripts", "check_clock_gates.py")

FETCH_0 = "u_fetch.g_bank[0].u_gate.u_cell"
FETCH_1 = "u_fetch.g_bank[1].u_gate.u_cell"
SCOREBOARD = "u_scoreboard.u_gate.u_cell"


def original():
    with open(os.path.join(CASES, "gated_banks.v")) as handle:
        return handle.read()


def run_check(tmp_path, text, *options):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(text)
    result = subprocess.run([sys.executable, SCRIPT, str(netlist), *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def rewire_se(text, gate, connection):
    # Only the named gate's statement changes. None drops the pin altogether.
    start = text.index(f"\\{gate} ")
    end = text.index(";", start)
    statement = text[start:end]
    if connection is None:
        changed = re.sub(r"\.SE\([^)]*\),\s*", "", statement)
    else:
        changed = re.sub(r"\.SE\([^)]*\)", f".SE({connection})", statement)
    assert changed != statement
    return text[:start] + changed + text[end:]


def failures(output):
    return [line for line in output.splitlines() if line.startswith("FAIL")]


# CLEAN NETLIST

def test_clean_netlist_passes(tmp_path):
    banks = tmp_path / "banks.tsv"
    code, output = run_check(tmp_path, original(), "--banks", str(banks))
    assert code == 0, output
    assert "PASS  3 clock gates" in output
    assert "scan_en tree: 3 buffers, depth 2" in output
    assert banks.read_text().splitlines() == [
        "instance\tflops\tunit",
        f"{FETCH_0}\t2\tu_fetch",
        f"{FETCH_1}\t3\tu_fetch",
        f"{SCOREBOARD}\t1\tu_scoreboard",
    ]


def test_histogram_counts_flops_behind_clock_buffers(tmp_path):
    code, output = run_check(tmp_path, original())
    assert code == 0, output
    lines = output.splitlines()
    table = lines[lines.index("flops behind a gate  gates") + 1:]
    assert [line.split() for line in table] == [["1", "1"], ["2", "1"], ["3", "1"]]


def test_a_gate_straight_on_the_port_passes(tmp_path):
    code, output = run_check(tmp_path, rewire_se(original(), FETCH_0, "scan_en"))
    assert code == 0, output


# FAULTS ON A GATE

@pytest.mark.parametrize("connection, reason", [
    ("1'b0", "SE tied to 1'b0"),
    ("1'b1", "SE tied to 1'b1"),
])
def test_se_on_a_constant_fails(tmp_path, connection, reason):
    code, output = run_check(tmp_path, rewire_se(original(), FETCH_1, connection))
    assert code == 1
    assert failures(output) == [f"FAIL  {FETCH_1}: {reason}"]


def test_se_on_a_tie_cell_fails(tmp_path):
    text = original().replace(" TIELOx1_ASAP7_75t_R _000100_",
                              " TIEHIx1_ASAP7_75t_R tie_enable (.H(tie_high));\n TIELOx1_ASAP7_75t_R _000100_")
    code, output = run_check(tmp_path, rewire_se(text, SCOREBOARD, "tie_high"))
    assert code == 1
    assert failures(output) == [f"FAIL  {SCOREBOARD}: SE tied to tie cell tie_enable (TIEHIx1_ASAP7_75t_R)"]


def test_se_on_a_constant_through_an_assign_fails(tmp_path):
    text = original().replace(" assign scan_enable_local = scan_enable_1_2_output;",
                              " assign scan_enable_local = 1'b0;")
    code, output = run_check(tmp_path, text)
    assert code == 1
    assert failures(output) == [f"FAIL  {SCOREBOARD}: SE tied to 1'b0"]


def test_se_behind_an_inverter_fails(tmp_path):
    text = original().replace(" assign scan_enable_local",
                              " INVx1_ASAP7_75t_R enable_inverter (.A(scan_enable_1_2_output),\n"
                              "    .Y(scan_enable_inverted));\n assign scan_enable_local")
    code, output = run_check(tmp_path, rewire_se(text, FETCH_0, "scan_enable_inverted"))
    assert code == 1
    lines = failures(output)
    assert len(lines) == 1
    assert lines[0] == f"FAIL  {FETCH_0}: SE on net scan_enable_inverted, the scan_en tree inverted"


def test_se_behind_an_inverter_pair_passes(tmp_path):
    # Two inverters restore the polarity, as repair may leave them on the tree.
    text = original().replace(" assign scan_enable_local",
                              " INVx1_ASAP7_75t_R enable_inverter_0 (.A(scan_en),\n    .Y(enable_low));\n"
                              " INVx1_ASAP7_75t_R enable_inverter_1 (.A(enable_low),\n    .Y(enable_high));\n"
                              " assign scan_enable_local")
    code, output = run_check(tmp_path, rewire_se(text, FETCH_1, "enable_high"))
    assert code == 0, output


def test_se_on_another_port_fails(tmp_path):
    code, output = run_check(tmp_path, rewire_se(original(), FETCH_0, "test_mode"))
    assert code == 1
    assert failures(output) == [f"FAIL  {FETCH_0}: SE on input port test_mode, outside the scan_en tree"]


@pytest.mark.parametrize("connection", [None, ""])
def test_unconnected_se_fails(tmp_path, connection):
    code, output = run_check(tmp_path, rewire_se(original(), SCOREBOARD, connection))
    assert code == 1, output
    assert failures(output) == [f"FAIL  {SCOREBOARD}: SE unconnected"]


def test_se_on_an_undriven_net_fails(tmp_path):
    code, output = run_check(tmp_path, rewire_se(original(), FETCH_1, "scan_enable_spare"))
    assert code == 1
    assert failures(output) == [f"FAIL  {FETCH_1}: SE on net scan_enable_spare, which has no driver"]


def test_every_faulty_gate_gets_a_line(tmp_path):
    text = rewire_se(rewire_se(original(), FETCH_0, "1'b0"), SCOREBOARD, "test_mode")
    code, output = run_check(tmp_path, text)
    assert code == 1
    assert [line.split(":")[0] for line in failures(output)] == [f"FAIL  {FETCH_0}", f"FAIL  {SCOREBOARD}"]


def test_a_second_driver_on_the_tree_fails(tmp_path):
    text = original().replace(" TIELOx1_ASAP7_75t_R _000100_ (.L(net1));",
                              " TIELOx1_ASAP7_75t_R _000100_ (.L(net1));\n"
                              " TIELOx1_ASAP7_75t_R tie_short (.L(scan_enable_1_1_output));")
    code, output = run_check(tmp_path, text)
    assert code == 1
    assert "FAIL  scan enable net scan_enable_1_1_output has more than one driver" in output


# FAULTS ON THE NETLIST

def test_a_missing_scan_enable_port_fails(tmp_path):
    code, output = run_check(tmp_path, original(), "--scan-enable", "scan_enable")
    assert code == 1
    assert "FAIL  no input port scan_enable in module gated_banks" in output


def test_scan_enable_declared_as_an_output_fails(tmp_path):
    text = original().replace(" input scan_en;", " output scan_en;")
    code, output = run_check(tmp_path, text)
    assert code == 1
    assert "FAIL  no input port scan_en" in output


def test_a_netlist_without_gates_fails(tmp_path):
    code, output = run_check(tmp_path, original(), "--gate-cells", "CKGATE*")
    assert code == 1
    assert "FAIL  0 clock gates (CKGATE*) found, at least 1 expected" in output


def test_fewer_gates_than_expected_fails(tmp_path):
    code, output = run_check(tmp_path, original(), "--min-gates", "4")
    assert code == 1
    assert "FAIL  3 clock gates" in output


@pytest.mark.parametrize("text", ["", "\n// nothing here\n"])
def test_an_empty_netlist_fails(tmp_path, text):
    code, output = run_check(tmp_path, text)
    assert code == 1
    assert output.startswith("FAIL  ") and "no module" in output


def test_a_missing_netlist_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "absent.v")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL")


@pytest.mark.parametrize("old, new", [
    (" TIELOx1_ASAP7_75t_R _000100_ (.L(net1));", " TIELOx1_ASAP7_75t_R _000100_ (.L(net1))"),
    (" TIELOx1_ASAP7_75t_R _000100_ (.L(net1));", " TIELOx1_ASAP7_75t_R _000100_ (net1);"),
    (" TIELOx1_ASAP7_75t_R _000100_ (.L(net1));", " always @(posedge core_clk) tie <= 1'b0;"),
    (" TIELOx1_ASAP7_75t_R _000100_ (.L(net1));", " TIELOx1_ASAP7_75t_R _000100_ (.L(net1 + 1));"),
    (".SI(_000014_));\n\n", ".SI(_000014_));\n ? \n"),
    (".we_in(1'b0),", ".we_in({2{1'b0}}),"),
    (".D(data_in[3]),", ".D(data_in[4]),"),
    ("endmodule", ""),
])
def test_an_unreadable_line_fails(tmp_path, old, new):
    text = original()
    assert old in text
    code, output = run_check(tmp_path, text.replace(old, new, 1))
    assert code == 1
    assert output.startswith("FAIL  ") and "netlist.v" in output
    assert "PASS" not in output
