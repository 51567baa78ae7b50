// AXI4-Lite slave on the control clock, one access at a time. A write needs
// AWVALID and WVALID together and wins over a read offered in the same cycle.
// The ready outputs are registered, so an access is taken on the control edge
// after it was seen, and nothing is taken while the core domain is in reset or
// the bridge still holds an earlier access. Every handshake output and irq comes
// straight from a control flop, and a common reset stops the control clock only
// after these flops have taken their reset.
module axi_lite_slave (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        core_in_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        irq_pending,
  output logic        irq,

  // bridge
  output logic        start,
  output logic        start_write,
  output logic [15:2] start_addr,
  output logic [31:0] start_wdata,
  output logic [3:0]  start_wstrb,
  input  logic        bridge_idle,
  input  logic        done,
  input  logic        done_error,
  input  logic [31:0] done_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_DONE,
    RESPOND
  } state_t;

  state_t state;
  logic   access_write;
  logic   can_accept;

  assign can_accept = bridge_idle && !core_in_reset;

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      state         <= IDLE;
      access_write  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (can_accept && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            state         <= TAKE_WRITE;
          end else if (can_accept && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state         <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          access_write  <= 1'b1;
          state         <= WAIT_DONE;
        end

        TAKE_READ: begin
          s_axi_arready <= 1'b0;
          access_write  <= 1'b0;
          state         <= WAIT_DONE;
        end

        WAIT_DONE: begin
          if (done) begin
            if (access_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= done_error ? RESP_SLVERR : RESP_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= done_error ? RESP_SLVERR : RESP_OKAY;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state        <= IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Interrupt output, beside the pins
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_pending;
    end
  end

  // Read data
  always_ff @(posedge ctrl_clk) begin
    if (state == WAIT_DONE && done && !access_write) begin
      s_axi_rdata <= done_rdata;
    end
  end

  // Hand-off to the bridge on the handshake edge
  assign start       = state == TAKE_WRITE || state == TAKE_READ;
  assign start_write = state == TAKE_WRITE;
  assign start_addr  = state == TAKE_WRITE ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
  assign start_wdata = s_axi_wdata;
  assign start_wstrb = s_axi_wstrb;

endmodule
