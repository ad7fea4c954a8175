#!/usr/bin/env python3
"""Names the layers on which two GDS files differ.

Every structure's shapes are compared as a multiset for each layer and data
type, and every structure's placed references (name, transformation and
place) as a multiset too. A layer passes when its name in the layer
properties matches --allowed. A changed reference, a structure found in
one file alone, or a changed layer outside --allowed fails.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

HEADER, BGNSTR, STRNAME, ENDSTR = 0x00, 0x05, 0x06, 0x07
BOUNDARY, PATH, SREF, AREF, TEXT, LAYER, DATATYPE, XY, ENDEL, SNAME = 0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x0D, 0x0E, 0x10, 0x11, 0x12
TEXTTYPE, STRANS, MAG, ANGLE, WIDTH, PATHTYPE, COLROW, STRING, BOX, BOXTYPE = 0x16, 0x1A, 0x1B, 0x1C, 0x0F, 0x21, 0x13, 0x19, 0x2D, 0x2E
ELEMENTS = {BOUNDARY: "boundary", PATH: "path", SREF: "sref", AREF: "aref", TEXT: "text", BOX: "box"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length == 0 and not any(data[offset:]):
            return
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: broken record at byte {offset}")
        yield kind, data[offset + 4:offset + length]
        offset += length
    if offset != len(data):
        raise ValueError(f"{path}: ends inside a record header at byte {offset}")


def structures(path):
    """Each structure's shapes by (layer, data type) and its references."""
    result = {}
    name = None
    element = None
    for kind, payload in records(path):
        if kind == BGNSTR:
            name = None
        elif kind == STRNAME:
            name = payload.rstrip(b"\x00").decode()
            if name in result:
                raise ValueError(f"{path}: structure {name} appears twice")
            result[name] = {"shapes": Counter(), "references": Counter()}
        elif kind in ELEMENTS:
            if name is None:
                raise ValueError(f"{path}: element outside a structure")
            element = {"kind": ELEMENTS[kind], "fields": []}
        elif kind == ENDEL:
            if element is None:
                raise ValueError(f"{path}: ENDEL without an element")
            fields = dict(element["fields"])
            if element["kind"] in ("sref", "aref"):
                result[name]["references"][tuple(element["fields"])] += 1
            else:
                layer = fields.get(LAYER)
                if layer is None:
                    raise ValueError(f"{path}: {element['kind']} in {name} has no layer")
                purpose = fields.get(DATATYPE, fields.get(TEXTTYPE, fields.get(BOXTYPE, b"")))
                key = (int.from_bytes(layer, "big"), int.from_bytes(purpose, "big") if purpose else 0)
                result[name]["shapes"][(key, element["kind"], tuple(element["fields"]))] += 1
            element = None
        elif kind == ENDSTR:
            name = None
        elif element is not None:
            element["fields"].append((kind, payload))
    return result


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        text = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            label = text.split()
            # Names read 'L / D NAME PURPOSE'; keep the layer's own name.
            names[(int(match.group(1)), int(match.group(2)))] = label[3] if len(label) >= 4 else text.strip()
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", required=True, help="layer properties (.lyp) that name each layer")
    parser.add_argument("--allowed", default=r"^(M\d|V\d)$", help="names of the layers that may change")
    args = parser.parse_args()

    try:
        first = structures(args.first)
        second = structures(args.second)
    except ValueError as error:
        print(f"gds_layers: {error}")
        return 1
    names = layer_names(args.layers)
    failed = False

    for name in sorted(set(first) ^ set(second)):
        print(f"FAIL  structure {name} is in {'the first' if name in first else 'the second'} file alone")
        failed = True

    # A structure with shapes on allowed layers alone and no references is a
    # via, which the router places as a reference: such references count on
    # its layers, and every other reference is a cell or macro.
    via_layers = {}
    for name in set(first) & set(second):
        structure = first[name]
        layers = {key for (key, _, _) in structure["shapes"]}
        if not structure["references"] and layers and all(re.match(args.allowed, names.get(key, "")) for key in layers):
            via_layers[name] = layers
    changed = Counter()
    counts = Counter()
    moved = 0
    for name in sorted(set(first) & set(second)):
        a, b = first[name], second[name]
        difference = (a["shapes"] - b["shapes"]) + (b["shapes"] - a["shapes"])
        for (key, _, _), number in difference.items():
            changed[key] += number
        for (key, _, _), number in a["shapes"].items():
            counts[key] += number
        references = (a["references"] - b["references"]) + (b["references"] - a["references"])
        for fields, number in references.items():
            target = dict(fields)[SNAME].rstrip(b"\x00").decode()
            layers = via_layers.get(target)
            if layers is None:
                moved += number
                continue
            for key in layers:
                changed[key] += number
    for name in sorted(set(first) & set(second)):
        for fields, number in first[name]["references"].items():
            layers = via_layers.get(dict(fields)[SNAME].rstrip(b"\x00").decode())
            for key in layers or ():
                counts[key] += number
    if moved:
        print(f"FAIL  {moved} references to cells or macros differ")
        failed = True

    print(f"{'layer':>9}  {'name':<10} {'shapes':>9} {'changed':>8}")
    for key in sorted(set(counts) | set(changed)):
        name = names.get(key)
        if name is None:
            print(f"FAIL  layer {key[0]}/{key[1]} has no name in {args.layers}")
            failed = True
            name = "?"
        if changed[key]:
            verdict = "wiring" if re.match(args.allowed, name) else "BASE"
            failed |= verdict == "BASE"
            print(f"{key[0]:>5}/{key[1]:<3}  {name:<10} {counts[key]:>9} {changed[key]:>8}  {verdict}")
    layers = sorted({names.get(key, "?") for key in changed if changed[key]})
    print(f"layers changed: {', '.join(layers) if layers else 'none'}; cell and macro references changed: {moved}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
