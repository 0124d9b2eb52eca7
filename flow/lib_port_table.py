#!/usr/bin/env python3
# ============================================================================
# lib_port_table.py : port timing of the top by interface, from its Liberty
# ============================================================================
"""Worst port arcs of the top's Liberty views by interface.

  lib_port_table.py --ss LIB --ff LIB [--load FF] [--source TEXT] [--doc FILE [--check]]

For each interface: the largest setup and hold requirement of its inputs
(setup_rising and hold_rising, rise and fall constraint, over every point of
the clock edge by data edge table up to the port's max_transition) and the
latest and earliest clock-to-output delay of its outputs (rising_edge,
cell_rise and cell_fall at --load, 5 fF unless given, over every clock edge;
the latest from the late arcs, the earliest from the arcs marked
min_delay_flag or sdf_cond "early"), at SS and FF. With --doc the table replaces the text between
'.. BEGIN GENERATED lib_port_table' and '.. END GENERATED lib_port_table' of
FILE; --check only compares.
"""

import argparse
import bisect
import re
import sys
import textwrap

import liberty_text
from liberty_text import Refused

BEGIN = ".. BEGIN GENERATED lib_port_table"
END = ".. END GENERATED lib_port_table"

INTERFACES = [
    ("input stream", r"^s_axis_"),
    ("output stream", r"^m_axis_"),
    ("APB", r"^apb_"),
    ("scan chains 0 to 35 (clk)", r"^scan_(in|out)\[([0-9]|[12][0-9]|3[0-5])\]$"),
    ("scan chain 36 (pclk)", r"^scan_(in|out)\[36\]$"),
]

ARCS = (("setup", "setup"), ("hold", "hold"), ("max", "clock to output, latest"),
        ("min", "clock to output, earliest"))

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")

CLOCK_VARIABLES = {"related_pin_transition", "input_net_transition"}
OTHER_VARIABLES = {"data": {"constrained_pin_transition"}, "load": {"total_output_net_capacitance"}}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    if x <= xs[0]:
        i = 0
    elif x >= xs[-1]:
        i = len(xs) - 2
    else:
        i = bisect.bisect_right(xs, x) - 1
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def templates(library):
    """{name: (variables, axes)} of the library's lu_table_templates."""
    found = {}
    for group in library.groups("lu_table_template"):
        variables, axes = [], []
        for index in (1, 2, 3):
            variable = group.attribute(f"variable_{index}")
            if variable is None:
                break
            variables.append(variable.strip())
            axes.append(liberty_text.table_axis(group, index))
        found[group.label()] = (variables, axes)
    return found


def grid(group, known, other, where):
    """(clock edges, other axis, rows) of a table, rows[clock][other].

    A scalar table, or one without a clock or other axis, gets a single
    point (None) on the axis it lacks."""
    rows = liberty_text.table_values(group)
    template = group.args.strip()
    if template == "scalar":
        if len(rows) != 1 or len(rows[0]) != 1:
            raise Refused(f"{where}: scalar {group.name} with {sum(map(len, rows))} values")
        return [None], [None], rows
    if template not in known:
        raise Refused(f"{where}: {group.name} refers to template {template}, which the library lacks")
    variables, template_axes = known[template]
    roles = []
    for variable in variables:
        if variable in CLOCK_VARIABLES:
            roles.append("clock")
        elif variable in OTHER_VARIABLES[other]:
            roles.append(other)
        else:
            raise Refused(f"{where}: {group.name} over {variable}, which is not a {other} axis")
    if len(set(roles)) != len(roles):
        raise Refused(f"{where}: {group.name} over {', '.join(variables)}")
    axes = []
    for index, default in enumerate(template_axes, 1):
        axis = liberty_text.table_axis(group, index) or default
        if not axis:
            raise Refused(f"{where}: {group.name} has no index_{index}")
        if any(b <= a for a, b in zip(axis, axis[1:])):
            raise Refused(f"{where}: {group.name} index_{index} does not rise")
        axes.append(axis)
    if len(axes) == 1:
        rows = [[value for row in rows for value in row]]
        if len(rows[0]) != len(axes[0]):
            raise Refused(f"{where}: {group.name} has {len(rows[0])} values over {len(axes[0])} points")
        if roles == ["clock"]:
            return axes[0], [None], [[value] for value in rows[0]]
        return [None], axes[0], rows
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise Refused(f"{where}: {group.name} values are not {len(axes[0])} by {len(axes[1])}")
    if roles[0] == "clock":
        return axes[0], axes[1], rows
    return axes[1], axes[0], [list(column) for column in zip(*rows)]


def check_worst(group, known, limit, where, ranges):
    """Largest constraint over every clock edge and every data edge up to limit."""
    clocks, datas, rows = grid(group, known, "data", where)
    if clocks[0] is not None:
        ranges["clock"].update((clocks[0], clocks[-1]))
    if datas[0] is None:
        return max(value for row in rows for value in row)
    edges = [edge for edge in datas if limit is None or edge <= limit]
    if limit is not None and datas[0] < limit < datas[-1] and limit not in datas:
        edges.append(limit)
    if not edges:
        edges = [datas[0]]
    ranges["data"].update((min(edges), max(edges)))
    return max(interpolate(datas, row, edge) for row in rows for edge in edges)


def delays_at_load(group, known, load, where, ranges):
    """Delay at load for every clock edge of the table."""
    clocks, loads, rows = grid(group, known, "load", where)
    if clocks[0] is not None:
        ranges["clock"].update((clocks[0], clocks[-1]))
    if loads[0] is None:
        return [row[0] for row in rows]
    if not loads[0] <= load <= loads[-1]:
        raise Refused(f"{where}: {group.name} load axis {loads[0]:g} to {loads[-1]:g} fF "
                      f"does not hold {load:g} fF")
    return [interpolate(loads, row, load) for row in rows]


# ----------------------------------------------------------------------------
# Arcs of a view
# ----------------------------------------------------------------------------

def is_early(timing):
    return (timing.attribute("min_delay_flag") == "true"
            or liberty_text.unquote(timing.attribute("sdf_cond") or "") == "early")


def arcs(path, load, ranges=None):
    """{pin: {(kind, clock): value}} with kind setup, hold, max, min."""
    if ranges is None:
        ranges = {"clock": set(), "data": set()}
    library = liberty_text.read(path)
    cell = liberty_text.only_cell(library, path)
    known = templates(library)
    default = library.attribute("default_max_transition")
    default = float(default) if default is not None else None

    found = {}
    late_minimum = {}
    late_only = []
    early_seen = False
    for pin in liberty_text.signal_pins(cell):
        name = pin.label()
        limit = pin.attribute("max_transition")
        limit = float(limit) if limit is not None else default
        figures = {}
        clocks = {"early": set(), "late": set()}
        for timing in pin.groups("timing"):
            kind = timing.attribute("timing_type")
            clock = timing.attribute("related_pin")
            if kind is None or clock is None:
                continue
            clock = liberty_text.unquote(clock)
            where = f"{path} pin {name} {kind} to {clock}"

            if kind in CHECK_TYPES:
                tables = [group for edge in CHECK_TABLES for group in timing.groups(edge)]
                if not tables:
                    raise Refused(f"{where}: no rise_constraint or fall_constraint")
                value = max(check_worst(group, known, limit, where, ranges) for group in tables)
                key = (CHECK_TYPES[kind], clock)
                figures[key] = max(value, figures.get(key, value))

            elif kind == "rising_edge":
                tables = [group for edge in DELAY_TABLES for group in timing.groups(edge)]
                if not tables:
                    raise Refused(f"{where}: no cell_rise or cell_fall")
                delays = [value for group in tables
                          for value in delays_at_load(group, known, load, where, ranges)]
                if is_early(timing):
                    early_seen = True
                    clocks["early"].add(clock)
                    figures[("min", clock)] = min(delays + [figures.get(("min", clock), min(delays))])
                else:
                    clocks["late"].add(clock)
                    figures[("max", clock)] = max(delays + [figures.get(("max", clock), max(delays))])
                    late_minimum.setdefault(name, {})
                    late_minimum[name][clock] = min(delays + [late_minimum[name].get(clock, min(delays))])
        late_only += [f"{name} to {clock}" for clock in sorted(clocks["late"] - clocks["early"])]
        if figures:
            found[name] = figures

    # A view without early arcs times both analyses on its one arc, while a
    # view with them must carry one beside every late arc.
    if early_seen and late_only:
        more = f" and {len(late_only) - 5} more" if len(late_only) > 5 else ""
        raise Refused(f"{path}: no early arc beside the late one of {', '.join(late_only[:5])}{more}")
    if not early_seen:
        for name, minimum in late_minimum.items():
            for clock, value in minimum.items():
                found[name][("min", clock)] = value
    return found


# ----------------------------------------------------------------------------
# Table text
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def worst(found, pattern, kind):
    best = None
    for pin, figures in found.items():
        if not re.search(pattern, pin):
            continue
        for (arc_kind, clock), value in figures.items():
            if arc_kind != kind:
                continue
            if best is None or (value < best[0] if kind == "min" else value > best[0]):
                best = (value, pin, clock)
    return best


def span(values):
    if not values:
        return None
    return f"{min(values):g} to {max(values):g} ps"


def generate(ss, ff, load, source):
    ranges = {"clock": set(), "data": set()}
    views = {"SS": ss, "FF": ff}
    corners = {corner: arcs(path, load, ranges) for corner, path in views.items()}

    rows = []
    missing = {corner: [] for corner in views}
    for interface, pattern in INTERFACES:
        for kind, label in ARCS:
            row = [interface, label]
            for corner in views:
                best = worst(corners[corner], pattern, kind)
                if best is None:
                    missing[corner].append(f"{label} of {interface}")
                    continue
                if len(row) == 2:
                    row.append(best[2])
                row += [f"{best[0]:.1f}", best[1]]
            rows.append(row)
    faults = [f"{views[corner]} ({corner}) has no arc for {'; '.join(names)}"
              for corner, names in missing.items() if names]
    if faults:
        raise Refused("\n".join(faults))

    clock_edges, data_edges = span(ranges["clock"]), span(ranges["data"])
    over = []
    if clock_edges:
        over.append(f"clock edges of {clock_edges}")
    if data_edges:
        over.append(f"data edges of {data_edges}")
    over = f" The tables read span {' and '.join(over)}." if over else ""
    out = [BEGIN, f".. Generated by flow/lib_port_table.py from {source}; do not edit by hand.", ""]
    out += textwrap.wrap(
        f"The following table gives the worst port arc of each interface in the top's Liberty "
        f"views, generated from {source}, in ps from the clock pin's edge, with the port that "
        f"has it. Setup and hold are the largest requirement of an input over every point of "
        f"its rise and fall check tables, up to the port's own transition limit where it has "
        f"one. The latest clock-to-output delay is the largest of the late arcs and the earliest "
        f"the smallest of the early arcs, both at a {load:g} fF load and over every clock edge."
        f"{over}", 76)
    out.append("")
    out += table(["Interface", "Arc", "Clock", "SS (ps)", "SS port", "FF (ps)", "FF port"], rows)
    out += ["", END]
    return "\n".join(out) + "\n"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--load", type=float, default=5.0)
    parser.add_argument("--source", default=None)
    parser.add_argument("--doc")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    try:
        text = generate(args.ss, args.ff, args.load, args.source or f"{args.ss} and {args.ff}")
    except (Refused, OSError, ValueError) as error:
        print(f"lib_port_table: {error}", file=sys.stderr)
        return 1
    if not args.doc:
        sys.stdout.write(text)
        return 0
    with open(args.doc) as handle:
        doc = handle.read()
    start, stop = doc.find(BEGIN), doc.find(END)
    if start < 0 or stop < start:
        print(f"lib_port_table: {args.doc} has no lines {BEGIN} and {END}", file=sys.stderr)
        return 1
    stop = doc.index("\n", stop) + 1
    updated = doc[:start] + text + doc[stop:]
    if args.check:
        if updated != doc:
            print(f"FAIL  port table    {args.doc} differs from the table of {args.ss} and {args.ff}")
            return 1
        print(f"PASS  port table    {args.doc} holds the table of {args.ss} and {args.ff}")
        return 0
    with open(args.doc, "w") as handle:
        handle.write(updated)
    print(f"port table of {args.ss} and {args.ff} written to {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
