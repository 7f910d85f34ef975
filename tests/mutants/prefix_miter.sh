#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prefix_miter.sh
# Witnesses against the multiplier's prefix-adder mutants
# -----------------------------------------------------------------------------
# The top's mutant run leaves one mutant alive: bit 188 of generate_level in
# u_lane2.u_multiplier.u_high_adder stuck at 1. The mutant is not equivalent.
# Node [3][26] joins bits 19 to 26 of the high adder and feeds the carries
# into bits 27, 35, 43 and 51 only, so a product that neither generates nor
# propagates over bits 19 to 26 while propagating over bits 27 to 34 gets a
# false carry into fraction bit 6. The operands 0xEFCB452A * 0x0F47765D are
# such a product. They came from the miter below with free operands and the
# multiply mode at step 1; the script sets them.
#
# The other targets follow the node's group to the other carries, each with
# a product of the case mul_carries:
#
#   target   mutant                               operands
#   carry35  node [3][26] held at 1               0xEFCB452A * 0x0F47765D
#   carry43  node [5][42], lower input held at 1  0x58A4D8CE * 0xA674FA94
#   carry51  node [5][50], lower input held at 1  0xB55EAC43 * 0xC9DCBC80
#   tie27    node [3][26] held at 0               0x217C5000 * 0x5E668800
#   false27  node [5][26] held at 1               free operands and mode
#
# For a held node the script first proves that bit 54 * (6 - level) + index
# of the flattened wire, which puts level 0 at the top, is the node that
# prefix_mutant.py holds. A target with operands then shows that they give
# different products. false27 is the survivor's carry into bit 27 alone, and
# a proof from reset with free inputs shows that it changes no result. With
# --control the held value is inverted, which must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

target=carry35
control=0
for argument in "$@"; do
  case $argument in
    --control) control=1 ;;
    carry35 | carry43 | carry51 | tie27 | false27) target=$argument ;;
    *) echo "prefix_miter: FAIL unknown argument $argument"; exit 1 ;;
  esac
done
lower=0
a=""
b=""
case $target in
  carry35) level=3 index=26 value=1 a=00EFCB452A b=000F47765D ;;
  carry43) level=5 index=42 value=1 a=0058A4D8CE b=00A674FA94 lower=1 ;;
  carry51) level=5 index=50 value=1 a=00B55EAC43 b=00C9DCBC80 lower=1 ;;
  tie27)   level=3 index=26 value=0 a=00217C5000 b=005E668800 ;;
  false27) level=5 index=26 value=1 ;;
esac
if [ $control -eq 1 ]; then
  value=$((1 - value))
fi
bit=$((54 * (6 - level) + index))
options="--value $value --level $level --index $index"
if [ $lower -eq 1 ]; then
  options="$options --lower"
fi

out=${MUTANT_OUT:-build/mutants/prefix_$target}
mkdir -p $out
rtl=rtl

# Mutant copies
if ! python3 tests/mutants/prefix_mutant.py $rtl $out $options; then
  echo "prefix_miter: FAIL no mutant copy"
  exit 1
fi

# Bit mapping
cat > $out/flat.sv <<'END'
module flat_original (
  input  logic [53:0] x,
  input  logic [53:0] y,
  output logic [53:0] sum
);
  wme_fp_prefix_add #(.WIDTH(54)) u_high_adder (.x, .y, .carry_in(1'b0), .sum);
endmodule

module flat_mutant (
  input  logic [53:0] x,
  input  logic [53:0] y,
  output logic [53:0] sum
);
  wme_fp_prefix_add_mutant #(.WIDTH(54)) u_high_adder (.x, .y, .carry_in(1'b0), .sum);
endmodule

module flat_pair (
  input  logic [53:0] x,
  input  logic [53:0] y,
  output logic        differ
);
  logic [53:0] sum_original;
  logic [53:0] sum_mutant;

  flat_original u_original (.x, .y, .sum(sum_original));
  flat_mutant   u_mutant   (.x, .y, .sum(sum_mutant));

  assign differ = sum_original != sum_mutant;
endmodule
END

# A lower input is held for its node alone, so it has no bit of its own
mapping=fail
if [ $lower -eq 1 ]; then
  mapping=none
elif yosys -q -l $out/mapping.log -p "
  read_slang $rtl/wme_fp_prefix_add.sv $out/wme_fp_prefix_add_mutant.sv $out/flat.sv --top flat_pair
  hierarchy -top flat_pair
  proc; flatten
  connect -set u_original.u_high_adder.generate_level[$bit] 1'b$value
  sat -verify -prove differ 0 -timeout 300 flat_pair" > /dev/null 2>&1 &&
   grep -q "SAT proof finished - no model found: SUCCESS" $out/mapping.log; then
  mapping=pass
fi

# Miter
cat > $out/pair.sv <<'END'
module pair (
  input  logic        clk,
  input  logic        enable,
  input  logic [1:0]  mode,
  input  logic [39:0] a,
  input  logic [39:0] b,
  output logic        differ
);
  logic [39:0] product_original;
  logic [39:0] product_mutant;

  wme_fp_mul        u_original (.clk, .enable, .mode, .a, .b, .product(product_original));
  wme_fp_mul_mutant u_mutant   (.clk, .enable, .mode, .a, .b, .product(product_mutant));

  assign differ = product_original != product_mutant;
endmodule
END

# Operands enter at step 1 and pass the prepared and reduced registers, so
# their product is at the output in step 3. Every register loads from the
# stage before it or holds, so five cycles from reset reach every state.
if [ -n "$a" ]; then
  search="-seq 3 -set-init-zero -set-at 1 enable 1 -set-at 1 mode 0 -set-at 1 a 40'h$a -set-at 1 b 40'h$b \
    -set-at 3 differ 1 -show product_original,product_mutant -timeout 900"
  expected="SAT solving finished - model found"
else
  search="-verify -prove differ 0 -seq 5 -set-init-zero -timeout 900"
  expected="SAT proof finished - no model found: SUCCESS"
fi
miter=fail
if yosys -q -l $out/miter.log -p "
  read_slang $rtl/wme_pkg.sv $rtl/wme_fp_prefix_add.sv $rtl/wme_fp_leading_zeros.sv $rtl/wme_recip_seed.sv \
    $rtl/wme_fp_booth_encode.sv $rtl/wme_fp_booth_rows.sv $rtl/wme_fp_csa_tree.sv $rtl/wme_fp_mul.sv \
    $out/wme_fp_prefix_add_mutant.sv $out/wme_fp_mul_mutant.sv $out/pair.sv --top pair
  hierarchy -top pair
  proc; flatten; opt
  sat $search pair" > /dev/null 2>&1 &&
   grep -q "$expected" $out/miter.log; then
  miter=pass
fi

if [ $mapping = fail ] || [ $miter = fail ]; then
  grep -h -E "^(SAT .*finished|ERROR)|TIMEOUT" $out/mapping.log $out/miter.log 2>/dev/null | head -n 3 || true
  echo "prefix_miter: FAIL $target, bit mapping $mapping, miter $miter"
  exit 1
fi
if [ $mapping = pass ]; then
  node="bit $bit is node [$level][$index]"
else
  node="node [$level][$index], lower input"
fi
if [ -z "$a" ]; then
  echo "prefix_miter: PASS $target, $node held at $value, outputs equal in every state reachable from reset"
  exit 0
fi
products=$(awk '$1 == 3 && $2 ~ /product_/ {
  value = 0
  for (bit = 9; bit <= 40; bit++) value = 2 * value + substr($NF, bit, 1)
  product[substr($2, 10)] = sprintf("0x%08X", value)
}
END { print "original " product["original"] ", mutant " product["mutant"] }' $out/miter.log)
echo "prefix_miter: PASS $target, $node held at $value, products differ: $products"
exit 0
