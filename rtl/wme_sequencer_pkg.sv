// -----------------------------------------------------------------------------
// wme_sequencer_pkg.sv
// Decoded operation list entry of the sequencer
// -----------------------------------------------------------------------------
package wme_sequencer_pkg;

  // Destination keys: kind in bits 6:5, register number or bank in bits 4:0
  typedef struct packed {
    logic [63:0] word;
    logic        pass_end;
    logic        consume;
    logic [1:0]  block_slot;
    logic        relative;
    logic [7:0]  offset;
    logic        has_dest;
    logic [6:0]  dest_key;
    logic        latency_3;
    logic        latency_7;
    logic        latency_8;
    logic        reads_reg_a;
    logic        reads_reg_b;
    logic        reads_bank;
    logic [1:0]  bank;
    logic        emits;
    logic        closes_record;
    logic        carry;
    logic        derivative;
  } entry_t;

endpackage
