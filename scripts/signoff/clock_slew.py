#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_slew.py
# Clock-path slew limits of the SDCs on the final layout
# -----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LIBS = FLOW_HOME / "platforms/asap7/lib/NLDM"
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
SOURCE = re.compile(r"^\s*source\s+(.*?)\s*$")
RELATIVE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


class CannotRun(Exception):
    pass


def sourced(path, seen=None):
    """The SDC file and every file that it sources, in order."""
    seen = seen if seen is not None else []
    if not path.is_file():
        raise CannotRun(f"no SDC file {path}")
    seen.append(path)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(line)
        if not match:
            continue
        words = match[1]
        relative = RELATIVE.match(words)
        if relative:
            target = path.parent / relative[1]
        elif re.fullmatch(r"[\w./-]+", words):
            target = Path(words)
        else:
            raise CannotRun(f"{path}:{number}: unparsed source line: {line.strip()}")
        if target not in seen:
            sourced(target, seen)
    return seen


def sets_clock_limit(files):
    """Lines that set a clock-path slew limit, as file:line."""
    found = []
    for path in files:
        text = path.read_text().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                found.append(f"{path}:{number}")
    return found


def expand(value, variables):
    for name, setting in sorted(variables.items(), key=lambda item: -len(item[0])):
        value = value.replace(f"${name}", setting)
    return value.replace("$FLOW_HOME", str(FLOW_HOME))


def corner_libraries(config, variables, corner):
    """Kit cells of every flavor, the kit's SRAMs and each macro's own view."""
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        for flavor in ("LVT", "RVT", "SLVT"):
            # The oldest release of a file, where the kit ships two
            found = sorted(glob.glob(str(KIT_LIBS / f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*")))
            if not found:
                raise CannotRun(f"no {group} {flavor} library at {corner}")
            libraries.append(found[0])
    for macro in config.get("macro", []):
        lib = macro.get("lib")
        if lib is None:
            # A macro of the bench alone has no view, and link_design fails if it is used
            path = KIT_LIBS / f"{macro['name']}.lib"
            if not path.is_file():
                continue
        else:
            path = Path(expand(lib.get(CORNERS[corner]) or lib.get(corner) or "", variables))
            path = path if path.is_absolute() else ROOT / path
        if not path.is_file():
            raise CannotRun(f"no {corner} library of {macro['name']} at {path}")
        libraries.append(str(path))
    return libraries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration of the level")
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off run folder with layout/ and parasitics/")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE, as signoff -D")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, in place of the mode's SDCs")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    figures, misses = [], []
    work = Path(arguments.report).with_suffix("")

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
        with open(ROOT / arguments.config, "rb") as stream:
            config = tomllib.load(stream)
        variables = dict(config.get("vars", {}))
        for setting in arguments.var:
            name, _, value = setting.partition("=")
            variables[name] = value
        replaced = dict(setting.split("=", 1) for setting in arguments.sdc)
        modes = config.get("mode", [])
        if not modes:
            raise CannotRun(f"{arguments.config} names no mode")

        # Modes whose constraints limit the clock-path slew
        limited = []
        for mode in modes:
            sdcs = [replaced[mode["name"]]] if mode["name"] in replaced else mode["sdc"]
            files = []
            for sdc in sdcs:
                files += sourced(ROOT / sdc)
            lines = sets_clock_limit(files)
            figure(f"{mode['name']}_limit_lines", len(lines))
            if lines:
                limited.append((mode, [str(ROOT / sdc) for sdc in sdcs]))
        if not limited:
            reason = "no SDC of any mode limits the clock-path slew (set_max_transition -clock_path)"
            print(f"N/A {reason}")
            write(f"N/A {reason}")
            print("clock_slew: N/A")
            return 0

        # Every limited mode at each of its corners, one session each
        work.mkdir(parents=True, exist_ok=True)
        netlist = Path(arguments.signoff) / "layout/final.v"
        if not netlist.is_file():
            raise CannotRun(f"no final netlist at {netlist}")
        for mode, sdcs in limited:
            for corner in mode.get("corners", list(CORNERS)):
                spef = Path(arguments.signoff) / f"parasitics/{corner}.spef"
                if not spef.is_file():
                    raise CannotRun(f"no {corner} parasitics at {spef}")
                stem = work / f"{mode['name']}_{corner}"
                environment = dict(os.environ,
                                   SLEW_LIBS=" ".join(corner_libraries(config, variables, corner)),
                                   SLEW_NETLIST=str(netlist), SLEW_DESIGN=arguments.design,
                                   SLEW_SDCS=" ".join(sdcs), SLEW_SPEF=str(spef),
                                   SLEW_OUT=f"{stem}.tsv")
                with open(f"{stem}.log", "w") as log:
                    run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                          str(ROOT / "scripts/signoff/clock_slew.tcl")],
                                         env=environment, stdout=log, stderr=subprocess.STDOUT)
                if run.returncode != 0 or not Path(f"{stem}.tsv").is_file():
                    raise CannotRun(f"sta failed in {mode['name']} at {corner}; see {stem}.log")
                if re.search(r"^Error", Path(f"{stem}.log").read_text(), re.MULTILINE):
                    raise CannotRun(f"sta reported an error in {mode['name']} at {corner}; see {stem}.log")

                limits, judged, over, pins, worst = {}, 0, [], None, (0.0, "")
                for line in Path(f"{stem}.tsv").read_text().splitlines():
                    fields = line.split("\t")
                    try:
                        if fields[0] == "limit" and len(fields) == 3:
                            limits[fields[1]] = float(fields[2])
                        elif fields[0] == "pin" and len(fields) == 4:
                            slew, limit = float(fields[2]), float(fields[3])
                            judged += 1
                            worst = max(worst, (slew, fields[1]))
                            if slew > limit:
                                over.append((slew, limit, fields[1]))
                        elif fields[0] == "pins" and len(fields) == 2:
                            pins = int(fields[1])
                        else:
                            raise ValueError
                    except ValueError:
                        raise CannotRun(f"{stem}.tsv: unparsed line {line!r}")
                if pins is None:
                    raise CannotRun(f"{stem}.tsv ends early")
                if not limits:
                    raise CannotRun(f"the SDC of {mode['name']} sets set_max_transition -clock_path, "
                                    f"but sta recorded no limit on a clock")
                name = f"{mode['name']}_{corner}"
                figure(f"{name}_limits_ps", " ".join(f"{clock}={value:g}" for clock, value in sorted(limits.items())))
                figure(f"{name}_clock_pins", f"{pins} ({judged} limited)")
                figure(f"{name}_worst_ps", f"{worst[0]:.1f} at {worst[1]}")
                figure(f"{name}_over_limit", len(over))
                for slew, limit, pin in sorted(over, reverse=True)[:10]:
                    print(f"  {pin} {slew:.1f} ps, limit {limit:g} ps")
                if over:
                    misses.append(f"{len(over)} clock pins over their slew limit in {mode['name']} at {corner}")
                    print(f"FAIL {misses[-1]}")
                elif judged == 0:
                    raise CannotRun(f"no clock pin carries a limited clock in {mode['name']} at {corner}")
                else:
                    print(f"PASS clock slew in {mode['name']} at {corner}")
    except (CannotRun, KeyError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot run: {error}")
        write(f"FAIL cannot run: {error}")
        return 2

    if misses:
        write(f"FAIL {len(misses)} misses")
        print(f"clock_slew: FAIL, {len(misses)} misses")
        return 1
    write("PASS")
    print("clock_slew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
