#!/usr/bin/env python3
# ============================================================================
# lef_keep_out.py : open the monitor keep-out in the top's abstract
# ============================================================================
"""Cut the monitor's keep-out out of the obstructions of an abstract LEF.

  lef_keep_out.py LEF --def DEF --tech-lef TECH_LEF -o OUT

The keep-out is the one hard placement blockage in the BLOCKAGES of DEF,
the final DEF of the same block. It is cut out of the OBS rectangles on
every layer that DEF gives a routing blockage over the same rectangle, and,
since no cell can sit in it, on every implant and masterslice layer that
the OBS carries (their types from TECH_LEF). Every other layer keeps its
obstructions. A rectangle is cut into up to four that surround the square.
OUT is not written when the keep-out or the OBS is missing, or when a
rectangle on a cut layer does not cover the whole square.
"""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class Refused(Exception):
    pass


def number(text):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Refused(f"not a number: {text}") from None


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


def corners(box):
    return f"({show(box[0])}, {show(box[1])}) to ({show(box[2])}, {show(box[3])}) um"


# ----------------------------------------------------------------------------
# Keep-out from the DEF
# ----------------------------------------------------------------------------

def def_statements(path):
    """Units, die origin and the statements of the BLOCKAGES section."""
    units, origin, statements = None, None, []
    inside, pending = False, ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if not found:
                        raise Refused(f"{path}: cannot read {line.strip()}")
                    origin = (int(found.group(1)), int(found.group(2)))
                elif words[:1] == ["BLOCKAGES"]:
                    inside = True
                continue
            if words[:2] == ["END", "BLOCKAGES"]:
                break
            pending += " " + line.strip()
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                if statement.strip():
                    statements.append(statement.split())
        else:
            if not inside:
                raise Refused(f"{path}: no BLOCKAGES section")
            raise Refused(f"{path}: BLOCKAGES section has no end")
    if units is None or origin is None:
        raise Refused(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA before BLOCKAGES")
    return units, origin, statements


def rectangles(words, path):
    found = []
    for index, word in enumerate(words):
        if word == "RECT":
            items = words[index + 1:index + 9]
            if [items[i] for i in (0, 3, 4, 7) if i < len(items)] != ["(", ")", "(", ")"]:
                raise Refused(f"{path}: cannot read blockage {' '.join(words)}")
            try:
                x0, y0, x1, y1 = (int(items[i]) for i in (1, 2, 5, 6))
            except ValueError:
                raise Refused(f"{path}: cannot read blockage {' '.join(words)}") from None
            found.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return found


def keep_out(path):
    """Keep-out in um, relative to the die's origin, and its blocked layers."""
    units, origin, statements = def_statements(path)
    hard, layers = [], []
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise Refused(f"{path}: cannot read blockage {' '.join(words)}")
        if words[1] == "PLACEMENT":
            if "SOFT" not in words and "PARTIAL" not in words:
                hard += rectangles(words, path)
        elif words[1] == "LAYER" and len(words) > 2:
            layers += [(words[2], box) for box in rectangles(words, path)]
        else:
            raise Refused(f"{path}: cannot read blockage {' '.join(words)}")
    if len(hard) != 1:
        raise Refused(f"{path}: {len(hard)} hard placement blockages, so no keep-out to open")
    box = hard[0]
    blocked = [layer for layer, other in layers if other == box]
    if not blocked:
        raise Refused(f"{path}: no routing blockage over the hard placement blockage, "
                      f"so no keep-out to open")
    square = tuple(Decimal(value - origin[index % 2]) / units for index, value in enumerate(box))
    return square, blocked


# ----------------------------------------------------------------------------
# Layer types from the technology LEF
# ----------------------------------------------------------------------------

def layer_types(path):
    types, layer = {}, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["TYPE"] and layer and layer not in types:
                types[layer] = words[1].rstrip(";")
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    if not types:
        raise Refused(f"{path}: no layers")
    return types


# ----------------------------------------------------------------------------
# Obstructions of the abstract
# ----------------------------------------------------------------------------

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def read_abstract(path):
    """Lines of the LEF, the macro's size, and the OBS as (line, layer, box)."""
    with open(path) as handle:
        lines = handle.read().splitlines(keepends=True)
    macros = [index for index, line in enumerate(lines) if re.match(r"\s*MACRO\s+\S+", line)]
    if len(macros) != 1:
        raise Refused(f"{path}: {len(macros)} MACRO statements, not one")
    name = lines[macros[0]].split()[1]
    size, pin, obs, start, stop, entries = None, None, False, None, None, []
    for index in range(macros[0] + 1, len(lines)):
        words = lines[index].split()
        if obs:
            if words == ["END"]:
                stop = index
                break
            layer = LAYER.match(lines[index])
            rect = RECT.match(lines[index])
            if layer:
                current = layer.group(1)
            elif rect and current:
                entries.append((index, current, tuple(number(value) for value in rect.groups()[1:])))
            elif words:
                raise Refused(f"{path}: line {index + 1} of the OBS cannot be read: {lines[index].strip()}")
        elif pin:
            if words == ["END", pin]:
                pin = None
        elif words[:1] == ["SIZE"]:
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lines[index])
            if not found:
                raise Refused(f"{path}: cannot read {lines[index].strip()}")
            size = (number(found.group(1)), number(found.group(2)))
        elif words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words == ["OBS"]:
            obs, start, current = True, index, None
        elif words == ["END", name]:
            break
    if size is None:
        raise Refused(f"{path}: macro {name} has no SIZE")
    if start is None:
        raise Refused(f"{path}: macro {name} has no OBS")
    if stop is None:
        raise Refused(f"{path}: the OBS of {name} has no END")
    return lines, size, entries


def contains(box, square):
    return box[0] <= square[0] and box[1] <= square[1] and box[2] >= square[2] and box[3] >= square[3]


def overlaps(box, square):
    return box[0] < square[2] and box[2] > square[0] and box[1] < square[3] and box[3] > square[1]


def cut(box, square):
    """South, west, east and north parts of box around square."""
    x0, y0, x1, y1 = box
    left, bottom, right, top = square
    parts = [(x0, y0, x1, bottom), (x0, bottom, left, top), (right, bottom, x1, top), (x0, top, x1, y1)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def open_keep_out(lef, def_file, tech_lef):
    square, blocked = keep_out(def_file)
    types = layer_types(tech_lef)
    lines, size, entries = read_abstract(lef)
    if square[0] < 0 or square[1] < 0 or square[2] > size[0] or square[3] > size[1]:
        raise Refused(f"the keep-out {corners(square)} lies outside the {show(size[0])} x "
                      f"{show(size[1])} um outline of {lef}")

    obs_layers = list(dict.fromkeys(layer for _, layer, _ in entries))
    unknown = [layer for layer in obs_layers if layer not in types]
    if unknown:
        raise Refused(f"{lef}: OBS layers not in {tech_lef}: {', '.join(unknown)}")
    cell_layers = [layer for layer in obs_layers if types[layer] in ("IMPLANT", "MASTERSLICE")]
    layers = cell_layers + [layer for layer in blocked if layer not in cell_layers]

    replaced = {}
    for layer in layers:
        found = [(index, box) for index, entry_layer, box in entries if entry_layer == layer]
        for index, box in found:
            if overlaps(box, square) and not contains(box, square):
                raise Refused(f"{lef}: the OBS rectangle {corners(box)} on {layer} covers only part "
                              f"of the keep-out {corners(square)}")
        if not any(contains(box, square) for _, box in found):
            raise Refused(f"{lef}: no OBS rectangle on {layer} contains the keep-out {corners(square)}")
        for index, box in found:
            if contains(box, square):
                indent = RECT.match(lines[index]).group(1)
                replaced[index] = "".join(f"{indent}RECT  {' '.join(show(value) for value in part)} ;\n"
                                          for part in cut(box, square))
    text = "".join(replaced.get(index, line) for index, line in enumerate(lines))
    return text, square, layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef", help="abstract as write_abstract_lef wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same block")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        text, square, layers = open_keep_out(args.lef, args.def_file, args.tech_lef)
    except (Refused, OSError, UnicodeDecodeError) as error:
        print(f"lef_keep_out: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"lef_keep_out: keep-out {corners(square)} opened on {', '.join(layers)} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
