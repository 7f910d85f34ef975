// -----------------------------------------------------------------------------
// wme_egress.sv
// Egress buffer, skid register and east port registers
// -----------------------------------------------------------------------------
module wme_egress #(
  parameter int DEPTH = 15
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         result_valid,
  input  logic [127:0] result_data,
  input  logic [1:0]   result_tag,
  input  logic         result_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,
  output logic [1:0]   out_tag,
  output logic         credit_return
);

  // The credits count DEPTH places: the buffer entries, the skid register and
  // the east port register. The buffer therefore holds DEPTH - 2 entries.
  localparam int ENTRIES       = DEPTH - 2;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH   = $clog2(ENTRIES + 1);
  localparam int WIDTH         = 131;

  // ---------------------------------------------------------------------------
  // Channel pipeline register
  // ---------------------------------------------------------------------------
  logic             channel_valid;
  logic [WIDTH-1:0] channel_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    channel_beat <= {result_last, result_tag, result_data};
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------
  // The buffer moves on registered state alone. Its head, or the channel
  // register when it is empty, is taken whenever the skid register is empty,
  // so out_ready never reaches the pointers or the entry enables.
  logic [WIDTH-1:0]         buffer_entry [ENTRIES];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   buffer_count;
  logic                     buffer_empty;
  logic                     skid_valid;
  logic                     push;
  logic                     pop;

  assign buffer_empty = buffer_count == '0;
  assign pop          = ~skid_valid & ~buffer_empty;
  assign push         = channel_valid & (skid_valid | ~buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && write_pointer == POINTER_WIDTH'(i)) begin
        buffer_entry[i] <= channel_beat;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Skid register
  // ---------------------------------------------------------------------------
  // An empty buffer is bypassed, so a lone beat reaches the port one cycle
  // after the channel register.
  logic             source_valid;
  logic [WIDTH-1:0] source_beat;
  logic             take;
  logic [WIDTH-1:0] skid_beat;

  assign source_valid = channel_valid | ~buffer_empty;
  assign source_beat  = buffer_empty ? channel_beat : buffer_entry[read_pointer];
  assign take         = ~skid_valid & source_valid;

  // The taken beat is copied here whatever out_ready is, and it counts only
  // when the port turns out to be stalled.
  always_ff @(posedge clk) begin
    if (take) begin
      skid_beat <= source_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | source_valid) & out_valid & ~out_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // East port registers
  // ---------------------------------------------------------------------------
  // out_ready reaches only these registers and the skid valid flag
  logic             port_load;
  logic             port_fill;
  logic [WIDTH-1:0] port_beat;

  assign port_load = ~out_valid | out_ready;
  assign port_fill = skid_valid | source_valid;
  assign port_beat = skid_valid ? skid_beat : source_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (port_load) begin
        out_valid <= port_fill;
      end
      credit_return <= out_valid & out_ready;
    end
  end

  // The flags read zero without a beat, so that no control output is unknown
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_tag  <= 2'd0;
    end else if (port_load) begin
      out_last <= port_beat[130] & port_fill;
      out_tag  <= port_beat[129:128] & {2{port_fill}};
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      out_data <= port_beat[127:0];
    end
  end

endmodule
