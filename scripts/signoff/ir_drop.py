#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_drop.py
# Core rail drop over both levels, PLL rail drop
# -----------------------------------------------------------------------------
import argparse
import json
import re
import sys

# --- Targets -----------------------------------------------------------------
CORE_LIMIT_PCT = 3.0
PLL_LIMIT_PCT = 2.0
CORE_NETS = ("VDD", "VSS")
PLL_NETS = ("VDDPLL", "VSSPLL")


class CannotRun(Exception):
    pass


def drops(path, design):
    """Static drop in % of each supply net, as the ir check of sign-off gives it."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"no readable sign-off report at {path}: {error}")
    if report.get("top") != design:
        raise CannotRun(f"{path} is the report of {report.get('top')}, not {design}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise CannotRun(f"{path} has no result of the ir check")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([-+0-9.eE]+) % \(at most", item.get("text", ""))
        if not match:
            raise CannotRun(f"{path}: unparsed ir item {name}: {item.get('text')!r}")
        found[name[len("drop/"):]] = float(match[1])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    figures, misses = [], []

    def figure(name, value):
        figures.append((name, value))
        print(f"  {name:<28} {value}")

    def write(result):
        with open(arguments.report, "w") as stream:
            for name, value in figures:
                stream.write(f"{name:<28} {value}\n")
            for miss in misses:
                stream.write(f"miss  {miss}\n")
            stream.write(f"result  {result}\n")

    try:
        lane = drops(arguments.lane_report, "wme_lane")
        top = drops(arguments.top_report, "wme_top")
        for net in CORE_NETS:
            for level, found in (("lane", lane), ("top", top)):
                if net not in found:
                    raise CannotRun(f"the {level} report gives no drop on {net}")
        for net in PLL_NETS:
            if net not in top:
                raise CannotRun(f"the top report gives no drop on {net}")
    except CannotRun as error:
        print(f"FAIL cannot run: {error}")
        write(f"FAIL cannot run: {error}")
        return 2

    # Core rails
    # The lane's drop is counted from its own pins, so the two levels add.
    for net in CORE_NETS:
        total = lane[net] + top[net]
        figure(f"{net}_lane_pct", f"{lane[net]:.3f}")
        figure(f"{net}_top_pct", f"{top[net]:.3f}")
        figure(f"{net}_total_pct", f"{total:.3f}")
        if total > CORE_LIMIT_PCT:
            misses.append(f"{net} drops {total:.3f}% over lane and top, limit {CORE_LIMIT_PCT}%")
            print(f"FAIL {misses[-1]}")
        else:
            print(f"PASS {net} drops {total:.3f}% over lane and top")

    # PLL rail
    for net in PLL_NETS:
        figure(f"{net}_pct", f"{top[net]:.3f}")
        if top[net] > PLL_LIMIT_PCT:
            misses.append(f"{net} drops {top[net]:.3f}%, limit {PLL_LIMIT_PCT}%")
            print(f"FAIL {misses[-1]}")
        else:
            print(f"PASS {net} drops {top[net]:.3f}%")

    if misses:
        write(f"FAIL {len(misses)} misses")
        print(f"ir_drop: FAIL, {len(misses)} misses")
        return 1
    write("PASS")
    print("ir_drop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
