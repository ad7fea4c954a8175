import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "spares")
SCRIPT = os.path.join(ROOT, "scripts", "check_spares.py")


def original():
    with open(os.path.join(CASES, "islands.def")) as handle:
        return handle.read()


def run_check(tmp_path, text, *options):
    layout = tmp_path / "islands.def"
    layout.write_text(text)
    command = [sys.executable, SCRIPT, str(layout), "--record", os.path.join(CASES, "islands.tsv"),
               "--lef", os.path.join(CASES, "cells.lef"), "--change", "NAND2=1,INV=1", "--share", "1:20", *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def failures(output):
    return [line.split(":")[0][6:] for line in output.splitlines() if line.startswith("FAIL")]


def change(text, old, new):
    assert text.count(old) == 1, old
    return text.replace(old, new)


# CLEAN LAYOUT

def test_clean_layout_passes(tmp_path):
    code, output = run_check(tmp_path, original())
    assert code == 0, output
    assert "all 10 recorded spares" in output


# MOVED SPARES

def test_moved_spare_fails(tmp_path):
    text = change(original(), "spare_1_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 91512 30000 )",
                  "spare_1_nand2 NAND2x1_ASAP7_75t_R + FIXED ( 91566 30000 )")
    code, output = run_check(tmp_path, text)
    assert code == 1
    assert failures(output) == ["spares unmoved"]


def test_flipped_spare_fails(tmp_path):
    text = change(original(), "spare_2_inv INVx1_ASAP7_75t_R + FIXED ( 9350 30000 ) FS",
                  "spare_2_inv INVx1_ASAP7_75t_R + FIXED ( 9350 30000 ) N")
    code, output = run_check(tmp_path, text)
    assert failures(output) == ["spares unmoved"]


def test_unfixed_spare_fails(tmp_path):
    text = change(original(), "spare_1_sdfh SDFHx1_ASAP7_75t_R + FIXED", "spare_1_sdfh SDFHx1_ASAP7_75t_R + PLACED")
    code, output = run_check(tmp_path, text)
    assert failures(output) == ["spares unmoved"]


def test_missing_spare_fails(tmp_path):
    text = change(original(), "    - spare_2_tiehi TIEHIx1_ASAP7_75t_R + FIXED ( 9836 30000 ) FS ;\n", "")
    code, output = run_check(tmp_path, text)
    assert "spares present" in failures(output)


# TIES

def test_retied_input_fails(tmp_path):
    text = change(original(), "( spare_1_tiehi H ) ( spare_1_nand2 A ) ( spare_1_nand2 B )",
                  "( spare_1_tiehi H ) ( spare_1_nand2 B )")
    text = change(text, "( _101_ A ) ( _102_ A )", "( _101_ A ) ( _102_ A ) ( spare_1_nand2 A )")
    code, output = run_check(tmp_path, text)
    assert code == 1
    assert failures(output) == ["spares tied"]
    assert "spare_1_nand2/A on _001_" in output


def test_open_input_fails(tmp_path):
    text = change(original(), "( spare_1_sdfh SI ) ( spare_1_inv A ) + USE SIGNAL", "( spare_1_sdfh SI ) + USE SIGNAL")
    code, output = run_check(tmp_path, text)
    assert failures(output) == ["spares tied"]
    assert "spare_1_inv/A on no net" in output


def test_input_on_the_other_tie_fails(tmp_path):
    text = change(original(), "( spare_2_sdfh SI ) ( spare_2_inv A )", "( spare_2_sdfh SI )")
    text = change(text, "( spare_2_tiehi H ) ( spare_2_nand2 A )", "( spare_2_tiehi H ) ( spare_2_inv A ) ( spare_2_nand2 A )")
    code, output = run_check(tmp_path, text)
    assert failures(output) == ["spares tied"]


def test_loaded_output_fails(tmp_path):
    text = change(original(), "( u_session_scheduler.turn_reg QN ) ( _103_ A )",
                  "( u_session_scheduler.turn_reg QN ) ( _103_ A ) ( spare_1_inv Y )")
    code, output = run_check(tmp_path, text)
    assert failures(output) == ["spares tied"]


def test_tie_driving_logic_fails(tmp_path):
    text = change(original(), "( spare_1_tielo L ) ( spare_1_sdfh CLK )", "( spare_1_tielo L ) ( _103_ B ) ( spare_1_sdfh CLK )")
    code, output = run_check(tmp_path, text)
    assert failures(output) == ["spares tied"]
    assert "reaches _103_/B" in output


def test_used_spare_passes(tmp_path):
    text = change(original(), "( spare_1_tiehi H ) ( spare_1_nand2 A ) ( spare_1_nand2 B )",
                  "( spare_1_tiehi H ) ( spare_1_nand2 B )")
    text = change(text, "( _101_ A ) ( _102_ A )", "( _101_ A ) ( _102_ A ) ( spare_1_nand2 A )")
    used = tmp_path / "used.txt"
    used.write_text("spare_1_nand2 A\n")
    code, output = run_check(tmp_path, text, "--used", str(used), "--change", "INV=1")
    assert code == 0, output


# REACH AND KINDS

def test_far_cell_fails(tmp_path):
    text = change(original(), "_103_ AND2x2_ASAP7_75t_R + PLACED ( 110000 35000 )",
                  "_103_ AND2x2_ASAP7_75t_R + PLACED ( 125000 35000 )")
    code, output = run_check(tmp_path, text)
    assert failures(output) == ["island reach"]


def test_short_kinds_fail(tmp_path):
    code, output = run_check(tmp_path, original(), "--change", "NAND2=2,INV=1")
    assert failures(output) == ["change by kind"]
