// Sulmona-PFC: receive buffer and priority flow control for eight 100GbE ports
module sulmona_pfc (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctrl_rst_n,
  output logic          ctrl_phase,

  // MAC receive
  input  logic [7:0]    mac_rx_valid,
  output logic [7:0]    mac_rx_ready,
  input  logic [1023:0] mac_rx_data,
  input  logic [7:0]    mac_rx_sop,
  input  logic [7:0]    mac_rx_eop,
  input  logic [39:0]   mac_rx_bytes,
  input  logic [23:0]   mac_rx_prio,

  // fabric transmit
  output logic [7:0]    fab_tx_valid,
  input  logic [7:0]    fab_tx_ready,
  output logic [1023:0] fab_tx_data,
  output logic [7:0]    fab_tx_sop,
  output logic [7:0]    fab_tx_eop,
  output logic [39:0]   fab_tx_bytes,
  output logic [23:0]   fab_tx_prio,

  // fabric credits
  input  logic [7:0]    fab_credit_valid,
  input  logic [23:0]   fab_credit_prio,
  input  logic [31:0]   fab_credit_cells,

  // pause requests
  output logic [7:0]    pause_req_valid,
  input  logic [7:0]    pause_req_ready,
  output logic [63:0]   pause_req_class_enable,
  output logic [1023:0] pause_req_time,

  // AXI4-Lite
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [15:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [15:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          irq,

  // scan
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  // Clocks and resets
  logic       ctrl_clk;
  logic [7:0] port_rst_n;
  logic       core_reset_n;
  logic       core_in_reset;
  logic       control_reset_n;

  clock_reset u_clock_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_en         (scan_en),
    .ctrl_clk        (ctrl_clk),
    .ctrl_phase      (ctrl_phase),
    .port_rst_n      (port_rst_n),
    .core_reset_n    (core_reset_n),
    .core_in_reset   (core_in_reset),
    .control_reset_n (control_reset_n)
  );

  // AXI4-Lite slave and bridge
  logic        bridge_start;
  logic        bridge_start_write;
  logic [15:2] bridge_start_addr;
  logic [31:0] bridge_start_wdata;
  logic [3:0]  bridge_start_wstrb;
  logic        bridge_idle;
  logic        bridge_done;
  logic        bridge_done_error;
  logic [31:0] bridge_done_rdata;

  logic irq_pending;

  axi_lite_slave u_axi_slave (
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (control_reset_n),
    .core_in_reset (core_in_reset),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq_pending   (irq_pending),
    .irq           (irq),
    .start         (bridge_start),
    .start_write   (bridge_start_write),
    .start_addr    (bridge_start_addr),
    .start_wdata   (bridge_start_wdata),
    .start_wstrb   (bridge_start_wstrb),
    .bridge_idle   (bridge_idle),
    .done          (bridge_done),
    .done_error    (bridge_done_error),
    .done_rdata    (bridge_done_rdata)
  );

  logic        bus_valid;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_wstrb;
  logic        bus_rsp_valid;
  logic        bus_rsp_error;
  logic [31:0] bus_rsp_rdata;

  reg_bridge u_reg_bridge (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (control_reset_n),
    .start         (bridge_start),
    .start_write   (bridge_start_write),
    .start_addr    (bridge_start_addr),
    .start_wdata   (bridge_start_wdata),
    .start_wstrb   (bridge_start_wstrb),
    .idle          (bridge_idle),
    .done          (bridge_done),
    .done_error    (bridge_done_error),
    .done_rdata    (bridge_done_rdata),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_wstrb     (bus_wstrb),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_error (bus_rsp_error),
    .bus_rsp_rdata (bus_rsp_rdata)
  );

  // Register bus along the strip
  logic         top_req_valid;
  logic         top_req_write;
  logic [9:0]   top_req_addr;
  logic [31:0]  top_req_wdata;
  logic [3:0]   top_req_wstrb;
  logic         top_rsp_valid;
  logic [31:0]  top_rsp_rdata;
  logic [7:0]   reg_req_valid;
  logic [7:0]   reg_req_write;
  logic [79:0]  reg_req_addr;
  logic [255:0] reg_req_wdata;
  logic [31:0]  reg_req_wstrb;
  logic [7:0]   reg_rsp_valid;
  logic [255:0] reg_rsp_rdata;

  reg_pipe u_reg_pipe (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_wstrb     (bus_wstrb),
    .bus_rsp_valid (bus_rsp_valid),
    .bus_rsp_error (bus_rsp_error),
    .bus_rsp_rdata (bus_rsp_rdata),
    .top_req_valid (top_req_valid),
    .top_req_write (top_req_write),
    .top_req_addr  (top_req_addr),
    .top_req_wdata (top_req_wdata),
    .top_req_wstrb (top_req_wstrb),
    .top_rsp_valid (top_rsp_valid),
    .top_rsp_rdata (top_rsp_rdata),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_req_wstrb (reg_req_wstrb),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata)
  );

  // Top registers
  logic [23:0]  quanta_period;
  logic [7:0]   irq_mask;
  logic [7:0]   irq_status;
  logic [127:0] quantum;
  logic         credit_write;
  logic [5:0]   credit_index;
  logic [9:0]   credit_write_value;
  logic [9:0]   credit_write_mask;
  logic [9:0]   credit_read_count;
  logic         credit_read_enabled;

  top_regs u_top_regs (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .req_valid           (top_req_valid),
    .req_write           (top_req_write),
    .req_addr            (top_req_addr),
    .req_wdata           (top_req_wdata),
    .req_wstrb           (top_req_wstrb),
    .rsp_valid           (top_rsp_valid),
    .rsp_rdata           (top_rsp_rdata),
    .quanta_period       (quanta_period),
    .irq_mask            (irq_mask),
    .irq_status          (irq_status),
    .quantum             (quantum),
    .credit_write        (credit_write),
    .credit_index        (credit_index),
    .credit_write_value  (credit_write_value),
    .credit_write_mask   (credit_write_mask),
    .credit_read_count   (credit_read_count),
    .credit_read_enabled (credit_read_enabled)
  );

  // Credits and schedulers
  logic [63:0]  reserve_select;
  logic [7:0]   reserve_ok;
  logic [79:0]  reserve_cells;
  logic [63:0]  refund_select;
  logic [79:0]  refund_cells;
  logic [639:0] credit_count;
  logic [63:0]  credit_write_hit;
  logic [9:0]   credit_write_count;

  credit_table u_credit_table (
    .clk                 (clk),
    .rst_n               (core_reset_n),
    .fab_credit_valid    (fab_credit_valid),
    .fab_credit_prio     (fab_credit_prio),
    .fab_credit_cells    (fab_credit_cells),
    .credit_write        (credit_write),
    .credit_index        (credit_index),
    .credit_write_value  (credit_write_value),
    .credit_write_mask   (credit_write_mask),
    .credit_read_count   (credit_read_count),
    .credit_read_enabled (credit_read_enabled),
    .reserve_select      (reserve_select),
    .reserve_ok          (reserve_ok),
    .reserve_cells       (reserve_cells),
    .refund_select       (refund_select),
    .refund_cells        (refund_cells),
    .credit_count        (credit_count),
    .write_hit           (credit_write_hit),
    .write_count         (credit_write_count)
  );

  logic [7:0]   deq_grant_valid;
  logic [23:0]  deq_grant_prio;
  logic [79:0]  deq_grant_cells;
  logic [127:0] deq_grant_bytes;
  logic [7:0]   deq_done_valid;
  logic [23:0]  deq_done_prio;
  logic [79:0]  deq_done_cells;
  logic [127:0] deq_done_bytes;
  logic [63:0]  qstat_ready;
  logic [447:0] qstat_head_cells;

  for (genvar k = 0; k < 8; k++) begin : g_scheduler
    drr_scheduler u_drr (
      .clk              (clk),
      .rst_n            (core_reset_n),
      .qstat_ready      (qstat_ready[k*8 +: 8]),
      .qstat_head_cells (qstat_head_cells[k*56 +: 56]),
      .deq_grant_valid  (deq_grant_valid[k]),
      .deq_grant_prio   (deq_grant_prio[k*3 +: 3]),
      .deq_grant_cells  (deq_grant_cells[k*10 +: 10]),
      .deq_grant_bytes  (deq_grant_bytes[k*16 +: 16]),
      .deq_done_valid   (deq_done_valid[k]),
      .deq_done_prio    (deq_done_prio[k*3 +: 3]),
      .deq_done_cells   (deq_done_cells[k*10 +: 10]),
      .deq_done_bytes   (deq_done_bytes[k*16 +: 16]),
      .quantum          (quantum),
      .credit_count     (credit_count[k*80 +: 80]),
      .reserve_select   (reserve_select[k*8 +: 8]),
      .reserve_ok       (reserve_ok[k]),
      .reserve_cells    (reserve_cells[k*10 +: 10]),
      .refund_select    (refund_select[k*8 +: 8]),
      .refund_cells     (refund_cells[k*10 +: 10]),
      .write_hit        (credit_write_hit[k*8 +: 8]),
      .write_count      (credit_write_count)
    );
  end

  // Pause-quanta timebase
  logic [7:0] quanta_tick;

  quanta_timebase u_quanta_timebase (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .quanta_period (quanta_period),
    .quanta_tick   (quanta_tick)
  );

  // Interrupts
  logic [7:0] port_irq;

  irq_rollup u_irq_rollup (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .port_irq    (port_irq),
    .irq_mask    (irq_mask),
    .irq_status  (irq_status),
    .irq_pending (irq_pending)
  );

  // The top's own chains are stitched after placement
  assign scan_out[35:32] = 4'd0;

  // Fabric output slices beside the north pins
  // A slice is reset from its partition's reset pin, so fab_tx_valid falls two
  // edges before the partition's own outputs do.
  logic [7:0]    port_tx_valid;
  logic [7:0]    port_tx_ready;
  logic [1023:0] port_tx_data;
  logic [7:0]    port_tx_sop;
  logic [7:0]    port_tx_eop;
  logic [39:0]   port_tx_bytes;
  logic [23:0]   port_tx_prio;

  for (genvar k = 0; k < 8; k++) begin : g_fabric_slice
    fabric_slice u_slice (
      .clk          (clk),
      .rst_n        (port_rst_n[k]),
      .port_valid   (port_tx_valid[k]),
      .port_ready   (port_tx_ready[k]),
      .port_data    (port_tx_data[k*128 +: 128]),
      .port_sop     (port_tx_sop[k]),
      .port_eop     (port_tx_eop[k]),
      .port_bytes   (port_tx_bytes[k*5 +: 5]),
      .port_prio    (port_tx_prio[k*3 +: 3]),
      .fab_tx_valid (fab_tx_valid[k]),
      .fab_tx_ready (fab_tx_ready[k]),
      .fab_tx_data  (fab_tx_data[k*128 +: 128]),
      .fab_tx_sop   (fab_tx_sop[k]),
      .fab_tx_eop   (fab_tx_eop[k]),
      .fab_tx_bytes (fab_tx_bytes[k*5 +: 5]),
      .fab_tx_prio  (fab_tx_prio[k*3 +: 3])
    );
  end

  // Port partitions
  pfc_port u_port0 (
    .clk                    (clk),
    .rst_n                  (port_rst_n[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0]),
    .mac_rx_valid           (mac_rx_valid[0]),
    .mac_rx_ready           (mac_rx_ready[0]),
    .mac_rx_data            (mac_rx_data[127:0]),
    .mac_rx_sop             (mac_rx_sop[0]),
    .mac_rx_eop             (mac_rx_eop[0]),
    .mac_rx_bytes           (mac_rx_bytes[4:0]),
    .mac_rx_prio            (mac_rx_prio[2:0]),
    .pause_req_valid        (pause_req_valid[0]),
    .pause_req_ready        (pause_req_ready[0]),
    .pause_req_class_enable (pause_req_class_enable[7:0]),
    .pause_req_time         (pause_req_time[127:0]),
    .fab_tx_valid           (port_tx_valid[0]),
    .fab_tx_ready           (port_tx_ready[0]),
    .fab_tx_data            (port_tx_data[127:0]),
    .fab_tx_sop             (port_tx_sop[0]),
    .fab_tx_eop             (port_tx_eop[0]),
    .fab_tx_bytes           (port_tx_bytes[4:0]),
    .fab_tx_prio            (port_tx_prio[2:0]),
    .deq_grant_valid        (deq_grant_valid[0]),
    .deq_grant_prio         (deq_grant_prio[2:0]),
    .deq_grant_cells        (deq_grant_cells[9:0]),
    .deq_grant_bytes        (deq_grant_bytes[15:0]),
    .deq_done_valid         (deq_done_valid[0]),
    .deq_done_prio          (deq_done_prio[2:0]),
    .deq_done_cells         (deq_done_cells[9:0]),
    .deq_done_bytes         (deq_done_bytes[15:0]),
    .qstat_ready            (qstat_ready[7:0]),
    .qstat_head_cells       (qstat_head_cells[55:0]),
    .reg_req_valid          (reg_req_valid[0]),
    .reg_req_write          (reg_req_write[0]),
    .reg_req_addr           (reg_req_addr[9:0]),
    .reg_req_wdata          (reg_req_wdata[31:0]),
    .reg_req_wstrb          (reg_req_wstrb[3:0]),
    .reg_rsp_valid          (reg_rsp_valid[0]),
    .reg_rsp_rdata          (reg_rsp_rdata[31:0]),
    .quanta_tick            (quanta_tick[0]),
    .irq                    (port_irq[0])
  );

  pfc_port u_port1 (
    .clk                    (clk),
    .rst_n                  (port_rst_n[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .mac_rx_valid           (mac_rx_valid[1]),
    .mac_rx_ready           (mac_rx_ready[1]),
    .mac_rx_data            (mac_rx_data[255:128]),
    .mac_rx_sop             (mac_rx_sop[1]),
    .mac_rx_eop             (mac_rx_eop[1]),
    .mac_rx_bytes           (mac_rx_bytes[9:5]),
    .mac_rx_prio            (mac_rx_prio[5:3]),
    .pause_req_valid        (pause_req_valid[1]),
    .pause_req_ready        (pause_req_ready[1]),
    .pause_req_class_enable (pause_req_class_enable[15:8]),
    .pause_req_time         (pause_req_time[255:128]),
    .fab_tx_valid           (port_tx_valid[1]),
    .fab_tx_ready           (port_tx_ready[1]),
    .fab_tx_data            (port_tx_data[255:128]),
    .fab_tx_sop             (port_tx_sop[1]),
    .fab_tx_eop             (port_tx_eop[1]),
    .fab_tx_bytes           (port_tx_bytes[9:5]),
    .fab_tx_prio            (port_tx_prio[5:3]),
    .deq_grant_valid        (deq_grant_valid[1]),
    .deq_grant_prio         (deq_grant_prio[5:3]),
    .deq_grant_cells        (deq_grant_cells[19:10]),
    .deq_grant_bytes        (deq_grant_bytes[31:16]),
    .deq_done_valid         (deq_done_valid[1]),
    .deq_done_prio          (deq_done_prio[5:3]),
    .deq_done_cells         (deq_done_cells[19:10]),
    .deq_done_bytes         (deq_done_bytes[31:16]),
    .qstat_ready            (qstat_ready[15:8]),
    .qstat_head_cells       (qstat_head_cells[111:56]),
    .reg_req_valid          (reg_req_valid[1]),
    .reg_req_write          (reg_req_write[1]),
    .reg_req_addr           (reg_req_addr[19:10]),
    .reg_req_wdata          (reg_req_wdata[63:32]),
    .reg_req_wstrb          (reg_req_wstrb[7:4]),
    .reg_rsp_valid          (reg_rsp_valid[1]),
    .reg_rsp_rdata          (reg_rsp_rdata[63:32]),
    .quanta_tick            (quanta_tick[1]),
    .irq                    (port_irq[1])
  );

  pfc_port u_port2 (
    .clk                    (clk),
    .rst_n                  (port_rst_n[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .mac_rx_valid           (mac_rx_valid[2]),
    .mac_rx_ready           (mac_rx_ready[2]),
    .mac_rx_data            (mac_rx_data[383:256]),
    .mac_rx_sop             (mac_rx_sop[2]),
    .mac_rx_eop             (mac_rx_eop[2]),
    .mac_rx_bytes           (mac_rx_bytes[14:10]),
    .mac_rx_prio            (mac_rx_prio[8:6]),
    .pause_req_valid        (pause_req_valid[2]),
    .pause_req_ready        (pause_req_ready[2]),
    .pause_req_class_enable (pause_req_class_enable[23:16]),
    .pause_req_time         (pause_req_time[383:256]),
    .fab_tx_valid           (port_tx_valid[2]),
    .fab_tx_ready           (port_tx_ready[2]),
    .fab_tx_data            (port_tx_data[383:256]),
    .fab_tx_sop             (port_tx_sop[2]),
    .fab_tx_eop             (port_tx_eop[2]),
    .fab_tx_bytes           (port_tx_bytes[14:10]),
    .fab_tx_prio            (port_tx_prio[8:6]),
    .deq_grant_valid        (deq_grant_valid[2]),
    .deq_grant_prio         (deq_grant_prio[8:6]),
    .deq_grant_cells        (deq_grant_cells[29:20]),
    .deq_grant_bytes        (deq_grant_bytes[47:32]),
    .deq_done_valid         (deq_done_valid[2]),
    .deq_done_prio          (deq_done_prio[8:6]),
    .deq_done_cells         (deq_done_cells[29:20]),
    .deq_done_bytes         (deq_done_bytes[47:32]),
    .qstat_ready            (qstat_ready[23:16]),
    .qstat_head_cells       (qstat_head_cells[167:112]),
    .reg_req_valid          (reg_req_valid[2]),
    .reg_req_write          (reg_req_write[2]),
    .reg_req_addr           (reg_req_addr[29:20]),
    .reg_req_wdata          (reg_req_wdata[95:64]),
    .reg_req_wstrb          (reg_req_wstrb[11:8]),
    .reg_rsp_valid          (reg_rsp_valid[2]),
    .reg_rsp_rdata          (reg_rsp_rdata[95:64]),
    .quanta_tick            (quanta_tick[2]),
    .irq                    (port_irq[2])
  );

  pfc_port u_port3 (
    .clk                    (clk),
    .rst_n                  (port_rst_n[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .mac_rx_valid           (mac_rx_valid[3]),
    .mac_rx_ready           (mac_rx_ready[3]),
    .mac_rx_data            (mac_rx_data[511:384]),
    .mac_rx_sop             (mac_rx_sop[3]),
    .mac_rx_eop             (mac_rx_eop[3]),
    .mac_rx_bytes           (mac_rx_bytes[19:15]),
    .mac_rx_prio            (mac_rx_prio[11:9]),
    .pause_req_valid        (pause_req_valid[3]),
    .pause_req_ready        (pause_req_ready[3]),
    .pause_req_class_enable (pause_req_class_enable[31:24]),
    .pause_req_time         (pause_req_time[511:384]),
    .fab_tx_valid           (port_tx_valid[3]),
    .fab_tx_ready           (port_tx_ready[3]),
    .fab_tx_data            (port_tx_data[511:384]),
    .fab_tx_sop             (port_tx_sop[3]),
    .fab_tx_eop             (port_tx_eop[3]),
    .fab_tx_bytes           (port_tx_bytes[19:15]),
    .fab_tx_prio            (port_tx_prio[11:9]),
    .deq_grant_valid        (deq_grant_valid[3]),
    .deq_grant_prio         (deq_grant_prio[11:9]),
    .deq_grant_cells        (deq_grant_cells[39:30]),
    .deq_grant_bytes        (deq_grant_bytes[63:48]),
    .deq_done_valid         (deq_done_valid[3]),
    .deq_done_prio          (deq_done_prio[11:9]),
    .deq_done_cells         (deq_done_cells[39:30]),
    .deq_done_bytes         (deq_done_bytes[63:48]),
    .qstat_ready            (qstat_ready[31:24]),
    .qstat_head_cells       (qstat_head_cells[223:168]),
    .reg_req_valid          (reg_req_valid[3]),
    .reg_req_write          (reg_req_write[3]),
    .reg_req_addr           (reg_req_addr[39:30]),
    .reg_req_wdata          (reg_req_wdata[127:96]),
    .reg_req_wstrb          (reg_req_wstrb[15:12]),
    .reg_rsp_valid          (reg_rsp_valid[3]),
    .reg_rsp_rdata          (reg_rsp_rdata[127:96]),
    .quanta_tick            (quanta_tick[3]),
    .irq                    (port_irq[3])
  );

  pfc_port u_port4 (
    .clk                    (clk),
    .rst_n                  (port_rst_n[4]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[19:16]),
    .scan_out               (scan_out[19:16]),
    .mac_rx_valid           (mac_rx_valid[4]),
    .mac_rx_ready           (mac_rx_ready[4]),
    .mac_rx_data            (mac_rx_data[639:512]),
    .mac_rx_sop             (mac_rx_sop[4]),
    .mac_rx_eop             (mac_rx_eop[4]),
    .mac_rx_bytes           (mac_rx_bytes[24:20]),
    .mac_rx_prio            (mac_rx_prio[14:12]),
    .pause_req_valid        (pause_req_valid[4]),
    .pause_req_ready        (pause_req_ready[4]),
    .pause_req_class_enable (pause_req_class_enable[39:32]),
    .pause_req_time         (pause_req_time[639:512]),
    .fab_tx_valid           (port_tx_valid[4]),
    .fab_tx_ready           (port_tx_ready[4]),
    .fab_tx_data            (port_tx_data[639:512]),
    .fab_tx_sop             (port_tx_sop[4]),
    .fab_tx_eop             (port_tx_eop[4]),
    .fab_tx_bytes           (port_tx_bytes[24:20]),
    .fab_tx_prio            (port_tx_prio[14:12]),
    .deq_grant_valid        (deq_grant_valid[4]),
    .deq_grant_prio         (deq_grant_prio[14:12]),
    .deq_grant_cells        (deq_grant_cells[49:40]),
    .deq_grant_bytes        (deq_grant_bytes[79:64]),
    .deq_done_valid         (deq_done_valid[4]),
    .deq_done_prio          (deq_done_prio[14:12]),
    .deq_done_cells         (deq_done_cells[49:40]),
    .deq_done_bytes         (deq_done_bytes[79:64]),
    .qstat_ready            (qstat_ready[39:32]),
    .qstat_head_cells       (qstat_head_cells[279:224]),
    .reg_req_valid          (reg_req_valid[4]),
    .reg_req_write          (reg_req_write[4]),
    .reg_req_addr           (reg_req_addr[49:40]),
    .reg_req_wdata          (reg_req_wdata[159:128]),
    .reg_req_wstrb          (reg_req_wstrb[19:16]),
    .reg_rsp_valid          (reg_rsp_valid[4]),
    .reg_rsp_rdata          (reg_rsp_rdata[159:128]),
    .quanta_tick            (quanta_tick[4]),
    .irq                    (port_irq[4])
  );

  pfc_port u_port5 (
    .clk                    (clk),
    .rst_n                  (port_rst_n[5]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[23:20]),
    .scan_out               (scan_out[23:20]),
    .mac_rx_valid           (mac_rx_valid[5]),
    .mac_rx_ready           (mac_rx_ready[5]),
    .mac_rx_data            (mac_rx_data[767:640]),
    .mac_rx_sop             (mac_rx_sop[5]),
    .mac_rx_eop             (mac_rx_eop[5]),
    .mac_rx_bytes           (mac_rx_bytes[29:25]),
    .mac_rx_prio            (mac_rx_prio[17:15]),
    .pause_req_valid        (pause_req_valid[5]),
    .pause_req_ready        (pause_req_ready[5]),
    .pause_req_class_enable (pause_req_class_enable[47:40]),
    .pause_req_time         (pause_req_time[767:640]),
    .fab_tx_valid           (port_tx_valid[5]),
    .fab_tx_ready           (port_tx_ready[5]),
    .fab_tx_data            (port_tx_data[767:640]),
    .fab_tx_sop             (port_tx_sop[5]),
    .fab_tx_eop             (port_tx_eop[5]),
    .fab_tx_bytes           (port_tx_bytes[29:25]),
    .fab_tx_prio            (port_tx_prio[17:15]),
    .deq_grant_valid        (deq_grant_valid[5]),
    .deq_grant_prio         (deq_grant_prio[17:15]),
    .deq_grant_cells        (deq_grant_cells[59:50]),
    .deq_grant_bytes        (deq_grant_bytes[95:80]),
    .deq_done_valid         (deq_done_valid[5]),
    .deq_done_prio          (deq_done_prio[17:15]),
    .deq_done_cells         (deq_done_cells[59:50]),
    .deq_done_bytes         (deq_done_bytes[95:80]),
    .qstat_ready            (qstat_ready[47:40]),
    .qstat_head_cells       (qstat_head_cells[335:280]),
    .reg_req_valid          (reg_req_valid[5]),
    .reg_req_write          (reg_req_write[5]),
    .reg_req_addr           (reg_req_addr[59:50]),
    .reg_req_wdata          (reg_req_wdata[191:160]),
    .reg_req_wstrb          (reg_req_wstrb[23:20]),
    .reg_rsp_valid          (reg_rsp_valid[5]),
    .reg_rsp_rdata          (reg_rsp_rdata[191:160]),
    .quanta_tick            (quanta_tick[5]),
    .irq                    (port_irq[5])
  );

  pfc_port u_port6 (
    .clk                    (clk),
    .rst_n                  (port_rst_n[6]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[27:24]),
    .scan_out               (scan_out[27:24]),
    .mac_rx_valid           (mac_rx_valid[6]),
    .mac_rx_ready           (mac_rx_ready[6]),
    .mac_rx_data            (mac_rx_data[895:768]),
    .mac_rx_sop             (mac_rx_sop[6]),
    .mac_rx_eop             (mac_rx_eop[6]),
    .mac_rx_bytes           (mac_rx_bytes[34:30]),
    .mac_rx_prio            (mac_rx_prio[20:18]),
    .pause_req_valid        (pause_req_valid[6]),
    .pause_req_ready        (pause_req_ready[6]),
    .pause_req_class_enable (pause_req_class_enable[55:48]),
    .pause_req_time         (pause_req_time[895:768]),
    .fab_tx_valid           (port_tx_valid[6]),
    .fab_tx_ready           (port_tx_ready[6]),
    .fab_tx_data            (port_tx_data[895:768]),
    .fab_tx_sop             (port_tx_sop[6]),
    .fab_tx_eop             (port_tx_eop[6]),
    .fab_tx_bytes           (port_tx_bytes[34:30]),
    .fab_tx_prio            (port_tx_prio[20:18]),
    .deq_grant_valid        (deq_grant_valid[6]),
    .deq_grant_prio         (deq_grant_prio[20:18]),
    .deq_grant_cells        (deq_grant_cells[69:60]),
    .deq_grant_bytes        (deq_grant_bytes[111:96]),
    .deq_done_valid         (deq_done_valid[6]),
    .deq_done_prio          (deq_done_prio[20:18]),
    .deq_done_cells         (deq_done_cells[69:60]),
    .deq_done_bytes         (deq_done_bytes[111:96]),
    .qstat_ready            (qstat_ready[55:48]),
    .qstat_head_cells       (qstat_head_cells[391:336]),
    .reg_req_valid          (reg_req_valid[6]),
    .reg_req_write          (reg_req_write[6]),
    .reg_req_addr           (reg_req_addr[69:60]),
    .reg_req_wdata          (reg_req_wdata[223:192]),
    .reg_req_wstrb          (reg_req_wstrb[27:24]),
    .reg_rsp_valid          (reg_rsp_valid[6]),
    .reg_rsp_rdata          (reg_rsp_rdata[223:192]),
    .quanta_tick            (quanta_tick[6]),
    .irq                    (port_irq[6])
  );

  pfc_port u_port7 (
    .clk                    (clk),
    .rst_n                  (port_rst_n[7]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[31:28]),
    .scan_out               (scan_out[31:28]),
    .mac_rx_valid           (mac_rx_valid[7]),
    .mac_rx_ready           (mac_rx_ready[7]),
    .mac_rx_data            (mac_rx_data[1023:896]),
    .mac_rx_sop             (mac_rx_sop[7]),
    .mac_rx_eop             (mac_rx_eop[7]),
    .mac_rx_bytes           (mac_rx_bytes[39:35]),
    .mac_rx_prio            (mac_rx_prio[23:21]),
    .pause_req_valid        (pause_req_valid[7]),
    .pause_req_ready        (pause_req_ready[7]),
    .pause_req_class_enable (pause_req_class_enable[63:56]),
    .pause_req_time         (pause_req_time[1023:896]),
    .fab_tx_valid           (port_tx_valid[7]),
    .fab_tx_ready           (port_tx_ready[7]),
    .fab_tx_data            (port_tx_data[1023:896]),
    .fab_tx_sop             (port_tx_sop[7]),
    .fab_tx_eop             (port_tx_eop[7]),
    .fab_tx_bytes           (port_tx_bytes[39:35]),
    .fab_tx_prio            (port_tx_prio[23:21]),
    .deq_grant_valid        (deq_grant_valid[7]),
    .deq_grant_prio         (deq_grant_prio[23:21]),
    .deq_grant_cells        (deq_grant_cells[79:70]),
    .deq_grant_bytes        (deq_grant_bytes[127:112]),
    .deq_done_valid         (deq_done_valid[7]),
    .deq_done_prio          (deq_done_prio[23:21]),
    .deq_done_cells         (deq_done_cells[79:70]),
    .deq_done_bytes         (deq_done_bytes[127:112]),
    .qstat_ready            (qstat_ready[63:56]),
    .qstat_head_cells       (qstat_head_cells[447:392]),
    .reg_req_valid          (reg_req_valid[7]),
    .reg_req_write          (reg_req_write[7]),
    .reg_req_addr           (reg_req_addr[79:70]),
    .reg_req_wdata          (reg_req_wdata[255:224]),
    .reg_req_wstrb          (reg_req_wstrb[31:28]),
    .reg_rsp_valid          (reg_rsp_valid[7]),
    .reg_rsp_rdata          (reg_rsp_rdata[255:224]),
    .quanta_tick            (quanta_tick[7]),
    .irq                    (port_irq[7])
  );

endmodule
