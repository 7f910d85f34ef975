# -----------------------------------------------------------------------------
# prefix_mutant.py
# Mutant copies of the multiplier's high adder
# -----------------------------------------------------------------------------
import argparse
import os
import sys

COMBINE = ("assign generate_level[level][index]  = generate_level[level-1][index] | "
           "(propagate_level[level-1][index] & generate_level[level-1][index-DISTANCE]);")
HIGH_ADDER = "  wme_fp_prefix_add #(\n    .WIDTH    (54)\n  ) u_high_adder ("

# Bit 188 of the flattened generate_level, checked by prefix_miter.sh
LEVEL = 3
INDEX = 26


def substitute(text, original, mutated, where):
    if text.count(original) != 1:
        sys.exit(f"prefix_mutant: {original.splitlines()[0].strip()} is not in {where} once")
    return text.replace(original, mutated)


def copy(rtl, name, changes, target):
    text = open(os.path.join(rtl, name)).read()
    for original, mutated in changes:
        text = substitute(text, original, mutated, name)
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("out")
    parser.add_argument("--value", choices=("0", "1"), required=True)
    parser.add_argument("--lane2", action="store_true")
    arguments = parser.parse_args()
    rtl, out = arguments.rtl, arguments.out

    # Adder with the one node held
    held = COMBINE.replace("= generate_level[level-1][index] | ",
                           f"= (level == {LEVEL} && index == {INDEX}) ? 1'b{arguments.value} : "
                           "(generate_level[level-1][index] | ").replace("]);", "]));")
    copy(rtl, "wme_fp_prefix_add.sv", [
        ("module wme_fp_prefix_add #(", "module wme_fp_prefix_add_mutant #("),
        (COMBINE, held),
    ], os.path.join(out, "wme_fp_prefix_add_mutant.sv"))

    # Multiplier, high adder only
    copy(rtl, "wme_fp_mul.sv", [
        ("module wme_fp_mul (", "module wme_fp_mul_mutant ("),
        (HIGH_ADDER, HIGH_ADDER.replace("wme_fp_prefix_add", "wme_fp_prefix_add_mutant")),
    ], os.path.join(out, "wme_fp_mul_mutant.sv"))

    if not arguments.lane2:
        return

    # Lane and top, lane 2 only
    copy(rtl, "wme_lane.sv", [
        ("module wme_lane\n", "module wme_lane_mutant\n"),
        ("  wme_fp_mul u_multiplier (", "  wme_fp_mul_mutant u_multiplier ("),
    ], os.path.join(out, "wme_lane_mutant.sv"))
    copy(rtl, "wme_top.sv", [
        ("  wme_lane u_lane2 (", "  wme_lane_mutant u_lane2 ("),
    ], os.path.join(out, "wme_top.sv"))


if __name__ == "__main__":
    main()
