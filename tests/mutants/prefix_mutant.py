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
LOWER = "generate_level[level-1][index-DISTANCE]"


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
    parser.add_argument("--level", type=int, default=LEVEL)
    parser.add_argument("--index", type=int, default=INDEX)
    parser.add_argument("--lower", action="store_true", help="hold the group that enters the node from below")
    parser.add_argument("--lane2", action="store_true")
    arguments = parser.parse_args()
    rtl, out = arguments.rtl, arguments.out
    level, index, value = arguments.level, arguments.index, arguments.value
    if not (1 <= level <= 6 and 1 << (level - 1) <= index < 54):
        sys.exit(f"prefix_mutant: [{level}][{index}] is not a combining node of the high adder")

    # Adder with the one node or its lower input held
    chosen = f"level == {level} && index == {index}"
    if arguments.lower:
        held = COMBINE.replace(LOWER, f"(({chosen}) ? 1'b{value} : {LOWER})")
    else:
        held = COMBINE.replace("= generate_level[level-1][index] | ",
                               f"= ({chosen}) ? 1'b{value} : "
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
