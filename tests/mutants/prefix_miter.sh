#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# prefix_miter.sh
# Witness against the multiplier's surviving prefix-adder mutant
# -----------------------------------------------------------------------------
# The top's mutant run leaves one mutant alive: bit 188 of generate_level in
# u_lane2.u_multiplier.u_high_adder stuck at 1. The mutant is not equivalent.
# Node [3][26] joins bits 19 to 26 of the high adder and feeds the carries
# into bits 27, 35, 43 and 51 only, so a product that neither generates nor
# propagates over bits 19 to 26 while propagating over bits 27 to 34 gets a
# false carry into fraction bit 6. The operands of the case mul_carries,
# 0xEFCB452A * 0x0F47765D, are such a product. They came from the miter below
# with free operands and the multiply mode at step 1; the script sets them.
# The script first proves that bit 188 of the flattened wire is the node
# [3][26] that prefix_mutant.py holds, then shows that the case's operands
# give different products. With --control the node is held at 0, its value
# for these operands, which must fail.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${MUTANT_OUT:-build/mutants/prefix}
mkdir -p $out
rtl=rtl

if [ "${1:-}" = "--control" ]; then
  value=0
else
  value=1
fi

# Mutant copies
if ! python3 tests/mutants/prefix_mutant.py $rtl $out --value $value; then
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

mapping=fail
if yosys -q -l $out/mapping.log -p "
  read_slang $rtl/wme_fp_prefix_add.sv $out/wme_fp_prefix_add_mutant.sv $out/flat.sv --top flat_pair
  hierarchy -top flat_pair
  proc; flatten
  connect -set u_original.u_high_adder.generate_level[188] 1'b$value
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
# their product is at the output in step 3.
witness=fail
if yosys -q -l $out/miter.log -p "
  read_slang $rtl/wme_pkg.sv $rtl/wme_fp_prefix_add.sv $rtl/wme_fp_leading_zeros.sv $rtl/wme_recip_seed.sv \
    $rtl/wme_fp_booth_encode.sv $rtl/wme_fp_booth_rows.sv $rtl/wme_fp_csa_tree.sv $rtl/wme_fp_mul.sv \
    $out/wme_fp_prefix_add_mutant.sv $out/wme_fp_mul_mutant.sv $out/pair.sv --top pair
  hierarchy -top pair
  proc; flatten; opt
  sat -seq 3 -set-init-zero -set-at 1 enable 1 -set-at 1 mode 0 \
    -set-at 1 a 40'h00EFCB452A -set-at 1 b 40'h000F47765D -set-at 3 differ 1 \
    -show product_original,product_mutant -timeout 900 pair" > /dev/null 2>&1 &&
   grep -q "SAT solving finished - model found" $out/miter.log; then
  witness=pass
fi

if [ $mapping = pass ] && [ $witness = pass ]; then
  products=$(awk '$1 == 3 && $2 ~ /product_/ {
    value = 0
    for (bit = 9; bit <= 40; bit++) value = 2 * value + substr($NF, bit, 1)
    product[substr($2, 10)] = sprintf("0x%08X", value)
  }
  END { print "original " product["original"] ", mutant " product["mutant"] }' $out/miter.log)
  echo "prefix_miter: PASS bit 188 is node [3][26], products differ: $products"
  exit 0
fi
grep -h -E "^(SAT .*finished|ERROR)" $out/mapping.log $out/miter.log 2>/dev/null | head -n 3 || true
echo "prefix_miter: FAIL bit mapping $mapping, witness $witness"
exit 1
