# ============================================================================
# check_floorplan.py : outline, pins, layers and scan of a placed level
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

placed_db = sys.argv[1]
design_name = os.environ["DESIGN"]
is_tile = design_name == "match_tile"

tech = Tech()
design = Design(tech)
design.readDb(placed_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {detail}")
    if not passed:
        failures.append(name)


# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

# The 58% target is the placed utilization. A final database, known by its
# fillers, adds the clock tree and repair, and its figure is only reported.
if is_tile:
    fillers = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER")]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in block.getInsts()
                    if not inst.getMaster().getName().startswith("FILLER"))
    utilization = 100.0 * cell_area / (core.dx() * core.dy())
    if fillers:
        print(f"INFO  utilization    {utilization:.1f}% after routing; the placed target is checked on 3_place.odb")
    else:
        check("utilization", abs(utilization - 58.0) <= 3.0, f"{utilization:.1f}% (58 +- 3)")

target_ratio = 0.5 if is_tile else 2.0
ratio = die.dx() / die.dy()
check("outline", abs(ratio / target_ratio - 1.0) <= 0.10,
      f"width/height {ratio:.3f} (target {target_ratio}, +- 10%)")

# ----------------------------------------------------------------------------
# Signal pins on the south edge, within the layer limit
# ----------------------------------------------------------------------------

limits = {"match_tile": "M6", "match_engine": "M7"}
routing_layer = os.environ.get("MAX_ROUTING_LAYER", "")
limit = tech.getTech().findLayer(limits[design_name]).getRoutingLevel()
check("flow layers", routing_layer == limits[design_name],
      f"MAX_ROUTING_LAYER {routing_layer or 'unset'} (must be {limits[design_name]})")
block_limit = block.getMaxRoutingLayer()
check("db layers", 0 < block_limit <= limit, f"block routing limit at level {block_limit}")

pin_layers = {"M3", "M5"} if is_tile else None
off_edge, off_layer, unplaced = [], [], []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins:
        unplaced.append(bterm.getName())
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if box.yMin() != die.yMin():
                off_edge.append(bterm.getName())
            if layer.getRoutingLevel() > limit or (pin_layers and layer.getName() not in pin_layers):
                off_layer.append(f"{bterm.getName()}:{layer.getName()}")
check("pins placed", not unplaced, f"{len(unplaced)} unplaced {' '.join(unplaced[:5])}")
check("pins south", not off_edge, f"{len(off_edge)} off the south edge {' '.join(off_edge[:5])}")
check("pin layers", not off_layer, f"{len(off_layer)} on a wrong layer {' '.join(off_layer[:5])}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

with open(os.environ["SCAN_PKG"]) as source:
    package = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", source.read()))
first = 0 if is_tile else int(package["TILES"]) * int(package["TILE_CHAINS"])
count = int(package["TILE_CHAINS"]) if is_tile else \
    int(package["TOP_CHAINS"]) + int(package["APB_CHAINS"])

scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
open_si = [inst.getName() for inst in scan_flops if inst.findITerm("SI").getNet() is None]
check("scan inputs", scan_flops and not open_si,
      f"{len(scan_flops)} scan flops, {len(open_si)} with SI open {' '.join(open_si[:3])}")

# Repair puts buffers into long chain links, so a link is followed through
# buffers to the next scan input or port.
def link_ends(net):
    ends, pending, visited = [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ends += list(current.getBTerms())
        for term in current.getITerms():
            master = term.getInst().getMaster().getName()
            if term.isOutputSignal():
                continue
            if master.startswith(("BUF", "HB")):
                pending.append(term.getInst().findITerm("Y").getNet())
            else:
                ends.append(term)
    return ends


complete, on_chain, bad_stage = 0, 0, []
for port in range(first, first + count):
    scan_in = block.findBTerm(f"scan_in[{port}]")
    net = scan_in.getNet() if scan_in else None
    seen = set()
    while net is not None:
        ends = link_ends(net)
        if any(isinstance(end, odb.dbBTerm) and end.getName() == f"scan_out[{port}]" for end in ends):
            complete += 1
            break
        following = [end.getInst() for end in ends
                     if isinstance(end, odb.dbITerm) and end.getMTerm().getName() == "SI"
                     and end.getInst().getMaster().getName().startswith("SDFH")]
        if len(following) != 1 or following[0].getName() in seen:
            break
        inst = following[0]
        seen.add(inst.getName())
        if "first_stage" in inst.getName():
            bad_stage.append(inst.getName())
        net = inst.findITerm("QN").getNet()
    on_chain += len(seen)
check("scan chains", complete == count, f"{complete} of {count} chains reach their scan_out")
check("chain cover", on_chain == len(scan_flops) or not is_tile,
      f"{on_chain} of {len(scan_flops)} scan flops on this level's chains")
check("sync stages", not bad_stage, f"{len(bad_stage)} synchronizer first stages on chains")

# ----------------------------------------------------------------------------
# Top: keep-out, macro orientations and channels
# ----------------------------------------------------------------------------

if not is_tile:
    # The keep-out is read from its hard blockage, which must stand within a
    # nanometre of its place, so that cells abutting it never count as inside.
    half = 15 * dbu
    centre_x = die.xMin() + die.dx() // 3
    centre_y = die.yMin() + die.dy() // 2
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    if len(hard) == 1:
        box = hard[0]
        keep_out = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        expected = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
        offset = max(abs(a - b) for a, b in zip(keep_out, expected))
    else:
        keep_out, offset = (centre_x - half, centre_y - half, centre_x + half, centre_y + half), None
    check("keep-out box", offset is not None and offset <= 1,
          f"{len(hard)} hard blockages, {'-' if offset is None else offset} dbu from"
          f" the 30 um square at ({centre_x / dbu:.3f}, {centre_y / dbu:.3f}) um")

    layers_closed = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) == keep_out:
            layers_closed.add(box.getTechLayer().getName())
    missing = [name for name in ("M1", "M2", "M3", "M4", "M5") if name not in layers_closed]
    check("keep-out metal", not missing, f"routing blockages on M1 to M5, missing {' '.join(missing) or 'none'}")

    inside = []
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() < keep_out[2] and box.xMax() > keep_out[0] and \
           box.yMin() < keep_out[3] and box.yMax() > keep_out[1]:
            inside.append(inst.getName())
    check("keep-out", not inside, f"{len(inside)} instances inside {' '.join(inside[:3])}")

    tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "match_tile"]
    wrong = []
    for inst in tiles:
        box = inst.getBBox()
        expected = "R0" if (box.yMin() + box.yMax()) // 2 > centre_y else "MX"
        if inst.getOrient() != expected:
            wrong.append(f"{inst.getName()}:{inst.getOrient()}")
    check("tile orients", len(tiles) == int(package["TILES"]) and not wrong,
          f"{len(tiles)} tiles, {len(wrong)} misoriented {' '.join(wrong[:3])}")

    # Each tile's nearest neighbour across and along its group's channel
    channels = []
    for one in tiles:
        across, along = [], []
        for other in tiles:
            a, b = one.getBBox(), other.getBBox()
            if min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and other is not one:
                across.append(max(b.yMin() - a.yMax(), a.yMin() - b.yMax()))
            if min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()) and other is not one:
                along.append(max(b.xMin() - a.xMax(), a.xMin() - b.xMax()))
        channels += [min(gaps) for gaps in (across, along) if gaps]
    widest = max(channels) / dbu if channels else float("inf")
    check("channels", widest <= 12.0, f"widest channel between tiles {widest:.2f} um (12 at most)")

if failures:
    print(f"check_floorplan: {design_name} failed: {' '.join(failures)}")
    sys.exit(1)
print(f"check_floorplan: {design_name} passed")
