import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CASES = os.path.join(ROOT, "tests", "cases", "targets")
SCRIPT = os.path.join(ROOT, "scripts", "check_targets.py")


def run_check(tmp_path, checks, *options):
    # Every path is given, so that nothing in build/ is read.
    checks = [checks] if isinstance(checks, str) else checks
    command = [sys.executable, SCRIPT, *checks, "--layout-dir", str(tmp_path / "layout"),
               "--signoff-config", str(tmp_path / "none.toml"), "--lef", os.path.join(CASES, "cells.lef"),
               "--signoff-reports", str(tmp_path / "signoff" / "*" / "report.json"),
               "--scan-log", str(tmp_path / "scan_shift.log"), "--work", str(tmp_path / "work"), *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def case_copy(tmp_path, name, old=None, new=None, count=-1):
    text = open(os.path.join(CASES, name)).read()
    if old is not None:
        changed = text.replace(old, new, count)
        assert changed != text
        text = changed
    path = tmp_path / name
    path.write_text(text)
    return str(path)


# OUTLINE
def test_outline_passes(tmp_path):
    code, output = run_check(tmp_path, "outline", "--floorplan-def", case_copy(tmp_path, "floorplan.def"))
    assert code == 0, output
    assert "PASS  outline" in output
    assert "4.000:1" in output
    assert "starting utilization 52.0%" in output


def test_a_short_die_fails(tmp_path):
    path = case_copy(tmp_path, "floorplan.def", "( 40000 10000 )", "( 36000 10000 )")
    code, output = run_check(tmp_path, "outline", "--floorplan-def", path)
    assert code == 1
    assert "FAIL  outline" in output
    assert "3.600:1" in output


def test_a_crowded_core_fails(tmp_path):
    # One row less makes the same cells 59% of the core.
    path = case_copy(tmp_path, "floorplan.def", "ROW ROW_7 core 1000 8000 FS DO 380 BY 1 STEP 100 0 ;\n", "")
    code, output = run_check(tmp_path, "outline", "--floorplan-def", path)
    assert code == 1
    assert "starting utilization 59.4%" in output


def test_outline_without_a_floorplan_fails(tmp_path):
    code, output = run_check(tmp_path, "outline")
    assert code == 1
    assert "FAIL  outline" in output
    assert "can't run: no floorplan DEF" in output


# SLVT SHARE
def test_slvt_share_passes(tmp_path):
    code, output = run_check(tmp_path, "slvt_share", "--def", case_copy(tmp_path, "routed.def"))
    assert code == 0, output
    assert "15.2% SLVT (10 of 66 cells)" in output


def test_too_many_slvt_cells_fail(tmp_path):
    path = case_copy(tmp_path, "routed.def", "BUFx2_ASAP7_75t_R + PLACED", "BUFx2_ASAP7_75t_SL + PLACED", 8)
    code, output = run_check(tmp_path, "slvt_share", "--def", path)
    assert code == 1
    assert "FAIL  slvt_share    27.3% SLVT (18 of 66 cells)" in output


def test_slvt_share_falls_back_to_the_placed_layout(tmp_path):
    (tmp_path / "layout").mkdir()
    shutil.copy(os.path.join(CASES, "routed.def"), tmp_path / "layout" / "place.def")
    code, output = run_check(tmp_path, "slvt_share")
    assert code == 0, output
    assert "place.def" in output


def test_slvt_share_without_a_layout_fails(tmp_path):
    code, output = run_check(tmp_path, "slvt_share")
    assert code == 1
    assert "can't run" in output


def test_a_cell_without_a_lef_fails(tmp_path):
    path = case_copy(tmp_path, "routed.def", "INVx1_ASAP7_75t_SL", "INVx2_ASAP7_75t_SL")
    code, output = run_check(tmp_path, "slvt_share", "--def", path)
    assert code == 1
    assert "no LEF for INVx2_ASAP7_75t_SL" in output


# HOLD BUFFERS
def test_hold_buffers_pass(tmp_path):
    code, output = run_check(tmp_path, "hold_buffers", "--def", case_copy(tmp_path, "routed.def"))
    assert code == 0, output
    assert "4 hold buffers of 4.0 um2, 3.96% of 101.0 um2" in output
    assert "on SRAM inputs: 3 buffers of 3.0 um2, 2.97%" in output


def test_too_many_hold_buffers_fail(tmp_path):
    path = case_copy(tmp_path, "routed.def", " buf", " hold_buf")
    code, output = run_check(tmp_path, "hold_buffers", "--def", path)
    assert code == 1
    assert "FAIL  hold_buffers  16 hold buffers of 16.0 um2, 15.84%" in output


def test_hold_buffers_on_an_unrouted_layout_fail(tmp_path):
    path = case_copy(tmp_path, "routed.def", "  + ROUTED M2 ( 1000 1000 ) ( 3000 * )\n    NEW M3 ( 3000 1000 ) ( * 2000 ) ;",
                     "  ;")
    code, output = run_check(tmp_path, "hold_buffers", "--def", path)
    assert code == 1
    assert "is not routed" in output


def test_a_net_that_cannot_be_read_fails(tmp_path):
    path = case_copy(tmp_path, "routed.def", "( hold1 Y ) ( sram0", "( hold1 Y ( sram0")
    code, output = run_check(tmp_path, "hold_buffers", "--def", path)
    assert code == 1
    assert "unread" in output


# LATENCY
def signoff_report(tmp_path, old=None, new=None):
    folder = tmp_path / "signoff" / "stage"
    folder.mkdir(parents=True)
    text = open(os.path.join(CASES, "signoff", "stage", "report.json")).read()
    if old is not None:
        assert old in text
        text = text.replace(old, new)
    (folder / "report.json").write_text(text)


def test_latency_passes(tmp_path):
    signoff_report(tmp_path)
    code, output = run_check(tmp_path, "latency")
    assert code == 0, output
    assert "bench_max_unblock_latency_cycles 13 cycles" in output


def test_a_slow_unblock_fails(tmp_path):
    signoff_report(tmp_path, '"bench_max_unblock_latency_cycles": 13.0', '"bench_max_unblock_latency_cycles": 16.0')
    code, output = run_check(tmp_path, "latency")
    assert code == 1
    assert "FAIL  latency       bench_max_unblock_latency_cycles 16 cycles" in output


def test_a_report_without_the_figure_fails(tmp_path):
    signoff_report(tmp_path, '"bench_unblock_latency_cycles": 13.0,', '')
    text = (tmp_path / "signoff" / "stage" / "report.json").read_text()
    (tmp_path / "signoff" / "stage" / "report.json").write_text(
        text.replace('"bench_max_unblock_latency_cycles": 13.0', '"bench_cycles": 400'))
    code, output = run_check(tmp_path, "latency")
    assert code == 1
    assert "can't run" in output


def test_a_report_that_did_not_run_the_bench_fails(tmp_path):
    signoff_report(tmp_path, '"bench": {', '"design": {')
    code, output = run_check(tmp_path, "latency")
    assert code == 1
    assert "no sign-off report that ran the bench" in output


# CLOCKS
def test_clocks_pass(tmp_path):
    code, output = run_check(tmp_path, "clocks", "--clock-report", case_copy(tmp_path, "clock_report.txt"))
    assert code == 0, output
    assert "166.3 (178.0 late) and 28.1 ps at fast, 260.9 (281.7 late) and 22.4 ps at slow" in output


def test_a_late_capture_point_fails(tmp_path):
    path = case_copy(tmp_path, "clock_report.txt", "PASS  core_clk slow: insertion delay 260.9 ps",
                     "FAIL  core_clk slow: insertion delay 361.0 ps")
    code, output = run_check(tmp_path, "clocks", "--clock-report", path)
    assert code == 1
    assert "361.0 (281.7 late) and 22.4 ps at slow" in output


def test_a_late_arrival_over_the_limit_fails(tmp_path):
    path = case_copy(tmp_path, "clock_report.txt", "PASS  core_clk slow: late insertion delay 281.7 ps",
                     "FAIL  core_clk slow: late insertion delay 355.2 ps")
    code, output = run_check(tmp_path, "clocks", "--clock-report", path)
    assert code == 1
    assert "260.9 (355.2 late) and 22.4 ps at slow" in output


def test_a_wide_skew_fails(tmp_path):
    path = case_copy(tmp_path, "clock_report.txt", "PASS  core_clk fast: skew 28.1 ps", "FAIL  core_clk fast: skew 94.6 ps")
    code, output = run_check(tmp_path, "clocks", "--clock-report", path)
    assert code == 1
    assert "166.3 (178.0 late) and 94.6 ps at fast" in output


def test_a_limit_passed_by_the_report_is_still_held(tmp_path):
    # The figure alone is judged, whatever limit the report was given.
    path = case_copy(tmp_path, "clock_report.txt", "PASS  core_clk slow: skew 22.4 ps across flops and SRAM capture "
                     "points, at most 80", "PASS  core_clk slow: skew 84.0 ps across flops and SRAM capture points, "
                     "at most 90")
    code, output = run_check(tmp_path, "clocks", "--clock-report", path)
    assert code == 1
    assert "FAIL  clocks" in output


def test_a_report_that_misses_an_sram_fails(tmp_path):
    path = case_copy(tmp_path, "clock_report.txt", "PASS  core_clk fast: skew 28.1 ps across flops and SRAM capture "
                     "points, at most 80", "PASS  core_clk fast: skew 28.1 ps across flops and SRAM capture points, "
                     "at most 80\nFAIL  1 fakeram_256x64 on core_clk at the fast corner, 2 expected")
    code, output = run_check(tmp_path, "clocks", "--clock-report", path)
    assert code == 1
    assert "can't run" in output
    assert "2 expected" in output


def test_a_report_without_skew_fails(tmp_path):
    text = open(os.path.join(CASES, "clock_report.txt")).read()
    path = tmp_path / "clock_report.txt"
    path.write_text("\n".join(line for line in text.splitlines() if "skew" not in line) + "\n")
    code, output = run_check(tmp_path, "clocks", "--clock-report", str(path))
    assert code == 1
    assert "no insertion, late insertion and skew of core_clk" in output


def test_clocks_without_arrivals_fail(tmp_path):
    code, output = run_check(tmp_path, "clocks")
    assert code == 1
    assert "no clock arrivals" in output


# SCAN
def scan_log(tmp_path, old=None, new=None, netlist_age=60):
    netlist = tmp_path / "vfe.v"
    netlist.write_text("module vfe; endmodule\n")
    then = time.time() - netlist_age
    os.utime(netlist, (then, then))
    text = open(os.path.join(CASES, "scan_shift.log")).read().replace("NETLIST", str(netlist))
    if old is not None:
        assert old in text
        text = text.replace(old, new)
    (tmp_path / "scan_shift.log").write_text(text)


def test_scan_passes(tmp_path):
    scan_log(tmp_path)
    code, output = run_check(tmp_path, "scan")
    assert code == 0, output
    assert "2 of 2 chains of 3 to 3 flops shifted" in output


def test_a_broken_chain_fails(tmp_path):
    scan_log(tmp_path, "PASS  chain 1: 3 flops, 128 bits out as shifted in, inverted\nscan shift check passed",
             "FAIL  chain 1: 64 of 128 bits wrong after 3 clocks, first at clock 5 (1 for 0)\n"
             "scan shift check failed: 1 faults")
    code, output = run_check(tmp_path, "scan")
    assert code == 1
    assert "1 of 2 chains" in output
    assert "first fault: chain 1" in output


def test_a_log_older_than_its_netlist_fails(tmp_path):
    scan_log(tmp_path, netlist_age=-60)
    code, output = run_check(tmp_path, "scan")
    assert code == 1
    assert "is older than" in output


def test_scan_without_a_log_fails(tmp_path):
    code, output = run_check(tmp_path, "scan")
    assert code == 1
    assert "no log of the scan shift check" in output


# WHOLE RUN
def test_one_failure_fails_the_run(tmp_path):
    signoff_report(tmp_path)
    scan_log(tmp_path)
    code, output = run_check(tmp_path, ["latency", "scan", "clocks"])
    assert code == 1
    assert "PASS  latency" in output
    assert "PASS  scan" in output
    assert "FAIL  clocks" in output
    assert output.rstrip().endswith("targets: 1 failed")


def test_an_unknown_check_is_refused(tmp_path):
    code, output = run_check(tmp_path, "area")
    assert code == 2


# KEPT OUTLINE AND MEAN ARRIVAL
def test_a_kept_outline_passes(tmp_path):
    floorplan = case_copy(tmp_path, "floorplan.def")
    code, output = run_check(tmp_path, "outline", "--floorplan-def", floorplan, "--kept-outline", floorplan,
                             "--kept-floorplan", floorplan)
    assert code == 0, output
    assert "equal to" in output
    assert "starting utilization 52.0% against 52.0% there" in output


def test_a_moved_die_edge_fails_the_kept_outline(tmp_path):
    kept = case_copy(tmp_path, "floorplan.def")
    wider = tmp_path / "wider"
    wider.mkdir()
    path = case_copy(wider, "floorplan.def", "( 40000 10000 )", "( 40010 10000 )")
    code, output = run_check(tmp_path, "outline", "--floorplan-def", path, "--kept-outline", kept)
    assert code == 1
    assert "unlike" in output


def test_a_mean_arrival_in_its_band_passes(tmp_path):
    code, output = run_check(tmp_path, "clocks", "--clock-report", case_copy(tmp_path, "clock_report.txt"),
                             "--mean-arrival", "240:270")
    assert code == 0, output
    assert "mean arrival at the flops 254.3 ps at slow (240 to 270)" in output


def test_a_mean_arrival_out_of_its_band_fails(tmp_path):
    code, output = run_check(tmp_path, "clocks", "--clock-report", case_copy(tmp_path, "clock_report.txt"),
                             "--mean-arrival", "285:315")
    assert code == 1
    assert "mean arrival at the flops 254.3 ps" in output


def test_a_report_without_a_mean_arrival_fails(tmp_path):
    path = case_copy(tmp_path, "clock_report.txt", "slow     flops", "slow     sinks")
    code, output = run_check(tmp_path, "clocks", "--clock-report", path, "--mean-arrival", "240:270")
    assert code == 1
    assert "no mean arrival of core_clk" in output
