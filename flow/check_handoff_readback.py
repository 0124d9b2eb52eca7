#!/usr/bin/env python3
# ============================================================================
# check_handoff_readback.py : read the hand-off views back as an integrator
# ============================================================================
"""Read every hand-off view back once and compare every port's slack.

Each view must be there and match the manifest, and each Liberty view must
declare VDD and VSS as supply pins at its corner's voltage. Each session is
a fresh OpenROAD or OpenSTA (flow/handoff_readback.tcl):

  integrator   per level: LEF with the platform's, Liberty at SS, FF and TT,
               netlist linked, port lists and supply pins compared, SDC of a
               mode read (the tile's SPEF is read in its func session)
  liberty      per level and corner: the level's Liberty behind a wrapper
               with the netlist's ports
  database     per level and corner: the netlist, SPEF and func SDC, the
               top's tiles read as their hand-off Liberty

and KLayout reads each GDS. Every port that the hand-off SDC gives a delay
is timed in the liberty and database sessions under the same conditions:
the SDC's driving cell and load at the port, input or output delay 0 against
that delay's clock, no derate and no uncertainty (the views carry neither).
The worst setup (max) and hold (min) slack through each port is compared.
A view is optimistic where its slack exceeds the database's by more than
--tolerance: an input's setup or hold, an output's latest or earliest
clock-to-output.

The check fails on a missing view, a manifest that differs, a view without
its supply pins, a session that stops or a view that does not read, port
lists that disagree, a port that the database constrains and the view does
not, and any optimistic figure.
"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_manifest  # noqa: E402
from liberty_supplies import cell_library_voltage  # noqa: E402
from liberty_text import Refused, only_cell, read, signal_pins  # noqa: E402

LEVELS = ("match_tile", "match_engine")
CORNERS = ("ss", "ff", "tt")
MODES = ("func", "shift")
KINDS = (("input", "max", "setup"), ("input", "min", "hold"),
         ("output", "max", "latest output"), ("output", "min", "earliest output"))


def views(level):
    return ([f"{level}/{level}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef")]
            + [f"{level}/{level}.{mode}.sdc" for mode in MODES]
            + [f"{level}/{level}.{corner}.lib" for corner in CORNERS])


def fail(what, text):
    print(f"FAIL  {what:<13} {text}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def wrapper(netlist, path, module="match_engine"):
    """A module readback_top with the netlist's ports, around the level's cell."""
    with open(netlist) as handle:
        text = handle.read(400000)
    header = re.search(rf"module\s+{module}\s*\((.*?)\);(.*?)\n\s*\n", text, re.S)
    if not header:
        raise SystemExit(f"FAIL  netlist       {netlist} has no module {module} header")
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\S+?)\s*;",
                              header.group(2), re.M)
    names = [name for _, _, name in declarations]
    lines = [f"module readback_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};"
              for direction, width, name in declarations]
    lines.append(f"  {module} u_model (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(names)


def lef_size(path):
    with open(path) as handle:
        found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), re.M)
    return (float(found.group(1)), float(found.group(2))) if found else None


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def session(args, name, tool, env):
    """Run one fresh session; return (name, result lines, status, seconds)."""
    out = os.path.join(args.work, name + ".tsv")
    log = os.path.join(args.work, name + ".log")
    for stale in (out,):
        if os.path.exists(stale):
            os.remove(stale)
    full = dict(os.environ, READBACK_OUT=out, READBACK_IDEAL="1" if args.ideal else "0", **env)
    if tool == "openroad":
        command = [args.openroad, "-no_init", "-no_splash", "-exit", "-threads", "1", args.script]
    else:
        command = [args.sta, "-no_init", "-no_splash", "-exit", args.script]
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=full,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = []
    if os.path.exists(out):
        with open(out) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    errors = []
    with open(log) as handle:
        for line in handle:
            if re.match(r"^(Error|\[ERROR)", line):
                errors.append(line.strip())
    return name, lines, status, time.time() - started, errors


def gds_session(args, level):
    path = os.path.join(args.handoff, level, level + ".gds")
    code = (
        "import sys, klayout.db as k\n"
        "l = k.Layout(); l.read(sys.argv[1])\n"
        "tops = [c.name for c in l.top_cells()]\n"
        "cell = l.cell(sys.argv[2])\n"
        "b = cell.dbbox() if cell else None\n"
        "print('tops', ' '.join(tops))\n"
        "print('bbox', b.left, b.bottom, b.right, b.top) if b else print('bbox none')\n"
    )
    done = subprocess.run([args.klayout_python, "-c", code, path, level], capture_output=True,
                          text=True, timeout=args.timeout)
    return done.returncode, done.stdout, done.stderr


# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

def supply_faults(path, voltage):
    """What a Liberty view lacks of its supply pins, as a list of faults."""
    try:
        library = read(path)
        cell = only_cell(library, path)
    except (Refused, OSError) as error:
        return [f"{path} does not read: {error}"]
    faults = []
    maps = {}
    for item in library.items:
        if getattr(item, "complex", False) and item.name == "voltage_map":
            name, _, value = item.value.partition(",")
            maps[name.strip()] = float(value)
    if "VDD" not in maps or abs(maps["VDD"] - voltage) > 1e-6:
        faults.append(f"voltage_map VDD {maps.get('VDD')}, the cell libraries give {voltage}")
    if maps.get("VSS") != 0.0:
        faults.append(f"voltage_map VSS {maps.get('VSS')}")
    types = {group.label(): (group.attribute("pg_type"), group.attribute("voltage_name"))
             for group in cell.groups("pg_pin")}
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        if types.get(name) != (kind, name):
            faults.append(f"pg_pin {name} is {types.get(name)}, ({kind}, {name}) expected")
    bare = [pin.label() for pin in signal_pins(cell)
            if pin.attribute("related_power_pin") != "VDD" or pin.attribute("related_ground_pin") != "VSS"]
    if bare:
        faults.append(f"{len(bare)} signal pins without VDD and VSS as related pins ({', '.join(bare[:3])})")
    plain = [pin.label() for pin in signal_pins(cell) if pin.label() in ("VDD", "VSS")]
    if plain:
        faults.append(f"supplies also listed as signal pins ({', '.join(plain)})")
    return faults


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--libs-ss", required=True)
    parser.add_argument("--libs-ff", required=True)
    parser.add_argument("--libs-tt", required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--lefs", required=True, help="technology, cell and SRAM LEFs")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS,
                        help="levels whose arcs are compared (self-test)")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS,
                        help="corners whose arcs are compared (self-test)")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--klayout-python", default="python3")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--ideal", action="store_true",
                        help="diagnosis: no driver at any input")
    args = parser.parse_args()
    args.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl")
    os.makedirs(args.work, exist_ok=True)
    started = time.time()
    faults = 0

    # Every view there and as the manifest lists it
    expected = [name for level in LEVELS for name in views(level)]
    for name in expected:
        path = os.path.join(args.handoff, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("views", f"missing view {name}")
            faults += 1
    manifest = os.path.join(args.handoff, "MANIFEST")
    status = handoff_manifest.check(argparse.Namespace(manifest=manifest, expect=expected))
    faults += status
    if faults:
        print(f"check_handoff_readback: {faults} faults before any view was read")
        return 1

    # Supply pins of every Liberty view
    libs = {"ss": args.libs_ss, "ff": args.libs_ff, "tt": args.libs_tt}
    for corner in CORNERS:
        voltage = cell_library_voltage(libs[corner].split())
        for level in LEVELS:
            name = f"{level}/{level}.{corner}.lib"
            found = supply_faults(os.path.join(args.handoff, name), voltage)
            for text in found:
                fail("supplies", f"{name}: {text}")
            faults += len(found)
            if not found:
                print(f"PASS  supplies      {name}: VDD {voltage:.2f} V and VSS as supply pins, "
                      f"related on every signal pin")

    view = lambda level, suffix: os.path.join(args.handoff, level, level + suffix)
    wrappers = {}
    for level in LEVELS:
        wrappers[level] = os.path.join(args.work, f"readback_{level}.v")
        wrapper(view(level, ".v"), wrappers[level], level)

    lefs = f"{args.lefs} {view('match_tile', '.lef')}"
    jobs = {
        "integrator_match_engine_shift": ("openroad", dict(
            READBACK_STEP="integrator", READBACK_DESIGN="match_engine",
            READBACK_LIBS=f"{args.libs_ss} {args.sram_libs} {view('match_tile', '.ss.lib')}",
            READBACK_LEFS=f"{lefs} {view('match_engine', '.lef')}",
            READBACK_VIEWS=" ".join(view("match_engine", f".{corner}.lib") for corner in CORNERS),
            READBACK_NETLIST=view("match_engine", ".v"),
            READBACK_SDCS=view("match_engine", ".shift.sdc"))),
    }
    for mode in MODES:
        jobs[f"integrator_match_tile_{mode}"] = ("openroad", dict(
            READBACK_STEP="integrator", READBACK_DESIGN="match_tile",
            READBACK_LIBS=args.libs_ss, READBACK_LEFS=lefs,
            READBACK_VIEWS=" ".join(view("match_tile", f".{corner}.lib") for corner in CORNERS),
            READBACK_NETLIST=view("match_tile", ".v"), READBACK_SDCS=view("match_tile", f".{mode}.sdc"),
            READBACK_SPEF=view("match_tile", ".spef") if mode == "func" else ""))
    for level in args.levels:
        macros = f"{args.sram_libs} " if level == "match_engine" else ""
        for corner in args.corners:
            tiles = f" {view('match_tile', f'.{corner}.lib')}" if level == "match_engine" else ""
            jobs[f"liberty_{level}_{corner}"] = ("sta", dict(
                READBACK_STEP="arcs", READBACK_SOURCE="liberty", READBACK_DESIGN=level,
                READBACK_LIBS=f"{libs[corner]} {view(level, f'.{corner}.lib')}",
                READBACK_WRAPPER=wrappers[level], READBACK_SDC=view(level, ".func.sdc")))
            jobs[f"database_{level}_{corner}"] = ("sta", dict(
                READBACK_STEP="arcs", READBACK_SOURCE="database", READBACK_DESIGN=level,
                READBACK_LIBS=f"{libs[corner]} {macros}{tiles}".strip(),
                READBACK_NETLIST=view(level, ".v"), READBACK_SPEF=view(level, ".spef"),
                READBACK_SDC=view(level, ".func.sdc")))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(session, args, name, tool, env) for name, (tool, env) in jobs.items()]
        gds = {level: pool.submit(gds_session, args, level) for level in LEVELS}
        for future in concurrent.futures.as_completed(futures):
            name, lines, status, seconds, errors = future.result()
            results[name] = lines
            print(f"session {name}: exit {status}, {seconds:.0f} s")
            if status != 0 or errors:
                fail("session", f"{name} stopped or reported errors (exit {status}): "
                     f"{'; '.join(errors[:3])} (see {args.work}/{name}.log)")
                faults += 1
            for line in lines:
                if line[0] == "missing":
                    fail("read-back", f"{name}: {line[1]}: {line[2]}")
                    faults += 1

    report = []
    say = lambda text="": report.append(text)
    say("Read-back of the hand-off views in " + args.handoff)
    if args.ideal:
        say("Diagnosis: every input undriven (ideal edges)")
    say()

    # Integrator sessions
    for name in sorted(n for n in results if n.startswith("integrator")):
        for line in results[name]:
            if line[0] in ("info", "ports"):
                say(f"{name:<32} {' '.join(line[1:])}")
            if line[0] == "info" and line[1] == "pg_pins" and \
                    sorted(line[3].split(",")) != ["VDD:power", "VSS:ground"]:
                fail("supplies", f"{name}: the reader finds supply pins '{line[3]}' in {line[2]}")
                faults += 1
    say()

    # GDS
    for level in LEVELS:
        status, out, err = gds[level].result()
        found = dict(line.split(" ", 1) for line in out.splitlines() if " " in line)
        size = lef_size(view(level, ".lef"))
        if status != 0 or "bbox" not in found or found["bbox"] == "none":
            fail("gds", f"{level}.gds does not read or has no cell {level}: {err.strip()[:200]}")
            faults += 1
            continue
        left, bottom, right, top_edge = (float(value) for value in found["bbox"].split())
        say(f"gds {level:<12} top cells {found.get('tops', '')}; cell {level} spans "
            f"{left:.3f} {bottom:.3f} to {right:.3f} {top_edge:.3f} um, LEF size {size[0]} x {size[1]}")
        if left < -0.001 or bottom < -0.001 or right > size[0] + 0.001 or top_edge > size[1] + 0.001:
            fail("gds", f"{level}.gds reaches outside its LEF outline")
            faults += 1
    say()

    # Slack through every port
    say(f"Slack through every port in ps, Liberty against netlist + SPEF + SDC; optimism is the")
    say(f"Liberty's slack above the database's, failing over {args.tolerance:g} ps")
    header = ["level", "corner", "figure", "ports", "worst optimism", "at port", "worst pessimism", "at port"]
    rows = []
    compared = 0
    optimistic = []
    for level in args.levels:
        for corner in args.corners:
            figures = {}
            for source in ("liberty", "database"):
                for line in results.get(f"{source}_{level}_{corner}", []):
                    if line[0] == "slack":
                        _, port, kind, clock, setup, hold = line
                        figures.setdefault((port, kind), {})[source] = dict(max=setup, min=hold)
            if not figures:
                fail("arcs", f"{level} at {corner.upper()}: no slack read in either session")
                faults += 1
                continue
            for kind, side, label in KINDS:
                worst = (None, "")
                best = (None, "")
                count = 0
                for (port, port_kind), pair in sorted(figures.items()):
                    if port_kind != kind:
                        continue
                    if "liberty" not in pair or "database" not in pair:
                        fail("arcs", f"{level} {port} at {corner.upper()}: not read in the "
                             f"{'liberty' if 'liberty' not in pair else 'database'} session")
                        faults += 1
                        continue
                    lib, db = pair["liberty"][side], pair["database"][side]
                    if db == "none":
                        continue
                    if lib == "none":
                        fail("arcs", f"{level} {port} {label} at {corner.upper()}: the database has "
                             f"{db} ps of slack, the view constrains nothing")
                        faults += 1
                        continue
                    count += 1
                    delta = float(lib) - float(db)
                    if worst[0] is None or delta > worst[0]:
                        worst = (delta, port)
                    if best[0] is None or delta < best[0]:
                        best = (delta, port)
                    if delta > args.tolerance:
                        optimistic.append(f"{level} {port} {label} at {corner.upper()}: Liberty {lib} ps "
                                          f"of slack, database {db} ps ({delta:+.1f} ps)")
                compared += count
                rows.append([level, corner.upper(), label, str(count),
                             "-" if worst[0] is None else f"{worst[0]:+.1f}", worst[1],
                             "-" if best[0] is None else f"{best[0]:+.1f}", best[1]])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        say("  ".join(value.rjust(width) if i in (3, 4, 6) else value.ljust(width)
                      for i, (value, width) in enumerate(zip(row, widths))))
    say()
    for level in args.levels:
        for corner in args.corners:
            for line in results.get(f"database_{level}_{corner}", []):
                if line[0] == "info" and line[1] == "annotation":
                    say(f"database {level} {corner}: {line[2]} drivers {line[3]}")
    with open(os.path.join(args.work, "results.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    for text in optimistic:
        fail("optimistic", text)
    faults += len(optimistic)
    seconds = time.time() - started
    if faults:
        print(f"FAIL  read-back     {faults} faults in {seconds:.0f} s (see {args.work})")
        return 1
    print(f"PASS  read-back     every view read, {compared} port figures of "
          f"{' and '.join(args.levels)} at {', '.join(c.upper() for c in args.corners)} compared, "
          f"none optimistic by over {args.tolerance:g} ps, in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
