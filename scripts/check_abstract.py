# ----------------------------------------------------------------------
# check_abstract.py    Abstract LEF of a level against its GDS
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import shutil
import sys

import klayout.db as db

# Positions are compared to the LEF's own grid of 1 nm.
TOLERANCE_UM = 0.0005

MAP_ENTRY = re.compile(r"'(?P<name>[\w.]+)\s*:\s*(?P<layer>\d+)/(?P<datatype>\d+)'")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def read_layer_map(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"no layer map: {error}")
    layers = {match["name"]: (int(match["layer"]), int(match["datatype"])) for match in MAP_ENTRY.finditer(text)}
    if "DIEAREA" not in layers or not any(name.endswith(".PIN") for name in layers):
        raise CheckError(f"{path} maps no DIEAREA or pin layers")
    return layers


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []
        self.vias = 0


# Statements of the LEF that carry nothing that the GDS shows
IGNORED = {"DIRECTION", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
           "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMODEL", "MUSTJOIN", "TAPERRULE", "NETEXPR",
           "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


def read_lef(path, cell):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"no LEF: {error}")
    size = None
    pins = {}
    pin = None
    layer = None
    section = None
    found = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        keyword = words[0]
        if not found:
            if keyword == "MACRO" and len(words) > 1 and words[1] == cell:
                found = True
            continue
        if section == "OBS":
            if keyword == "END":
                section = None
            continue
        if pin is None:
            if keyword == "END" and words[1:] == [cell]:
                break
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "FIXEDMASK"):
                if keyword == "FOREIGN" and len(words) >= 4 and (float(words[2]), float(words[3])) != (0.0, 0.0):
                    raise CheckError(f"{path} line {number}: the FOREIGN origin is not 0 0")
                continue
            if keyword == "ORIGIN":
                if (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise CheckError(f"{path} line {number}: the ORIGIN is not 0 0")
                continue
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
                continue
            if keyword == "PIN":
                pin = Pin(words[1])
                pins[pin.name] = pin
                continue
            if keyword == "OBS":
                section = "OBS"
                continue
            raise CheckError(f"{path} line {number}: unread statement in {cell}: {raw.strip()}")
        if section == "PORT":
            if keyword == "END":
                section = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                box = tuple(float(value) for value in words[-4:])
                pin.shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]),
                                           max(box[0], box[2]), max(box[1], box[3]))))
            elif keyword == "VIA":
                pin.vias += 1
            elif keyword != "CLASS":
                raise CheckError(f"{path} line {number}: unread statement in the port of {pin.name}: {raw.strip()}")
            continue
        if keyword == "PORT":
            section = "PORT"
            layer = None
        elif keyword == "USE":
            pin.use = words[1]
        elif keyword == "END" and words[1:] == [pin.name]:
            pin = None
        elif keyword not in IGNORED:
            raise CheckError(f"{path} line {number}: unread statement in pin {pin.name}: {raw.strip()}")
    if not found:
        raise CheckError(f"{path} has no MACRO {cell}")
    if size is None:
        raise CheckError(f"{path} gives {cell} no SIZE")
    if pin is not None or section is not None:
        raise CheckError(f"{path} ends inside {cell}")
    return size, pins


# Only the outline, the pin and label layers and the metals named are read.
def read_gds(path, cell, layers, metals):
    if not pathlib.Path(path).is_file():
        raise CheckError(f"no GDS {path}")
    wanted = {name: spec for name, spec in layers.items()
              if name == "DIEAREA" or name.endswith((".PIN", ".LABEL")) or name in metals}
    layer_map = db.LayerMap()
    for index, (name, (layer, datatype)) in enumerate(sorted(wanted.items())):
        layer_map.map(db.LayerInfo(layer, datatype), index, db.LayerInfo(layer, datatype, name))
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise CheckError(f"unreadable GDS {path}: {error}")
    top = layout.cell(cell)
    if top is None:
        raise CheckError(f"{path} has no cell {cell}")
    indices = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    return layout, top, indices


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def microns(layout, box):
    return tuple(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top))


def near(first, second):
    return all(abs(a - b) <= TOLERANCE_UM for a, b in zip(first, second))


def top_metal(pin):
    used = sorted({layer for layer, _ in pin.shapes if re.fullmatch(r"M\d+", layer or "")},
                  key=lambda layer: int(layer[1:]))
    return used[-1] if used else None


def check(lef, gds, cell, layers):
    size, pins = read_lef(lef, cell)
    supplies = {name: pin for name, pin in pins.items() if pin.use in ("POWER", "GROUND")}
    layout, top, indices = read_gds(gds, cell, layers, {top_metal(pin) for pin in supplies.values()})
    problems = []
    notes = []

    # Outline
    outline = [shape.box for shape in top.shapes(indices["DIEAREA"]).each() if shape.is_box()] \
        if "DIEAREA" in indices else []
    if len(outline) != 1:
        problems.append(f"the GDS has {len(outline)} outline boxes on DIEAREA, not one")
    else:
        box = microns(layout, outline[0])
        if not near(box[:2], (0.0, 0.0)) or not near((box[2] - box[0], box[3] - box[1]), size):
            problems.append(f"outline: LEF {size[0]:.3f} x {size[1]:.3f} um, GDS {box[2] - box[0]:.3f} x "
                            f"{box[3] - box[1]:.3f} um at ({box[0]:.3f}, {box[1]:.3f})")
        else:
            notes.append(f"outline {size[0]:.3f} x {size[1]:.3f} um in both")

    # Signal pins: shape and label on the pin layers of the GDS
    drawn = {}
    for name, index in indices.items():
        if not name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            if not shape.is_box():
                problems.append(f"a pin shape on {name} is not a rectangle: {shape}")
                continue
            label = shape.property(1)
            drawn.setdefault(str(label), []).append((name[:-4], microns(layout, shape.box)))
    labels = {}
    for name, index in indices.items():
        if not name.endswith(".LABEL"):
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels.setdefault(text.string, []).append((name[:-6], text.x * layout.dbu, text.y * layout.dbu))

    signal = {name: pin for name, pin in pins.items() if name not in supplies}
    checked = 0
    for name, pin in sorted(signal.items()):
        if not pin.shapes:
            problems.append(f"pin {name} has no shape in the LEF")
            continue
        shapes = drawn.get(name, [])
        if not shapes:
            problems.append(f"pin {name} is not in the GDS")
            continue
        for layer, box in pin.shapes:
            if any(layer == other and near(box, other_box) for other, other_box in shapes):
                checked += 1
                continue
            same_layer = [other_box for other, other_box in shapes if other == layer]
            if same_layer:
                problems.append(f"pin {name} on {layer}: LEF at {box}, GDS at {same_layer[0]}")
            else:
                problems.append(f"pin {name}: LEF on {layer}, GDS on {', '.join(sorted({other for other, _ in shapes}))}")
        for layer, box in shapes:
            if not any(layer == other and near(box, other_box) for other, other_box in pin.shapes):
                problems.append(f"pin {name}: the GDS has a shape on {layer} at {box} that the LEF lacks")
        if not any(any(layer == text_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for text_layer, x, y in labels.get(name, [])) for layer, box in shapes):
            problems.append(f"pin {name} has no label in its shape in the GDS")
    for name in sorted(set(drawn) - set(pins)):
        problems.append(f"the GDS has pin {name}, which the LEF lacks")
    notes.append(f"{len(signal)} signal pins, {checked} shapes matched in name, layer and position")

    # Supply pins: the LEF's shapes on the highest layer that each uses must
    # lie on metal of the GDS, and where the GDS marks the pin too, its
    # shapes must be the LEF's on their layers.
    for name, pin in sorted(supplies.items()):
        marked = drawn.get(name, [])
        for layer, box in marked:
            if not any(layer == other and near(box, other_box) for other, other_box in pin.shapes):
                problems.append(f"supply pin {name}: the GDS has a shape on {layer} at {box} that the LEF lacks")
        for layer in sorted({layer for layer, _ in marked}):
            for box in [box for other, box in pin.shapes if other == layer]:
                if not any(layer == other and near(box, other_box) for other, other_box in marked):
                    problems.append(f"supply pin {name} on {layer}: the LEF has a shape at {box} that the GDS lacks")
        if marked:
            notes.append(f"supply pin {name}: {len(marked)} shapes marked in the GDS, all in the LEF")
        layer = top_metal(pin)
        if layer is None:
            problems.append(f"supply pin {name} has no metal shape in the LEF")
            continue
        if layer not in indices:
            problems.append(f"supply pin {name} is on {layer}, which the layer map lacks")
            continue
        metal = db.Region(top.shapes(indices[layer]))
        metal.merge()
        boxes = [box for other, box in pin.shapes if other == layer]
        missing = [box for box in boxes
                   if not db.Region(db.Box(*[round(value / layout.dbu) for value in box])).not_(metal).is_empty()]
        if missing:
            problems.append(f"supply pin {name}: {len(missing)} of {len(boxes)} shapes on {layer} are not on metal "
                            f"of the GDS, the first at {missing[0]}")
        else:
            notes.append(f"supply pin {name}: {len(boxes)} shapes on {layer} lie on metal")
    return notes, problems


def run(lef, gds, cell, layers, out=sys.stdout):
    notes, problems = check(lef, gds, cell, layers)
    for note in notes:
        print(f"  {cell}: {note}", file=out)
    for problem in problems[:40]:
        print(f"FAIL {cell}: {problem}", file=out)
    if len(problems) > 40:
        print(f"FAIL {cell}: {len(problems) - 40} more", file=out)
    print(f"abstract {cell}: {'PASS' if not problems else 'FAIL'}", file=out)
    return problems


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# The base layout is drawn from a short text: outline, pins with their
# labels, and metal. Each case edits the LEF or that text, or removes a
# file, and must fail with the words that it names. The case named clean
# must pass.
def draw(text_path, gds_path, layers):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = None
    for line in pathlib.Path(text_path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "cell":
            top = layout.create_cell(words[1])
            continue
        box = db.Box(*[round(float(value) / layout.dbu) for value in words[-4:]])
        if words[0] == "outline":
            top.shapes(layout.layer(*layers["DIEAREA"])).insert(box)
        elif words[0] == "pin":
            name, layer = words[1], words[2]
            shape = top.shapes(layout.layer(*layers[f"{layer}.PIN"])).insert(box)
            shape.set_property(1, name)
            top.shapes(layout.layer(*layers[f"{layer}.LABEL"])).insert(db.Text(name, box.center().x, box.center().y))
        elif words[0] == "shape":
            layer = words[1]
            shape = top.shapes(layout.layer(*layers[f"{layer}.PIN"])).insert(box)
            shape.set_property(1, words[2])
        elif words[0] == "metal":
            top.shapes(layout.layer(*layers[words[1]])).insert(box)
        else:
            raise CheckError(f"{text_path}: unread line {line}")
    layout.write(str(gds_path))


def selftest(cases, scratch, layers):
    cases = pathlib.Path(cases)
    scratch = pathlib.Path(scratch)
    passed = failed = 0
    for case in sorted(cases.glob("*.case")):
        name = case.stem
        settings = {}
        for line in case.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, value = line.partition(" ")
                settings[key] = value.strip()
        folder = scratch / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        files = {"lef": folder / "block.lef", "layout": folder / "block.layout"}
        shutil.copy(cases / "base.lef", files["lef"])
        shutil.copy(cases / "base.layout", files["layout"])
        if "edit" in settings:
            target = files[settings["edit"]]
            text = target.read_text()
            if settings["from"] not in text:
                print(f"FAIL  {name}: the base {settings['edit']} holds no '{settings['from']}'")
                failed += 1
                continue
            target.write_text(text.replace(settings["from"], settings.get("to", ""), 1))
        gds = folder / "block.gds"
        try:
            draw(files["layout"], gds, layers)
            for removed in settings.get("remove", "").split():
                {"lef": files["lef"], "gds": gds}[removed].unlink()
            notes, problems = check(files["lef"], gds, "block", layers)
            outcome = "; ".join(problems) if problems else None
        except CheckError as error:
            outcome = str(error)
        if name == "clean":
            good = outcome is None
        else:
            good = outcome is not None and settings.get("says", "\0") in outcome
        if good:
            print(f"PASS  {name}" + (f": {settings['says']}" if name != "clean" else " passes"))
            passed += 1
        else:
            print(f"FAIL  {name}: {outcome or 'passed'}")
            failed += 1
    print(f"abstract self-test: {passed} passed, {failed} failed")
    return failed == 0 and passed > 1


def main():
    parser = argparse.ArgumentParser(description="Abstract LEF of a level against its GDS")
    parser.add_argument("--cell")
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--selftest")
    parser.add_argument("--scratch", default="build/check_views/abstract_cases")
    arguments = parser.parse_args()
    try:
        layers = read_layer_map(arguments.layer_map)
        if arguments.selftest:
            return 0 if selftest(arguments.selftest, arguments.scratch, layers) else 1
        if not (arguments.cell and arguments.lef and arguments.gds):
            raise CheckError("--cell, --lef and --gds are needed")
        return 1 if run(arguments.lef, arguments.gds, arguments.cell, layers) else 0
    except CheckError as error:
        print(f"FAIL {error}")
        print("abstract: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
