# ============================================================================
# check_scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("design", help="database (.odb) or netlist (.v) of the level")
parser.add_argument("chains", help="scan_chains.txt of the level")
parser.add_argument("--tile-chains", help="scan_chains.txt of the tile, for the top")
parser.add_argument("--tile-netlist", help="netlist of the tile module, for the top")
parser.add_argument("--tile-database", help="database to write the tile netlist from "
                    "when --tile-netlist does not exist")
parser.add_argument("--model", action="append", default=[],
                    help="simulation model of a macro, such as an SRAM")
parser.add_argument("--work", default="build/checks/scan_shift")
parser.add_argument("--open-chain", type=int, metavar="CHAIN",
                    help="leave the scan input of the middle flop of CHAIN open")
parser.add_argument("--skip-chain", type=int, metavar="CHAIN",
                    help="feed the flop after the middle flop of CHAIN from the "
                    "middle flop's scan input")
parser.add_argument("--in-tile", type=int, metavar="INDEX",
                    help="make the fault on tile chain CHAIN of tile instance INDEX only")
parser.add_argument("--timeout", type=int, default=3600,
                    help="seconds allowed for each tool run")
args = parser.parse_args()

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
cell_models = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"FAIL  scan shift     {message}")
    sys.exit(1)


def run(command, what, **options):
    try:
        return subprocess.run(command, text=True, capture_output=True,
                              timeout=args.timeout, **options)
    except FileNotFoundError:
        fail(f"{what}: {command[0]} is not on the PATH")
    except subprocess.TimeoutExpired:
        fail(f"{what}: {command[0]} did not finish within {args.timeout} s")


# ----------------------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------------------

def read_chains(path):
    if not os.path.isfile(path):
        fail(f"missing chain list {path}")
    chains = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if (len(fields) < 5 or fields[0] != "chain" or not fields[1].isdigit()
                    or not fields[3].isdigit()):
                fail(f"{path}:{number} is not a chain line")
            port, length = int(fields[1]), int(fields[3])
            if port in chains:
                fail(f"{path}:{number} lists chain {port} a second time")
            if length != len(fields) - 4:
                fail(f"{path}: chain {port} lists {len(fields) - 4} flops, not {length}")
            chains[port] = {"port": port, "clock": fields[2], "length": length,
                            "flops": fields[4:], "tile": None}
    if not chains:
        fail(f"no chains in {path}")
    return chains


chains = read_chains(args.chains)
tile_chains = read_chains(args.tile_chains) if args.tile_chains else None
if args.in_tile is not None and tile_chains is None:
    fail("--in-tile needs --tile-chains")

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def netlist_text(path, written):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    if path.endswith(".v"):
        with open(path) as source:
            return source.read()
    if not path.endswith(".odb"):
        fail(f"{path} is neither a database (.odb) nor a netlist (.v)")
    if os.path.exists(written):
        os.remove(written)
    result = run(["openroad", "-no_init", "-no_splash", "-exit"], "write_verilog",
                 input=f"read_db {path}\nwrite_verilog {written}\n")
    if result.returncode != 0 or not os.path.exists(written):
        fail(f"openroad could not write the netlist of {path}:\n{result.stdout}{result.stderr}")
    with open(written) as source:
        return source.read()


def header(text, path):
    found = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)\n\s*\n", text, re.S | re.M)
    if not found:
        fail(f"no module header found in {path}")
    declarations = found.group(3)
    inputs = re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", declarations, re.M)
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in;", declarations, re.M)
    if not width:
        fail(f"{found.group(1)} in {path} has no scan_in bus")
    return found.group(1), inputs, int(width.group(1)) + 1


def verilog_name(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_]\w*", plain):
        return plain, re.escape(plain) + r"\b"
    return f"\\{plain} ", re.escape(f"\\{plain}") + r"\s"


def scan_flops(text):
    return set(re.findall(r"^\s*SDFHx\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", text, re.M))


def check_listed(listed, text, design):
    present = scan_flops(text)
    missing = [flop for chain in listed.values() for flop in chain["flops"]
               if verilog_name(flop)[0].strip() not in present]
    if missing:
        fail(f"{len(missing)} listed flops are no scan flops of {design}, such as {missing[0]}")


def instance_pins(text, name):
    pattern = re.compile(r"^(\s*\w+\s+" + verilog_name(name)[1] + r"\s*\()(.*?)(\);)",
                         re.S | re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"found {len(found)} instances named {name}")
    return found[0]


def set_pin(text, name, pin, net):
    instance = instance_pins(text, name)
    pins, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", instance.group(2))
    if count != 1:
        fail(f"{name} has {count} {pin} connections")
    return text[:instance.start(2)] + pins + text[instance.end(2):]


def pin_net(text, name, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", instance_pins(text, name).group(2))
    if not found or not found.group(1).strip():
        fail(f"{name} has no {pin} connection")
    return found.group(1)


# Open the scan input of the chain's middle flop, or bypass that flop so the
# chain is one flop short
def make_fault(text, chain):
    middle = len(chain["flops"]) // 2
    victim = chain["flops"][middle]
    if args.open_chain is not None:
        print(f"scan_shift: scan input of {victim} left open")
        return set_pin(text, victim, "SI", "")
    if middle + 1 >= len(chain["flops"]):
        fail(f"chain {chain['port']} is too short to skip a flop")
    follower = chain["flops"][middle + 1]
    print(f"scan_shift: {follower} fed from the scan input of {victim}")
    return set_pin(text, follower, "SI", pin_net(text, victim, "SI"))


# The kit has simulation models for RVT only. LVT and SLVT cells have the
# same logic, so they are simulated as their RVT twins.
def to_models(text):
    return re.sub(r"\b(\w+_ASAP7_75t_)S?L\b", r"\1R", text)


design_text = to_models(netlist_text(args.design, os.path.join(args.work, "design_written.v")))
design_name, inputs, scan_width = header(design_text, args.design)

fault_chain = args.open_chain if args.open_chain is not None else args.skip_chain
if args.open_chain is not None and args.skip_chain is not None:
    fail("--open-chain and --skip-chain exclude each other")

tile_text = None
tiles = {}
if tile_chains is not None:
    tile_path = args.tile_netlist
    if not tile_path or not os.path.isfile(tile_path):
        if not args.tile_database or not os.path.isfile(args.tile_database):
            fail(f"missing input: no tile netlist {tile_path} and no tile database "
                 f"{args.tile_database}")
        print(f"scan_shift: no tile netlist {tile_path}, written from {args.tile_database}")
        tile_path = args.tile_database
    tile_text = to_models(netlist_text(tile_path, os.path.join(args.work, "tile_written.v")))
    tile_name, _, tile_width = header(tile_text, tile_path)
    print(f"scan_shift: {tile_name} from {tile_path}")
    if set(tile_chains) != set(range(tile_width)):
        fail(f"{tile_name} has {tile_width} scan ports, its chain list names "
             f"{sorted(tile_chains)}")
    check_listed(tile_chains, tile_text, tile_name)

    for instance in re.findall(rf"^\s*{tile_name}\s+(\\\S+|\w+)\s*\(", design_text, re.M):
        index = re.fullmatch(r"\\?g_tile\[(\d+)\]\.u_tile", instance)
        if not index:
            fail(f"{design_name} has a {tile_name} instance named {instance}, "
                 "not g_tile[i].u_tile")
        tiles[int(index.group(1))] = instance
    if not tiles:
        fail(f"{design_name} has no {tile_name} instance")

    # Tile i's chain k runs from top port 4i + k to the same scan_out bit
    for index, instance in tiles.items():
        for number, tile_chain in tile_chains.items():
            port = index * len(tile_chains) + number
            if port in chains:
                fail(f"port {port} is both a chain of {design_name} and of {instance}")
            chains[port] = dict(tile_chain, port=port, tile=(index, instance, number))

check_listed({port: chain for port, chain in chains.items() if chain["tile"] is None},
             design_text, design_name)
if set(chains) != set(range(scan_width)):
    fail(f"{design_name} has {scan_width} scan ports, the chain lists give "
         f"{len(chains)} chains on ports {sorted(chains)}")

# A fault inside one tile goes into a copy of the tile module that only that
# instance uses, since the module is shared by every tile
if fault_chain is not None:
    if args.in_tile is None:
        if fault_chain not in chains or chains[fault_chain]["tile"] is not None:
            fail(f"{design_name} has no chain {fault_chain} of its own")
        design_text = make_fault(design_text, chains[fault_chain])
    else:
        if args.in_tile not in tiles or fault_chain not in tile_chains:
            fail(f"no tile chain {fault_chain} in tile instance {args.in_tile}")
        faulty = make_fault(tile_text, tile_chains[fault_chain])
        faulty = re.sub(rf"^module\s+{tile_name}\b", f"module {tile_name}_fault", faulty,
                        count=1, flags=re.M)
        tile_text += "\n" + faulty
        instance = tiles[args.in_tile]
        design_text, count = re.subn(rf"^(\s*){tile_name}(\s+{re.escape(instance)}\s*\()",
                                     rf"\1{tile_name}_fault\2", design_text, flags=re.M)
        if count != 1:
            fail(f"could not give {instance} the faulty copy")
        print("scan_shift: the fault is in", instance.lstrip("\\"), "only")

# The cells have no delay, so each scan flop is wrapped with a 20 ps clock to
# output. Zero-delay clock gates and buffers then never race the shift.
flop_cells = set()
netlists = []
for name, text in (("design", design_text), ("tile", tile_text)):
    if text is None:
        continue
    flop_cells.update(re.findall(r"\b(SDFHx\d+_ASAP7_75t_R)\b", text))
    path = os.path.join(args.work, f"{name}.v")
    with open(path, "w") as target:
        target.write(re.sub(r"\b(SDFHx\d+_ASAP7_75t_R)\b", r"late_\1", text))
    netlists.append(path)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Every clock runs at the 10 ns shift period, scan_en and scan_mode are held
# at 1 and every other input at 0. Each scan input is fed random bits from a
# file and the bench prints every port once a cycle. At the top, the scan
# ports of each tile instance are printed too.
clocks = sorted({chain["clock"] for chain in chains.values()})
for clock in clocks:
    if clock not in inputs:
        fail(f"clock {clock} of the chain lists is no input of {design_name}")
longest = max(chain["length"] for chain in chains.values())
cycles = longest + 128

stimulus = random.Random(1)
fed_bits = ["".join(stimulus.choice("01") for _ in range(scan_width)) for _ in range(cycles)]
stimulus_file = os.path.join(args.work, "scan_in.mem")
with open(stimulus_file, "w") as target:
    target.write("\n".join(fed_bits) + "\n")

connections = []
for port in inputs:
    if port in clocks:
        connections.append(f".{port}(shift_clk)")
    elif port in ("scan_en", "scan_mode"):
        connections.append(f".{port}(1'b1)")
    elif port == "scan_in":
        connections.append(".scan_in(scan_in)")
    else:
        connections.append(f".{port}('0)")
connections.append(".scan_out(scan_out)")

probes = []
for port, chain in sorted(chains.items()):
    if chain["tile"] is not None:
        _, instance, number = chain["tile"]
        probes.append(f"  assign tile_in[{port}]  = dut.{instance} .scan_in[{number}];")
        probes.append(f"  assign tile_out[{port}] = dut.{instance} .scan_out[{number}];")
vector = f"[{scan_width - 1}:0]"

bench = f"""`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic {" " * len(vector)} shift_clk = 1'b0;
  logic {vector} fed [CYCLES];
  logic {vector} scan_in   = '0;
  wire  {vector} scan_out;
  wire  {vector} tile_in;
  wire  {vector} tile_out;

  {design_name} dut ({", ".join(connections)});

{chr(10).join(probes)}

  always #5 shift_clk = ~shift_clk;

  // A bit driven after the falling edge of cycle c is shifted in at the next
  // rising edge, so a chain of n flops shows it at cycle c + n.
  initial begin
    $readmemb("{os.path.abspath(stimulus_file)}", fed);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      scan_in = fed[cycle];
      #1 $display("cycle %0d %b %b %b %b", cycle, scan_in, scan_out, tile_in, tile_out);
    end
    $finish;
  end

endmodule
""" + "".join(f"""
module late_{cell} (output QN, input D, SE, SI, CLK);
  wire early;
  {cell} flop (.QN(early), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.02 QN = early;
endmodule
""" for cell in sorted(flop_cells))
bench_file = os.path.join(args.work, "scan_shift_tb.sv")
with open(bench_file, "w") as target:
    target.write(bench)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

if not os.path.isdir(cell_models):
    fail(f"missing cell models {cell_models}")
models = [os.path.join(cell_models, name) for name in sorted(os.listdir(cell_models))
          if name.startswith("asap7sc7p5t_") or name == "empty.v"]
for model in args.model:
    if not os.path.isfile(model):
        fail(f"missing model {model}")

# The kit models have ifnone paths that Icarus declines with a "sorry"; the
# specify blocks are not simulated, so those lines are dropped
executable = os.path.join(args.work, "scan_shift.vvp")
started = time.time()
compiled = run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", executable, bench_file]
               + netlists + args.model + models, "iverilog")
compile_time = time.time() - started
messages = [line for line in (compiled.stdout + compiled.stderr).splitlines()
            if "sorry: ifnone" not in line]
if compiled.returncode != 0 or messages:
    fail("iverilog did not build the bench cleanly:\n" + "\n".join(messages[:20]))

started = time.time()
simulated = run(["vvp", "-n", executable], "vvp")
simulate_time = time.time() - started
log_file = os.path.join(args.work, "scan_shift.log")
with open(log_file, "w") as log:
    log.write(simulated.stdout + simulated.stderr)
print(f"scan_shift: {design_name}, iverilog {compile_time:.0f} s, vvp {simulate_time:.0f} s")
if simulated.returncode != 0:
    fail(f"vvp exited with {simulated.returncode}, see {log_file}")

# ----------------------------------------------------------------------------
# Shift results
# ----------------------------------------------------------------------------

streams = {name: [[] for _ in range(scan_width)]
           for name in ("scan_in", "scan_out", "tile_in", "tile_out")}
seen = 0
for line in (simulated.stdout + simulated.stderr).splitlines():
    fields = line.split()
    if re.fullmatch(r"\S+: \$finish called at \d+ \(1ps\)", line):
        continue
    if (len(fields) != 6 or fields[0] != "cycle" or fields[1] != str(seen)
            or not all(re.fullmatch(rf"[01xz]{{{scan_width}}}", field) for field in fields[2:])):
        fail(f"unparsed line in {log_file}: {line}")
    for name, bits in zip(streams, fields[2:]):
        for port in range(scan_width):
            streams[name][port].append(bits[scan_width - 1 - port])
    seen += 1
if seen != cycles:
    fail(f"the bench printed {seen} of {cycles} cycles, see {log_file}")
streams = {name: ["".join(bits) for bits in ports] for name, ports in streams.items()}
fed = ["".join(line[scan_width - 1 - port] for line in fed_bits) for port in range(scan_width)]
if streams["scan_in"] != fed:
    fail(f"the bench did not drive the bits of {stimulus_file}")

flip = str.maketrans("01", "10")


def follows(source, target, delay, invert, start=0):
    shifted = source[start:len(source) - delay]
    if invert:
        shifted = shifted.translate(flip)
    return target[start + delay:] == shifted and not re.search(r"[xz]", shifted)


# None when TARGET is SOURCE shifted through LENGTH inverting flops, else why not
def shift_fault(source, target, length, name):
    if follows(source, target, length, length % 2 == 1):
        return None
    for delay in range(len(source) - 63):
        for invert in (False, True):
            if follows(source, target, delay, invert):
                sense = "inverted" if invert else "not inverted"
                return f"{name} shifts through {delay} flops ({sense}), the lists give {length}"
    unknown = re.search(r"[xz]", target[length:])
    if unknown:
        return (f"does not shift, {name} is {unknown.group()} from cycle "
                f"{length + unknown.start()}")
    return f"does not shift, {name} follows scan_in at no delay"


failures = []
for port, chain in sorted(chains.items()):
    length, out = chain["length"], f"scan_out[{port}]"
    if chain["tile"] is None:
        where = design_name
        faults = [shift_fault(fed[port], streams["scan_out"][port], length, out)]
    else:
        index, instance, number = chain["tile"]
        where = f"g_tile[{index}].u_tile/{number}"
        tile_out = streams["tile_out"][port]
        faults = []
        if not follows(fed[port], streams["tile_in"][port], 0, False):
            faults.append(f"scan_in[{port}] does not reach {where} scan_in")
        faults.append(shift_fault(fed[port], tile_out, length, f"{where} scan_out"))
        if (not re.search(r"[xz]", tile_out[length:])
                and not follows(tile_out, streams["scan_out"][port], 0, False, length)):
            faults.append(f"{where} scan_out does not reach {out}")
    faults = [fault for fault in faults if fault]
    verdict = "FAIL  " + "; ".join(faults) if faults else "PASS"
    print(f"chain {port:<3} {chain['clock']:<5} {where:<18} {length:>5} flops  {verdict}")
    if faults:
        failures.append(port)

if failures:
    fail(f"{design_name}: {len(failures)} of {len(chains)} chains fail "
         f"({', '.join(map(str, failures))}), see {log_file}")
print(f"PASS  scan shift     {design_name}: {len(chains)} chains of "
      f"{min(chain['length'] for chain in chains.values())} to {longest} flops "
      f"shift {cycles} cycles")
