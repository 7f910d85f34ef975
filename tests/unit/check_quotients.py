#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_quotients.py
# Quotient error of the divide bench against exact quotients
# -----------------------------------------------------------------------------
import argparse
import sys

import fp_golden as golden


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--count", type=int, required=True)
    arguments = parser.parse_args()

    checked = 0
    rows = 0
    worst = 0.0
    worst_case = None
    over = 0
    inexact = 0
    with open(arguments.results) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"FAIL line {number} not parsed: {line.rstrip()}")
            a, b, q = (int(field, 16) for field in fields)
            rows += 1
            error = golden.quotient_error_ulp(a, b, q)
            if error is None:
                continue
            checked += 1
            if error > worst:
                worst = error
                worst_case = (a, b, q)
            if error >= 1.0:
                over += 1
            if error > 0.5:
                inexact += 1

    if rows != arguments.count:
        sys.exit(f"FAIL {rows} results read, {arguments.count} expected")
    if checked == 0:
        sys.exit("FAIL no quotient with a normal exact value")
    print(f"RESULT quotients {rows} with normal exact quotient {checked}")
    print(f"RESULT worst error {worst:.6f} ulp at a {worst_case[0]:08x} b {worst_case[1]:08x} q {worst_case[2]:08x}")
    print(f"RESULT not correctly rounded {inexact}, at or over one ulp {over}")
    if over:
        print("RESULT check_quotients FAIL")
        sys.exit(1)
    print("RESULT check_quotients PASS")


if __name__ == "__main__":
    main()
