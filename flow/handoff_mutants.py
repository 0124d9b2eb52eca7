#!/usr/bin/env python3
# ============================================================================
# handoff_mutants.py : faulty Liberty views for the read-back self-test
# ============================================================================
"""Make one Liberty view of a hand-off copy faulty, on purpose.

The copy is a folder of links to the hand-off (cp -rs). The view and the
manifest are replaced by files of their own, the manifest with the faulty
view's size and SHA-256, so that the read-back gets past the manifest and
must find the fault in the view itself.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_manifest import sha256  # noqa: E402
from liberty_text import Attribute, Group, Refused, only_cell, parse, signal_pins, \
    table_values, emit  # noqa: E402


def find_pin(cell, port):
    for pin in signal_pins(cell):
        if pin.label() == port:
            return pin
    raise Refused(f"no pin {port} in the view")


def shift_values(group, names, delta):
    shifted = 0
    for item in group.groups():
        if item.name in names:
            rows = table_values(item)
            for attribute in item.items:
                if isinstance(attribute, Attribute) and attribute.complex and attribute.name == "values":
                    attribute.value = ", ".join(
                        '"' + ", ".join(f"{value + delta:.5f}" for value in row) + '"' for row in rows)
                    shifted += 1
    return shifted


def early_later(library, port, delta):
    """The early clock-to-output arc of PORT, later by DELTA ps."""
    pin = find_pin(only_cell(library), port)
    groups = [timing for timing in pin.groups("timing") if timing.attribute("sdf_cond") == '"early"']
    if len(groups) != 1:
        raise Refused(f"{port} has {len(groups)} early arcs")
    if shift_values(groups[0], ("cell_rise", "cell_fall"), delta) != 2:
        raise Refused(f"{port}: early arc without cell_rise and cell_fall")


def hold_lower(library, port, delta):
    """The hold constraint of PORT, lower by DELTA ps."""
    pin = find_pin(only_cell(library), port)
    groups = [timing for timing in pin.groups("timing") if timing.attribute("timing_type") == "hold_rising"]
    if len(groups) != 1:
        raise Refused(f"{port} has {len(groups)} hold arcs")
    if shift_values(groups[0], ("rise_constraint", "fall_constraint"), -delta) != 2:
        raise Refused(f"{port}: hold arc without rise and fall constraints")


def strip_supplies(library, port, delta):
    """No voltage_map, pg_pin or related supply pin anywhere."""
    library.items = [item for item in library.items
                     if not (isinstance(item, Attribute) and item.name == "voltage_map")]
    cell = only_cell(library)
    cell.items = [item for item in cell.items if not (isinstance(item, Group) and item.name == "pg_pin")]
    for pin in signal_pins(cell):
        pin.remove_attribute("related_power_pin")
        pin.remove_attribute("related_ground_pin")


def rename_pin(library, port, delta):
    """PORT misspelled, its last i as l (s_axis_tvalid as s_axis_tvalld)."""
    pin = find_pin(only_cell(library), port)
    index = port.rfind("i")
    if index < 0:
        raise Refused(f"{port} has no i to misspell")
    pin.args = f'"{port[:index]}l{port[index + 1:]}"'


MUTANTS = {"early-later": early_later, "hold-lower": hold_lower, "no-supplies": strip_supplies,
           "rename-pin": rename_pin}


def mutate(handoff, view, mutant, port=None, delta=5.0):
    path = os.path.join(handoff, view)
    with open(path) as handle:
        text = handle.read()
    library = parse(text, path)
    MUTANTS[mutant](library, port, delta)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write("\n".join(emit(library)) + "\n")

    manifest = os.path.join(handoff, "MANIFEST")
    with open(manifest) as handle:
        lines = handle.read().splitlines()
    found = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if not line.startswith("#") and fields and fields[0] == view:
            lines[index] = f"{view}  {os.path.getsize(path):>10}  {sha256(path)}"
            found += 1
    if found != 1:
        raise Refused(f"{view} is listed {found} times in {manifest}")
    os.remove(manifest)
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--handoff", required=True, help="the hand-off copy")
    parser.add_argument("--view", required=True, help="e.g. match_engine/match_engine.ss.lib")
    parser.add_argument("--port")
    parser.add_argument("--ps", type=float, default=5.0)
    args = parser.parse_args()
    try:
        mutate(args.handoff, args.view, args.mutant, args.port, args.ps)
    except (Refused, OSError) as error:
        print(f"handoff_mutants: {error}", file=sys.stderr)
        return 1
    print(f"handoff_mutants: {args.view} in {args.handoff}: {args.mutant}"
          + (f" at {args.port} by {args.ps:g} ps" if args.port else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
