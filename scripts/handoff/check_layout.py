"""Read-back of the hand-off LEF abstract against the hand-off GDS in KLayout.

Usage: check_layout.py LEF GDS LYT
"""

import re
import sys

import klayout.db as db

TOLERANCE = 0.001
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
# M1 to M7, the cuts up to M8, and the M8 straps
OBSTRUCTION_LAYERS = SIGNAL_LAYERS | {f"V{index}" for index in range(1, 8)} | {"M8"}


def layer_map(path):
    # 'M4.LABEL : 40/2' entries of the platform's technology file
    text = open(path).read()
    entries = re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def shapes_by_layer(layout, cell, names):
    """Boxes and texts in um of the named layers, keyed by layer name."""
    boxes = {}
    texts = {}
    for name, index in names.items():
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text.to_dtype(layout.dbu)
                texts.setdefault(name, []).append((text.string, text.x, text.y))
            elif shape.is_box() or shape.is_polygon():
                box = shape.bbox().to_dtype(layout.dbu)
                boxes.setdefault(name, []).append((box.left, box.bottom, box.right, box.top))
    return boxes, texts


def same_box(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def inside(x, y, box):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def main():
    if len(sys.argv) != 4:
        print("HANDOFF_LAYOUT FAIL: usage check_layout.py LEF GDS LYT")
        return 1
    lef_path, gds_path, lyt_path = sys.argv[1:]
    try:
        layers = layer_map(lyt_path)
        lef = db.Layout()
        lef.read(lef_path)
        gds = db.Layout()
        gds.read(gds_path)
        lef_text = open(lef_path).read()
    except Exception as error:
        print(f"HANDOFF_LAYOUT FAIL: {error}")
        return 1
    if "DIEAREA" not in layers:
        print(f"HANDOFF_LAYOUT FAIL: no layer map in {lyt_path}")
        return 1
    failures = []

    # KLayout names the LEF's layers M4.PIN, M4.LABEL, M4.OBS and OUTLINE.
    lef_tops = lef.top_cells()
    gds_tops = gds.top_cells()
    if len(lef_tops) != 1 or len(gds_tops) != 1 or lef_tops[0].name != gds_tops[0].name:
        print(f"HANDOFF_LAYOUT FAIL: LEF cells {[c.name for c in lef_tops]}, GDS top cells {[c.name for c in gds_tops]}")
        return 1
    lef_cell = lef_tops[0]
    gds_cell = gds_tops[0]
    lef_names = {lef.get_info(index).name: index for index in lef.layer_indexes() if lef.get_info(index).name}
    lef_boxes, lef_texts = shapes_by_layer(lef, lef_cell, lef_names)
    gds_names = {}
    for name, (layer, datatype) in layers.items():
        index = gds.find_layer(layer, datatype)
        if index is not None:
            gds_names[name] = index
    gds_boxes, gds_texts = shapes_by_layer(gds, gds_cell, gds_names)

    # die
    lef_die = lef_boxes.get("OUTLINE", [None])[0]
    gds_die = db.Region(gds_cell.begin_shapes_rec(gds_names["DIEAREA"])).bbox().to_dtype(gds.dbu) \
        if "DIEAREA" in gds_names else None
    gds_die = (gds_die.left, gds_die.bottom, gds_die.right, gds_die.top) if gds_die and not gds_die.empty() else None
    if lef_die is None or gds_die is None or not same_box(lef_die, gds_die):
        failures.append(f"die {gds_die} in the GDS, outline {lef_die} in the LEF")

    # pin names and layers, from the labels of both
    lef_labels = {(text, name.split(".")[0]): (x, y) for name, entries in lef_texts.items()
                  if name.endswith(".LABEL") for text, x, y in entries}
    gds_labels = {(text, name.split(".")[0]): (x, y) for name, entries in gds_texts.items()
                  if name.endswith(".LABEL") for text, x, y in entries}
    only_lef = sorted(set(lef_labels) - set(gds_labels))
    only_gds = sorted(set(gds_labels) - set(lef_labels))
    if only_lef:
        failures.append(f"{len(only_lef)} LEF pins without a GDS label on that layer, such as {only_lef[:4]}")
    if only_gds:
        failures.append(f"{len(only_gds)} GDS labels without a LEF pin on that layer, such as {only_gds[:4]}")
    for (text, metal), (x, y) in sorted(gds_labels.items()):
        if (text, metal) in lef_labels and not any(inside(x, y, box) for box in lef_boxes.get(f"{metal}.PIN", [])):
            failures.append(f"GDS label {text} at ({x}, {y}) lies in no LEF pin shape on {metal}")

    # supply pins on M9 only, signal pins on M1 to M7
    uses = dict(re.findall(r"^  PIN (\S+)\n(?:(?!  END).*\n)*?\s*USE (\S+) ;", lef_text, re.M))
    supplies = sorted(name for name, use in uses.items() if use in ("POWER", "GROUND"))
    if not supplies:
        failures.append("LEF has no supply pin")
    for text, metal in sorted(lef_labels):
        if text in supplies and metal != "M9":
            failures.append(f"supply pin {text} on {metal}, not M9")
        elif text not in supplies and metal not in SIGNAL_LAYERS:
            failures.append(f"signal pin {text} on {metal}, outside M1 to M7")

    # every LEF pin shape drawn alike in the GDS
    equal = 0
    for name, boxes in sorted(lef_boxes.items()):
        if not name.endswith(".PIN"):
            continue
        for box in boxes:
            if any(same_box(box, other) for other in gds_boxes.get(name, [])):
                equal += 1
            else:
                failures.append(f"LEF pin shape {box} on {name} has no equal shape in the GDS")

    # obstructions: M1 to M7, routing layers only, none on M9
    obstructed = {name.split(".")[0] for name in lef_boxes if name.endswith(".OBS")}
    missing = sorted(SIGNAL_LAYERS - obstructed)
    if missing:
        failures.append(f"LEF has no obstruction on {missing}")
    if "M9" in obstructed:
        failures.append("LEF obstructs M9, where the SoC's grid meets the supply pins")
    for name in sorted(obstructed - OBSTRUCTION_LAYERS - {"M9"}):
        failures.append(f"LEF obstructs {name}, which is neither a routing layer from M1 to M8 nor a cut between two of them")

    # KLayout must have read every obstruction layer of the text.
    written = set()
    for block in re.findall(r"^  OBS\n(.*?)^  END$", lef_text, re.M | re.S):
        written |= set(re.findall(r"^\s*LAYER (\S+) ;", block, re.M))
    if not written:
        failures.append("LEF text has no OBS section")
    if written != obstructed:
        failures.append(f"obstruction layers {sorted(written)} in the LEF text, {sorted(obstructed)} read by KLayout")

    pin_count = len({text for text, _ in lef_labels})
    outline = tuple(round(value, 4) for value in lef_die) if lef_die else None
    print(f"LEF read by KLayout: macro {lef_cell.name}, outline {outline}, {pin_count} pins "
          f"({', '.join(supplies)} on M9), obstructions on {sorted(obstructed)}")
    print(f"GDS: top cell {gds_cell.name}, die {tuple(round(value, 4) for value in gds_die) if gds_die else None}, "
          f"{len(gds_labels)} pin labels, {equal} LEF pin shapes drawn alike")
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
