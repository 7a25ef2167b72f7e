"""Read-back of the hand-off LEF abstract against the hand-off GDS in KLayout.

Usage: check_layout.py LEF GDS LYT
"""

import re
import sys

import klayout.db as db

TOLERANCE = 0.001
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    origin = re.search(r"^\s*ORIGIN ([-0-9.]+) ([-0-9.]+) ;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path} has no MACRO or SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\S+) ;", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return {
        "name": macro.group(1),
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
        "obstructed": obstructed,
    }


def layer_map(path):
    # 'M4.LABEL : 40/2' entries of the platform's technology file
    text = open(path).read()
    entries = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def main():
    if len(sys.argv) != 4:
        print("HANDOFF_LAYOUT FAIL: usage check_layout.py LEF GDS LYT")
        return 1
    lef_path, gds_path, lyt_path = sys.argv[1:]
    failures = []
    try:
        lef = read_lef(lef_path)
        layers = layer_map(lyt_path)
        layout = db.Layout()
        layout.read(gds_path)
    except Exception as error:
        print(f"HANDOFF_LAYOUT FAIL: {error}")
        return 1
    if "DIEAREA" not in layers:
        print(f"HANDOFF_LAYOUT FAIL: no layer map in {lyt_path}")
        return 1

    # abstract on its own
    for name, (use, shapes) in lef["pins"].items():
        pin_layers = {layer for layer, _ in shapes}
        if not shapes:
            failures.append(f"LEF pin {name} has no shape")
        elif use in ("POWER", "GROUND") and pin_layers != {"M9"}:
            failures.append(f"LEF supply pin {name} is on {sorted(pin_layers)}, not M9 alone")
        elif use not in ("POWER", "GROUND") and not pin_layers <= SIGNAL_LAYERS:
            failures.append(f"LEF pin {name} is on {sorted(pin_layers)}, outside M1 to M7")
    supplies = sorted(name for name, (use, _) in lef["pins"].items() if use in ("POWER", "GROUND"))
    if not supplies:
        failures.append("LEF has no supply pin")
    missing = sorted(SIGNAL_LAYERS - lef["obstructed"])
    if missing:
        failures.append(f"LEF has no obstruction on {missing}")
    if "M9" in lef["obstructed"]:
        failures.append("LEF obstructs M9, where the SoC's grid meets the supply pins")

    # die size
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != lef["name"]:
        failures.append(f"GDS top cells {[cell.name for cell in tops]}, LEF macro {lef['name']}")
        top = tops[0] if tops else None
    else:
        top = tops[0]
    width, height = lef["size"]
    gds_die = None
    if top is not None:
        index = layout.find_layer(*layers["DIEAREA"])
        if index is None or top.shapes(index).is_empty():
            failures.append("GDS has no die area shape")
        else:
            box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            gds_die = tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))
            lef_die = (-lef["origin"][0], -lef["origin"][1], width - lef["origin"][0], height - lef["origin"][1])
            if any(abs(a - b) > TOLERANCE for a, b in zip(gds_die, lef_die)):
                failures.append(f"die {gds_die} in the GDS, {lef_die} in the LEF")

    # pin labels and pin shapes
    labels = {}
    pin_boxes = {}
    if top is not None:
        for metal in sorted({layer for _, shapes in lef["pins"].values() for layer, _ in shapes} | SIGNAL_LAYERS | {"M9"}):
            for purpose in ("LABEL", "PIN"):
                key = f"{metal}.{purpose}"
                index = layout.find_layer(*layers[key]) if key in layers else None
                if index is None:
                    continue
                for shape in top.shapes(index).each():
                    if purpose == "LABEL" and shape.is_text():
                        text = shape.text.to_dtype(layout.dbu)
                        labels.setdefault(text.string, []).append((metal, text.x, text.y))
                    elif purpose == "PIN" and shape.is_box():
                        box = shape.box.to_dtype(layout.dbu)
                        pin_boxes.setdefault(metal, []).append((box.left, box.bottom, box.right, box.top))
    only_lef = sorted(set(lef["pins"]) - set(labels))
    only_gds = sorted(set(labels) - set(lef["pins"]))
    if only_lef:
        failures.append(f"{len(only_lef)} LEF pins without a GDS label, such as {only_lef[:5]}")
    if only_gds:
        failures.append(f"{len(only_gds)} GDS labels without a LEF pin, such as {only_gds[:5]}")

    def inside(point, rect):
        x, y = point
        return rect[0] - TOLERANCE <= x <= rect[2] + TOLERANCE and rect[1] - TOLERANCE <= y <= rect[3] + TOLERANCE

    placed = 0
    for name, (use, shapes) in sorted(lef["pins"].items()):
        for metal, x, y in labels.get(name, []):
            if not any(layer == metal and inside((x, y), rect) for layer, rect in shapes):
                failures.append(f"GDS label {name} at ({x}, {y}) on {metal} lies in no LEF shape of that pin")
        if use in ("POWER", "GROUND"):
            continue
        for layer, rect in shapes:
            if any(all(abs(a - b) <= TOLERANCE for a, b in zip(rect, box)) for box in pin_boxes.get(layer, [])):
                placed += 1
            else:
                failures.append(f"LEF pin {name} {rect} on {layer} has no equal pin shape in the GDS")

    print(f"LEF macro {lef['name']} {width} x {height} um, {len(lef['pins'])} pins ({', '.join(supplies)} on M9), "
          f"obstructions on {sorted(lef['obstructed'] & (SIGNAL_LAYERS | {'M8'}))}")
    print(f"GDS top cell {top.name if top else None}, die {gds_die}, {len(labels)} pin labels, "
          f"{placed} signal pin shapes equal to the LEF's")
    for failure in failures[:40]:
        print(f"- {failure}")
    if len(failures) > 40:
        print(f"- and {len(failures) - 40} more")
    if failures:
        print("HANDOFF_LAYOUT FAIL")
        return 1
    print("HANDOFF_LAYOUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
