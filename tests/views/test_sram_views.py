import os
import re
import subprocess
import sys
from decimal import Decimal
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
GENERATOR = ROOT / "scripts" / "sram_views.py"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"

# Latencies of the plan's clocking section, in ns
LATENCY = {
    "fakeram_256x128": Decimal("0.070"),
    "fakeram_256x64": Decimal("0.040"),
}

# Expected move of each table, by kind of clock arc
MOVES = {
    "rising_edge": {"cell_rise": +1, "cell_fall": +1},
    "setup_rising": {"rise_constraint": -1, "fall_constraint": -1},
    "hold_rising": {"rise_constraint": +1, "fall_constraint": +1},
}


# LIBERTY READER

TOKEN = re.compile(r'\s+|\\|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read Liberty at offset %d" % position)
        word = match.group(0)
        position = match.end()
        if word.isspace() or word == "\\" or word.startswith("/*"):
            continue
        yield word


def statements(stream, closing=None):
    """Groups as (name, args, body) and attributes as (name, value)."""
    found = []
    for word in stream:
        if word == closing:
            return found
        after = next(stream)
        if after == ":":
            value = []
            for part in stream:
                if part == ";":
                    break
                value.append(part)
            found.append((word, tuple(value)))
        elif after == "(":
            args = []
            for part in stream:
                if part == ")":
                    break
                if part != ",":
                    args.append(part)
            following = next(stream)
            if following == "{":
                found.append((word, tuple(args), statements(stream, "}")))
            elif following == ";":
                found.append((word, tuple(args)))
            elif following == closing:
                # the kit leaves out the semicolon after a group's last values()
                found.append((word, tuple(args)))
                return found
            else:
                raise ValueError("unexpected %r after %s(...)" % (following, word))
        else:
            raise ValueError("unexpected %r after %s" % (after, word))
    if closing:
        raise ValueError("missing %r" % closing)
    return found


def read_liberty(path):
    return statements(tokens(Path(path).read_text()))


def numbers(args):
    return [Decimal(word) for arg in args for word in arg.strip('"').replace(",", " ").split()]


def unquote(value):
    return value[0].strip('"') if value else None


# COMPARISON

class ViewMismatch(AssertionError):
    pass


def compare_tables(kit, view, delta, where):
    for old, new in zip(kit, view):
        if old[0] != "values" or delta == 0:
            if old != new:
                raise ViewMismatch("%s: %s changed" % (where, old[0]))
            continue
        before, after = numbers(old[1]), numbers(new[1])
        if len(before) != len(after):
            raise ViewMismatch("%s: table size changed" % where)
        for old_value, new_value in zip(before, after):
            if new_value - old_value != delta:
                raise ViewMismatch("%s: %s became %s, expected a move of %s"
                                   % (where, old_value, new_value, delta))


POWER = ("internal_power", "leakage_power", "cell_leakage_power")


def without_power(tree):
    return [item for item in tree if item[0] not in POWER]


def check_no_power(tree, where="library"):
    """Fail on any power that a view carries of its own."""
    for item in tree:
        name = "%s/%s" % (where, item[0])
        if item[0] in ("internal_power", "leakage_power"):
            raise ViewMismatch("%s: the view carries power" % name)
        if item[0] == "cell_leakage_power" and numbers(item[1]) != [0]:
            raise ViewMismatch("%s: the view carries leakage" % name)
        if len(item) == 3:
            check_no_power(item[2], name)


def compare(kit, view, latency, clock="clk", where="library", arcs=None, power=False):
    """Walk both trees and allow only the clock arcs' moves, and the power taken out
    unless it is kept; return the arcs seen."""
    arcs = [] if arcs is None else arcs
    if not power:
        kit = without_power(kit)
    if len(kit) != len(view):
        raise ViewMismatch("%s: %d statements became %d" % (where, len(kit), len(view)))
    for old, new in zip(kit, view):
        if old[:2] != new[:2] or len(old) != len(new):
            raise ViewMismatch("%s: %r became %r" % (where, old[:2], new[:2]))
        if len(old) == 2:
            continue
        name = "%s/%s(%s)" % (where, old[0], ",".join(old[1]))
        if old[0] != "timing":
            compare(old[2], new[2], latency, clock, name, arcs, power)
            continue
        attributes = {item[0]: unquote(item[1]) for item in old[2] if len(item) == 2}
        if attributes.get("related_pin") != clock:
            compare(old[2], new[2], latency, clock, name, arcs, power)
            continue
        kind = attributes.get("timing_type")
        if kind not in MOVES:
            raise ViewMismatch("%s: clock arc of kind %s has no rule" % (name, kind))
        if len(old[2]) != len(new[2]):
            raise ViewMismatch("%s: statements added or removed" % name)
        for old_item, new_item in zip(old[2], new[2]):
            if len(old_item) == 2 or old_item[0] not in MOVES[kind]:
                if old_item != new_item:
                    raise ViewMismatch("%s: %s changed" % (name, old_item[0]))
                continue
            if old_item[:2] != new_item[:2]:
                raise ViewMismatch("%s: %s renamed" % (name, old_item[0]))
            delta = latency * MOVES[kind][old_item[0]]
            compare_tables(old_item[2], new_item[2], delta, "%s/%s" % (name, old_item[0]))
        arcs.append((where, kind))
    return arcs


def check_view(kit_path, view_path, latency, power=False):
    view = read_liberty(view_path)
    if not power:
        check_no_power(view)
    arcs = compare(read_liberty(kit_path), view, latency, power=power)
    kinds = {kind for _, kind in arcs}
    if kinds != set(MOVES):
        raise ViewMismatch("clock arcs found: %s" % sorted(kinds))
    return arcs


def generate(out, *extra):
    subprocess.run([sys.executable, str(GENERATOR), "--kit", str(KIT), "--out", str(out), *extra],
                   check=True, capture_output=True, text=True)


# TESTS

@pytest.fixture(scope="module")
def views(tmp_path_factory):
    out = tmp_path_factory.mktemp("views")
    generate(out)
    return out


@pytest.fixture(scope="module")
def layout_views(tmp_path_factory):
    out = tmp_path_factory.mktemp("layout_views")
    generate(out, "--keep-power")
    return out


@pytest.mark.parametrize("macro", sorted(LATENCY))
def test_layout_view_keeps_the_kit_power(layout_views, macro):
    arcs = check_view(KIT / (macro + ".lib"), layout_views / (macro + ".lib"), LATENCY[macro], power=True)
    assert len(arcs) == 9
    with pytest.raises(ViewMismatch, match="carries"):
        check_no_power(read_liberty(layout_views / (macro + ".lib")))


@pytest.mark.parametrize("macro", sorted(LATENCY))
def test_views_differ_in_power_alone(views, layout_views, macro):
    # the same timing in both, so the sign-off times what the layout timed
    arcs = compare(read_liberty(layout_views / (macro + ".lib")), read_liberty(views / (macro + ".lib")), Decimal(0))
    assert len(arcs) == 9


@pytest.mark.parametrize("macro", sorted(LATENCY))
def test_view_moves_every_clock_arc_by_the_latency(views, macro):
    arcs = check_view(KIT / (macro + ".lib"), views / (macro + ".lib"), LATENCY[macro])
    # clk to rd_out, and setup and hold of we_in, ce_in, addr_in and wd_in
    assert len(arcs) == 9


@pytest.mark.parametrize("macro", sorted(LATENCY))
def test_view_keeps_the_macro_typical_only(views, macro):
    text = (views / (macro + ".lib")).read_text()
    assert re.findall(r"operating_conditions\s*\(([^)]*)\)", text) == ["tt_1.0_25.0"]


@pytest.mark.parametrize("macro", sorted(LATENCY))
def test_view_carries_no_power(views, macro):
    check_no_power(read_liberty(views / (macro + ".lib")))


@pytest.mark.parametrize("macro", sorted(LATENCY))
def test_view_with_power_is_rejected(macro):
    # the kit's own view carries clock-pin energy and leakage
    with pytest.raises(ViewMismatch, match="carries"):
        check_no_power(read_liberty(KIT / (macro + ".lib")))


def test_view_with_leakage_alone_is_rejected(views):
    text = (views / "fakeram_256x64.lib").read_text()
    bad = text.replace("    area :", "    cell_leakage_power : 128.900;\n    area :", 1)
    assert bad != text
    with pytest.raises(ViewMismatch, match="carries leakage"):
        check_no_power(statements(tokens(bad)))


def test_wrong_latency_is_rejected(tmp_path):
    generate(tmp_path, "--latency", "fakeram_256x128=0.060", "fakeram_256x128")
    with pytest.raises(ViewMismatch, match="expected a move of 0.070"):
        check_view(KIT / "fakeram_256x128.lib", tmp_path / "fakeram_256x128.lib",
                   LATENCY["fakeram_256x128"])


def test_moved_transition_is_rejected(views, tmp_path):
    text = (views / "fakeram_256x64.lib").read_text()
    bad = re.sub(r'(rise_transition[^{]*\{\s*index_1 \("[^"]*"\);\s*values \(")0\.009',
                 r"\g<1>0.049", text, count=1)
    assert bad != text
    (tmp_path / "fakeram_256x64.lib").write_text(bad)
    with pytest.raises(ViewMismatch, match="rise_transition changed"):
        check_view(KIT / "fakeram_256x64.lib", tmp_path / "fakeram_256x64.lib",
                   LATENCY["fakeram_256x64"])


def test_unmoved_view_is_rejected():
    with pytest.raises(ViewMismatch):
        check_view(KIT / "fakeram_256x64.lib", KIT / "fakeram_256x64.lib",
                   LATENCY["fakeram_256x64"])
