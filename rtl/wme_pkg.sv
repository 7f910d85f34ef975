// -----------------------------------------------------------------------------
// wme_pkg.sv
// Micro-operation fields and shared constants
// -----------------------------------------------------------------------------
package wme_pkg;

  // Operation codes
  localparam logic [3:0] OP_NOP   = 4'd0;
  localparam logic [3:0] OP_ADD   = 4'd1;
  localparam logic [3:0] OP_SUB   = 4'd2;
  localparam logic [3:0] OP_MUL   = 4'd3;
  localparam logic [3:0] OP_DIVT  = 4'd4;
  localparam logic [3:0] OP_DIVY  = 4'd5;
  localparam logic [3:0] OP_DIVQ  = 4'd6;
  localparam logic [3:0] OP_INTEG = 4'd7;
  localparam logic [3:0] OP_DERIV = 4'd8;

  // Destination kinds
  localparam logic [1:0] DST_NONE = 2'd0;
  localparam logic [1:0] DST_REG  = 2'd1;
  localparam logic [1:0] DST_BANK = 2'd2;
  localparam logic [1:0] DST_EMIT = 2'd3;

  // Source kinds
  localparam logic [2:0] SRC_REG  = 3'd0;
  localparam logic [2:0] SRC_INA  = 3'd1;
  localparam logic [2:0] SRC_INB  = 3'd2;
  localparam logic [2:0] SRC_BANK = 3'd3;
  localparam logic [2:0] SRC_IMM  = 3'd4;

  // Entry field positions
  localparam int OPCODE_LSB  = 60;
  localparam int CONSUME_BIT = 59;
  localparam int LAST_BIT    = 58;
  localparam int BLK_LSB     = 56;
  localparam int CTX_LSB     = 54;
  localparam int DKIND_LSB   = 52;
  localparam int DIDX_LSB    = 47;
  localparam int AKIND_LSB   = 45;
  localparam int AIDX_LSB    = 40;
  localparam int BKIND_LSB   = 37;
  localparam int BIDX_LSB    = 32;
  localparam int BANK_LSB    = 30;
  localparam int REL_BIT     = 29;
  localparam int OFFSET_LSB  = 21;
  localparam int SCALE_LSB   = 13;

  // Issue distance at which a result can be read, in cycles. The result is
  // written one edge later and forwarded into the reader's operand register.
  localparam int LAT_ARITH = 3;
  localparam int LAT_DERIV = 7;
  localparam int LAT_INTEG = 8;
  localparam int WRITE_DELAY = 1;

  // Carry network timing at the lane boundary
  localparam int CARRY_OUT_CYCLE = 2;
  localparam int CARRY_IN_CYCLE  = 5;

  // Non-finite codes
  localparam logic [1:0] NF_NONE = 2'd0;
  localparam logic [1:0] NF_PINF = 2'd1;
  localparam logic [1:0] NF_NINF = 2'd2;
  localparam logic [1:0] NF_NAN  = 2'd3;

  // Divisor classes of the y operand
  localparam logic [1:0] CLASS_NORMAL = 2'd0;
  localparam logic [1:0] CLASS_ZERO   = 2'd1;
  localparam logic [1:0] CLASS_INF    = 2'd2;
  localparam logic [1:0] CLASS_NAN    = 2'd3;

  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;

endpackage
