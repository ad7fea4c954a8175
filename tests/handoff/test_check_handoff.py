import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "check_handoff.py")

# A block of 10 by 5 um with a clock, a registered link input and output, an
# input that nothing reads and a tied output.
LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO vfe
  FOREIGN vfe 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 5 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.5 0.084 2.524 ;
    END
  END core_clk
  PIN work_ready[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1 4.916 1.024 5 ;
    END
  END work_ready[0]
  PIN work_valid[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2 4.916 2.024 5 ;
    END
  END work_valid[0]
  PIN cpl_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3 4.916 3.024 5 ;
    END
  END cpl_data[0]
  PIN cpl_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4 4.916 4.024 5 ;
    END
  END cpl_data[1]
  PIN axi_wlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5 0 5.024 0.084 ;
    END
  END axi_wlast
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 6 0.5 7.6 4.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 8 0.5 9.6 4.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 10 5 ;
    LAYER M9 ;
     RECT 0 0 10 5 ;
  END
END vfe

END LIBRARY
"""

# The same pins as placed in the layout. work_valid[0] is given turned
# about its placement point.
DEF = """VERSION 5.8 ;
DESIGN vfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_1 asap7sc7p5t 0 0 N DO 1 BY 1 STEP 54 0 ;
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -2000 ) ( 800 2000 )
        + FIXED ( 6800 2500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -2000 ) ( 800 2000 )
        + FIXED ( 8800 2500 ) N ;
    - axi_wlast + NET axi_wlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5012 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2512 ) N ;
    - cpl_data[0] + NET cpl_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3012 4958 ) N ;
    - cpl_data[1] + NET cpl_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4012 4958 ) N ;
    - work_ready[0] + NET work_ready[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1012 4958 ) N ;
    - work_valid[0] + NET work_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( 0 0 ) ( 24 84 )
        + PLACED ( 2024 5000 ) S ;
END PINS
END DESIGN
"""

NETLIST = """module vfe (core_clk,
    axi_wlast,
    work_ready,
    work_valid,
    cpl_data);
 input core_clk;
 output axi_wlast;
 input [0:0] work_ready;
 output [0:0] work_valid;
 input [1:0] cpl_data;

 wire ready_q;
 wire data_q;
 wire tie;

 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(core_clk), .D(work_ready[0]), .QN(ready_q));
 DFFHQNx1_ASAP7_75t_R data_reg (.CLK(core_clk), .D(cpl_data[0]), .QN(data_q));
 AND2x2_ASAP7_75t_R valid_gate (.A(ready_q), .B(data_q), .Y(work_valid[0]));
 TIEHIx1_ASAP7_75t_R last_tie (.H(tie));
 BUFx2_ASAP7_75t_R last_buffer (.A(tie), .Y(axi_wlast));
endmodule
"""

# Setup of 50 ps and hold of 20 ps at 10 ps slews; clock-to-output of 400 ps
# late and 380 ps early at 10 ps and 5 fF.
LIBERTY = """/* block model */
library (vfe_ss) {
  comment : "vfe at SS. The SRAM macros are timed with typical-only views, so arcs through them are estimates.";
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("10, 30");
    index_2("10, 30");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("10, 30");
    index_2("5, 10");
  }
  lu_table_template(slew) {
    variable_1 : total_output_net_capacitance;
    index_1("5, 10");
  }
  type ("work_ready") {
    base_type : array;
    data_type : bit;
    bit_width : 1;
    bit_from : 0;
    bit_to : 0;
  }
  cell ("vfe") {
    area : 50;
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("100");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("900");
        }
      }
    }
    bus("work_ready") {
      bus_type : work_ready;
      direction : input;
    pin("work_ready[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("50, 60", \\
                 "55, 65");
        }
        fall_constraint(constraint) {
          values("50, 60", "55, 65");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("20, 15", "25, 20");
        }
        fall_constraint(constraint) {
          values("20, 15", "25, 20");
        }
      }
    }
    }
    pin("cpl_data[0]") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("50, 60", "55, 65");
        }
        fall_constraint(constraint) {
          values("50, 60", "55, 65");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("20, 15", "25, 20");
        }
        fall_constraint(constraint) {
          values("20, 15", "25, 20");
        }
      }
    }
    pin("cpl_data[1]") {
      direction : input;
    }
    pin("work_valid[0]") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("380, 390", "385, 395");
        }
        rise_transition(slew) {
          values("20, 30");
        }
        cell_fall(delay) {
          values("380, 390", "385, 395");
        }
        fall_transition(slew) {
          values("20, 30");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("400, 410", "405, 415");
        }
        rise_transition(slew) {
          values("20, 30");
        }
        cell_fall(delay) {
          values("400, 410", "405, 415");
        }
        fall_transition(slew) {
          values("20, 30");
        }
      }
    }
    pin("axi_wlast") {
      direction : output;
    }
  }
}
"""

CONSTRAINTS = """create_clock -name core_clk -period 1176 [get_ports core_clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]
"""

# Input setup: 1141 - 50 - 800 = 291. Input hold: 300 - (13 + 20) = 267.
# Output setup: 940 - (5 + 1.05 * 400) = 515, shown with 20 ps of credit.
# Output hold: 3 + 0.95 * 380 - 300 = 64, shown with 10 ps of credit.
INPUT_FIGURES = ["291", "0", "1141", "800", "10", "10"] * 2 + ["267", "0", "13", "300", "10", "10"] * 2
OUTPUT_FIGURES = ["535", "20", "5", "940", "-", "10"] * 2 + ["74", "10", "3", "300", "-", "10"] * 2
UNTIMED = ["-"] * 24


def port_timing():
    header = ["port", "direction", "clock", "load"] + [
        f"{check}_{edge}_{column}" for check in ("setup", "hold") for edge in ("rise", "fall")
        for column in ("slack", "crpr", "clock", "data", "slew", "clock_slew")]
    rows = [
        ["axi_wlast", "output", "-", "5"] + UNTIMED,
        ["cpl_data[0]", "input", "core_clk", "0"] + INPUT_FIGURES,
        ["cpl_data[1]", "input", "-", "0"] + UNTIMED,
        ["work_ready[0]", "input", "core_clk", "0"] + INPUT_FIGURES,
        ["work_valid[0]", "output", "core_clk", "5"] + OUTPUT_FIGURES,
    ]
    return "".join("\t".join(row) + "\n" for row in [header] + rows)


PINS = """pin,signal,link,layer,x_um,y_um
work_ready[0],work_ready,0,M5,1.012,4.958
work_valid[0],work_valid,0,M5,2.012,4.958
cpl_data[0],cpl_data,0,M5,3.012,4.958
cpl_data[1],cpl_data,0,M5,4.012,4.958
"""


def views(tmp_path, changes=None):
    files = {
        "vfe.lef": LEF, "final.def": DEF, "vfe.v": NETLIST, "vfe_ss.lib": LIBERTY,
        "vfe_func.sdc": CONSTRAINTS, "ports.tsv": port_timing(), "pins.csv": PINS,
    }
    for name, change in (changes or {}).items():
        text = change(files[name])
        assert text != files[name], f"{name} was not changed"
        files[name] = text
    for name, text in files.items():
        if text is not None:
            (tmp_path / name).write_text(text)
    return tmp_path


def run_check(folder):
    result = subprocess.run(
        [sys.executable, SCRIPT, "--lef", str(folder / "vfe.lef"), "--def", str(folder / "final.def"),
         "--netlist", str(folder / "vfe.v"), "--liberty", f"ss={folder / 'vfe_ss.lib'}",
         "--port-timing", str(folder / "ports.tsv"), "--constraints", str(folder / "vfe_func.sdc"),
         "--pins", str(folder / "pins.csv")],
        capture_output=True, text=True, timeout=30)
    return result.returncode, result.stdout + result.stderr


def test_views_that_agree_pass(tmp_path):
    code, output = run_check(views(tmp_path))
    assert code == 0, output
    assert "PASS  abstract" in output
    assert "PASS  model ss: 6 ports with the arcs of their interfaces, 2 of them without arcs" in output
    assert "PASS  timing ss: 12 slacks at 5 north and AXI ports" in output
    assert "PASS  north pin list: 4 pins" in output


def test_a_moved_pin_fails(tmp_path):
    moved = {"vfe.lef": lambda text: text.replace("RECT 2 4.916 2.024 5 ;", "RECT 2.048 4.916 2.072 5 ;")}
    code, output = run_check(views(tmp_path, moved))
    assert code == 1
    assert "FAIL  abstract: pin work_valid[0]: M5 (2.048 4.916) (2.072 5.000) only in the LEF" in output
    assert "FAIL  north pin list: pin work_valid[0] is listed on M5 at (2.012 4.958)" in output


def test_a_die_of_another_size_fails(tmp_path):
    code, output = run_check(views(tmp_path, {"vfe.lef": lambda text: text.replace("SIZE 10 BY 5", "SIZE 10 BY 6")}))
    assert code == 1
    assert "FAIL  abstract: SIZE 10.0 BY 6.0 is not the die's" in output


def test_a_missing_arc_fails(tmp_path):
    def drop_hold(text):
        start = text.index('pin("work_ready[0]")')
        hold = text.index("timing_type : hold_rising;", start)
        begin = text.rindex("timing() {", start, hold)
        end = text.index("\n      }\n", hold) + len("\n      }\n")
        return text[:begin] + text[end:]

    code, output = run_check(views(tmp_path, {"vfe_ss.lib": drop_hold}))
    assert code == 1
    assert "FAIL  model ss: port work_ready[0] has no hold_rising arc from core_clk" in output
    assert "FAIL  timing ss: port work_ready[0]: the flat session times hold for a rise, the model has no arc" in output


def test_an_output_that_is_not_tied_needs_its_arc(tmp_path):
    driven = {"vfe.v": lambda text: text.replace(".A(tie), .Y(axi_wlast)", ".A(ready_q), .Y(axi_wlast)")}
    code, output = run_check(views(tmp_path, driven))
    assert code == 1
    assert "FAIL  model ss: port axi_wlast has no rising_edge arc from core_clk" in output


def test_a_model_figure_beyond_the_tolerance_fails(tmp_path):
    code, output = run_check(views(tmp_path, {"vfe_ss.lib": lambda text: text.replace('"400, 410"', '"412, 422"')}))
    assert code == 1
    assert "FAIL  timing ss: port work_valid[0] setup rise: model 502.4 ps, flat 515.0 ps" in output
    assert "-12.6 ps, beyond 10" in output


def test_a_model_figure_within_the_tolerance_passes(tmp_path):
    code, output = run_check(views(tmp_path, {"vfe_ss.lib": lambda text: text.replace('"400, 410"', '"408, 418"')}))
    assert code == 0, output
    assert "worst -8.4 ps at work_valid[0] setup" in output


def test_a_pin_list_that_differs_fails(tmp_path):
    shifted = {"pins.csv": lambda text: text.replace("cpl_data[1],cpl_data,0,M5,4.012", "cpl_data[1],cpl_data,0,M5,4.108")}
    code, output = run_check(views(tmp_path, shifted))
    assert code == 1
    assert "FAIL  north pin list: pin cpl_data[1] is listed on M5 at (4.108 4.958), the LEF has it on M5 at (4.012 4.958)" in output
    assert "PASS  abstract" in output


def test_a_pin_missing_from_the_list_fails(tmp_path):
    code, output = run_check(views(tmp_path, {"pins.csv": lambda text: text.replace("cpl_data[0],cpl_data,0,M5,3.012,4.958\n", "")}))
    assert code == 1
    assert "FAIL  north pin list: pin cpl_data[0] of the LEF is not in the list" in output


def test_a_model_without_its_note_fails(tmp_path):
    code, output = run_check(views(tmp_path, {"vfe_ss.lib": lambda text: text.replace("typical-only", "typical")}))
    assert code == 1
    assert "FAIL  model ss: the library comment does not mark the SRAM figures as typical-only estimates" in output


def test_an_unread_line_fails(tmp_path):
    code, output = run_check(views(tmp_path, {"vfe.lef": lambda text: text.replace("  SIZE 10 BY 5 ;", "  SIZE 10 BY 5 ;\n  DENSITY M1 ;")}))
    assert code == 1
    assert "FAIL  cannot check" in output
    assert "unread macro statement DENSITY" in output


def test_a_missing_view_fails(tmp_path):
    code, output = run_check(views(tmp_path, {"ports.tsv": lambda text: None}))
    assert code == 1
    assert "FAIL  cannot check: missing or empty" in output


def test_an_unread_model_statement_fails(tmp_path):
    code, output = run_check(views(tmp_path, {"vfe_ss.lib": lambda text: text.replace("area : 50;", "area 50;")}))
    assert code == 1
    assert "FAIL  cannot check" in output
    assert "statement area is neither an attribute nor a group" in output
