# ============================================================================
# flat_late_tile.py : top netlist copy with one tile clock delayed
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="netlist of match_engine")
parser.add_argument("out", help="netlist copy to write")
parser.add_argument("--tile", type=int, required=True, help="index of the tile to delay")
parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

instance = re.compile(r"\bmatch_tile\s+\\g_tile\[" + str(args.tile) + r"\]\.u_tile\s+\(")
found = instance.search(text)
if not found:
    sys.exit(f"flat_late_tile: no instance g_tile[{args.tile}].u_tile in {args.netlist}")
close = text.index(";", found.end())
statement = text[found.start():close]
clock = re.compile(r"\.clk\((\s*(?:\\\S+\s|[^\s)]+)\s*)\)")
connection = clock.search(statement)
if not connection:
    sys.exit(f"flat_late_tile: g_tile[{args.tile}].u_tile has no clk connection")

# Rewire the tile's clk pin through one buffer
source = connection.group(1).strip()
statement = (statement[:connection.start()] + ".clk(flat_late_clk)"
             + statement[connection.end():])
text = (text[:found.start()] + "wire flat_late_clk;\n"
        + f" {args.buffer} flat_late_buffer (.A({source} ), .Y(flat_late_clk));\n "
        + statement + text[close:])

with open(args.out, "w") as handle:
    handle.write(text)
print(f"flat_late_tile: g_tile[{args.tile}].u_tile/clk now behind flat_late_buffer, "
      f"fed from {source}")
