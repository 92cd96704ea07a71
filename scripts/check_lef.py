# ============================================================================
# check_lef.py
# Abstract LEF against the GDS, pin table and routing grid
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(box)
            elif keyword == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                section = None
    return macro


def read_directions(tech_lef):
    directions = {}
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
                directions[layer] = words[1]
    return directions


def read_tracks(def_path):
    tracks = {}
    units = None
    with open(def_path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words and words[0] == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks.setdefault((layer, axis), []).append((start, count, step))
            elif words and words[0] == "COMPONENTS":
                break
    return units, tracks


def die_boundary(gds_path, lyt_path):
    layer_maps = [element.text or "" for element in ElementTree.parse(lyt_path).getroot().iter("layer-map")]
    match = re.search(r"'DIEAREA : (\d+)/(\d+)'", " ".join(layer_maps))
    if not match:
        raise SystemExit(f"no DIEAREA layer in {lyt_path}")
    layout = kdb.Layout()
    layout.read(gds_path)
    index = layout.find_layer(int(match.group(1)), int(match.group(2)))
    if index is None:
        raise SystemExit(f"{gds_path} has no die area layer {match.group(1)}/{match.group(2)}")
    return layout.top_cell().dbbox_per_layer(index)


# ----------------------------------------------------------------------------
# Pin rules from the integration notes
# ----------------------------------------------------------------------------

def read_pin_rules(doc_path):
    text = open(doc_path).read()
    prose = " ".join(text.split())
    pin_range = re.search(r"every pin is on (M\d+) to (M\d+)", prose)
    signal_range = re.search(r"Signals use (M\d+) to (M\d+)", prose)
    supply = re.search(r"supply pins are its (M\d+) straps", prose)
    table = re.search(r"\n2 Pins\n=+\n(.*?)\n3 ", text, re.S)
    if not (pin_range and signal_range and supply and table):
        raise SystemExit(f"{doc_path}: pin layers, signal layers, supply layer or pin table not found")

    edges = []
    for line in table.group(1).splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and words[0] in ("west", "east", "north", "south"):
            layer = re.match(r"(M\d+)\s", words[1])
            for name in re.findall(r"``([^`]+)``", words[1]):
                pattern = re.escape(name).replace(r"\*", ".*")
                pattern = re.sub(r"\\\[\d+:\d+\\\]", r"\\[\\d+\\]", pattern)
                edges.append((re.compile(pattern + r"$"), words[0], layer.group(1) if layer else None))
    if not edges:
        raise SystemExit(f"{doc_path}: the pin table names no pins")

    def layer_number(name):
        return int(name[1:])

    return {
        "pin_layers": range(layer_number(pin_range.group(1)), layer_number(pin_range.group(2)) + 1),
        "signal_layers": [f"M{number}" for number in range(layer_number(signal_range.group(1)),
                                                            layer_number(signal_range.group(2)) + 1)],
        "supply_layer": supply.group(1),
        "edges": edges,
    }


def expected_edge(rules, name):
    found = [(edge, layer) for pattern, edge, layer in rules["edges"] if pattern.match(name)]
    return found[0] if len(found) == 1 else (None, None)


def touched_edge(box, width, height, tolerance):
    x_low, y_low, x_high, y_high = box
    touched = []
    if abs(x_low) <= tolerance:
        touched.append("west")
    if abs(x_high - width) <= tolerance:
        touched.append("east")
    if abs(y_low) <= tolerance:
        touched.append("south")
    if abs(y_high - height) <= tolerance:
        touched.append("north")
    return touched


def on_track(position, layer_tracks):
    for start, count, step in layer_tracks:
        offset = position - start
        if offset % step == 0 and 0 <= offset // step < count:
            return True
    return False


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--doc", required=True)
    args = parser.parse_args()

    macro = read_lef(args.lef)
    rules = read_pin_rules(args.doc)
    directions = read_directions(args.tech_lef)
    units, tracks = read_tracks(args.layout_def)
    boundary = die_boundary(args.gds, args.lyt)
    tolerance = 0.5 / units
    failures = []

    # Size
    width, height = macro["size"]
    if macro.get("origin", (0.0, 0.0)) != (0.0, 0.0):
        failures.append(f"size: origin {macro['origin']} is not 0 0")
    if abs(width - boundary.width()) > tolerance or abs(height - boundary.height()) > tolerance:
        failures.append(f"size: LEF {width} x {height} against GDS boundary {boundary.width()} x {boundary.height()}")
    print(f"size: LEF {width} x {height} um, GDS boundary {boundary.width()} x {boundary.height()} um")

    # Pins
    counts = {"signal": 0, "supply": 0}
    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            failures.append(f"pin {name}: no shape")
        if pin["use"] in ("POWER", "GROUND"):
            counts["supply"] += 1
            for layer, _ in pin["shapes"]:
                if layer != rules["supply_layer"]:
                    failures.append(f"pin {name}: supply shape on {layer}, not {rules['supply_layer']}")
            continue
        counts["signal"] += 1
        edge, table_layer = expected_edge(rules, name)
        if edge is None:
            failures.append(f"pin {name}: not on exactly one edge of the pin table")
            continue
        for layer, box in pin["shapes"]:
            number = int(layer[1:]) if re.fullmatch(r"M\d+", layer) else None
            if number not in rules["pin_layers"]:
                failures.append(f"pin {name}: on {layer}, outside M{rules['pin_layers'].start} to M{rules['pin_layers'].stop - 1}")
                continue
            if table_layer and layer != table_layer:
                failures.append(f"pin {name}: on {layer}, not {table_layer} as the pin table gives")
            direction = directions.get(layer)
            wanted = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
            if direction != wanted:
                failures.append(f"pin {name}: {layer} runs {direction}, which cannot leave the {edge} edge")
            if edge not in touched_edge(box, width, height, tolerance):
                failures.append(f"pin {name}: not on the {edge} edge ({box})")
            axis = "Y" if direction == "HORIZONTAL" else "X"
            low, high = (box[1], box[3]) if axis == "Y" else (box[0], box[2])
            centre = round((low + high) / 2 * units)
            if not on_track(centre, tracks.get((layer, axis), [])):
                failures.append(f"pin {name}: centre {centre / units} on {layer} is off the routing grid")
    print(f"pins: {counts['signal']} signal, {counts['supply']} supply")

    # Obstructions
    die = kdb.Box(0, 0, round(width * units), round(height * units))
    for layer in rules["signal_layers"]:
        covered = kdb.Region()
        for box in macro["obstructions"].get(layer, []):
            covered.insert(kdb.Box(*(round(value * units) for value in box)))
        for pin in macro["pins"].values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    covered.insert(kdb.Box(*(round(value * units) for value in box)))
        open_area = (kdb.Region(die) - covered).area() / units ** 2
        if open_area > 0:
            failures.append(f"obstruction: {layer} is open over {open_area:.3f} um2 of the block")
    print(f"obstructions: {', '.join(rules['signal_layers'])} checked over the whole block")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print(f"LEF check {'failed' if failures else 'passed'}: {len(failures)} faults in {args.lef}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
