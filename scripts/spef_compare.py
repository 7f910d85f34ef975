#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spef_compare.py ESTIMATED.spef EXTRACTED.spef [NETS]
# Wire capacitance and resistance of an estimated SPEF against an extracted one
# -----------------------------------------------------------------------------
# ESTIMATED.spef is written by `estimate_parasitics -placement -spef_file`,
# EXTRACTED.spef by extract_parasitics, both of one database. For the nets in
# both, the script prints the sums of each net's total capacitance (the
# D_NET figure) and of its resistors, by the estimated capacitance's lower
# bound, with the extracted-to-estimated ratios; with NETS (one name a line)
# it prints those nets one by one. A file that does not parse, or fewer than
# half of the estimated nets found in the extracted file, stops it with
# status 2.
import statistics
import sys

C_UNITS = {"PF": 1e3, "FF": 1.0}
R_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


def parse(path):
    c_unit = r_unit = None
    names, nets = {}, {}
    net = section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            try:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    c_unit = float(value) * C_UNITS[unit]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    r_unit = float(value) * R_UNITS[unit]
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split()[:2]
                    names[key] = value
                elif line.startswith("*D_NET"):
                    _, name, cap = line.split()[:3]
                    net = [float(cap) * c_unit, 0.0]
                    nets[names.get(name, name).replace("\\", "")] = net
                    section = "net"
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*CAP") or line.startswith("*CONN"):
                    section = "other"
                elif line.startswith("*END"):
                    net = section = None
                elif section == "res" and net is not None and line.strip():
                    net[1] += float(line.split()[3]) * r_unit
            except (KeyError, IndexError, ValueError, TypeError):
                print(f"spef_compare: {path}:{number}: cannot parse: {line.strip()}", file=sys.stderr)
                sys.exit(2)
    return nets


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: spef_compare.py ESTIMATED.spef EXTRACTED.spef [NETS]", file=sys.stderr)
        return 2
    estimated, extracted = parse(sys.argv[1]), parse(sys.argv[2])
    rows = [(name, e[0], e[1], extracted[name][0], extracted[name][1])
            for name, e in estimated.items() if name in extracted]
    if len(rows) < len(estimated) / 2:
        print(f"spef_compare: {len(rows)} of {len(estimated)} estimated nets found", file=sys.stderr)
        return 2
    print(f"nets in both: {len(rows)} of {len(estimated)} estimated, {len(extracted)} extracted")
    for low in (0.5, 2, 5, 10, 20):
        chosen = [r for r in rows if r[1] >= low]
        if not chosen:
            continue
        c_est, c_ext = sum(r[1] for r in chosen), sum(r[3] for r in chosen)
        r_est, r_ext = sum(r[2] for r in chosen), sum(r[4] for r in chosen)
        print(f"estimated >= {low:4} fF: {len(chosen):6} nets  C {c_est:10.1f} -> {c_ext:10.1f} fF"
              f" ({c_ext / c_est:5.3f}, median {statistics.median(r[3] / r[1] for r in chosen):5.3f})"
              f"  R {r_est:9.1f} -> {r_ext:9.1f} kOhm ({r_ext / r_est:5.3f})")
    if len(sys.argv) == 4:
        by_name = {r[0]: r for r in rows}
        with open(sys.argv[3]) as wanted:
            for name in (line.strip() for line in wanted):
                if not name:
                    continue
                r = by_name.get(name)
                if r is None:
                    print(f"{name:32} not in both files")
                else:
                    print(f"{name:32} C {r[1]:7.2f} -> {r[3]:7.2f} fF  R {r[2]:7.3f} -> {r[4]:7.3f} kOhm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
