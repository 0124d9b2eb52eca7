#!/usr/bin/env python3
# ============================================================================
# lef_pin_table.py : pin placement and obstructions of the top's abstract
# ============================================================================
"""Tables of the top's pins by interface and of its obstructions, from a LEF.

  lef_pin_table.py LEF [--source TEXT] [--doc FILE [--check]]

Without --doc the tables are printed. With --doc they replace the text
between the lines '.. BEGIN GENERATED lef_pin_table' and
'.. END GENERATED lef_pin_table' of FILE; with --check as well, FILE is
left alone and the command fails if that text is not what it would write.
"""

import argparse
import re
import sys
import textwrap

BEGIN = ".. BEGIN GENERATED lef_pin_table"
END = ".. END GENERATED lef_pin_table"

# Interfaces in the order of the datasheet; the first pattern that matches
# a pin names its interface.
INTERFACES = [
    ("compute clock", r"^clk$"),
    ("APB clock", r"^pclk$"),
    ("resets", r"^(rst_n|presetn)$"),
    ("APB", r"^apb_"),
    ("input stream", r"^s_axis_"),
    ("output stream", r"^m_axis_"),
    ("scan control", r"^scan_(en|mode)$"),
    ("scan chains of the top (32 to 36)", r"^scan_(in|out)\[3[2-6]\]$"),
    ("scan chains of the west tiles (0 to 15)", r"^scan_(in|out)\[([0-9]|1[0-5])\]$"),
    ("scan chains of the east tiles (16 to 31)", r"^scan_(in|out)\[(1[6-9]|2[0-9]|3[01])\]$"),
]


def parse(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"lef_pin_table: no MACRO in {path}")
    name, body = macro.group(1), macro.group(2)
    width, height = (float(value) for value in
                     re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, *(float(value) for value in found.groups())))
        pins.append({"name": pin_name, "direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    obstructions = []
    obs = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                obstructions.append((layer, *(float(value) for value in found.groups())))
    return name, width, height, pins, obstructions


def side(shape, width, height):
    _, x0, y0, x1, y1 = shape
    distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
    return min(distances, key=distances.get)


def layer_list(layers):
    """Layer names, with a run of three or more metal layers as M1 to M5."""
    items = []
    for layer in layers:
        found = re.fullmatch(r"M(\d+)", layer)
        if found and items and isinstance(items[-1], list) and int(found.group(1)) == items[-1][1] + 1:
            items[-1][1] += 1
        elif found:
            items.append([int(found.group(1)), int(found.group(1))])
        else:
            items.append(layer)
    names = []
    for item in items:
        if isinstance(item, str):
            names.append(item)
        elif item[1] - item[0] >= 2:
            names.append(f"M{item[0]} to M{item[1]}")
        else:
            names += [f"M{number}" for number in range(item[0], item[1] + 1)]
    return ", ".join(names)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def generate(path, source):
    name, width, height, pins, obstructions = parse(path)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    rows = []
    claimed = set()
    for interface, pattern in INTERFACES:
        members = [pin for pin in signals if re.search(pattern, pin["name"]) and pin["name"] not in claimed]
        if not members:
            continue
        claimed.update(pin["name"] for pin in members)
        shapes = [shape for pin in members for shape in pin["shapes"]]
        sides = sorted({side(shape, width, height) for shape in shapes})
        layers = sorted({shape[0] for shape in shapes}, key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
        directions = sorted({pin["direction"].lower() for pin in members})
        x0 = min(shape[1] for shape in shapes)
        x1 = max(shape[3] for shape in shapes)
        sizes = sorted({f"{shape[0]} {shape[3] - shape[1]:.3f} x {shape[4] - shape[2]:.3f}" for shape in shapes})
        rows.append([interface, len(members), "/".join(directions), ", ".join(sides),
                     ", ".join(layers), f"{x0:.3f} to {x1:.3f}", ", ".join(sizes)])
    left = [pin["name"] for pin in signals if pin["name"] not in claimed]
    if left:
        raise SystemExit(f"lef_pin_table: pins of no interface: {', '.join(left[:10])}")
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            xs = sorted(shape[1] for shape in pin["shapes"])
            ys = (min(shape[2] for shape in pin["shapes"]), max(shape[4] for shape in pin["shapes"]))
            widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
            supplies.append([pin["name"], pin["use"].lower(), len(pin["shapes"]), ", ".join(layers),
                             ", ".join(f"{w:g}" for w in widths),
                             f"{xs[0]:.1f} to {xs[-1]:.1f}", f"{ys[0]:.3f} to {ys[1]:.3f}"])
    # Layers with the same rectangles share their rows
    boxes = {}
    for layer, x0, y0, x1, y1 in obstructions:
        boxes.setdefault(layer, []).append(f"{x0:g} {y0:g} to {x1:g} {y1:g}")
    groups = {}
    for layer, rectangles in boxes.items():
        groups.setdefault(tuple(rectangles), []).append(layer)
    merged = [[layer_list(layers), box] for rectangles, layers in groups.items() for box in rectangles]
    out = [BEGIN, f".. Generated by flow/lef_pin_table.py from {source}; do not edit by hand.", ""]
    out += textwrap.wrap(
        f"The following table gives the signal pins of the abstract by interface, generated "
        f"from {source}. The span is the x extent of the pins' shapes along the edge, on the "
        f"{width:g} x {height:g} um outline, and the shape a pin's width along the edge by its "
        f"depth into the die.", 76)
    out.append("")
    out += table(["Interface", "Pins", "Direction", "Side", "Layers", "Span x (um)", "Shape (um)"], rows)
    out += ["", "The following table gives the supply pins of the abstract (generated from",
            "the same LEF; x gives the left edges of the first and last strap).", ""]
    out += table(["Pin", "Use", "Straps", "Layer", "Width (um)", "x (um)", "y (um)"], supplies)
    out += ["", "The following table gives the obstructions that the abstract carries,",
            "one row per rectangle (generated from the same LEF).", ""]
    out += table(["Layers", "Rectangle (um)"], merged)
    out += ["", END]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("--source", default=None, help="how the tables name the LEF")
    parser.add_argument("--doc")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    text = generate(args.lef, args.source or args.lef)
    if not args.doc:
        sys.stdout.write(text)
        return 0
    with open(args.doc) as handle:
        doc = handle.read()
    start, stop = doc.find(BEGIN), doc.find(END)
    if start < 0 or stop < start:
        raise SystemExit(f"lef_pin_table: {args.doc} has no lines {BEGIN} and {END}")
    stop = doc.index("\n", stop) + 1
    updated = doc[:start] + text + doc[stop:]
    if args.check:
        if updated != doc:
            print(f"FAIL  pin table     {args.doc} differs from the tables of {args.lef}")
            return 1
        print(f"PASS  pin table     {args.doc} holds the tables of {args.lef}")
        return 0
    with open(args.doc, "w") as handle:
        handle.write(updated)
    print(f"pin tables of {args.lef} written to {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
