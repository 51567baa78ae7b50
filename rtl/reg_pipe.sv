// Carries the core register bus along the strip and brings the answers back.
// The request is decoded into a stage above port 2, which serves the top's own
// registers and ports 0 to 3, and relays above ports 4 and 6 carry it east, so
// that no register-to-register run is longer than about a quarter of the strip.
// Answers come back the same way and are merged at each relay. Only one access
// is in flight at a time, so the merge is a plain OR and the partitions answer
// with zero data when idle.
module reg_pipe (
  input  logic         clk,
  input  logic         rst_n,

  // from the bridge
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [15:2]  bus_addr,
  input  logic [31:0]  bus_wdata,
  input  logic [3:0]   bus_wstrb,
  output logic         bus_rsp_valid,
  output logic         bus_rsp_error,
  output logic [31:0]  bus_rsp_rdata,

  // region 0, the top's own registers
  output logic         top_req_valid,
  output logic         top_req_write,
  output logic [9:0]   top_req_addr,
  output logic [31:0]  top_req_wdata,
  output logic [3:0]   top_req_wstrb,
  input  logic         top_rsp_valid,
  input  logic [31:0]  top_rsp_rdata,

  // regions 1 to 8, the partitions
  output logic [7:0]   reg_req_valid,
  output logic [7:0]   reg_req_write,
  output logic [79:0]  reg_req_addr,
  output logic [255:0] reg_req_wdata,
  output logic [31:0]  reg_req_wstrb,
  input  logic [7:0]   reg_rsp_valid,
  input  logic [255:0] reg_rsp_rdata
);

  // Region decode
  logic [3:0] region;
  logic [7:0] port_select;
  logic       top_select;
  logic       unmapped;

  assign region     = bus_addr[15:12];
  assign top_select = region == 4'd0;
  assign unmapped   = region > 4'd8;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      port_select[k] = region == 4'(k + 1);
    end
  end

  // Request stage above port 2
  logic [7:0] top_req_port;
  logic       top_req_unmapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_req_port     <= 8'd0;
      top_req_valid    <= 1'b0;
      top_req_unmapped <= 1'b0;
    end else begin
      top_req_port     <= bus_valid ? port_select : 8'd0;
      top_req_valid    <= bus_valid && top_select;
      top_req_unmapped <= bus_valid && unmapped;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      top_req_write <= bus_write;
      top_req_addr  <= bus_addr[11:2];
      top_req_wdata <= bus_wdata;
      top_req_wstrb <= bus_wstrb;
    end
  end

  // Request relay above port 4, for ports 4 to 7
  logic [3:0]  relay4_req_port;
  logic        relay4_req_write;
  logic [9:0]  relay4_req_addr;
  logic [31:0] relay4_req_wdata;
  logic [3:0]  relay4_req_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay4_req_port <= 4'd0;
    end else begin
      relay4_req_port <= top_req_port[7:4];
    end
  end

  always_ff @(posedge clk) begin
    if (top_req_port[7:4] != 4'd0) begin
      relay4_req_write <= top_req_write;
      relay4_req_addr  <= top_req_addr;
      relay4_req_wdata <= top_req_wdata;
      relay4_req_wstrb <= top_req_wstrb;
    end
  end

  // Request relay above port 6, for ports 6 and 7
  logic [1:0]  relay6_req_port;
  logic        relay6_req_write;
  logic [9:0]  relay6_req_addr;
  logic [31:0] relay6_req_wdata;
  logic [3:0]  relay6_req_wstrb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay6_req_port <= 2'd0;
    end else begin
      relay6_req_port <= relay4_req_port[3:2];
    end
  end

  always_ff @(posedge clk) begin
    if (relay4_req_port[3:2] != 2'd0) begin
      relay6_req_write <= relay4_req_write;
      relay6_req_addr  <= relay4_req_addr;
      relay6_req_wdata <= relay4_req_wdata;
      relay6_req_wstrb <= relay4_req_wstrb;
    end
  end

  // Partition boundary registers, outbound
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req_valid <= 8'd0;
    end else begin
      reg_req_valid <= {relay6_req_port, relay4_req_port[1:0], top_req_port[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (top_req_port[k]) begin
        reg_req_write[k]          <= top_req_write;
        reg_req_addr[k*10 +: 10]  <= top_req_addr;
        reg_req_wdata[k*32 +: 32] <= top_req_wdata;
        reg_req_wstrb[k*4 +: 4]   <= top_req_wstrb;
      end
    end
    for (int k = 4; k < 6; k++) begin
      if (relay4_req_port[k-4]) begin
        reg_req_write[k]          <= relay4_req_write;
        reg_req_addr[k*10 +: 10]  <= relay4_req_addr;
        reg_req_wdata[k*32 +: 32] <= relay4_req_wdata;
        reg_req_wstrb[k*4 +: 4]   <= relay4_req_wstrb;
      end
    end
    for (int k = 6; k < 8; k++) begin
      if (relay6_req_port[k-6]) begin
        reg_req_write[k]          <= relay6_req_write;
        reg_req_addr[k*10 +: 10]  <= relay6_req_addr;
        reg_req_wdata[k*32 +: 32] <= relay6_req_wdata;
        reg_req_wstrb[k*4 +: 4]   <= relay6_req_wstrb;
      end
    end
  end

  // Partition boundary registers, inbound
  logic [7:0]   port_rsp_valid;
  logic [255:0] port_rsp_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_rsp_valid <= 8'd0;
    end else begin
      port_rsp_valid <= reg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_rsp_rdata <= reg_rsp_rdata;
  end

  // Response relay above port 6
  logic        relay6_rsp_valid;
  logic [31:0] relay6_rsp_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay6_rsp_valid <= 1'b0;
    end else begin
      relay6_rsp_valid <= port_rsp_valid[6] || port_rsp_valid[7];
    end
  end

  always_ff @(posedge clk) begin
    relay6_rsp_rdata <= port_rsp_rdata[6*32 +: 32] | port_rsp_rdata[7*32 +: 32];
  end

  // Response relay above port 4
  logic        relay4_rsp_valid;
  logic [31:0] relay4_rsp_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay4_rsp_valid <= 1'b0;
    end else begin
      relay4_rsp_valid <= relay6_rsp_valid || port_rsp_valid[4] || port_rsp_valid[5];
    end
  end

  always_ff @(posedge clk) begin
    relay4_rsp_rdata <= relay6_rsp_rdata | port_rsp_rdata[4*32 +: 32] | port_rsp_rdata[5*32 +: 32];
  end

  // Response stage above port 2
  logic [31:0] merged_rdata;

  always_comb begin
    merged_rdata = top_rsp_rdata | relay4_rsp_rdata;
    for (int k = 0; k < 4; k++) begin
      merged_rdata = merged_rdata | port_rsp_rdata[k*32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_rsp_valid <= 1'b0;
      bus_rsp_error <= 1'b0;
    end else begin
      bus_rsp_valid <= port_rsp_valid[3:0] != 4'd0 || relay4_rsp_valid || top_rsp_valid || top_req_unmapped;
      bus_rsp_error <= top_req_unmapped;
    end
  end

  always_ff @(posedge clk) begin
    bus_rsp_rdata <= merged_rdata;
  end

endmodule
