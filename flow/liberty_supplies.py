#!/usr/bin/env python3
# ============================================================================
# liberty_supplies.py : supply pins of a timing view
# ============================================================================
"""Declare VDD and VSS of a timing view as supply pins.

The model writer lists the supplies as plain inputs. They become pg_pin
groups with a voltage_map at the corner's nominal voltage, which is read
from the cell libraries, and every signal pin gets VDD and VSS as its
related power and ground pins.
"""

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_text import Attribute, Group, Refused, only_cell, read, signal_pins, write  # noqa: E402

POWER = "VDD"
GROUND = "VSS"


def cell_library_voltage(paths):
    """VDD of voltage_map in each cell library; all must agree."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            head = handle.read(20000)
        match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", head)
        if match:
            found[path] = float(match.group(1))
    if not found:
        raise Refused("no voltage_map for VDD in the cell libraries")
    if len(set(found.values())) != 1:
        raise Refused("cell libraries disagree on VDD: "
                      + ", ".join(f"{os.path.basename(p)} {v}" for p, v in found.items()))
    return next(iter(found.values()))


def add_supplies(library, voltage, source="view"):
    cell = only_cell(library, source)
    if cell.groups("pg_pin") or library.attribute("voltage_map") or any(
            isinstance(item, Attribute) and item.name == "voltage_map" for item in library.items):
        raise Refused(f"{source} already declares supplies")
    nominal = library.attribute("nom_voltage")
    if nominal is None or abs(float(nominal) - voltage) > 1e-6:
        raise Refused(f"{source}: nom_voltage {nominal}, cell libraries give VDD {voltage}")

    position = next(index for index, item in enumerate(library.items)
                    if isinstance(item, Attribute) and item.name == "nom_voltage")
    library.items[position + 1:position + 1] = [
        Attribute("voltage_map", f"{POWER}, {voltage:.2f}", complex=True),
        Attribute("voltage_map", f"{GROUND}, 0.00", complex=True)]

    # The writer's plain supply inputs go, the supply pins come first
    kept = [item for item in cell.items
            if not (isinstance(item, Group) and item.name == "pin" and item.label() in (POWER, GROUND))]
    removed = len(cell.items) - len(kept)
    supplies = [Group("pg_pin", POWER, [Attribute("voltage_name", POWER),
                                        Attribute("pg_type", "primary_power")]),
                Group("pg_pin", GROUND, [Attribute("voltage_name", GROUND),
                                         Attribute("pg_type", "primary_ground")])]
    first_pin = next((index for index, item in enumerate(kept)
                      if isinstance(item, Group) and item.name in ("pin", "bus")), len(kept))
    cell.items = kept[:first_pin] + supplies + kept[first_pin:]

    pins = signal_pins(cell)
    for pin in pins:
        pin.set_attribute("related_power_pin", POWER, after="direction")
        pin.set_attribute("related_ground_pin", GROUND, after="related_power_pin")
    return len(pins), removed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("-o", "--output", help="default: the view in place")
    args = parser.parse_args()
    try:
        voltage = cell_library_voltage(args.cell_libs)
        library = read(args.view)
        pins, removed = add_supplies(library, voltage, args.view)
        write(library, args.output or args.view)
    except (Refused, OSError) as error:
        print(f"liberty_supplies: {error}", file=sys.stderr)
        return 1
    print(f"liberty_supplies: {args.output or args.view}: VDD {voltage:.2f} V and VSS as supply "
          f"pins ({removed} plain supply inputs replaced), related on {pins} signal pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
