import os
import struct
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "compare_gds.py")


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def stream(date=2026, x=1000, layer=19, name=b"vfe\x00", pad=b""):
    dates = struct.pack(">12h", date, 12, 24, 7, 20, 0, date, 12, 24, 7, 20, 0)
    body = [
        record(0x00, 0x02, struct.pack(">h", 600)),            # HEADER
        record(0x01, 0x02, dates),                              # BGNLIB
        record(0x02, 0x06, b"LIB\x00"),                         # LIBNAME
        record(0x03, 0x05, bytes(16)),                          # UNITS
        record(0x05, 0x02, dates),                              # BGNSTR
        record(0x06, 0x06, name),                               # STRNAME
        record(0x08, 0x00),                                     # BOUNDARY
        record(0x0D, 0x02, struct.pack(">h", layer)),           # LAYER
        record(0x0E, 0x02, struct.pack(">h", 0)),               # DATATYPE
        record(0x10, 0x03, struct.pack(">10i", 0, 0, x, 0, x, 500, 0, 500, 0, 0)),  # XY
        record(0x11, 0x00),                                     # ENDEL
        record(0x07, 0x00),                                     # ENDSTR
        record(0x04, 0x00),                                     # ENDLIB
    ]
    return b"".join(body) + pad


def run(tmp_path, first, second):
    a = tmp_path / "a.gds"
    b = tmp_path / "b.gds"
    a.write_bytes(first)
    b.write_bytes(second)
    result = subprocess.run([sys.executable, SCRIPT, str(a), str(b)], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_layout_written_at_other_times_passes(tmp_path):
    code, out = run(tmp_path, stream(date=2026), stream(date=2025, pad=bytes(6)))
    assert code == 0, out
    assert "13 records equal, 1 structures; 2 date records differ" in out


def test_moved_vertex_fails(tmp_path):
    code, out = run(tmp_path, stream(), stream(x=1001))
    assert code == 1
    assert "record 10 (type 0x10) differs" in out


def test_other_layer_fails(tmp_path):
    code, out = run(tmp_path, stream(), stream(layer=20))
    assert code == 1


def test_renamed_structure_fails(tmp_path):
    code, out = run(tmp_path, stream(), stream(name=b"vfx\x00"))
    assert code == 1


def test_missing_record_fails(tmp_path):
    whole = stream()
    cut = whole[:-4 - 4 - 4] + record(0x07, 0x00) + record(0x04, 0x00)  # no ENDEL
    code, out = run(tmp_path, whole, cut)
    assert code == 1


def test_truncated_file_fails(tmp_path):
    whole = stream()
    code, out = run(tmp_path, whole, whole[:-6])
    assert code == 1
    assert "FAIL" in out


def test_file_without_end_fails(tmp_path):
    whole = stream()
    code, out = run(tmp_path, whole[:-4], whole[:-4])
    assert code == 1
    assert "no ENDLIB" in out


def test_missing_file_fails(tmp_path):
    a = tmp_path / "a.gds"
    a.write_bytes(stream())
    result = subprocess.run([sys.executable, SCRIPT, str(a), str(tmp_path / "none.gds")],
                            capture_output=True, text=True)
    assert result.returncode == 1
