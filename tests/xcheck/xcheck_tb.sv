`timescale 1ns/1ps
// Four-state reset check of sulmona_pfc on RTL or netlists (Icarus)

module xcheck_tb;

  // run control
  real period_ns = 1.176;
  int  reset_cycles = 9;
  int  run_cycles = 200;
  bit  netlist = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctrl_rst_n = 1'b0;

  // inputs, all defined from time zero
  logic [7:0]    mac_rx_valid = '0;
  logic [1023:0] mac_rx_data = '0;
  logic [7:0]    mac_rx_sop = '0;
  logic [7:0]    mac_rx_eop = '0;
  logic [39:0]   mac_rx_bytes = '0;
  logic [23:0]   mac_rx_prio = '0;
  logic [7:0]    fab_tx_ready = '1;
  logic [7:0]    fab_credit_valid = '0;
  logic [23:0]   fab_credit_prio = '0;
  logic [31:0]   fab_credit_cells = '0;
  logic [7:0]    pause_req_ready = '1;
  logic          s_axi_awvalid = 1'b0;
  logic [15:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bready = 1'b1;
  logic          s_axi_arvalid = 1'b0;
  logic [15:0]   s_axi_araddr = '0;
  logic          s_axi_rready = 1'b1;
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;

  // outputs
  logic          ctrl_phase;
  logic [7:0]    mac_rx_ready;
  logic [7:0]    fab_tx_valid;
  logic [1023:0] fab_tx_data;
  logic [7:0]    fab_tx_sop;
  logic [7:0]    fab_tx_eop;
  logic [39:0]   fab_tx_bytes;
  logic [23:0]   fab_tx_prio;
  logic [7:0]    pause_req_valid;
  logic [63:0]   pause_req_class_enable;
  logic [1023:0] pause_req_time;
  logic          s_axi_awready;
  logic          s_axi_wready;
  logic          s_axi_bvalid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arready;
  logic          s_axi_rvalid;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          irq;
  logic [35:0]   scan_out;

  sulmona_pfc dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ctrl_rst_n             (ctrl_rst_n),
    .ctrl_phase             (ctrl_phase),
    .mac_rx_valid           (mac_rx_valid),
    .mac_rx_ready           (mac_rx_ready),
    .mac_rx_data            (mac_rx_data),
    .mac_rx_sop             (mac_rx_sop),
    .mac_rx_eop             (mac_rx_eop),
    .mac_rx_bytes           (mac_rx_bytes),
    .mac_rx_prio            (mac_rx_prio),
    .fab_tx_valid           (fab_tx_valid),
    .fab_tx_ready           (fab_tx_ready),
    .fab_tx_data            (fab_tx_data),
    .fab_tx_sop             (fab_tx_sop),
    .fab_tx_eop             (fab_tx_eop),
    .fab_tx_bytes           (fab_tx_bytes),
    .fab_tx_prio            (fab_tx_prio),
    .fab_credit_valid       (fab_credit_valid),
    .fab_credit_prio        (fab_credit_prio),
    .fab_credit_cells       (fab_credit_cells),
    .pause_req_valid        (pause_req_valid),
    .pause_req_ready        (pause_req_ready),
    .pause_req_class_enable (pause_req_class_enable),
    .pause_req_time         (pause_req_time),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .irq                    (irq),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out)
  );

  always #(period_ns / 2.0) clk = !clk;

  // Icarus 13 returns 1 from $isunknown on any concatenation, so every
  // signal is reduced on its own with ^, which also turns Z into X.
  localparam int SIGNALS = 6 * 8 + 8;

  int    unknown_cycles [SIGNALS];
  int    first_unknown [SIGNALS];
  int    last_unknown [SIGNALS];

  function automatic logic reduced(input int i);
    int p;
    p = i % 8;
    case (i / 8)
      0: return ^mac_rx_ready[p];
      1: return ^pause_req_valid[p];
      2: return ^pause_req_class_enable[8*p +: 8];
      3: return ^fab_tx_valid[p];
      // sop and eop are beat fields in the egress data register, which has
      // no reset, so they count only while their port's valid is high.
      4: return fab_tx_valid[p] === 1'b0 ? 1'b0 : ^fab_tx_sop[p];
      5: return fab_tx_valid[p] === 1'b0 ? 1'b0 : ^fab_tx_eop[p];
      default: begin
        case (p)
          0: return ^s_axi_awready;
          1: return ^s_axi_wready;
          2: return ^s_axi_arready;
          3: return ^s_axi_bvalid;
          4: return ^s_axi_rvalid;
          5: return ^irq;
          6: return ^ctrl_phase;
          default: return netlist ? 1'b0 : ^scan_out;
        endcase
      end
    endcase
  endfunction

  function automatic string name_of(input int i);
    string field;
    case (i / 8)
      0: field = "mac_rx_ready";
      1: field = "pause_req_valid";
      2: field = "pause_req_class_enable";
      3: field = "fab_tx_valid";
      4: field = "fab_tx_sop";
      5: field = "fab_tx_eop";
      default: begin
        case (i % 8)
          0: return "s_axi_awready";
          1: return "s_axi_wready";
          2: return "s_axi_arready";
          3: return "s_axi_bvalid";
          4: return "s_axi_rvalid";
          5: return "irq";
          6: return "ctrl_phase";
          default: return "scan_out";
        endcase
      end
    endcase
    return $sformatf("%s[%0d]", field, i % 8);
  endfunction

  task automatic check_outputs(input int cycle);
    for (int i = 0; i < SIGNALS; i++) begin
      if (reduced(i) === 1'bx) begin
        if (unknown_cycles[i] == 0) begin
          first_unknown[i] = cycle;
        end
        unknown_cycles[i]++;
        last_unknown[i] = cycle;
      end
    end
  endtask

  initial begin
    int    failed;
    string level;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    netlist = $test$plusargs("netlist");
    level = netlist ? "netlist" : "RTL";
    $display("XCHECK %s, both resets low for %0d cycles, then %0d cycles checked",
             level, reset_cycles, run_cycles);

    // On a netlist each scan_out carries the last flop of its chain, which
    // may be a data register that has no reset.
    if (netlist) begin
      $display("XCHECK scan_out not checked on a netlist");
    end

    repeat (reset_cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    for (int cycle = 0; cycle < run_cycles; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    // verdict
    failed = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("XCHECK unknown %s in %0d cycles, from cycle %0d to %0d after the release",
                 name_of(i), unknown_cycles[i], first_unknown[i], last_unknown[i]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
