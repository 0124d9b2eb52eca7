#!/usr/bin/env python3
# ============================================================================
# view_tables.py : check and delay tables over the port edges
# ============================================================================
"""Give a level's timing view tables over the clock and data edges.

flow/views.tcl leaves beside the view a folder (VIEW.grid) with models
written over a grid of clock and data edges and the early and late arrival
of every output at every load. Every check group becomes a table over the
clock edge (related_pin_transition) and the data edge
(constrained_pin_transition). Every clock-to-output group becomes a table
over the clock edge and the load, at the later of the model and the timer,
and gets an early group beside it from the timer's earliest arrival and
fastest edge.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_text import Attribute, Group, Refused, only_cell, read, signal_pins, table, \
    table_axis, table_values, write  # noqa: E402

CHECKS = ("setup_rising", "hold_rising", "recovery_rising", "removal_rising")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = (("cell_rise", "rise", "arrival"), ("rise_transition", "rise", "slew"),
                ("cell_fall", "fall", "arrival"), ("fall_transition", "fall", "slew"))
CHECK_TEMPLATE = "view_check"
DELAY_TEMPLATE = "view_delay"
# The early group is told apart by its SDF condition, since OpenSTA keeps one
# of two groups that differ in nothing else. min_delay_flag marks it for
# timers that honour it.
EARLY = [("sdf_cond", '"early"'), ("min_delay_flag", "true")]


def read_axes(grid):
    axes = {"source": {}}
    with open(os.path.join(grid, "axes.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "source":
                axes["source"][fields[2]] = fields[1]
            elif fields[0] in ("clock", "data"):
                axes[fields[0]] = [float(value) for value in fields[1:]]
            else:
                raise Refused(f"unread line in {grid}/axes.tsv: {line.strip()}")
    for key in ("clock", "data"):
        if len(axes.get(key, [])) < 2:
            raise Refused(f"{grid}/axes.tsv has no {key} axis of two or more edges")
    return axes


def model_name(edge):
    return f"{edge:g}" if float(edge).is_integer() else f"{edge}"


def read_arrivals(grid):
    """(clock edge, port, clock, rise or fall) to the load and the timer's figures."""
    arrivals = {}
    with open(os.path.join(grid, "outputs.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise Refused(f"unread line in {grid}/outputs.tsv: {line.strip()}")
            edge, load, port, clock, rf = fields[:5]
            early, late, early_slew, late_slew = (float(value) for value in fields[5:])
            arrivals[(float(edge), port, clock, rf)] = dict(
                load=float(load), arrival=(early, late), slew=(early_slew, late_slew))
    return arrivals


def read_pin_loads(grid):
    """Port to the capacitance of the pins on its net, the wire left out."""
    loads = {}
    with open(os.path.join(grid, "pins.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Refused(f"unread line in {grid}/pins.tsv: {line.strip()}")
            loads[fields[0]] = float(fields[1])
    return loads


def latency_ignored(grid):
    """Ports that start a max delay which ignores the clock latency."""
    with open(os.path.join(grid, "constraints.sdc")) as handle:
        text = handle.read().replace("\\\n", " ")
    ports = set()
    for line in text.splitlines():
        if re.match(r"\s*set_max_delay\b.*-ignore_clock_latency", line):
            start = re.search(r"-from\s+(\[list .*?\]\]|\[get_ports [^\]]*\])", line)
            if start:
                ports.update(re.findall(r"get_ports \{?([^\}\]]+?)\}?\]", start.group(1)))
    return ports


def tree_latency(cell):
    """Clock pin to its latest clock tree path."""
    latest = {}
    for pin in signal_pins(cell):
        for timing in pin.groups("timing"):
            if timing.attribute("timing_type") == "max_clock_tree_path":
                values = [value for group in timing.groups() for row in table_values(group) for value in row]
                latest[pin.label()] = max(values + [latest.get(pin.label(), 0.0)])
    return latest


def interpolate(axis, row, point):
    """Linear in the load, extrapolated beyond the axis as a timer does."""
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    return row[index] + (row[index + 1] - row[index]) * (point - low) / (high - low)


def timing_key(pin, timing):
    return (pin.label(), (timing.attribute("related_pin") or "").strip('"'),
            timing.attribute("timing_type"))


def model_groups(library, source):
    groups = {}
    for pin in signal_pins(only_cell(library, source)):
        for timing in pin.groups("timing"):
            key = timing_key(pin, timing)
            if key in groups:
                raise Refused(f"{source}: two timing groups {key}")
            groups[key] = {item.name: item for item in timing.groups()}
    return groups


def add_templates(library, axes, load_axes):
    templates = [index for index, item in enumerate(library.items)
                 if isinstance(item, Group) and item.name == "lu_table_template"]
    if not templates:
        raise Refused("view without table templates")
    if any(item.args.startswith((CHECK_TEMPLATE, DELAY_TEMPLATE))
           for item in library.groups("lu_table_template")):
        raise Refused("view already has its edge tables")
    new = [(Group("lu_table_template", CHECK_TEMPLATE, [
        Attribute("variable_1", "related_pin_transition"),
        Attribute("variable_2", "constrained_pin_transition")]), axes["data"])]
    for loads, name in load_axes.items():
        new.append((Group("lu_table_template", name, [
            Attribute("variable_1", "input_net_transition"),
            Attribute("variable_2", "total_output_net_capacitance")]), loads))
    for group, axis in new:
        group.items.append(Attribute("index_1", '"' + ", ".join(f"{v:.5f}" for v in axes["clock"]) + '"',
                                     complex=True))
        group.items.append(Attribute("index_2", '"' + ", ".join(f"{v:.5f}" for v in axis) + '"',
                                     complex=True))
    library.items[templates[-1] + 1:templates[-1] + 1] = [group for group, _ in new]


def assemble(view_path, grid, out_path):
    axes = read_axes(grid)
    library = read(view_path)
    cell = only_cell(library, view_path)
    models = {}
    for clock_edge in axes["clock"]:
        for data_edge in axes["data"]:
            path = os.path.join(grid, f"model_{model_name(clock_edge)}_{model_name(data_edge)}.lib")
            models[(clock_edge, data_edge)] = model_groups(read(path), path)
    arrivals = read_arrivals(grid)
    pin_loads = read_pin_loads(grid)
    ignored = latency_ignored(grid)
    latest = tree_latency(cell)
    load_axes = {}
    counts = collections.Counter()
    widest = collections.defaultdict(float)

    for pin in signal_pins(cell):
        # The driver at the port sees the wire behind its resistance, so an
        # early analysis takes the pins alone
        total = pin.attribute("capacitance")
        if total is not None and pin.label() in pin_loads and pin_loads[pin.label()] < float(total):
            for name in ("fall_capacitance_range", "rise_capacitance_range"):
                position = next(index for index, item in enumerate(pin.items)
                                if isinstance(item, Attribute) and item.name == "capacitance")
                pin.items.insert(position + 1, Attribute(
                    name, f"{pin_loads[pin.label()]:.5f}, {float(total):.5f}", complex=True))
            counts["capacitance range"] += 1
        items = []
        for item in pin.items:
            if not (isinstance(item, Group) and item.name == "timing"):
                items.append(item)
                continue
            key = timing_key(pin, item)
            kind = key[2]
            if kind in CHECKS:
                for name in CHECK_TABLES:
                    rows = []
                    for clock_edge in axes["clock"]:
                        row = []
                        for data_edge in axes["data"]:
                            group = models[(clock_edge, data_edge)].get(key, {}).get(name)
                            if group is None:
                                raise Refused(f"{key} {name} missing from the model at "
                                              f"{clock_edge:g} and {data_edge:g} ps")
                            row.append(table_values(group)[0][0])
                        rows.append(row)
                    # The writer takes the clock latency off, which such a
                    # max delay does not, so the latest tree path goes back on
                    if key[0] in ignored and kind.startswith(("setup", "recovery")):
                        if key[1] not in latest:
                            raise Refused(f"{key}: no clock tree path on {key[1]}")
                        rows = [[value + latest[key[1]] for value in row] for row in rows]
                        counts["latency put back"] += name == CHECK_TABLES[0]
                    spread = max(max(row) for row in rows) - min(min(row) for row in rows)
                    widest[kind] = max(widest[kind], spread)
                    replace_table(item, name, table(name, CHECK_TEMPLATE, [axes["clock"], axes["data"]], rows))
                counts[kind] += 1
                items.append(item)
            elif kind == "rising_edge":
                capacitance = float(pin.attribute("capacitance") or 0.0)
                clock = axes["source"].get(key[1])
                if clock is None:
                    raise Refused(f"{key}: related pin is no clock source of the grid")
                early = Group("timing", "", [Attribute("related_pin", f'"{key[1]}"'),
                                              Attribute("timing_type", "rising_edge")]
                              + [Attribute(name, value) for name, value in EARLY])
                for name, rf, figure in DELAY_TABLES:
                    late_rows, early_rows = [], []
                    for clock_edge in axes["clock"]:
                        group = models[(clock_edge, axes["data"][0])].get(key, {}).get(name)
                        if group is None:
                            raise Refused(f"{key} {name} missing from the model at {clock_edge:g} ps")
                        loads = tuple(table_axis(group, 1))
                        template = load_axes.setdefault(loads, f"{DELAY_TEMPLATE}_{len(load_axes) + 1}")
                        written = table_values(group)[0]
                        found = arrivals.get((clock_edge, key[0], clock, rf))
                        if found is None:
                            raise Refused(f"{key[0]} {rf} from {clock} at {clock_edge:g} ps "
                                          f"not in {grid}/outputs.tsv")
                        # A timer counts the view's pin capacitance into the
                        # load, the low end of its range in the early analysis
                        at_load = interpolate(loads, written, found["load"] + capacitance)
                        at_early_load = interpolate(loads, written, found["load"] + pin_loads[key[0]])
                        low, high = found[figure]
                        late_row = [value + max(0.0, high - at_load) for value in written]
                        early_row = [max(0.0, min(value, value + low - at_early_load)) for value in written]
                        if figure == "arrival":
                            widest["early below late"] = max(widest["early below late"],
                                                             max(a - b for a, b in zip(late_row, early_row)))
                            widest["late above the writer"] = max(widest["late above the writer"],
                                                                  high - at_load)
                        late_rows.append(late_row)
                        early_rows.append(early_row)
                    replace_table(item, name, table(name, template, [axes["clock"], loads], late_rows))
                    early.items.append(table(name, template, [axes["clock"], loads], early_rows))
                counts["rising_edge"] += 1
                items += [item, early]
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                items.append(item)
            else:
                raise Refused(f"{key}: timing type {kind} is not handled")
        pin.items = items
    if not counts["rising_edge"] or not counts["hold_rising"]:
        raise Refused(f"{view_path}: no clock-to-output or no hold group found")
    add_templates(library, axes, load_axes)
    write(library, out_path)
    return counts, widest


def replace_table(timing, name, new):
    for index, item in enumerate(timing.items):
        if isinstance(item, Group) and item.name == name:
            timing.items[index] = new
            return
    raise Refused(f"timing group without {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("--grid", required=True)
    parser.add_argument("-o", "--output", help="default: the view in place")
    args = parser.parse_args()
    try:
        counts, widest = assemble(args.view, args.grid, args.output or args.view)
    except (Refused, OSError) as error:
        print(f"view_tables: {error}", file=sys.stderr)
        return 1
    print(f"view_tables: {args.output or args.view}: "
          + ", ".join(f"{counts[kind]} {kind}" for kind in CHECKS + ("rising_edge",) if counts[kind])
          + f" groups tabled, capacitance ranges on {counts['capacitance range']} pins, clock latency"
          + f" put back on {counts['latency put back']} setup groups; checks move by up to "
          + ", ".join(f"{widest[kind]:.1f} ps ({kind})" for kind in CHECKS if kind in widest)
          + f" over the edges; early arcs up to {widest['early below late']:.1f} ps under the late, "
          + f"late arcs raised by up to {widest['late above the writer']:.1f} ps to the timer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
