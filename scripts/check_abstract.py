#!/usr/bin/env python3
"""Check the block's LEF abstract against its GDS: outline, signal pins, supply pins
on M8 and M9, and obstructions over every shape on M1 to M9."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_VIA = "V8"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--gds", required=True, help="merged GDS of the block")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--top", required=True)
    return parser.parse_args()


def read_layer_map(path):
    """Layer name to (layer, datatype), as the .lyt's layer map gives it."""
    text = open(path).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        found[name] = (int(layer), int(datatype))
    for name in SIGNAL_LAYERS + SUPPLY_LAYERS:
        for suffix in ("", ".PIN", ".LABEL"):
            if name + suffix not in found:
                sys.exit(f"check_abstract: {path} maps no layer {name + suffix}")
    if SUPPLY_VIA not in found or "DIEAREA" not in found:
        sys.exit(f"check_abstract: {path} maps no layer {SUPPLY_VIA} or DIEAREA")
    return found


def read_lef(path, top):
    """Outline, pins (name -> use, {layer: [boxes in um]}) and obstructions of one macro."""
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    section = None
    layer = None
    unread = []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
            continue
        if macro != top:
            continue
        if keyword == "END" and len(words) > 1 and words[1] == top:
            macro = None
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"use": "SIGNAL", "shapes": defaultdict(list)}
            section = "pin"
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(word) for word in words[1:5]]
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            if section == "pin":
                pins[pin]["shapes"][layer].append(box)
            elif section == "obs":
                obstructions[layer].append(box)
            else:
                unread.append(number)
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "DIRECTION", "PORT", "END", "SHAPE"):
            pass
        else:
            unread.append(number)
    if size is None:
        sys.exit(f"check_abstract: {path} has no macro {top} with a SIZE")
    if unread:
        sys.exit(f"check_abstract: {path}: {len(unread)} lines not understood, first at line {unread[0]}")
    return size, origin, pins, obstructions


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            for fault in faults[:20]:
                print(f"FAIL {name}: {fault}")
            if len(faults) > 20:
                print(f"FAIL {name}: {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"pass {name}" + (f": {detail}" if detail else ""))


def main():
    args = parse_arguments()
    layer_map = read_layer_map(args.tech)
    size, origin, pins, obstructions = read_lef(args.lef, args.top)

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit(f"check_abstract: {args.gds} has no cell {args.top}")
    dbu = layout.dbu

    def to_box(box):
        return db.Box(*(round(value / dbu) for value in box))

    def layer_index(name):
        layer, datatype = layer_map[name]
        index = layout.find_layer(layer, datatype)
        return index

    def flat_region(name):
        index = layer_index(name)
        if index is None:
            return db.Region()
        return db.Region(cell.begin_shapes_rec(index))

    def describe(box):
        return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f})"

    checker = Checker()

    # outline
    outline = flat_region("DIEAREA")
    lef_outline = to_box((-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1]))
    faults = []
    if outline.is_empty():
        faults.append("the GDS has no outline shape")
    elif outline.bbox() != lef_outline:
        faults.append(f"LEF {describe(lef_outline)}, GDS {describe(outline.bbox())}")
    checker.result("outline", faults, f"{size[0]:.3f} x {size[1]:.3f} um")

    # signal pins: the GDS pin shape under each label
    gds_pins = defaultdict(lambda: defaultdict(list))
    unlabelled = []
    for name in SIGNAL_LAYERS + SUPPLY_LAYERS:
        pin_index = layer_index(name + ".PIN")
        label_index = layer_index(name + ".LABEL")
        if pin_index is None:
            continue
        boxes = [shape.box for shape in cell.shapes(pin_index).each() if shape.is_box()]
        if cell.shapes(pin_index).size() != len(boxes):
            sys.exit(f"check_abstract: {name} pin shapes that are not boxes")
        buckets = defaultdict(list)
        for box in boxes:
            buckets[(box.center().x // 4000, box.center().y // 4000)].append(box)
        claimed = set()
        if label_index is None:
            continue
        for shape in cell.shapes(label_index).each():
            if not shape.is_text():
                continue
            point = shape.text.trans.disp
            point = db.Point(point.x, point.y)
            key = (point.x // 4000, point.y // 4000)
            matches = [box for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for box in buckets.get((key[0] + dx, key[1] + dy), []) if box.contains(point)]
            if not matches:
                # a supply label may sit on a strap rather than on a pin shape
                gds_pins[shape.text.string][name].append(None)
                continue
            for box in matches:
                gds_pins[shape.text.string][name].append(box)
                claimed.add((box.left, box.bottom, box.right, box.top))
        if name in SIGNAL_LAYERS:
            unlabelled += [f"{name} {describe(box)}" for box in boxes
                           if (box.left, box.bottom, box.right, box.top) not in claimed]

    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    faults = []
    for name, pin in sorted(signal_pins.items()):
        lef_shapes = {(layer, to_box(box).to_s()) for layer, boxes in pin["shapes"].items() for box in boxes}
        if name not in gds_pins:
            faults.append(f"{name} is in the LEF but has no label in the GDS")
            continue
        gds_shapes = {(layer, box.to_s()) for layer, boxes in gds_pins[name].items() for box in boxes if box}
        if lef_shapes != gds_shapes:
            lef_text = ", ".join(f"{layer} {describe(to_box(box))}"
                                 for layer, boxes in sorted(pin["shapes"].items()) for box in boxes)
            gds_text = ", ".join(f"{layer} {describe(box)}"
                                 for layer, boxes in sorted(gds_pins[name].items()) for box in boxes if box)
            faults.append(f"{name} LEF {lef_text}, GDS {gds_text or 'no pin shape'}")
    for name in sorted(set(gds_pins) - set(pins)):
        faults.append(f"{name} is labelled in the GDS but is no pin of the LEF")
    faults += [f"pin shape without a label at {text}" for text in unlabelled]
    checker.result("signal pins", faults, f"{len(signal_pins)} pins, each on the same layer and box")

    # supply pins: the GDS pin shapes of each net, which is traced from its label
    # through the straps and the M8 to M9 cuts
    metal = {}
    pin_shapes = {}
    for name in SUPPLY_LAYERS:
        pin_shapes[name] = flat_region(name + ".PIN").merged()
        metal[name] = (flat_region(name) + pin_shapes[name]).merged()
    cuts = flat_region(SUPPLY_VIA)
    faults = []
    counts = []
    lef_supply = {name: db.Region() for name in SUPPLY_LAYERS}
    for net, pin in sorted(supply_pins.items()):
        net_metal = {name: db.Region() for name in SUPPLY_LAYERS}
        for name in SUPPLY_LAYERS:
            for shape in cell.shapes(layer_index(name + ".LABEL")).each():
                if shape.is_text() and shape.text.string == net:
                    point = shape.text.trans.disp
                    seed = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
                    net_metal[name] += metal[name].interacting(seed)
        if all(region.is_empty() for region in net_metal.values()):
            faults.append(f"{net} has no label on M8 or M9 in the GDS")
            continue
        while True:
            before = sum(region.count() for region in net_metal.values())
            joined = cuts.interacting(net_metal["M8"]) + cuts.interacting(net_metal["M9"])
            for name in SUPPLY_LAYERS:
                net_metal[name] = (net_metal[name] + metal[name].interacting(joined)).merged()
            if sum(region.count() for region in net_metal.values()) == before:
                break
        for name in SUPPLY_LAYERS:
            lef_region = db.Region()
            for box in pin["shapes"].get(name, []):
                lef_region.insert(to_box(box))
            lef_region.merge()
            lef_supply[name] += lef_region
            gds_region = pin_shapes[name] & net_metal[name]
            missing = gds_region - lef_region
            extra = lef_region - gds_region
            if not missing.is_empty():
                faults.append(f"{net} {name}: {missing.area() * dbu * dbu:.2f} um2 of the net's GDS pin shapes "
                              f"not in the LEF pin, within {describe(missing.bbox())}")
            if not extra.is_empty():
                faults.append(f"{net} {name}: {extra.area() * dbu * dbu:.2f} um2 of the LEF pin not on the net's "
                              f"GDS pin shapes, within {describe(extra.bbox())}")
            counts.append(f"{net} {name} {lef_region.count()}")
        for name in pin["shapes"]:
            if name not in SUPPLY_LAYERS:
                faults.append(f"{net} has a LEF pin shape on {name}")
    for name in SUPPLY_LAYERS:
        stray = pin_shapes[name] - lef_supply[name]
        if not stray.is_empty():
            faults.append(f"{name}: {stray.area() * dbu * dbu:.2f} um2 of GDS pin shapes on no supply net, "
                          f"within {describe(stray.bbox())}")
    checker.result("supply pins", faults, f"shapes per net and layer: {', '.join(counts)}")

    # obstructions: every shape on M1 to M9 under an obstruction or a pin of its layer
    faults = []
    blocked = []
    for name in SIGNAL_LAYERS + SUPPLY_LAYERS:
        cover = db.Region()
        for box in obstructions.get(name, []):
            cover.insert(to_box(box))
        for pin in pins.values():
            for box in pin["shapes"].get(name, []):
                cover.insert(to_box(box))
        cover.merge()
        drawn = [layer_index(name), layer_index(name + ".PIN")]
        extent = db.Box()
        for index in drawn:
            if index is not None:
                extent += cell.bbox(index)
        if extent.empty():
            continue
        # The whole extent under cover settles it at once; otherwise every shape is compared.
        if (db.Region(extent) - cover).is_empty():
            blocked.append(name)
            continue
        outside = (flat_region(name) + flat_region(name + ".PIN")) - cover
        if outside.is_empty():
            blocked.append(name)
        else:
            faults.append(f"{name}: {outside.area() * dbu * dbu:.3f} um2 of the GDS outside the obstructions "
                          f"and pins, within {describe(outside.bbox())}")
    checker.result("obstructions", faults, f"{', '.join(blocked)} covered")

    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
