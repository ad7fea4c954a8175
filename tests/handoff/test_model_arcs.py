import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "model_arcs.py")

MODEL = """library (vfe_ss) {
  comment : "vfe at SS.";
  cell ("vfe") {
    pin("a[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("10,11",\\
 "12,13");
        }
        fall_constraint(template_1) {
 values("20,21",\\
 "22,23");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-1.5,2.25",\\
 "3,4");
        }
        fall_constraint(template_1) {
 values("5,6",\\
 "7,8");
        }
      }
    }
    pin("y") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_2) {
 values("100,101");
        }
        cell_fall(template_2) {
 values("110,111");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_2) {
 values("200,201");
        }
        cell_fall(template_2) {
 values("210,211");
        }
      }
    }
  }
}
"""

SDC = """set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
"""

HEADER = "port\tdirection\tcheck\tedge\tclock\tkind\tslack_with\tslack_without\n"


def table(*rows):
    return HEADER + "".join("\t".join(str(field) for field in row) + "\n" for row in rows)


def run(tmp_path, *tables, model=MODEL):
    lib = tmp_path / "written.lib"
    lib.write_text(model)
    (tmp_path / "func.sdc").write_text(SDC)
    paths = []
    for number, text in enumerate(tables):
        path = tmp_path / f"arcs{number}.tsv"
        path.write_text(text)
        paths.append(str(path))
    out = tmp_path / "vfe_ss.lib"
    result = subprocess.run([sys.executable, SCRIPT, str(lib), *paths, "--constraints", str(tmp_path / "func.sdc"),
                             "--out", str(out)], capture_output=True, text=True)
    return result.returncode, result.stdout, (out.read_text() if out.exists() else None)


UNCHANGED = ("a[0]", "input", "setup", "rise", "core_clk", "clock", "50.000", "50.000")


def test_no_loss_copies_the_model_unchanged(tmp_path):
    code, out, text = run(tmp_path, table(UNCHANGED, ("y", "output", "hold", "fall", "core_clk", "clock", "9.5", "9.5")))
    assert code == 0, out
    assert text == MODEL


def test_input_setup_fall_moves_that_table_only(tmp_path):
    code, out, text = run(tmp_path, table(UNCHANGED, ("a[0]", "input", "setup", "fall", "core_clk", "clock", "40.000", "42.500")))
    assert code == 0, out
    assert 'values("7.5,8.5",\\\n "9.5,10.5");' in text
    assert 'values("-1.5,2.25",\\\n "3,4");' in text
    assert 'values("20,21",\\\n "22,23");' in text
    assert "1 tables at 1 ports" in text


def test_input_hold_rise_grows(tmp_path):
    code, out, text = run(tmp_path, table(("a[0]", "input", "hold", "rise", "core_clk", "clock", "10.000", "11.000")))
    assert code == 0, out
    assert 'values("11,12",\\\n "13,14");' in text


def test_output_setup_moves_the_late_arc_by_the_derated_loss(tmp_path):
    code, out, text = run(tmp_path, table(("y", "output", "setup", "rise", "core_clk", "clock", "30.000", "32.100")))
    assert code == 0, out
    assert 'values("202,203");' in text
    assert 'values("100,101");' in text


def test_output_hold_shortens_the_early_arc(tmp_path):
    code, out, text = run(tmp_path, table(("y", "output", "hold", "fall", "core_clk", "clock", "30.000", "31.900")))
    assert code == 0, out
    assert 'values("108,109");' in text
    assert 'values("210,211");' in text


def test_the_larger_loss_of_two_tables_is_taken(tmp_path):
    code, out, text = run(tmp_path,
                          table(("a[0]", "input", "hold", "rise", "core_clk", "clock", "10.000", "12.000")),
                          table(("a[0]", "input", "hold", "rise", "core_clk", "clock", "10.000", "11.000")))
    assert code == 0, out
    assert 'values("12,13",\\\n "14,15");' in text


def test_slack_that_rises_with_the_arcs_fails(tmp_path):
    code, out, text = run(tmp_path, table(("a[0]", "input", "setup", "rise", "core_clk", "clock", "12.000", "11.000")))
    assert code == 1
    assert text is None


def test_loss_on_a_path_delay_port_fails(tmp_path):
    code, out, _ = run(tmp_path, table(("a[0]", "input", "setup", "rise", "core_clk", "path_delay", "12.000", "13.000")))
    assert code == 1
    assert "can't correct" in out


def test_loss_at_a_port_missing_from_the_model_fails(tmp_path):
    code, out, _ = run(tmp_path, table(("b", "input", "setup", "rise", "core_clk", "clock", "12.000", "13.000")))
    assert code == 1


def test_loss_on_an_arc_missing_from_the_model_fails(tmp_path):
    code, out, _ = run(tmp_path, table(("a[0]", "input", "setup", "rise", "reg_clk", "clock", "12.000", "13.000")))
    assert code == 1
    assert "no setup_rising arc from reg_clk" in out


def test_unreadable_table_fails(tmp_path):
    code, out, _ = run(tmp_path, HEADER + "a[0]\tinput\tsetup\trise\tcore_clk\tclock\tabc\t1\n")
    assert code == 1
    code, out, _ = run(tmp_path, "port\tslack\n")
    assert code == 1
