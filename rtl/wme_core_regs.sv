// -----------------------------------------------------------------------------
// wme_core_regs.sv
// Core-domain registers and operation list access
// -----------------------------------------------------------------------------
module wme_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  // Requests from the AXI4-Lite slave, held until acknowledged
  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_read_data,

  // Sequencer and aligner settings
  output logic        run,
  output logic [7:0]  prog_start,
  output logic [7:0]  prog_end,
  output logic [10:0] skew,
  output logic [7:0]  seglen,
  input  logic        busy,

  // Operation list port
  output logic        oplist_request,
  output logic        oplist_write,
  output logic [7:0]  oplist_index,
  output logic [63:0] oplist_write_data,
  input  logic        oplist_done,
  input  logic [63:0] oplist_read_data,

  // Saturation events
  input  logic [3:0]  lane_saturated,
  input  logic        carry_saturated
);

  localparam logic [11:0] ADDRESS_CTRL   = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_PROG   = 12'h018;
  localparam logic [11:0] ADDRESS_SKEW   = 12'h01C;
  localparam logic [11:0] ADDRESS_SEGLEN = 12'h020;

  logic        saturated;
  logic        oplist_pending;
  logic        oplist_high_half;
  logic [31:0] held_low_word;
  logic [31:0] oplist_high_word;
  logic        accept;
  logic        locked;
  logic        oplist_access;
  logic        clear_saturated;
  logic        skew_refused;

  // A request is taken once, on the first edge that sees it, and the
  // acknowledge stays up until the slave drops the request.
  assign accept        = request && !acknowledge && !oplist_pending && !oplist_request;
  assign locked        = run || busy;
  assign oplist_access = request_address[11] && (request_address[1:0] == 2'b00);

  // -1024 lies outside the deskew range
  assign skew_refused  = request_write_data[10:0] == 11'h400;

  // Register writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run        <= 1'b0;
      prog_start <= 8'd0;
      prog_end   <= 8'd0;
      skew       <= 11'd0;
      seglen     <= 8'd0;
    end else if (accept && request_write) begin
      unique case (request_address)
        ADDRESS_CTRL: begin
          run <= request_write_data[0];
        end
        ADDRESS_PROG: begin
          if (!locked) begin
            prog_start <= request_write_data[7:0];
            prog_end   <= request_write_data[15:8];
          end
        end
        ADDRESS_SKEW: begin
          if (!locked && !skew_refused) begin
            skew <= request_write_data[10:0];
          end
        end
        ADDRESS_SEGLEN: begin
          if (!locked) begin
            seglen <= request_write_data[7:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Sticky saturation flag, write one to clear
  assign clear_saturated = accept && request_write && (request_address == ADDRESS_STATUS) && request_write_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (saturated && !clear_saturated) || (|lane_saturated) || carry_saturated;
    end
  end

  // Operation list: the low word waits for the high word of its entry
  always_ff @(posedge clk) begin
    if (accept && request_write && oplist_access && !locked && !request_address[2]) begin
      held_low_word <= request_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oplist_request <= 1'b0;
      oplist_pending <= 1'b0;
    end else begin
      oplist_request <= accept && oplist_access && !locked && (request_address[2] || !request_write);
      if (oplist_request) begin
        oplist_pending <= 1'b1;
      end else if (oplist_done) begin
        oplist_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      oplist_write     <= request_write;
      oplist_index     <= request_address[10:3];
      oplist_high_word <= request_write_data;
      oplist_high_half <= request_address[2];
    end
  end

  // The low half comes straight from the held word. No request is accepted
  // from the high word's acceptance until the SRAM write is done, so the held
  // word cannot change under the write.
  assign oplist_write_data = {oplist_high_word, held_low_word};

  // Responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (acknowledge) begin
      acknowledge <= request;
    end else begin
      acknowledge <= (accept && !(oplist_access && !locked && (request_address[2] || !request_write)))
                  || (oplist_pending && oplist_done);
    end
  end

  always_ff @(posedge clk) begin
    if (oplist_pending && oplist_done) begin
      response_error     <= 1'b0;
      response_read_data <= oplist_high_half ? oplist_read_data[63:32] : oplist_read_data[31:0];
    end else if (accept) begin
      response_error     <= 1'b0;
      response_read_data <= 32'd0;
      unique case (request_address)
        ADDRESS_CTRL: begin
          response_read_data <= {31'd0, run};
        end
        ADDRESS_STATUS: begin
          response_read_data <= {30'd0, saturated, busy};
        end
        ADDRESS_PROG: begin
          response_error     <= request_write && locked;
          response_read_data <= {16'd0, prog_end, prog_start};
        end
        ADDRESS_SKEW: begin
          response_error     <= request_write && (locked || skew_refused);
          response_read_data <= {21'd0, skew};
        end
        ADDRESS_SEGLEN: begin
          response_error     <= request_write && locked;
          response_read_data <= {24'd0, seglen};
        end
        default: begin
          response_error <= !oplist_access || locked;
        end
      endcase
    end
  end

endmodule
