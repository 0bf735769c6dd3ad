#!/usr/bin/env python3
"""Draw an ECO's final layout from its start and final DEFs: the placement by unit, the SRAM macros
and the cells the ECO added, with a zoom panel when the patch is small."""
import argparse
import os
import re
import sys

import numpy

# the drawing helpers come from the floorplan picture, without leaving a bytecode cache in scripts/
sys.dont_write_bytecode = True
from floorplan_picture import Canvas, read_lef_sizes, text_width

SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO_MASTER = "fakeregfile_64x64"
INPUT_PORTS = ["xp", "xm", "yp", "ym", "ep", "em", "lc"]

# units by instance-name prefix, the first match wins
UNITS = [
    ("u_input_lc", "local input u_input_lc", (118, 183, 178)),
    ("u_input_", "input ports u_input_xp to em", (78, 121, 167)),
    ("u_switch_alloc", "switch allocator u_switch_alloc", (242, 142, 43)),
    ("u_crossbar", "crossbar u_crossbar", (156, 117, 95)),
    ("u_output_", "output ports u_output_*", (89, 161, 79)),
    ("u_config", "configuration u_config", (176, 122, 161)),
    ("u_ring_node", "ring node u_ring_node", (222, 176, 0)),
]
OTHER = (168, 168, 168)
PAPER = (255, 255, 255)
DIE = (250, 250, 247)
ROWS = (236, 236, 230)
INK = (30, 30, 30)
MACRO = (96, 96, 108)
MACRO_EDGE = (30, 30, 40)
ADDED = (214, 0, 120)
RESIZED = (0, 0, 0)
ZOOM_EDGE = (0, 120, 200)

# Cells are drawn lighter than their colours, and the unnamed ones lighter still, so the
# units show and the patch stands out above them.
FAINT = 0.25
FAINTER = 0.6
SUPERSAMPLE = 4

# A patch of at most this many cells gets a ring on every cell and a zoom panel, because
# a few cells are lost among the block's 69,000 at this scale.
RING_LIMIT = 60
ZOOM_MARGIN = 4.0
ZOOM_MIN = 16.0
ZOOM_SIZE = 420
LISTED = 12


def lighter(colour, amount=FAINT):
    return tuple(c + (255 - c) * amount for c in colour)


def unit_of(name):
    for number, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return number
    return None


def read_def(path):
    """Return the die, the rows and the placed components (master, x, y, orientation) of a DEF."""
    units = 1000.0
    die = None
    rows = []
    components = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [float(v) / units for v in re.findall(r"-?\d+", line)[:4]]
                elif line.startswith("ROW "):
                    words = line.split()
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    rows.append((x / units, y / units, (x + count * step) / units))
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue

            # the components are all that is needed, so the routing is never read
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            words = entry.split()
            text, entry = entry, ""
            if len(words) < 3 or words[0] != "-" or SKIPPED.match(words[2]):
                continue
            place = PLACEMENT.search(text)
            if place:
                components[words[1]] = (words[2], float(place.group(1)) / units,
                                        float(place.group(2)) / units, place.group(3))
    if die is None or not components:
        sys.exit(f"eco_picture: no die area or no placed components in {path}")
    return die, rows, components


def outline(canvas, left, top, right, bottom, colour, width=1):
    canvas.box(left, top, right, top + width, colour)
    canvas.box(left, bottom - width, right, bottom, colour)
    canvas.box(left, top, left + width, bottom, colour)
    canvas.box(right - width, top, right, bottom, colour)


def ring(canvas, x, y, radius, width, colour):
    height, columns, _ = canvas.pixels.shape
    top, bottom = max(0, int(y - radius - 2)), min(height, int(y + radius + 3))
    left, right = max(0, int(x - radius - 2)), min(columns, int(x + radius + 3))
    lines, points = numpy.mgrid[top:bottom, left:right]
    distance = numpy.hypot(points + 0.5 - x, lines + 0.5 - y)
    alpha = numpy.clip(width / 2 + 0.5 - numpy.abs(distance - radius), 0, 1)[:, :, None]
    region = canvas.pixels[top:bottom, left:right]
    region[:] = region * (1 - alpha) + numpy.array(colour) * alpha


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF the ECO started from")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--title", default="ECO layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--height", type=int, default=1000, help="height of the block in pixels")
    args = parser.parse_args()

    for path in [args.start, args.final] + args.lef:
        if not os.path.isfile(path):
            sys.exit(f"eco_picture: {path} not found")
    sizes = read_lef_sizes(args.lef)
    _, _, start = read_def(args.start)
    die, rows, components = read_def(args.final)
    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"eco_picture: no LEF size for {', '.join(missing[:5])}")

    # patch cells by instance name
    added = sorted(name for name in components if name not in start)
    resized = sorted(name for name in components if name in start and start[name][0] != components[name][0])
    removed = sum(1 for name in start if name not in components)

    def outline_of(name):
        master, x, y, orientation = components[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    boxes = {name: outline_of(name) for name in components}
    macros = sorted(name for name in components if components[name][0] == MACRO_MASTER)
    macro_set = set(macros)
    units = {name: unit_of(name) for name in components}
    patch = added + resized
    patched = set(patch)
    marked = 0 < len(patch) <= RING_LIMIT

    # zoom window around the patch, in microns
    zoom = None
    if marked:
        x0 = min(boxes[n][0] for n in patch) - ZOOM_MARGIN
        y0 = min(boxes[n][1] for n in patch) - ZOOM_MARGIN
        x1 = max(boxes[n][2] for n in patch) + ZOOM_MARGIN
        y1 = max(boxes[n][3] for n in patch) + ZOOM_MARGIN
        grow_x, grow_y = max(0.0, ZOOM_MIN - (x1 - x0)) / 2, max(0.0, ZOOM_MIN - (y1 - y0)) / 2
        zoom = [max(die[0], x0 - grow_x), max(die[1], y0 - grow_y), min(die[2], x1 + grow_x), min(die[3], y1 + grow_y)]
        # a patch spread over the block is shown by its rings alone
        if zoom[2] - zoom[0] > (die[2] - die[0]) / 2 or zoom[3] - zoom[1] > (die[3] - die[1]) / 2:
            zoom = None

    # legend, measured before the canvas is sized
    counts = [0] * len(UNITS)
    for unit in units.values():
        if unit is not None:
            counts[unit] += 1
    others = sum(1 for unit in units.values() if unit is None) - len(macros)
    entries = [(f"{label} ({count:,})", lighter(colour), "box") for (_, label, colour), count in zip(UNITS, counts)]
    entries.append((f"cells named by synthesis or the flow ({others:,})", lighter(OTHER, FAINTER), "box"))
    entries.append((f"{len(macros)} SRAM macros {MACRO_MASTER}", MACRO, "box"))
    entries.append((f"cells added by the ECO ({len(added):,})", ADDED, "box"))
    entries.append((f"cells with a new master ({len(resized):,})", RESIZED, "box"))
    if marked:
        entries.append(("ring on every patch cell", ADDED, "ring"))
    if zoom:
        entries.append(("zoom window", ZOOM_EDGE, "frame"))
    notes = [
        f"{removed:,} cells of the start layout were removed",
        "by the ECO and are not drawn. Patch cells are",
        "those of the final DEF whose instance name is",
        "not in the start DEF, or whose master changed.",
        "Fillers, tap cells and decaps are left out.",
    ]

    margin, title_height = 16, 44
    scale = args.height / (die[3] - die[1])
    die_width = int(round((die[2] - die[0]) * scale))
    die_height = int(round((die[3] - die[1]) * scale))
    die_left, die_top = margin, margin + title_height
    column_left = die_left + die_width + 28
    column_width = max([text_width(label, 8) + 22 for label, _, _ in entries] + [text_width(n, 7) for n in notes])
    legend_bottom = die_top + 6 + 20 * len(entries) + 8 + 14 * len(notes)
    zoom_scale = zoom_width = zoom_height = 0
    listing = []
    if zoom:
        zoom_scale = ZOOM_SIZE / max(zoom[2] - zoom[0], zoom[3] - zoom[1])
        zoom_width = int(round((zoom[2] - zoom[0]) * zoom_scale))
        zoom_height = int(round((zoom[3] - zoom[1]) * zoom_scale))
        for number, name in enumerate(patch[:LISTED], 1):
            master, x, y, _ = components[name]
            kind = "new master " if name in start else ""
            # the font has no backslash, so the DEF's escapes are dropped
            listing.append(f"{number} {name.replace(chr(92), '')} {kind}{master} at {x:.2f} {y:.2f}")
        if len(patch) > LISTED:
            listing.append(f"and {len(patch) - LISTED} more")
        column_width = max([column_width, zoom_width] + [text_width(line, 7) for line in listing])
    zoom_left, zoom_top = column_left, legend_bottom + 40
    height = max(die_top + die_height, zoom_top + zoom_height + 10 + 14 * len(listing)) + margin
    canvas = Canvas(column_left + int(column_width) + margin, height)

    # placement, drawn finer than the picture and averaged down
    fine = scale * SUPERSAMPLE
    classes = numpy.zeros((die_height * SUPERSAMPLE, die_width * SUPERSAMPLE), numpy.uint8)
    palette = [DIE, ROWS, MACRO, lighter(OTHER, FAINTER)] + [lighter(colour) for _, _, colour in UNITS]

    def fine_box(x0, y0, x1, y1):
        columns = (int(round((x0 - die[0]) * fine)), int(round((x1 - die[0]) * fine)))
        lines = (int(round((die[3] - y1) * fine)), int(round((die[3] - y0) * fine)))
        return slice(max(lines[0], 0), max(lines[1], 0)), slice(max(columns[0], 0), max(columns[1], 0))

    for x0, y0, x1 in rows:
        classes[fine_box(x0, y0, x1, y0 + 0.27)] = 1
    for name, box in boxes.items():
        if units[name] is None:
            classes[fine_box(*box)] = 3
        else:
            classes[fine_box(*box)] = 4 + units[name]
    for name in macros:
        classes[fine_box(*boxes[name])] = 2

    # Each pixel takes the mean colour of the cells in it, strengthened against the empty rows,
    # because at a quarter micron a pixel the plain average fades every unit to the row colour.
    shape = (die_height, SUPERSAMPLE, die_width, SUPERSAMPLE)
    colours = numpy.array(palette, numpy.float64)[classes]
    filled = (classes >= 2).reshape(shape).mean(axis=(1, 3))
    cells = (colours * (classes >= 2)[:, :, None]).reshape(shape + (3,)).sum(axis=(1, 3))
    cells /= numpy.maximum(filled * SUPERSAMPLE * SUPERSAMPLE, 1)[:, :, None]
    background = colours.reshape(shape + (3,)).mean(axis=(1, 3))
    strength = numpy.sqrt(filled)[:, :, None]
    block = background * (1 - strength) + cells * strength

    # patch cells at full strength, at least a pixel each
    def pixel_box(x0, y0, x1, y1):
        left, top = int((x0 - die[0]) * scale), int((die[3] - y1) * scale)
        right, bottom = max(left + 1, int(round((x1 - die[0]) * scale))), max(top + 1, int(round((die[3] - y0) * scale)))
        return slice(top, bottom), slice(left, right)

    for name in added:
        block[pixel_box(*boxes[name])] = ADDED
    for name in resized:
        block[pixel_box(*boxes[name])] = RESIZED
    canvas.pixels[die_top:die_top + die_height, die_left:die_left + die_width] = block

    def to_picture(x, y):
        return die_left + (x - die[0]) * scale, die_top + (die[3] - y) * scale

    for name in macros:
        left, bottom = to_picture(*boxes[name][:2])
        right, top = to_picture(*boxes[name][2:])
        outline(canvas, left, top, right, bottom, MACRO_EDGE)
    outline(canvas, die_left - 1, die_top - 1, die_left + die_width + 1, die_top + die_height + 1, INK)

    def tag(x, y, text):
        width = text_width(text, 7)
        x = min(x, die_left + die_width - width - 4)
        # a label that would cover the zoom window goes just above it
        if zoom:
            left, bottom = to_picture(zoom[0], zoom[1])
            right, top = to_picture(zoom[2], zoom[3])
            if x < right + 2 and x + width > left - 2 and top - 8 < y < bottom + 8:
                y = top - 12
        canvas.box(x - 2, y - 6, x + width + 3, y + 6, PAPER, 0.8)
        canvas.text(x, y + 4, text, 7)

    def median(names):
        places = sorted((boxes[n][0] + boxes[n][2]) / 2 for n in names)
        heights = sorted((boxes[n][1] + boxes[n][3]) / 2 for n in names)
        return to_picture(places[len(places) // 2], heights[len(heights) // 2])

    # input ports beside their macro bands, the small units at the median of their cells
    for port in INPUT_PORTS:
        prefix = f"u_input_{port}."
        bands = [boxes[n] for n in macros if n.startswith(prefix)]
        if bands:
            x, y = to_picture(max(b[2] for b in bands), (min(b[1] for b in bands) + max(b[3] for b in bands)) / 2)
            tag(x + 4, y, port)
        elif any(n.startswith(prefix) for n in boxes):
            x, y = median([n for n in boxes if n.startswith(prefix)])
            tag(x - 6, y, port)
    for number, (prefix, _, _) in enumerate(UNITS):
        if prefix in ("u_switch_alloc", "u_crossbar", "u_config", "u_ring_node"):
            names = [n for n in boxes if units[n] == number]
            if names:
                x, y = median(names)
                text = prefix[2:].replace("_", " ")
                tag(x - text_width(text, 7) / 2, y, text)

    # rings and the zoom window on the block
    if marked:
        for name in patch:
            x0, y0, x1, y1 = boxes[name]
            ring(canvas, *to_picture((x0 + x1) / 2, (y0 + y1) / 2), 9, 2, ADDED)
    if zoom:
        left, bottom = to_picture(zoom[0], zoom[1])
        right, top = to_picture(zoom[2], zoom[3])
        outline(canvas, left - 2, top - 2, right + 2, bottom + 2, ZOOM_EDGE, 2)

    # title and legend
    canvas.text(margin, margin + 12, args.title, 12)
    canvas.text(margin, margin + 32, f"{len(components):,} cells, {len(added):,} added, {removed:,} removed, "
                                     f"{len(resized):,} with a new master", 8)
    y = die_top + 6
    for label, colour, kind in entries:
        if kind == "box":
            canvas.box(column_left, y - 10, column_left + 14, y + 2, INK)
            canvas.box(column_left + 1, y - 9, column_left + 13, y + 1, colour)
        elif kind == "ring":
            ring(canvas, column_left + 7, y - 4, 6, 2, colour)
        else:
            outline(canvas, column_left, y - 10, column_left + 14, y + 2, colour, 2)
        canvas.text(column_left + 22, y, label, 8)
        y += 20
    y += 8
    for line in notes:
        canvas.text(column_left, y, line, 7, (80, 80, 80))
        y += 14

    # zoom panel, every cell drawn with its outline
    if zoom:
        canvas.text(zoom_left, zoom_top - 10, f"zoom: x {zoom[0]:.1f} to {zoom[2]:.1f} um, "
                                               f"y {zoom[1]:.1f} to {zoom[3]:.1f} um", 8)

        def to_zoom(x, y):
            return zoom_left + (x - zoom[0]) * zoom_scale, zoom_top + (zoom[3] - y) * zoom_scale

        canvas.box(zoom_left, zoom_top, zoom_left + zoom_width, zoom_top + zoom_height, DIE)
        for x0, y0, x1 in rows:
            if zoom[1] - 0.27 < y0 < zoom[3]:
                left, bottom = to_zoom(max(x0, zoom[0]), max(y0, zoom[1]))
                right, top = to_zoom(min(x1, zoom[2]), min(y0 + 0.27, zoom[3]))
                canvas.box(left, top, right, bottom, ROWS)
        inside = [n for n, (x0, y0, x1, y1) in boxes.items()
                  if x1 > zoom[0] and x0 < zoom[2] and y1 > zoom[1] and y0 < zoom[3]]
        for name in sorted(inside, key=lambda n: n in patched):
            x0, y0, x1, y1 = boxes[name]
            left, bottom = to_zoom(max(x0, zoom[0]), max(y0, zoom[1]))
            right, top = to_zoom(min(x1, zoom[2]), min(y1, zoom[3]))
            if name in macro_set:
                fill, edge = MACRO, MACRO_EDGE
            elif name in patched:
                fill, edge = (RESIZED if name in start else ADDED), INK
            else:
                unit = units[name]
                fill = lighter(OTHER, FAINTER) if unit is None else lighter(UNITS[unit][2])
                edge = tuple(c * 0.65 for c in fill)
            canvas.box(left, top, right, bottom, fill)
            outline(canvas, left, top, right, bottom, edge)
        for number, name in enumerate(patch, 1):
            x0, y0, x1, y1 = boxes[name]
            x, y = to_zoom((x0 + x1) / 2, (y0 + y1) / 2)
            radius = max(x1 - x0, y1 - y0) * zoom_scale / 2 + 7
            ring(canvas, x, y, radius, 2.5, ADDED)
            if number <= LISTED:
                text = str(number)
                left = min(x + radius + 2, zoom_left + zoom_width - text_width(text, 8) - 4)
                bottom = max(y - radius - 1, zoom_top + 12)
                canvas.box(left - 1, bottom - 10, left + 2 + text_width(text, 8), bottom + 2, PAPER, 0.8)
                canvas.text(left, bottom, text, 8)
        outline(canvas, zoom_left - 2, zoom_top - 2, zoom_left + zoom_width + 2, zoom_top + zoom_height + 2, ZOOM_EDGE, 2)
        y = zoom_top + zoom_height + 18
        for line in listing:
            canvas.text(zoom_left, y, line, 7)
            y += 14

    canvas.write_png(args.output)
    print(f"eco_picture: wrote {args.output}, {canvas.pixels.shape[1]} x {canvas.pixels.shape[0]} px, "
          f"{len(components)} cells, {len(macros)} macros, {len(added)} added, {len(resized)} with a new master, "
          f"{removed} removed" + (f", zoom on {len(patch)} patch cells" if zoom else ""))


if __name__ == "__main__":
    main()
