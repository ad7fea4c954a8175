import os
import struct
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "gds_layers.py")
LAYERS = os.path.join(ROOT, "tests", "cases", "masks", "layers.lyp")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def name(text):
    data = text.encode()
    return data + b"\x00" * (len(data) % 2)


def box(layer, x0, y0, x1, y1):
    return [
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", layer)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, struct.pack(">10i", x0, y0, x1, y0, x1, y1, x0, y1, x0, y0)),
        record(0x11, 0x00),
    ]


def reference(target, x, y):
    return [record(0x0A, 0x00), record(0x12, 0x06, name(target)), record(0x10, 0x03, struct.pack(">2i", x, y)),
            record(0x11, 0x00)]


def structure(title, elements):
    dates = struct.pack(">12h", *([2026, 12, 24, 7, 20, 0] * 2))
    return [record(0x05, 0x02, dates), record(0x06, 0x06, name(title))] + elements + [record(0x07, 0x00)]


def stream(gate=100, wire=500, cell_x=0, via_x=400):
    dates = struct.pack(">12h", *([2026, 12, 24, 7, 20, 0] * 2))
    body = [record(0x00, 0x02, struct.pack(">h", 600)), record(0x01, 0x02, dates), record(0x02, 0x06, name("LIB")),
            record(0x03, 0x05, bytes(16))]
    body += structure("CELL", box(7, 0, 0, gate, 50) + box(19, 0, 60, 100, 80))
    body += structure("VIA1", box(19, 0, 0, 20, 20) + box(21, 5, 5, 15, 15) + box(20, 0, 0, 20, 20))
    body += structure("top", reference("CELL", cell_x, 0) + reference("VIA1", via_x, 0) + box(20, 0, 100, wire, 120))
    body.append(record(0x04, 0x00))
    return b"".join(body)


def run(tmp_path, second):
    a = tmp_path / "a.gds"
    b = tmp_path / "b.gds"
    a.write_bytes(stream())
    b.write_bytes(second)
    result = subprocess.run([sys.executable, SCRIPT, str(a), str(b), "--layers", LAYERS], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_layout_passes(tmp_path):
    code, out = run(tmp_path, stream())
    assert code == 0, out
    assert "layers changed: none" in out


def test_metal_change_passes_and_names_the_layer(tmp_path):
    code, out = run(tmp_path, stream(wire=700))
    assert code == 0, out
    assert "layers changed: M2;" in out


def test_moved_via_counts_on_its_layers(tmp_path):
    code, out = run(tmp_path, stream(via_x=800))
    assert code == 0, out
    assert "layers changed: M1, M2, V1;" in out


def test_gate_change_fails(tmp_path):
    code, out = run(tmp_path, stream(gate=120))
    assert code == 1, out
    assert "BASE" in out


def test_moved_cell_fails(tmp_path):
    code, out = run(tmp_path, stream(cell_x=40))
    assert code == 1, out
    assert "references to cells or macros differ" in out


def test_cut_file_fails(tmp_path):
    code, out = run(tmp_path, stream()[:-7])
    assert code == 1, out
