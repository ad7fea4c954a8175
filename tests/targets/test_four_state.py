import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "four_state")
SCRIPT = os.path.join(ROOT, "scripts", "four_state_check.py")
SIMULATOR = os.path.join(ROOT, "tools", "simulate_four_state.sh")


def stage_copy(tmp_path, old=None, new=None):
    folder = tmp_path / "case"
    shutil.copytree(CASES, folder)
    if old is not None:
        source = folder / "link_stage.sv"
        text = source.read_text()
        assert old in text
        source.write_text(text.replace(old, new))
    return folder


def run_check(tmp_path, folder, *options):
    command = [sys.executable, SCRIPT, "--design", str(folder / "design.json"), "--simulator", SIMULATOR,
               "--work", str(tmp_path / "work"), *options]
    if "--reset" not in options:
        command += ["--reset", "reset_n=clock:4"]
    if "--control" not in options:
        command += ["--control", "*_valid", "--control", "*_ready"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def test_a_reset_stage_passes(tmp_path):
    code, output = run_check(tmp_path, stage_copy(tmp_path))
    assert code == 0, output
    assert "PASS  four-state: all 2 control outputs known after reset" in output


def test_an_unreset_valid_flop_fails(tmp_path):
    folder = stage_copy(tmp_path, "    if (!reset_n) begin\n      out_valid <= 1'b0;\n    end else if",
                        "    if")
    code, output = run_check(tmp_path, folder)
    assert code == 1
    assert "FAIL  four-state: 2 of 2 control outputs unknown after reset" in output
    assert "out_valid is x" in output


def test_an_undriven_ready_fails(tmp_path):
    folder = stage_copy(tmp_path, "  assign in_ready = !out_valid || out_ready;\n", "")
    code, output = run_check(tmp_path, folder)
    assert code == 1
    assert "in_ready is x" in output


def test_a_floating_ready_fails(tmp_path):
    folder = stage_copy(tmp_path, "  assign in_ready = !out_valid || out_ready;", "  assign in_ready = 1'bz;")
    code, output = run_check(tmp_path, folder)
    assert code == 1
    assert "in_ready is z" in output


def test_a_reset_without_a_length_fails(tmp_path):
    code, output = run_check(tmp_path, stage_copy(tmp_path), "--reset", "other_n=clock:4")
    assert code == 1
    assert "no minimum length given for the reset reset_n" in output


def test_a_pattern_that_matches_no_output_fails(tmp_path):
    code, output = run_check(tmp_path, stage_copy(tmp_path), "--control", "*_valid", "--control", "reg_ack")
    assert code == 1
    assert "no output of link_stage matches reg_ack" in output


def test_rtl_that_does_not_compile_fails(tmp_path):
    folder = stage_copy(tmp_path, "endmodule", "")
    code, output = run_check(tmp_path, folder)
    assert code == 1
    assert "the simulation did not run to its end" in output


def test_a_design_that_names_a_missing_file_fails(tmp_path):
    folder = stage_copy(tmp_path)
    design = json.loads((folder / "design.json").read_text())
    design["files"].append("missing.sv")
    (folder / "design.json").write_text(json.dumps(design))
    code, output = run_check(tmp_path, folder)
    assert code == 1
    assert "can't read the design" in output
