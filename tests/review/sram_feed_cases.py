#!/usr/bin/env python3
# ============================================================================
# sram_feed_cases.py : verdicts of the SRAM feed and retap review cases
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Repeater spacing of the clock trees (specification, section 10.1), um
REPEATER_SPACING = 60.0

# default_max_transition of both SRAM libraries, ps
SRAM_SLEW = 227.0

# Aim of an SRAM clock pin before the top's register mean, and the
# balance's early tolerance (specification, section 10.5), ps
SRAM_LEAD = 10.0
TOLERANCE = 15.0

SRAM_COUNT = 6

cases = []


def verdict(name, passed, text):
    cases.append((name, passed))
    print(f"CASE {name} {'PASS' if passed else 'FAIL'}  {text}")


def figures(path):
    """FIGURE lines of a session that ran to its end, or None"""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        print(f"FAIL  sram_feed_cases  missing input: {error}")
        return None
    found = [line.split()[1:] for line in lines if line.startswith("FIGURE ")]
    if ["done"] not in found:
        print(f"FAIL  sram_feed_cases  {path} did not run to its end")
        return None
    return [row for row in found if row]


def one(found, key):
    rows = [row for row in found if row[0] == key]
    return rows[0] if len(rows) == 1 else None


def parsed(read, *items):
    """A figure read from its line, or None if the line lacks a field"""
    try:
        return read(*items)
    except (KeyError, ValueError, IndexError, TypeError):
        return None


def fields(row):
    """Pairs of keyword and value after the leading words"""
    values = {}
    for index in range(len(row) - 1):
        values.setdefault(row[index], row[index + 1])
    return values


def sram(row):
    values = fields(row)
    return dict(
        buffer=values["buffer"], loads=int(values["loads"]), feed=values["feed"],
        late=float(values["late"]), early=float(values["early"]),
        slew=float(values["slew"]), limit=values["limit"],
        wire=float(values["wire"]), total=float(values["total"]),
        repeaters=int(values["repeaters"]), stub=float(values["stub"]),
        path=row[row.index("path") + 1:])


def srams(found):
    """Each SRAM's figures, None if it has no clock or driver, or the
    reason why its line could not be read"""
    result = {}
    for row in found:
        if row[0] != "sram" or len(row) < 2:
            continue
        name = row[1].replace("\\", "")
        if len(row) < 4:
            result[name] = None
            continue
        pin = parsed(sram, row)
        result[name] = pin if pin else f"{name} has an unreadable figure line"
    return result


def registers(found):
    row = one(found, "registers")
    early = one(found, "registers_early")
    if row is None or early is None:
        return None
    values = fields(row)
    early = fields(early)
    return dict(mean=float(values["mean"]), low=float(row[5]), low_pin=row[6],
                high=float(row[8]), high_pin=row[9],
                early_low=float(early["low"]), early_high=float(early["high"]))


def alternatives(found):
    """Every measured alternative feed, or None if there is none or a line
    lacks a field"""
    rows = [row for row in found if row[0] == "alternative"]
    if not rows or any("mean" not in row for row in rows):
        return None
    result = []
    for row in rows:
        values = fields(row)
        result.append(dict(head=row[1], net=row[2], low=float(values["low"]), high=float(values["high"]),
                           low_pin=row[row.index("low") + 2], high_pin=row[row.index("high") + 2],
                           early_low=float(values["early_low"]), early_high=float(values["early_high"])))
    return result


def spans(pins, key):
    return f"{min(pin[key] for pin in pins.values()):.1f} to {max(pin[key] for pin in pins.values()):.1f}"


def free_running(name, pin):
    """Why the path above an SRAM buffer is not a buffered free-running
    clock, or None"""
    cells = [cell.split(":") for cell in pin["path"][:-1]]
    if pin["path"][-1:] != ["port:clk"] or any(len(cell) != 2 for cell in cells) \
            or not all(master.startswith("BUF") for cell, master in cells) \
            or any(re.match(r"(clk_tile_|clkbuf_sram_)", cell) for cell, master in cells):
        return f"{name} from {pin['feed']} through {' '.join(pin['path'])}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("both", help="figures of the session with SS and FF")
    parser.add_argument("slow", nargs="?", help="figures of the session with SS alone")
    parser.add_argument("--shift-bound", type=float, default=10.0)
    parser.add_argument("--hold-bound", type=float, default=0.0)
    parser.add_argument("--swap-alternative", action="store_true")
    args = parser.parse_args()

    found = figures(args.both)
    if found is None:
        print("REVIEW FAIL  no figures to judge")
        return 1
    pins = srams(found)
    live = {name: pin for name, pin in pins.items() if isinstance(pin, dict)}
    unread = [pin for pin in pins.values() if isinstance(pin, str)]
    tops = parsed(registers, found)
    if tops:
        aim = tops["mean"] - SRAM_LEAD
        print(f"FIGURE registers late {tops['low']:.1f} to {tops['high']:.1f} ps, mean {tops['mean']:.1f}, "
              f"SRAM aim {aim:.1f}")

    # Feeds
    own = [name for name, pin in live.items()
           if pin["buffer"].startswith("clkbuf_sram_") and pin["loads"] == 1]
    buffers = {live[name]["buffer"] for name in own}
    repeated = sum(1 for pin in live.values() if pin["repeaters"])
    verdict("sram.count", len(pins) == SRAM_COUNT and len(own) == SRAM_COUNT and len(buffers) == SRAM_COUNT,
            f"{len(pins)} SRAM clock pins, {len(own)} with a buffer of their own, "
            f"{repeated} of them behind repeaters")

    bad = list(unread)
    for name, pin in pins.items():
        if pin is None:
            bad.append(f"{name} unclocked")
        elif isinstance(pin, dict) and free_running(name, pin):
            bad.append(free_running(name, pin))
    verdict("sram.free_running", not bad and len(pins) > 0,
            "every SRAM buffer fed through buffers of the register tree from clk" if not bad else "; ".join(bad))

    row = one(found, "unloaded")
    if row is None or len(row) < 2:
        verdict("sram.unloaded_buffers", False, "no figure of unloaded clock buffers")
    else:
        verdict("sram.unloaded_buffers", row[1] == "0",
                "no clock buffer drives nothing" if row[1] == "0"
                else f"{row[1]} clock buffers drive nothing: {' '.join(row[2:])}")

    places = [row for row in found if row[0] == "place" and len(row) > 1]
    wrong = [row[1] for row in places if fields(row).get("status") not in ("PLACED", "FIRM")
             or fields(row).get("on_site") != "1" or fields(row).get("inside") != "1"
             or fields(row).get("overlaps") != "0"]
    verdict("sram.placement", len(places) == SRAM_COUNT and not wrong,
            f"{len(places)} SRAM buffers, not legal or overlapping: {' '.join(wrong) or 'none'}")

    if not live:
        for name in ("wire_length", "slew", "slew_limit_held", "within_registers", "aim"):
            verdict(f"sram.{name}", False, "no SRAM clock pin figures")
    else:
        longest = max(live.items(), key=lambda item: item[1]["wire"])
        farthest = max(live.items(), key=lambda item: item[1]["total"])
        verdict("sram.wire_length", not unread and longest[1]["wire"] <= REPEATER_SPACING,
                f"longest unrepeated segment from SRAM buffer to clock pin {spans(live, 'wire')} um "
                f"({longest[0]}), repeater spacing {REPEATER_SPACING:.0f} um; whole path {spans(live, 'total')} um "
                f"({farthest[0]}) through {sum(pin['repeaters'] for pin in live.values())} repeaters")

        slowest = max(live.items(), key=lambda item: item[1]["slew"])
        over = sum(1 for pin in live.values() if pin["slew"] > SRAM_SLEW)
        verdict("sram.slew", over == 0,
                f"SRAM clock pin slew {spans(live, 'slew')} ps ({slowest[0]}), "
                f"{over} over the libraries' {SRAM_SLEW:.0f} ps")

        unjudged = [name for name, pin in live.items() if pin["limit"] == "none"]
        verdict("sram.slew_limit_held", not unjudged,
                f"{len(unjudged)} of {len(live)} SRAM clock pins carry no slew limit in the timer")

        # Arrivals
        if tops is None:
            verdict("sram.within_registers", False, "no register arrival figures")
            verdict("sram.aim", False, "no register arrival figures")
        else:
            outside = [f"{name} {pin['late']:.1f}" for name, pin in live.items()
                       if not tops["low"] <= pin["late"] <= tops["high"]]
            verdict("sram.within_registers", not outside,
                    f"SRAM late {spans(live, 'late')} ps in registers' {tops['low']:.1f} to {tops['high']:.1f}; "
                    f"outside: {', '.join(outside) or 'none'}")

            worst = max(live.items(), key=lambda item: abs(item[1]["late"] - aim))
            verdict("sram.aim", abs(worst[1]["late"] - aim) <= TOLERANCE,
                    f"SRAM late minus aim {min(p['late'] - aim for p in live.values()):+.1f} to "
                    f"{max(p['late'] - aim for p in live.values()):+.1f} ps, worst {worst[0]}, "
                    f"tolerance {TOLERANCE:.0f} ps")

    row = one(found, "load_shift")
    shift = parsed(lambda: (float(row[1]), row[2], float(row[4])) if row[3] == "mean" else None)
    if shift is None:
        verdict("sram.load_shift", False, "no figure of the SRAM buffers' load shift")
    else:
        verdict("sram.load_shift", abs(shift[0]) <= args.shift_bound,
                f"SRAM buffers' loads move {shift[1]} by {shift[0]:+.1f} ps and the register mean by "
                f"{shift[2]:+.1f} ps, bound {args.shift_bound:.1f} ps")

    holds = [parsed(lambda row: (float(row[2]), row[3]), row) for row in found if row[0] == "sram_hold"]
    holds = [hold for hold in holds if hold]
    if len(holds) != SRAM_COUNT:
        verdict("sram.hold", False, f"{len(holds)} SRAM hold figures, {SRAM_COUNT} expected")
    else:
        least = min(holds)
        verdict("sram.hold", least[0] >= args.hold_bound,
                f"worst FF hold at the SRAM inputs {least[0]:+.1f} ps ({least[1]}), "
                f"bound {args.hold_bound:+.1f} ps")

    # Early side at SS
    slow = figures(args.slow) if args.slow else None
    slow_tops = parsed(registers, slow) if slow else None
    slow_pins = {name: pin for name, pin in srams(slow).items() if isinstance(pin, dict)} if slow else {}
    if args.slow is None:
        verdict("sram.within_early", False, "no session with SS alone")
    elif slow_tops is None or not slow_pins:
        verdict("sram.within_early", False, f"no register or SRAM figures in {args.slow}")
    else:
        outside = [f"{name} {pin['early']:.1f}" for name, pin in slow_pins.items()
                   if not slow_tops["early_low"] <= pin["early"] <= slow_tops["early_high"]]
        verdict("sram.within_early", not outside,
                f"SRAM early at SS {spans(slow_pins, 'early')} ps in registers' "
                f"{slow_tops['early_low']:.1f} to {slow_tops['early_high']:.1f}; "
                f"outside: {', '.join(outside) or 'none'}")

    # Retap against every alternative feed of a chain
    others = parsed(alternatives, found)
    if others is None or tops is None:
        for name in ("latest_register", "earliest_register", "late_spread"):
            verdict(f"retap.{name}", False, "no alternative feed of a chain was measured")
    else:
        chosen = dict(low=tops["low"], high=tops["high"], low_pin=tops["low_pin"], high_pin=tops["high_pin"])
        pairs = [(other, chosen) for other in others] if args.swap_alternative \
            else [(chosen, other) for other in others]

        def label(other):
            return f"{other['head']} on {other['net']}" if "head" in other else "the retap's own choice"

        def judge(name, holds, text):
            failed = [(ours, other) for ours, other in pairs if not holds(ours, other)]
            shown = failed[0] if failed else pairs[0]
            verdict(name, not failed, f"{text(*shown)}; {len(pairs) - len(failed)} of {len(pairs)} "
                    f"alternatives no better")

        judge("retap.latest_register", lambda ours, other: ours["high"] <= other["high"],
              lambda ours, other: f"latest register {ours['high']:.1f} ps ({ours['high_pin']}), "
                                  f"{other['high']:.1f} with {label(other)}")
        judge("retap.earliest_register", lambda ours, other: ours["low"] >= other["low"],
              lambda ours, other: f"earliest register {ours['low']:.1f} ps ({ours['low_pin']}), "
                                  f"{other['low']:.1f} with {label(other)}")
        judge("retap.late_spread",
              lambda ours, other: ours["high"] - ours["low"] <= other["high"] - other["low"],
              lambda ours, other: f"late spread {ours['high'] - ours['low']:.1f} ps, "
                                  f"{other['high'] - other['low']:.1f} with {label(other)}")

    repaired = [parsed(lambda row: (float(row[3]), float(row[5])), row) for row in found if row[0] == "repaired"]
    repaired = [row for row in repaired if row]
    if repaired:
        lates = [late for late, slew in repaired]
        slews = [slew for late, slew in repaired]
        print(f"FIGURE after repair_clock_nets at 60 um, not judged: SRAM late {min(lates):.1f} to "
              f"{max(lates):.1f} ps, slew {min(slews):.1f} to {max(slews):.1f} ps")

    failed = sum(1 for name, passed in cases if not passed)
    print(f"REVIEW {'FAIL' if failed else 'PASS'}  {failed} of {len(cases)} cases failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
