import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "power")
SCRIPT = os.path.join(ROOT, "scripts", "power_report.py")
NETLIST = os.path.join(CASES, "block.v")
REVISION = os.path.join(CASES, "block_revision.v")
INSTANCES = os.path.join(CASES, "block_instances.tsv")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read(path):
    with open(path) as handle:
        return handle.read()


def run_report(tmp_path, netlist=None, instances=None, clocks=("core_clk", "reg_clk"), options=()):
    paths = {}
    for name, text, default in (("netlist", netlist, NETLIST), ("instances", instances, INSTANCES)):
        if text is None:
            paths[name] = default
        else:
            paths[name] = str(tmp_path / f"{name}.input")
            (tmp_path / f"{name}.input").write_text(text)
    command = [sys.executable, SCRIPT, "--netlist", paths["netlist"], "--instances", paths["instances"],
               "--out", str(tmp_path / "power.rst"), "--tsv", str(tmp_path / "power.tsv")]
    for clock in clocks:
        command += ["--clock", clock]
    result = subprocess.run(command + list(options), capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def rows(tmp_path):
    lines = read(tmp_path / "power.tsv").splitlines()
    assert lines[0] == "class\tunit\tcount\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    found = {}
    for line in lines[1:]:
        key, unit, count, *values = line.split("\t")
        found[(key, unit)] = (int(count), [float(value) for value in values])
    return found


def counts(found):
    return {pair: count for pair, (count, _) in found.items()}


def milliwatts(found, *keys):
    return sum(values[3] for (key, _), (_, values) in found.items() if key in keys) * 1e3


def table_row(text, label):
    for line in text.splitlines():
        if line.startswith(label + "  "):
            return line[len(label):].split()
    raise AssertionError(f"no row {label}")


def failed(code, output, *fragments):
    assert code == 1, output
    assert output.startswith("FAIL  "), output
    for fragment in fragments:
        assert fragment in output, output


CLOCK_PARTS = ("clock_network_gates_macros", "clock_network_flops", "clock_network_gated")
CELL_CLASSES = CLOCK_PARTS + ("gate_rtl", "gate_inferred", "flop_rtl_gated", "flop_inferred_gated",
                              "flop_every_cycle", "flop_gated_in_revision", "flop_untraced", "lockup_latch",
                              "logic", "physical")


# CLASSES AND UNITS

def test_every_instance_gets_its_class_and_unit(tmp_path):
    code, output = run_report(tmp_path)
    assert code == 0, output
    assert counts(rows(tmp_path)) == {
        ("clock_network_gates_macros", "-"): 2,
        ("clock_network_flops", "-"): 3,
        ("clock_network_gated", "-"): 1,
        ("gate_rtl", "u_fetch"): 1,
        ("gate_inferred", "top"): 1,
        ("flop_rtl_gated", "u_fetch"): 2,
        ("flop_inferred_gated", "u_store"): 1,
        ("flop_every_cycle", "u_store"): 2,
        ("flop_every_cycle", "top"): 1,
        ("lockup_latch", "top"): 1,
        ("logic", "top"): 4,
        ("logic", "u_store"): 1,
        ("physical", "top"): 3,
        ("sram_macro", "u_store"): 1,
    }


def test_sums_by_class(tmp_path):
    code, output = run_report(tmp_path)
    assert code == 0, output
    found = rows(tmp_path)
    assert milliwatts(found, *CLOCK_PARTS) == pytest.approx(10.16)
    assert milliwatts(found, "clock_network_gates_macros") == pytest.approx(4.02)
    assert milliwatts(found, "clock_network_gated") == pytest.approx(0.51)
    assert milliwatts(found, "gate_rtl", "gate_inferred") == pytest.approx(0.82)
    assert milliwatts(found, "flop_every_cycle") == pytest.approx(2.533)
    assert milliwatts(found, "logic") == pytest.approx(0.125)
    assert milliwatts(found, "physical") == 0.0
    assert milliwatts(found, *CELL_CLASSES) == pytest.approx(14.472)
    assert milliwatts(found, "sram_macro") == pytest.approx(1.11)
    internal, switching, leakage, total = found[("flop_rtl_gated", "u_fetch")][1]
    assert (internal, switching, leakage, total) == pytest.approx((2e-4, 2e-5, 2e-6, 2.22e-4))


def test_report_keeps_the_macros_out_of_the_cell_total(tmp_path):
    code, output = run_report(tmp_path)
    assert code == 0, output
    report = read(tmp_path / "power.rst")
    assert table_row(report, "cell total")[:6] == ["23", "7.840", "6.540", "0.092", "14.472", "100.0"]
    assert table_row(report, "clock network")[:6] == ["6", "3.900", "6.200", "0.060", "10.160", "70.2"]
    assert table_row(report, "SRAM macros") == ["1", "1.000", "0.010", "0.100", "1.110"]
    assert table_row(output, "cell total")[4] == "14.472"


def test_report_by_unit(tmp_path):
    code, output = run_report(tmp_path)
    assert code == 0, output
    report = read(tmp_path / "power.rst")
    header = table_row(report, "unit")
    assert "gated in revision" not in " ".join(header)
    # flops RTL-gated, inferred-gated, every cycle, then their mW, latches, gates, logic and total
    assert table_row(report, "u_fetch") == ["2", "0", "0", "0.222", "0.000", "0.000", "0.000", "0.410", "0.000",
                                            "0.632"]
    assert table_row(report, "u_store") == ["0", "1", "2", "0.000", "0.211", "2.022", "0.000", "0.000", "0.031",
                                            "2.264"]
    assert table_row(report, "top") == ["0", "0", "1", "0.000", "0.000", "0.511", "0.401", "0.410", "0.094",
                                        "1.416"]
    units = sum(float(table_row(report, unit)[-1]) for unit in ("u_fetch", "u_store", "top"))
    assert units + 10.16 == pytest.approx(14.472)


def test_clock_network_split(tmp_path):
    code, output = run_report(tmp_path)
    assert code == 0, output
    report = read(tmp_path / "power.rst")
    assert table_row(report, "to gates and macros only")[:1] == ["2"]
    assert table_row(report, "to flops and other sinks")[:1] == ["3"]
    assert table_row(report, "behind a clock gate")[:1] == ["1"]
    assert "4 are on core_clk, 2 are on reg_clk." in report


def test_flop_behind_a_data_buffer_is_untraced(tmp_path):
    # rebuffer1 is a BUF cell on a data net, so it is logic and ends no clock path.
    text = read(NETLIST).replace(".CLK(reg_clk_leaf)", ".CLK(_002_)")
    code, output = run_report(tmp_path, netlist=text)
    failed(code, output, "1 clock pins cannot be traced", "reg_ack_q$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)")


def test_an_rtl_gate_pattern_of_another_name(tmp_path):
    code, output = run_report(tmp_path, options=["--rtl-gates", "clockgate*"])
    assert code == 0, output
    found = counts(rows(tmp_path))
    assert found[("gate_rtl", "top")] == 1
    assert found[("gate_inferred", "u_fetch")] == 1
    assert found[("flop_rtl_gated", "u_store")] == 1
    assert found[("flop_inferred_gated", "u_fetch")] == 2


# REVISION

def test_flops_gated_in_the_revision_are_split_out(tmp_path):
    code, output = run_report(tmp_path, options=["--gated-in", REVISION])
    assert code == 0, output
    found = counts(rows(tmp_path))
    assert found[("flop_gated_in_revision", "u_store")] == 1
    assert found[("flop_every_cycle", "u_store")] == 1
    assert found[("flop_every_cycle", "top")] == 1
    assert found[("flop_inferred_gated", "u_store")] == 1
    assert milliwatts(rows(tmp_path), "flop_gated_in_revision") == pytest.approx(1.011)
    report = read(tmp_path / "power.rst")
    assert table_row(report, "u_store")[:4] == ["0", "1", "1", "1"]
    assert "2 inferred gates with 3 flops behind them" in report
    assert "1 are clocked every cycle here and are split out, 1 already sit behind a gate here, " \
           "and 1 have no flop of that name here" in report
    assert table_row(report, "flops clocked every cycle, gated in the revision")[0] == "1"


def test_revision_without_the_clock_fails(tmp_path):
    revision = tmp_path / "revision.v"
    revision.write_text(read(REVISION).replace("reg_clk", "aux_clk"))
    code, output = run_report(tmp_path, options=["--gated-in", str(revision)])
    failed(code, output, "no clock input port reg_clk", "revision.v")


def test_revision_that_cannot_be_read_fails(tmp_path):
    revision = tmp_path / "revision.v"
    revision.write_text(read(REVISION).replace("  wire _004_;\n", "  wire _004_\n"))
    code, output = run_report(tmp_path, options=["--gated-in", str(revision)])
    failed(code, output, "revision.v:13: expected ';', found 'wire'")


# NETLIST FAILURES

def test_instance_missing_from_the_netlist_fails(tmp_path):
    text = read(INSTANCES) + "u_store.ghost_reg$_DFF_P_\tDFFHQNx1_ASAP7_75t_R\t1e-06\t0\t0\t1e-06\n"
    code, output = run_report(tmp_path, instances=text)
    failed(code, output, "1 instances of", "are not in", "u_store.ghost_reg$_DFF_P_")
    assert not (tmp_path / "power.rst").exists()
    assert not (tmp_path / "power.tsv").exists()


def test_missing_physical_cells_pass_but_other_cells_do_not(tmp_path):
    text = read(INSTANCES) + "FILLER_9_9\tFILLERxp5_ASAP7_75t_R\t0\t0\t0\t0\n"
    code, output = run_report(tmp_path, instances=text)
    assert code == 0, output
    text = read(INSTANCES) + "spare_9\tBUFx2_ASAP7_75t_R\t0\t0\t0\t0\n"
    code, output = run_report(tmp_path, instances=text)
    failed(code, output, "spare_9")


def test_another_cell_in_the_power_run_fails(tmp_path):
    text = read(INSTANCES).replace("clkbuf_store\tBUFx2_ASAP7_75t_R", "clkbuf_store\tBUFx4_ASAP7_75t_R")
    code, output = run_report(tmp_path, instances=text)
    failed(code, output, "clkbuf_store (BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R in the netlist)")


@pytest.mark.parametrize("change, message", [
    (("endmodule", ""), "netlist.input:97: expected a declaration, an assign or an instance, found 'end of file'"),
    ((" wire _003_;", " wire _003_"), "netlist.input:25: expected ';', found 'wire'"),
    ((" INVx1_ASAP7_75t_R _102_ (", " INVx1_ASAP7_75t_R _102_ @("), "netlist.input:93: expected '(', found '@'"),
    (("(.A(\\u_fetch.count [0]),\n    .B", "(.A(\\u_fetch.count [4]),\n    .B"), "is outside [1:0]"),
    ((".D(_003_)", ".D(_003_[1])"), "selects from a net that is not a bus"),
    (("module block", "module block #(parameter W = 1)"), "netlist.input:1: expected ';', found '#'"),
])
def test_netlist_that_cannot_be_read_fails(tmp_path, change, message):
    text = read(NETLIST).replace(*change)
    assert text != read(NETLIST)
    code, output = run_report(tmp_path, netlist=text)
    failed(code, output, message)


def test_missing_netlist_fails(tmp_path):
    code, output = run_report(tmp_path, netlist=None, options=["--netlist", str(tmp_path / "none.v")])
    failed(code, output, "cannot read", "none.v")


@pytest.mark.parametrize("clocks, missing", [
    (("core_clk", "sys_clk"), "sys_clk"),
    (("core_clk", "data_out"), "data_out"),
    (("core_clk", "data_in"), "data_in"),
])
def test_missing_clock_port_fails(tmp_path, clocks, missing):
    code, output = run_report(tmp_path, clocks=clocks)
    failed(code, output, f"no clock input port {missing} in module block")


def test_clock_port_bit_is_accepted(tmp_path):
    text = read(NETLIST).replace(" input reg_clk;", " input [0:0] reg_clk;").replace("= reg_clk;", "= reg_clk[0];")
    code, output = run_report(tmp_path, netlist=text, clocks=("core_clk", "reg_clk[0]"))
    assert code == 0, output


# UNTRACED CLOCKS

def test_flop_clocked_through_logic_is_untraced(tmp_path):
    text = read(NETLIST).replace(" TIELOx1_ASAP7_75t_R _103_",
                                 " AND2x2_ASAP7_75t_R _104_ (.A(reg_clk_leaf),\n    .B(data_in[0]),\n"
                                 "    .Y(reg_clk_and));\n TIELOx1_ASAP7_75t_R _103_")
    text = text.replace(".CLK(reg_clk_leaf)", ".CLK(reg_clk_and)")
    instances = read(INSTANCES) + "_104_\tAND2x2_ASAP7_75t_R\t0\t0\t0\t0\n"
    code, output = run_report(tmp_path, netlist=text, instances=instances)
    failed(code, output, "1 clock pins cannot be traced to core_clk, reg_clk, 0 allowed",
           "reg_ack_q$_DFF_P_ (DFFHQNx1_ASAP7_75t_R)")

    code, output = run_report(tmp_path, netlist=text, instances=instances, options=["--allow-untraced", "1"])
    assert code == 0, output
    found = counts(rows(tmp_path))
    assert found[("flop_untraced", "top")] == 1
    assert ("flop_every_cycle", "top") not in found
    assert "* ``reg_ack_q$_DFF_P_`` (DFFHQNx1_ASAP7_75t_R)" in read(tmp_path / "power.rst")
    assert "1 loads of clock nets are not clock pins" in read(tmp_path / "power.rst")


def test_more_untraced_flops_than_allowed_fails(tmp_path):
    text = read(NETLIST).replace(".CLK(clknet_0_core_clk),\n    .D(rd_data", ".CLK(data_in[1]),\n    .D(rd_data")
    code, output = run_report(tmp_path, netlist=text, options=["--allow-untraced", "1"])
    failed(code, output, "2 clock pins cannot be traced", "1 allowed",
           "u_store.data[0]$_DFF_P_", "u_store.data[1]$_DFF_P_")


def test_untraced_gate_and_macro_fail(tmp_path):
    text = read(NETLIST).replace(".CLK(clknet_1_core_clk),\n    .ENA(_001_)", ".CLK(1'b0),\n    .ENA(_001_)")
    code, output = run_report(tmp_path, netlist=text)
    failed(code, output, "2 clock pins cannot be traced", "clockgate$_1 (ICGx1_ASAP7_75t_R)",
           "u_store.valid$_DFFE_PP_")
    text = read(NETLIST).replace(".clk(sram_clk)", ".clk()")
    code, output = run_report(tmp_path, netlist=text)
    failed(code, output, "u_store.u_sram.u_macro (fakeram_256x64)")


# POWER TABLE FAILURES

@pytest.mark.parametrize("header", [
    "instance\tcell\tinternal_w\tswitching_w\tleakage_w",
    "instance\tcell\tinternal\tswitching\tleakage\ttotal",
    "instance cell internal_w switching_w leakage_w total_w",
    "clkbuf_0_core_clk\tBUFx4_ASAP7_75t_R\t0.002\t0.003\t1e-05\t0.00501",
])
def test_bad_header_fails(tmp_path, header):
    text = header + "\n" + read(INSTANCES).split("\n", 1)[1]
    code, output = run_report(tmp_path, instances=text)
    failed(code, output, ":1: header must be instance cell internal_w switching_w leakage_w total_w")


@pytest.mark.parametrize("line, message", [
    ("_102_\tINVx1_ASAP7_75t_R\t1e-05\t2e-05\t1e-06", "expected 6 fields"),
    ("_102_\tINVx1_ASAP7_75t_R\t1e-05\t2e-05\t1e-06\t3.1e-05\t0", "expected 6 fields"),
    ("", "expected 6 fields"),
    ("\tINVx1_ASAP7_75t_R\t1e-05\t2e-05\t1e-06\t3.1e-05", "expected 6 fields"),
    ("_102_\tINVx1_ASAP7_75t_R\t1e-05\tn/a\t1e-06\t3.1e-05", "cannot read the power of _102_"),
    ("_102_\tINVx1_ASAP7_75t_R\t1e-05\tnan\t1e-06\t3.1e-05", "power of _102_ is negative or not finite"),
    ("_102_\tINVx1_ASAP7_75t_R\t1e-05\tinf\t1e-06\tinf", "power of _102_ is negative or not finite"),
    ("_102_\tINVx1_ASAP7_75t_R\t4e-05\t-1e-05\t1e-06\t3.1e-05", "power of _102_ is negative or not finite"),
    ("_102_\tINVx1_ASAP7_75t_R\t1e-05\t2e-05\t1e-06\t3.2e-05", "total of _102_ differs from the sum"),
    ("_100_\tNAND2xp5_ASAP7_75t_R\t1e-05\t2e-05\t1e-06\t3.1e-05", "instance _100_ appears twice"),
])
def test_bad_line_fails(tmp_path, line, message):
    lines = read(INSTANCES).splitlines()
    index = next(number for number, text in enumerate(lines) if text.startswith("_102_\t"))
    lines[index] = line
    code, output = run_report(tmp_path, instances="\n".join(lines) + "\n")
    failed(code, output, f"instances.input:{index + 1}: {message}")


@pytest.mark.parametrize("text, message", [
    ("", "empty file"),
    (HEADER + "\n", "no instances"),
])
def test_empty_power_run_fails(tmp_path, text, message):
    code, output = run_report(tmp_path, instances=text)
    failed(code, output, message)


def test_power_run_of_another_netlist_fails(tmp_path):
    # The real netlist's names share nothing with the small case.
    text = HEADER + "\nclkbuf_0__013918_\tBUFx8_ASAP7_75t_L\t1e-06\t1e-06\t0\t2e-06\n"
    code, output = run_report(tmp_path, instances=text)
    failed(code, output, "clkbuf_0__013918_")


# VERILOG FORMS

def test_escaped_scalar_stays_apart_from_the_bus_bit(tmp_path):
    # \u_store.data[0] names a scalar, not bit 0 of the bus u_store.data.
    text = read(NETLIST).replace(" wire \\u_store.valid ;", " wire \\u_store.valid ;\n wire \\rd_data[0] ;")
    text = text.replace(".CLK(clknet_0_core_clk),\n    .D(rd_data[0])", ".CLK(\\rd_data[0] ),\n    .D(rd_data[0])")
    text = text.replace(" assign reg_clk_local = reg_clk;",
                        " assign reg_clk_local = reg_clk;\n assign rd_data[0] = clknet_0_core_clk;")
    code, output = run_report(tmp_path, netlist=text)
    failed(code, output, "u_store.data[0]$_DFF_P_")


def test_clock_through_an_assign_and_a_concatenation(tmp_path):
    text = read(NETLIST).replace(" wire tie_low;", " wire tie_low;\n wire [1:0] clock_pair;")
    text = text.replace(" assign reg_clk_local = reg_clk;", " assign clock_pair = {reg_clk, 1'b0};\n"
                        " assign reg_clk_local = clock_pair[1];")
    code, output = run_report(tmp_path, netlist=text)
    assert code == 0, output
    assert counts(rows(tmp_path))[("flop_every_cycle", "top")] == 1


def test_line_numbers_in_errors_follow_the_file(tmp_path):
    text = "// header line\n/* block\n comment */\n" + read(NETLIST).replace(" wire _003_;", " wire _003_")
    code, output = run_report(tmp_path, netlist=text)
    failed(code, output)
    assert re.search(r"netlist\.input:28: expected ';'", output), output


def test_netlist_instance_without_a_power_row_is_noted(tmp_path):
    text = "".join(line for line in read(INSTANCES).splitlines(True) if not line.startswith("_103_\t"))
    code, output = run_report(tmp_path, instances=text)
    assert code == 0, output
    assert "1 netlist instances have no power row" in output
    assert "1 netlist instances have no row in the power run and are left out (``_103_``)." \
        in read(tmp_path / "power.rst")
