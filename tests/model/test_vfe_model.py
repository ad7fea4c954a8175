import glob
import json
import os
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import vfe_model  # noqa: E402

CASES = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.json")))


def load(name):
    with open(os.path.join(ROOT, "tests", "cases", name + ".json")) as handle:
        return json.load(handle)


def run(name):
    return vfe_model.run_scenario(load(name))


def contains(actual, expected):
    if isinstance(expected, dict):
        return all(key in actual and contains(actual[key], value) for key, value in expected.items())
    return actual == expected


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# EXPECTATIONS WRITTEN IN THE CASES

@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p)[:-5] for p in CASES])
def test_case_expectations(path):
    with open(path) as handle:
        scenario = json.load(handle)
    result = vfe_model.run_scenario(scenario)
    expect = scenario["expect"]

    for s, summary in expect.get("summary", {}).items():
        assert result["sessions"][int(s)]["summary"] == summary
    for s, registers in expect.get("registers", {}).items():
        assert contains(result["sessions"][int(s)]["registers"], registers), result["sessions"][int(s)]["registers"]
    assert contains(result["registers"], expect.get("global", {})), result["registers"]
    if "issue_order" in expect:
        assert result["issue_order"] == expect["issue_order"]
    for snapshot in expect.get("snapshots", []):
        taken = [x for x in result["snapshots"] if x["label"] == snapshot["label"]]
        assert len(taken) == 1 and contains(taken[0], snapshot), taken
    for s, values in expect.get("values", {}).items():
        items = result["sessions"][int(s)]["items"]
        assert len(items) == len(values)
        for item, value in zip(items, values):
            if value is not None:
                assert item["value"] == int(value, 16), hex(item["value"])


# PROPERTIES OF EVERY CASE

def commands_by_frame(scenario):
    commands = {}
    for setup in scenario["sessions"]:
        for command in setup.get("commands", []):
            commands[(setup["session"], command["frame_number"])] = command
    for event in scenario.get("events", []):
        for command in event.get("commands", []):
            commands[(event["session"], command["frame_number"])] = command
    return commands


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p)[:-5] for p in CASES])
def test_references_follow_command_order(path):
    # Each reference item names the picture of the latest earlier frame of its
    # session that refreshed the slot, with the descriptor that the latest
    # frame writing that picture gave it.
    with open(path) as handle:
        scenario = json.load(handle)
    result = vfe_model.run_scenario(scenario)
    commands = commands_by_frame(scenario)
    slots = {}
    descriptors = {}
    for entry in result["trace"]:
        if entry[0] == "disable":
            slots = {key: value for key, value in slots.items() if key[0] != entry[1]}
        if entry[0] != "issue":
            continue
        s, frame = entry[1], entry[2]
        command = commands[(s, frame)]
        items = [i for i in result["sessions"][s]["items"] if i["type"] != "slice"]
        header = [n for n, i in enumerate(items) if i["type"] == "header" and i["frame_number"] == frame][0]
        references = items[header + 1:header + 1 + bin(command["ref_mask"]).count("1")]
        named = [slot for slot in range(8) if command["ref_mask"] >> slot & 1]
        assert [r["slot"] for r in references] == named
        for reference in references:
            picture = slots[(s, reference["slot"])]["picture"]
            assert reference["picture"] == picture
            assert reference["descriptor"] == descriptors[(s, picture)]
        descriptors[(s, command["picture"])] = int(str(command.get("descriptor", 0)), 0)
        for slot in range(8):
            if command["refresh_mask"] >> slot & 1:
                slots[(s, slot)] = command


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p)[:-5] for p in CASES])
def test_write_backs_grow_to_the_read_pointer(path):
    with open(path) as handle:
        scenario = json.load(handle)
    result = vfe_model.run_scenario(scenario)
    for s, session in result["sessions"].items():
        values = session["writebacks"]
        assert values == sorted(values)
        if values and s not in scenario.get("write_errors", []):
            assert values[-1] == session["registers"]["READ_POINTER"]


@pytest.mark.parametrize("path", CASES, ids=[os.path.basename(p)[:-5] for p in CASES])
def test_frames_of_a_session_issue_in_command_order(path):
    with open(path) as handle:
        scenario = json.load(handle)
    result = vfe_model.run_scenario(scenario)
    for s in result["sessions"]:
        frames = [frame for session, frame in result["issue_order"] if session == s]
        assert frames == sorted(frames)


# FIELD POSITIONS

def test_command_fields_in_both_beats():
    data = vfe_model.encode_command({"picture": 5, "ref_mask": 0x81, "refresh_mask": 0x02, "slice_count": 3,
                                     "flags": 0xA5, "frame_number": 0x1234, "record_address": 0x12_3456_7890,
                                     "descriptor": 0x0102_0304_0506_0708})
    assert data[0:5] == bytes([0x01, 0x05, 0x81, 0x02, 0x03])
    assert data[16:24] == bytes([0x08, 0x07, 0x06, 0x05, 0x04, 0x03, 0x02, 0x01])
    assert data[32:37] == bytes([0x90, 0x78, 0x56, 0x34, 0x12])
    assert data[48:51] == bytes([0xA5, 0x34, 0x12])
    assert not any(data[5:16]) and not any(data[24:32]) and not any(data[37:48]) and not any(data[51:64])
    assert vfe_model.decode_command(data)["record_address"] == 0x12_3456_7890


def test_slice_type_in_byte_40():
    record = {"bitstream_address": 0x12_3456_789A, "bitstream_length": 0xCAFE, "first_ctu": 0x0102, "qp": 30,
              "slice_type": 2}
    data = vfe_model.encode_record(record)
    assert data[40] == 2 and data[35] == 0
    assert vfe_model.decode_record(data) == record


def test_enable_clears_decode_error():
    scenario = load("errors")
    scenario["events"] += [{"action": "disable", "session": 2}, {"action": "enable", "session": 2}]
    status = vfe_model.run_scenario(scenario)["sessions"][2]["registers"]["STATUS"]
    assert status["active"] == 1 and status["decode_error"] == 0


# REVIEW CASES

def test_r1_next_frame_staged_while_predecessor_blocked():
    trace = run("r1_ippp_staged_while_blocked")["trace"]
    staged = trace.index(["stage", 0, 2, "blocked"])
    assert staged < trace.index(["issue", 0, 1])


def test_r2_every_slice_carries_its_own_record():
    result = run("r2_record_offsets")
    for s, count in ((0, 128), (1, 128), (2, 1), (3, 1)):
        slices = [i for i in result["sessions"][s]["items"] if i["type"] == "slice"]
        assert len(slices) == count
        for index, item in enumerate(slices):
            value = item["value"]
            record = vfe_model.pattern_record(s, 0, index)
            assert field(value, 0, 4) == 3
            assert field(value, 4, 4) == s
            assert field(value, 8, 7) == index
            assert field(value, 15, 1) == (index == count - 1)
            assert field(value, 24, 40) == record["bitstream_address"]
            assert field(value, 64, 32) == record["bitstream_length"]
            assert field(value, 96, 16) == record["first_ctu"]
            assert field(value, 112, 8) == record["qp"]
            assert field(value, 120, 8) == record["slice_type"]


def test_r4_late_completions_reach_no_slot():
    trace = run("r4_disable_with_completions")["trace"]
    disabled = trace.index(["disable", 3])
    first_new = trace.index(["issue", 3, 1])
    assert trace[disabled:first_new].count(["complete", 3, 5]) == 20
    dependent = trace.index(["issue", 3, 2])
    assert trace[first_new:dependent].count(["complete", 3, 5]) == 4


def test_picture_reuse_waits_for_the_cores():
    trace = run("picture_reuse")["trace"]
    reuse = trace.index(["issue", 0, 2])
    assert trace[:reuse].count(["complete", 0, 0]) == 2
    assert trace[:reuse].count(["complete", 0, 1]) == 1


def test_blocked_session_gives_way():
    trace = run("give_way")["trace"]
    assert ["give_way", 0, 1] in trace
    assert trace.index(["give_way", 0, 1]) < trace.index(["issue", 1, 0])


def test_identity_and_configuration():
    registers = run("item_encoding")["registers"]
    assert registers["IDENTITY"] == 0x56464531
    assert registers["CONFIG"] == 16
    assert registers["AXI_CONTROL"] == 40 << 8
