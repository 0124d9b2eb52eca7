#!/usr/bin/env python3
# ============================================================================
# weight_faults.py : weight table faults against the top-level testbench
# ============================================================================
#
# Each fault sets one entry or one step of rtl/weight_table.sv one higher or
# one lower in a copy of the file. The testbench is built by Verilator on that
# copy with the rest of the RTL as it stands, and the named bench runs are
# started from the project's root. A fault that changes a weight must make a
# run fail; a fault that changes no weight (the model's weights from entries
# and steps are all as before) must let every run pass, since no output can
# show it. The unchanged RTL is built and run first and must pass.
#
# Prints one line per fault, PASS or FAIL, and ends with a verdict line. Exit
# status 0 only if every fault and the unchanged RTL gave what was expected.
# A build that fails, a run that times out or prints no verdict, or a table
# line that cannot be read, is a FAIL.

import argparse
import concurrent.futures
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import match_model as model  # noqa: E402

TABLE_FILE = "rtl/weight_table.sv"
LINE = re.compile(r"^(\s*5'd(\d+):\s*\{entry, step\} = \{16'd)(\d+)(, 11'd)(\d+)(\};\s*)$")
MODELS = ["tb/icg_model.sv"]
PERIOD = "+period_ns=1.111"


def fail(message):
    print(f"FAIL  weight faults  {message}")
    sys.exit(1)


def read_table(text):
    """Entries, steps and line numbers of the table, or stop with a FAIL."""
    rows = {}
    for number, line in enumerate(text.split("\n")):
        match = LINE.match(line)
        if match is None:
            continue
        index = int(match.group(2))
        if index in rows:
            fail(f"{TABLE_FILE}: index {index} stands twice")
        rows[index] = (int(match.group(3)), int(match.group(5)), number)
    if sorted(rows) != list(range(32)):
        fail(f"{TABLE_FILE}: {len(rows)} table lines read, expected indices 0 to 31")
    entries = [rows[i][0] for i in range(32)]
    steps = [rows[i][1] for i in range(32)]
    if entries != model.TABLE[:32] or steps != model.STEPS:
        fail(f"{TABLE_FILE}: the table differs from the model's entries and steps")
    return entries, steps, [rows[i][2] for i in range(32)]


def all_faults():
    return [f"{kind} {i} {sign}" for kind in ("entry", "step") for i in range(32)
            for sign in ("+1", "-1")]


def mutated(text, table, fault):
    """Copy of the table file with the fault, and whether any weight changes."""
    entries, steps, numbers = table
    kind, index, sign = fault.split()
    index = int(index)
    delta = int(sign)
    entries = list(entries)
    steps = list(steps)
    (entries if kind == "entry" else steps)[index] += delta
    lines = text.split("\n")
    match = LINE.match(lines[numbers[index]])
    lines[numbers[index]] = (match.group(1) + str(entries[index]) + match.group(4)
                             + str(steps[index]) + match.group(6))
    return "\n".join(lines), model.weights_of(entries, steps) != model.WEIGHTS


def build(work, name, table_text, sources, jobs, opt, timeout):
    """Bench binary for one copy of the table, reused if its sources match."""
    folder = work / name.replace(" ", "_")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "weight_table.sv").write_text(table_text)
    files = [str(folder / "weight_table.sv") if s == TABLE_FILE else str(ROOT / s) for s in sources]
    digest = hashlib.sha256()
    for path in files:
        digest.update(Path(path).read_bytes())
    digest.update(opt.encode())
    digest = digest.hexdigest()
    binary = folder / "obj" / "Vmatch_engine_tb"
    stamp = folder / "sources.sha256"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest:
        return binary, None
    shutil.rmtree(folder / "obj", ignore_errors=True)
    stamp.unlink(missing_ok=True)
    log = folder / "build.log"
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
               "--top-module", "match_engine_tb", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--Mdir", str(folder / "obj")] + files
    compile_ = ["make", "-s", "-C", str(folder / "obj"), "-f", "Vmatch_engine_tb.mk", "-j", str(jobs),
                f"OPT_FAST={opt}", f"OPT_SLOW={opt}", f"OPT_GLOBAL={opt}", "OBJCACHE="]
    with open(log, "w") as out:
        for step in (command, compile_):
            try:
                status = subprocess.run(step, stdout=out, stderr=subprocess.STDOUT,
                                        timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                return None, f"build timed out after {timeout} s ({log})"
            if status != 0:
                return None, f"build failed ({log})"
    if not binary.exists():
        return None, f"no bench binary after the build ({log})"
    stamp.write_text(digest)
    return binary, None


def run(binary, plusargs, log, timeout):
    """(passed, reason) of one bench run; passed is None if undecided."""
    command = [str(binary)] + plusargs.split() + [PERIOD]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"run {plusargs} timed out after {timeout} s"
    text = result.stdout + result.stderr
    log.write_text(text)
    failures = [line for line in text.split("\n") if "BENCH FAIL" in line or "%Error" in line]
    if failures:
        return False, failures[0].strip()
    if result.returncode != 0:
        return False, f"exit status {result.returncode}"
    if not any(line.strip() == "BENCH PASS" for line in text.split("\n")):
        return None, f"run {plusargs} ended with no verdict ({log})"
    return True, "BENCH PASS"


def judge(work, name, table_text, sources, runs, jobs, opt, timeout):
    """(name, passed of every run or None, first reason) of one copy."""
    binary, error = build(work, name, table_text, sources, jobs, opt, timeout)
    if error:
        return name, None, error
    for plusargs in runs:
        log = work / name.replace(" ", "_") / f"run.{plusargs.strip('+').replace(' +', '.')}.log"
        passed, reason = run(binary, plusargs, log, timeout)
        if passed is not True:
            return name, passed, f"{plusargs}: {reason}"
    return name, True, "every run passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, required=True, help="build folder")
    parser.add_argument("--faults", default="all",
                        help="comma-separated faults such as 'entry 2 -1,step 11 +1', or all")
    parser.add_argument("--runs", default="+test=trunc",
                        help="comma-separated plusargs of the bench runs, each one run")
    parser.add_argument("--parallel", type=int, default=4, help="builds at a time")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each build")
    parser.add_argument("--opt", default="-O0", choices=["-O0", "-O1", "-O2"],
                        help="C++ optimization of the bench builds")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for a build or a run")
    args = parser.parse_args()

    text = (ROOT / TABLE_FILE).read_text()
    table = read_table(text)
    known = all_faults()
    faults = known if args.faults == "all" else [f.strip() for f in args.faults.split(",")]
    for fault in faults:
        if fault not in known:
            fail(f"unknown fault '{fault}'")
    runs = [r.strip() for r in args.runs.split(",") if r.strip()]
    if not runs:
        fail("no bench run given")
    design = json.loads((ROOT / "design.json").read_text())
    sources = design["files"] + MODELS + design["bench"]["files"]
    if TABLE_FILE not in sources:
        fail(f"design.json does not name {TABLE_FILE}")

    copies = {"unchanged": (text, None)}
    for fault in faults:
        copies[fault] = mutated(text, table, fault)
    args.work.mkdir(parents=True, exist_ok=True)
    print(f"weight faults: {len(faults)} faults, runs {', '.join(runs)}")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = [pool.submit(judge, args.work, name, copy, sources, runs, args.jobs,
                               args.opt, args.timeout)
                   for name, (copy, _) in copies.items()]
        for future in concurrent.futures.as_completed(futures):
            name, passed, reason = future.result()
            results[name] = (passed, reason)

    failed = 0
    for name, (copy, changes) in copies.items():
        passed, reason = results[name]
        if passed is None:
            verdict, text_ = "FAIL", f"undecided: {reason}"
        elif name == "unchanged":
            verdict, text_ = ("PASS", reason) if passed else ("FAIL", f"the RTL as written fails: {reason}")
        elif changes:
            verdict, text_ = ("FAIL", "not caught: every run passed") if passed else ("PASS", f"caught: {reason}")
        else:
            verdict, text_ = (("PASS", "no weight changes, every run passed") if passed else
                              ("FAIL", f"no weight changes, yet a run failed: {reason}"))
        failed += verdict == "FAIL"
        print(f"{verdict}  {name:12s}  {text_}")
    if failed:
        print(f"weight faults: {failed} of {len(copies)} not as expected")
        sys.exit(1)
    print(f"weight faults: all {len(copies)} as expected")


if __name__ == "__main__":
    main()
