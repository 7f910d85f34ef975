// -----------------------------------------------------------------------------
// wme_axi_slave.sv
// AXI4-Lite slave with the AXI-domain registers
// -----------------------------------------------------------------------------
module wme_axi_slave (
  input  logic        aclk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core domain, clk edges coincide with every aclk edge
  input  logic        core_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  localparam logic [31:0] IDENTIFIER     = 32'h574D_4501;
  localparam logic [1:0]  RESPONSE_OKAY  = 2'b00;
  localparam logic [1:0]  RESPONSE_ERROR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    FORWARD,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        prefer_read;
  logic        access_write;
  logic        strobes_full;
  logic        core_address;
  logic        local_address;
  logic        core_in_reset;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  assign core_in_reset = !core_rst_n;
  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign s_axi_arready = read_ready;

  // Address map
  always_comb begin
    local_address = (request_address == 12'h000) || (request_address == 12'h004);
    core_address  = (request_address == 12'h010) || (request_address == 12'h014)
                 || (request_address == 12'h018) || (request_address == 12'h01C)
                 || (request_address == 12'h020)
                 || (request_address[11] && (request_address[1:0] == 2'b00));
  end

  // Channel selection: reads and writes alternate when both wait
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      prefer_read <= 1'b0;
    end else begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      if (state == IDLE && !write_ready && !read_ready) begin
        if (s_axi_arvalid && (prefer_read || !(s_axi_awvalid && s_axi_wvalid))) begin
          read_ready  <= 1'b1;
          prefer_read <= 1'b0;
        end else if (s_axi_awvalid && s_axi_wvalid) begin
          write_ready <= 1'b1;
          prefer_read <= 1'b1;
        end
      end
    end
  end

  // Accepted access
  always_ff @(posedge aclk) begin
    if (write_ready) begin
      access_write       <= 1'b1;
      request_address    <= s_axi_awaddr;
      request_write_data <= s_axi_wdata;
      strobes_full       <= (s_axi_wstrb == 4'hF);
    end else if (read_ready) begin
      access_write       <= 1'b0;
      request_address    <= s_axi_araddr;
      strobes_full       <= 1'b1;
    end
  end

  assign request_write = access_write;

  // Access sequence
  always_comb begin
    respond       = 1'b0;
    respond_error = 1'b0;
    respond_data  = 32'd0;
    unique case (state)
      DECODE: begin
        if (!strobes_full || !(local_address || core_address) || (local_address && access_write)) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end else if (local_address) begin
          respond      = 1'b1;
          respond_data = request_address[2] ? {31'd0, core_in_reset} : IDENTIFIER;
        end else if (core_in_reset) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      FORWARD, WAIT: begin
        if (state == WAIT && acknowledge) begin
          respond       = 1'b1;
          respond_error = response_error;
          respond_data  = response_error ? 32'd0 : response_read_data;
        end else if (core_in_reset) begin
          respond       = 1'b1;
          respond_error = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // A new request is raised only after the previous acknowledge has fallen,
  // so the core side acts exactly once for each request.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state   <= IDLE;
      request <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (write_ready || read_ready) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (respond) begin
            state <= RESPOND;
          end else begin
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (respond) begin
            state <= RESPOND;
          end else if (!acknowledge) begin
            state   <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (respond) begin
            state   <= RESPOND;
            request <= 1'b0;
          end
        end
        RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Responses
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      if (respond && access_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (respond && !access_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rresp <= RESPONSE_OKAY;
    end else if (respond) begin
      s_axi_bresp <= respond_error ? RESPONSE_ERROR : RESPONSE_OKAY;
      s_axi_rresp <= respond_error ? RESPONSE_ERROR : RESPONSE_OKAY;
    end
  end

  always_ff @(posedge aclk) begin
    if (respond) begin
      s_axi_rdata <= respond_data;
    end
  end

endmodule
