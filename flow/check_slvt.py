# ============================================================================
# check_slvt.py : share of SLVT cells in the final netlists
# ============================================================================

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="final netlist of match_engine")
parser.add_argument("--tile", required=True, help="final netlist of match_tile")
parser.add_argument("--limit", type=float, default=35.0, help="largest share in percent")
parser.add_argument("--out", required=True, help="summary file to write")
args = parser.parse_args()

TILE = "match_tile"
TOP = "match_engine"
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
MACRO = re.compile(r"^fakeram")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|//[^\n]*|/\*.*?\*/|\S", re.S)


def fail(message):
    print(f"FAIL  {'slvt share':<14}{message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Masters of the instances of one module, in a structural netlist
def masters(path, module):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read())
                  if not token.startswith(("//", "/*"))]
    found = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "module":
            name = tokens[index + 1]
            statement = []
            index += 2
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1
            cells = []
            while index < len(tokens) and tokens[index] != "endmodule":
                if tokens[index] == ";":
                    if statement and statement[0] not in KEYWORDS:
                        if len(statement) < 3 or statement[2] != "(":
                            fail(f"{path}: statement in {name} not understood: "
                                 f"{' '.join(statement[:6])}")
                        cells.append(statement[0])
                    statement = []
                else:
                    statement.append(tokens[index])
                index += 1
            if statement:
                fail(f"{path}: module {name} ends inside a statement")
            if name == module:
                found = cells
        index += 1
    if found is None:
        fail(f"{path} defines no module {module}")
    return found


# Standard cells of a level by flavour, with what was left out
def count(path, module):
    cells = masters(path, module)
    levels = {"cells": 0, "slvt": 0, "physical": 0, "macros": 0, "tiles": 0}
    for master in cells:
        if master == TILE:
            levels["tiles"] += 1
        elif MACRO.match(master):
            levels["macros"] += 1
        elif PHYSICAL_ONLY.match(master):
            levels["physical"] += 1
        elif STANDARD_CELL.search(master):
            levels["cells"] += 1
            levels["slvt"] += master.endswith("_SL")
        else:
            fail(f"{path}: {master} is neither an ASAP7 cell, an SRAM nor the tile")
    if not levels["cells"]:
        fail(f"{path}: no standard cells in {module}")
    return levels


# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

tile = count(args.tile, TILE)
top = count(args.top, TOP)
if tile["tiles"] or tile["macros"]:
    fail(f"{args.tile}: {TILE} holds blocks of its own")
if not top["tiles"]:
    fail(f"{args.top}: no instance of {TILE}")

overall = {
    "cells": top["cells"] + top["tiles"] * tile["cells"],
    "slvt": top["slvt"] + top["tiles"] * tile["slvt"],
}
rows = [
    (TILE, tile),
    (f"{TOP} own", top),
    (f"overall ({top['tiles']} tiles)", overall),
]

lines = [
    "SLVT share of the standard cells (masters ending in _SL)",
    "",
    f"  tile netlist  {args.tile}",
    f"  top netlist   {args.top}",
    "",
    f"  {'level':<22}{'cells':>9}{'SLVT':>9}{'share':>9}",
]
failures = []
for name, level in rows:
    share = 100.0 * level["slvt"] / level["cells"]
    lines.append(f"  {name:<22}{level['cells']:>9}{level['slvt']:>9}{share:>8.1f}%")
    if share > args.limit:
        failures.append(f"{name.split()[0]} {share:.1f}% of {level['cells']} cells are SLVT, "
                        f"above {args.limit:.0f}%")

lines += [
    "",
    f"The SRAM macros ({top['macros']} in the top) and the tile instances are not counted",
    "as cells of the top. Fillers and taps carry no logic and are left out as well.",
    "final.tcl removes them from 6_final.v, and the netlists read here held "
    f"{tile['physical']} (tile)",
    f"and {top['physical']} (top).",
    "",
]
lines += [f"FAIL  {'slvt share':<14}{message}" for message in failures]
if not failures:
    lines.append(f"PASS  {'slvt share':<14}every level at or below {args.limit:.0f}%")

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[5:]))
sys.exit(1 if failures else 0)
