`timescale 1ns/1ps
// Sulmona-PFC top-level testbench

module sulmona_pfc_tb;

  localparam int PORTS = 8;
  localparam int PRIOS = 8;
  localparam int CELLS = 512;
  localparam int MAX_FRAME = 9216;

  localparam logic [1:0] MUST_PASS = 2'd0;
  localparam logic [1:0] MAY_PASS = 2'd1;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef struct packed {
    logic [31:0] serial;
    logic [13:0] length;
    logic [2:0]  prio;
    logic [1:0]  tag;
  } frame_t;

  // kind: 0 normal, 1 stray beat, 2 cut by a new sop, 3 short beat without eop, 4 oversize,
  // 5 short middle beat (beat cut, or beat 1) in a frame that runs on to its eop, 6 stray beat with eop
  typedef struct packed {
    logic [2:0]  kind;
    logic [2:0]  prio;
    logic [13:0] length;
    logic [15:0] gap;
    logic [9:0]  cut;
  } plan_t;

  typedef struct packed {
    logic [63:0] due;
    logic [2:0]  prio;
    logic [9:0]  cells;
  } due_t;

  // clock and run control
  real period_ns = 1.176;
  string test_name = "workload";
  longint cycle = 0;
  longint max_cycles = 100000;
  int errors = 0;
  bit finishing = 0;
  int verbose = 0;
  longint frames_total = 0;
  longint reset_reported = -1;
  bit ready_at_fall = 1'b0;
  logic [7:0] beats_held = '0;
  logic [7:0] requests_held = '0;

  // reset lengths and output edges
  localparam int CORE_RESET_CYCLES = 9;
  localparam int CONTROL_RESET_CYCLES = 8;
  int fabric_reset_edge = 6;
  int port_reset_edge = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctrl_rst_n = 1'b1;
  wire  ctrl_phase;

  logic [PORTS-1:0]     mac_rx_valid = '0;
  wire  [PORTS-1:0]     mac_rx_ready;
  logic [PORTS*128-1:0] mac_rx_data = '0;
  logic [PORTS-1:0]     mac_rx_sop = '0;
  logic [PORTS-1:0]     mac_rx_eop = '0;
  logic [PORTS*5-1:0]   mac_rx_bytes = '0;
  logic [PORTS*3-1:0]   mac_rx_prio = '0;

  wire  [PORTS-1:0]     pause_req_valid;
  logic [PORTS-1:0]     pause_req_ready = '1;
  wire  [PORTS*8-1:0]   pause_req_class_enable;
  wire  [PORTS*128-1:0] pause_req_time;

  wire  [PORTS-1:0]     fab_tx_valid;
  logic [PORTS-1:0]     fab_tx_ready = '1;
  wire  [PORTS*128-1:0] fab_tx_data;
  wire  [PORTS-1:0]     fab_tx_sop;
  wire  [PORTS-1:0]     fab_tx_eop;
  wire  [PORTS*5-1:0]   fab_tx_bytes;
  wire  [PORTS*3-1:0]   fab_tx_prio;

  logic [PORTS-1:0]     fab_credit_valid = '0;
  logic [PORTS*3-1:0]   fab_credit_prio = '0;
  logic [PORTS*4-1:0]   fab_credit_cells = '0;

  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  logic [15:0] s_axi_araddr = '0;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         irq;

  logic        scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire  [35:0] scan_out;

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
    .pause_req_valid        (pause_req_valid),
    .pause_req_ready        (pause_req_ready),
    .pause_req_class_enable (pause_req_class_enable),
    .pause_req_time         (pause_req_time),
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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Random numbers

  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2_AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Beat 0 opens with the serial number, so the scoreboard can tell frames apart.
  function automatic logic [127:0] beat_word(logic [31:0] serial, int beat);
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = mix32(serial ^ (32'(beat * 4 + i) * 32'h9E37_79B9));
    if (beat == 0)
      word[31:0] = serial;
    return word;
  endfunction

  function automatic logic [127:0] byte_mask(int bytes);
    if (bytes >= 16)
      return '1;
    return (128'd1 << (8 * bytes)) - 128'd1;
  endfunction

  function automatic int cells_of(int length);
    return (length + 127) / 128;
  endfunction

  function automatic int beats_of(int length);
    return (length + 15) / 16;
  endfunction

  // Errors

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 16 && !finishing) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // Register map

  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] QUANTA_PERIOD = 16'h004;
  localparam logic [15:0] IRQ_STATUS = 16'h008;
  localparam logic [15:0] IRQ_MASK = 16'h00C;
  localparam logic [11:0] PORT_CTRL = 12'h000;
  localparam logic [11:0] SHARED_SIZE = 12'h004;
  localparam logic [11:0] FREE_CELLS = 12'h008;
  localparam logic [11:0] INT_STATUS = 12'h00C;
  localparam logic [11:0] INT_ENABLE = 12'h010;
  localparam logic [11:0] FRAMING_ERRORS = 12'h014;
  localparam logic [11:0] PAUSE_STATE = 12'h018;
  localparam logic [11:0] LOSSLESS = 12'h01C;
  localparam logic [11:0] GMIN = 12'h00;
  localparam logic [11:0] SHIFT = 12'h04;
  localparam logic [11:0] HEADROOM = 12'h08;
  localparam logic [11:0] HYSTERESIS = 12'h0C;
  localparam logic [11:0] PAUSE_TIME = 12'h10;
  localparam logic [11:0] REFRESH = 12'h14;
  localparam logic [11:0] WATCHDOG = 12'h18;
  localparam logic [11:0] OCCUPANCY = 12'h1C;
  localparam logic [11:0] THRESHOLD = 12'h20;
  localparam logic [11:0] RX_FRAMES = 12'h24;
  localparam logic [11:0] DROP_FRAMES = 12'h28;
  localparam logic [11:0] TX_FRAMES = 12'h2C;
  localparam logic [11:0] XOFF_COUNT = 12'h30;

  function automatic logic [15:0] quantum_addr(int q);
    return 16'h040 + 16'(4 * q);
  endfunction

  function automatic logic [15:0] credit_addr(int k, int q);
    return 16'h100 + 16'(32 * k + 4 * q);
  endfunction

  function automatic logic [15:0] port_addr(int k, logic [11:0] offset);
    return {4'(k + 1), offset};
  endfunction

  function automatic logic [15:0] prio_addr(int k, int q, logic [11:0] offset);
    return {4'(k + 1), 12'h100 + 12'(64 * q) + offset};
  endfunction

  // Configuration mirror

  bit        cfg_rx_enable [PORTS];
  int        cfg_shared [PORTS];
  logic [7:0] cfg_lossless [PORTS];
  logic [9:0] cfg_int_enable [PORTS];
  int        cfg_gmin [PORTS][PRIOS];
  int        cfg_shift [PORTS][PRIOS];
  int        cfg_headroom [PORTS][PRIOS];
  int        cfg_hysteresis [PORTS][PRIOS];
  int        cfg_pause_time [PORTS][PRIOS];
  int        cfg_refresh [PORTS][PRIOS];
  int        cfg_watchdog [PORTS][PRIOS];
  int        cfg_quantum [PRIOS];
  int        cfg_quanta_period;
  logic [7:0] cfg_irq_mask;

  function automatic real quantum_cycles();
    real value;
    value = real'(cfg_quanta_period) / 65536.0;
    return value < 1.0 ? 1.0 : value;
  endfunction

  // Scoreboard and model state

  frame_t expected [PORTS*PRIOS][$];
  plan_t  plan [PORTS][$];
  due_t   drop_returns [PORTS][$];
  due_t   fabric_due [PORTS][$];

  longint serial_count [PORTS];

  // generator
  bit          gen_active [PORTS];
  logic [31:0] gen_serial [PORTS];
  int          gen_prio [PORTS];
  int          gen_length [PORTS];
  int          gen_beat [PORTS];
  int          gen_beats [PORTS];
  int          gen_kind [PORTS];
  int          gen_cut [PORTS];
  int          gen_gap [PORTS];
  int          gen_idle_percent [PORTS];
  bit          gen_auto [PORTS];
  int          gen_auto_sizes [PORTS][$];
  int          gen_auto_prios [PORTS][$];
  int          gen_auto_gap [PORTS];
  bit          rx_taken [PORTS];
  int          mac_reaction [PORTS];
  bit          mac_xoff [PORTS][PRIOS];
  longint      mac_xoff_at [PORTS][PRIOS];

  // receive model
  bit          rx_open [PORTS];
  int          rx_prio [PORTS];
  int          rx_beat [PORTS];
  int          rx_cells [PORTS];
  bit          rx_dropped [PORTS];
  bit          rx_unsure [PORTS];
  bit          rx_error [PORTS];
  logic [31:0] rx_serial [PORTS];
  int          rx_length [PORTS];

  int          m_occ [PORTS][PRIOS];
  int          m_headroom_used [PORTS][PRIOS];
  int          m_drop_pending [PORTS][PRIOS];
  bit          m_xoff [PORTS][PRIOS];
  bit          m_drop_mode [PORTS][PRIOS];
  longint      m_xoff_since [PORTS][PRIOS];
  longint      m_drop_end_at [PORTS][PRIOS];
  longint      m_fire_at [PORTS][PRIOS];
  longint      m_last_release [PORTS][PRIOS];
  longint      m_last_tx [PORTS][PRIOS];
  bit          m_sync [PORTS];
  longint      m_toggle_at [PORTS][PRIOS];
  int          xoff_requests [PORTS][PRIOS];
  bit          xoff_count_known [PORTS];
  longint      last_alloc_cycle [PORTS];
  int          last_alloc_prio [PORTS];
  bit          last_alloc_headroom [PORTS];
  bit          m_hold [PORTS];
  logic [9:0]  m_int_status [PORTS];
  int          m_framing_errors [PORTS];
  longint      m_cross_at [PORTS][PRIOS];

  // counters as the block should show them
  int          n_sent [PORTS][PRIOS];
  int          n_dropped [PORTS][PRIOS];
  int          n_unsure [PORTS][PRIOS];
  int          n_delivered [PORTS][PRIOS];
  int          n_released [PORTS][PRIOS];
  int          n_xoff [PORTS][PRIOS];
  bit          counters_loose [PORTS][PRIOS];
  longint      bytes_delivered [PORTS][PRIOS];

  // transmit side
  bit          tx_open [PORTS];
  frame_t      tx_frame [PORTS];
  int          tx_beat [PORTS];
  bit          tx_last_valid [PORTS];
  bit          tx_last_ready [PORTS];
  logic [127:0] tx_last_data [PORTS];
  logic [10:0] tx_last_ctl [PORTS];
  longint      tx_last_any [PORTS];
  int          stall_mode [PORTS];
  int          stall_left [PORTS];
  int          stall_offset [PORTS];
  int          stall_length [PORTS];
  int          stall_combo [PORTS];
  int          ready_percent [PORTS];
  int          pass_beats [PORTS];

  // beat held behind the pin beat
  localparam int STAGE_SETTLE = 12;
  localparam int STAGE_SETTLE_FRAME = 40;
  int          tx_stall_run [PORTS];
  bit          ahead_known [PORTS];
  logic [31:0] ahead_serial [PORTS];
  int          ahead_beat [PORTS];
  longint      rx_last_close [PORTS];
  longint      credit_changed [PORTS];

  // fabric credits
  int          credit_count [PORTS][PRIOS];
  bit          credit_overrun [PORTS][PRIOS];
  bit          credit_enabled [PORTS][PRIOS];
  int          fabric_held [PORTS][PRIOS];
  bit          fabric_returns [PORTS][PRIOS];
  int          fabric_delay [PORTS];
  int          fabric_next [PORTS];
  bit          fabric_zero [PORTS];

  // pause side
  bit          d_xoff [PORTS][PRIOS];
  longint      d_xoff_taken [PORTS][PRIOS];
  longint      d_xoff_entered [PORTS][PRIOS];
  longint      mismatch_since [PORTS][PRIOS];
  bit          pause_checks [PORTS];
  bit          refresh_checks = 1'b1;
  int          pause_latency_worst = -1;
  int          pause_latency_events = 0;
  logic [7:0]  last_pause_class [PORTS];
  logic [127:0] last_pause_time [PORTS];
  int          pause_ready_percent = 100;
  int          refresh_seen [PORTS][PRIOS];
  longint      pause_blocked_at [PORTS];
  longint      d_xon_taken [PORTS][PRIOS];
  longint      last_carried [PORTS][PRIOS];
  longint      refresh_sum [PORTS][PRIOS];
  int          refresh_samples [PORTS][PRIOS];
  bit          pause_hold [PORTS];

  // rates
  longint      window_start = -1;
  longint      window_end = -1;
  longint      rx_window_beats [PORTS];
  longint      tx_window_beats [PORTS];
  longint      tx_window_prio_beats [PORTS][PRIOS];
  longint      rx_window_prio_beats [PORTS][PRIOS];

  // resets as seen at the pins
  longint      core_fall = -1000;
  longint      core_rise = -1000;
  longint      ctrl_fall = -1000;
  longint      ctrl_rise = -1000;
  bit          core_low = 1'b0;
  bit          ctrl_low = 1'b0;
  int          core_epoch = 0;
  int          ctrl_epoch = 0;
  bit          judging = 1'b0;
  bit          last_phase;
  longint      phase_frozen_since = -1;
  logic [41:0] control_outputs;
  int          phase_misses = 0;

  // AXI samples at ctrl_clk edges
  bit          ctrl_edge = 1'b0;
  bit          ax_aw_done, ax_b_done, ax_ar_done, ax_r_done;
  logic [1:0]  ax_bresp, ax_rresp;
  logic [31:0] ax_rdata;
  bit          ax_bvalid_held, ax_rvalid_held;
  logic [1:0]  ax_bresp_held, ax_rresp_held;
  logic [31:0] ax_rdata_held;
  int          writes_open = 0;
  int          reads_open = 0;
  bit          axi_bready_random = 1'b0;
  bit          irq_sample;

  task automatic reset_model(bit everything);
    for (int k = 0; k < PORTS; k++) begin
      cfg_rx_enable[k] = 1'b1;
      cfg_shared[k] = 384;
      cfg_lossless[k] = '0;
      cfg_int_enable[k] = '0;
      for (int q = 0; q < PRIOS; q++) begin
        cfg_gmin[k][q] = 16;
        cfg_shift[k][q] = 1;
        cfg_headroom[k][q] = 0;
        cfg_hysteresis[k][q] = 8;
        cfg_pause_time[k][q] = 16'hFFFF;
        cfg_refresh[k][q] = 16'h8000;
        cfg_watchdog[k][q] = 0;
        expected[k*PRIOS+q].delete();
        m_occ[k][q] = 0;
        m_headroom_used[k][q] = 0;
        m_drop_pending[k][q] = 0;
        m_xoff[k][q] = 1'b0;
        m_drop_mode[k][q] = 1'b0;
        m_fire_at[k][q] = -1;
        m_drop_end_at[k][q] = -1;
        m_last_release[k][q] = -1000;
        m_last_tx[k][q] = -1000;
        m_cross_at[k][q] = -1;
        n_sent[k][q] = 0;
        n_dropped[k][q] = 0;
        n_unsure[k][q] = 0;
        n_delivered[k][q] = 0;
        n_released[k][q] = 0;
        n_xoff[k][q] = 0;
        xoff_requests[k][q] = 0;
        m_toggle_at[k][q] = -1000;
        counters_loose[k][q] = 1'b0;
        credit_count[k][q] = 0;
        credit_overrun[k][q] = 1'b0;
        credit_enabled[k][q] = 1'b0;
        d_xoff[k][q] = 1'b0;
        d_xoff_taken[k][q] = -1;
        mismatch_since[k][q] = -1;
        refresh_seen[k][q] = 0;
        refresh_sum[k][q] = 0;
        refresh_samples[k][q] = 0;
        d_xon_taken[k][q] = -1;
        last_carried[k][q] = -1000;
        mac_xoff[k][q] = 1'b0;
        if (everything) begin
          fabric_held[k][q] = 0;
          fabric_returns[k][q] = 1'b1;
        end
      end
      drop_returns[k].delete();
      rx_open[k] = 1'b0;
      tx_open[k] = 1'b0;
      tx_last_valid[k] = 1'b0;
      tx_stall_run[k] = 0;
      ahead_known[k] = 1'b0;
      rx_last_close[k] = cycle;
      credit_changed[k] = cycle;
      last_pause_class[k] = 8'hFF;
      m_sync[k] = 1'b1;
      xoff_count_known[k] = 1'b1;
      last_alloc_cycle[k] = -1000;
      m_int_status[k] = '0;
      m_framing_errors[k] = 0;
      if (everything) begin
        pause_checks[k] = 1'b1;
        pause_hold[k] = 1'b0;
        pause_blocked_at[k] = 0;
        m_hold[k] = 1'b0;
        fabric_delay[k] = 24;
        fabric_zero[k] = 1'b0;
        stall_mode[k] = 0;
        ready_percent[k] = 100;
        pass_beats[k] = 0;
        gen_idle_percent[k] = 0;
        gen_auto[k] = 1'b0;
        mac_reaction[k] = -1;
        serial_count[k] = 0;
        plan[k].delete();
        fabric_due[k].delete();
        gen_active[k] = 1'b0;
        gen_gap[k] = 0;
        gen_beat[k] = 0;
        gen_beats[k] = 0;
        gen_kind[k] = 0;
        rx_taken[k] = 1'b0;
        stall_left[k] = 0;
        stall_offset[k] = 0;
        stall_length[k] = 0;
        stall_combo[k] = 0;
        fabric_next[k] = 0;
        tx_last_any[k] = -1000;
      end
    end
    for (int q = 0; q < PRIOS; q++)
      cfg_quantum[q] = 9216;
    cfg_quanta_period = 32'h0004_5A1D;
    cfg_irq_mask = '0;
  endtask

  // Admission model

  // One decision against the rules, with every count moved by delta cells.
  function automatic int decide(int k, int q, int delta_sign, bit drop_mode, output bit by_headroom);
    int occupancy [PRIOS];
    int used [PRIOS];
    int shared_sum;
    int free_shared;
    int threshold;
    int free_cells;
    int allocated;
    by_headroom = 1'b0;
    allocated = 0;
    shared_sum = 0;
    for (int i = 0; i < PRIOS; i++) begin
      int slack;
      slack = 0;
      if (delta_sign < 0)
        slack = -uncertain_low(k, i);
      else if (delta_sign > 0)
        slack = uncertain_high(k, i);
      occupancy[i] = m_occ[k][i] + slack;
      if (occupancy[i] < 0)
        occupancy[i] = 0;
      used[i] = m_headroom_used[k][i];
      if (delta_sign < 0 && slack < 0)
        used[i] = used[i] + slack < 0 ? 0 : used[i] + slack;
      allocated += occupancy[i];
    end
    for (int i = 0; i < PRIOS; i++) begin
      int shared_used;
      int earlier;
      int earlier_used;
      earlier = occupancy[i];
      earlier_used = used[i];
      if (cycle - last_alloc_cycle[k] == 1 && last_alloc_prio[k] == i) begin
        earlier--;
        if (last_alloc_headroom[k])
          earlier_used--;
      end
      shared_used = earlier - earlier_used - cfg_gmin[k][i];
      shared_sum += shared_used > 0 ? shared_used : 0;
    end
    free_cells = CELLS - allocated;
    if (!cfg_rx_enable[k] || drop_mode)
      return 1;
    if (free_cells <= 0)
      return 2;
    if (occupancy[q] < cfg_gmin[k][q])
      return 0;
    free_shared = cfg_shared[k] - shared_sum;
    if (free_shared < 0)
      free_shared = 0;
    threshold = free_shared >> cfg_shift[k][q];
    begin
      int shared_used;
      shared_used = occupancy[q] - used[q] - cfg_gmin[k][q];
      if (shared_used < 0)
        shared_used = 0;
      if (shared_used < threshold)
        return 0;
    end
    if (cfg_lossless[k][q] && used[q] < cfg_headroom[k][q]) begin
      by_headroom = 1'b1;
      return 0;
    end
    return 3;
  endfunction

  // Cells the block may already have released that the model still counts. The model releases a
  // cell once its last beat shows on the pins, and the output stage may hold one beat behind that.
  function automatic int uncertain_low(int k, int q);
    int cells;
    bit follows;
    cells = m_drop_pending[k][q];
    follows = expected[k*PRIOS+q].size() > 0 && credit_count[k][q] >= cells_of(int'(expected[k*PRIOS+q][0].length));

    // long stall
    if (fab_tx_valid[k] && tx_stall_run[k] >= STAGE_SETTLE) begin
      if (!ahead_known[k] && (follows || fab_tx_prio[k*3 +: 3] == 3'(q)))
        cells += 1;
      return cells;
    end

    if ((tx_open[k] && tx_frame[k].prio == 3'(q)) || cycle - m_last_tx[k][q] <= 12)
      cells += 3;
    else if ((cycle - tx_last_any[k] <= 12 || fab_tx_valid[k]) && follows)
      cells += 1;
    return cells;
  endfunction

  // Cells the model released that the block may still count.
  function automatic int uncertain_high(int k, int q);
    return cycle - m_last_release[k][q] <= 8 ? 2 : 0;
  endfunction

  function automatic int shared_used_of(int k, int q);
    int value;
    value = m_occ[k][q] - m_headroom_used[k][q] - cfg_gmin[k][q];
    return value > 0 ? value : 0;
  endfunction

  function automatic int threshold_of(int k, int q);
    int free_shared;
    free_shared = cfg_shared[k];
    for (int i = 0; i < PRIOS; i++)
      free_shared -= shared_used_of(k, i);
    if (free_shared < 0)
      free_shared = 0;
    return free_shared >> cfg_shift[k][q];
  endfunction

  function automatic bit model_exact(int k);
    return m_sync[k] && !m_hold[k];
  endfunction

  // XOFF and XON as the model sees them, after every change of a count
  task automatic update_pause(int k, longint crossing);
    for (int q = 0; q < PRIOS; q++) begin
      int used;
      int threshold;
      if (!cfg_lossless[k][q] || m_drop_mode[k][q]) begin
        if (m_xoff[k][q] && !cfg_lossless[k][q])
          m_xoff[k][q] = 1'b0;
        continue;
      end
      used = shared_used_of(k, q);
      threshold = threshold_of(k, q);
      if (!m_xoff[k][q] && m_occ[k][q] > cfg_gmin[k][q] && used >= threshold) begin
        if (verbose > 0 && (verbose - 1) == k)
          $display("cycle %0d port %0d: model XOFF priority %0d", cycle, k, q);
        m_xoff[k][q] = 1'b1;
        m_toggle_at[k][q] = cycle;
        n_xoff[k][q]++;
        if (!model_exact(k))
          xoff_count_known[k] = 1'b0;
        m_xoff_since[k][q] = cycle;
        m_cross_at[k][q] = crossing;
        if (cfg_watchdog[k][q] != 0)
          m_fire_at[k][q] = cycle + longint'(real'(cfg_watchdog[k][q]) * quantum_cycles());
      end else if (m_xoff[k][q] && (m_occ[k][q] <= cfg_gmin[k][q]
                                    || (m_headroom_used[k][q] == 0 && used + cfg_hysteresis[k][q] < threshold))) begin
        m_xoff[k][q] = 1'b0;
        m_toggle_at[k][q] = cycle;
        m_fire_at[k][q] = -1;
      end
    end
  endtask

  task automatic release_cells(int k, int q, int cells, bit from_tx);
    for (int i = 0; i < cells; i++) begin
      if (m_occ[k][q] > 0)
        m_occ[k][q]--;
      if (m_headroom_used[k][q] > 0)
        m_headroom_used[k][q]--;
    end
    m_last_release[k][q] = cycle;
    if (m_drop_mode[k][q] && m_occ[k][q] == 0) begin
      m_drop_mode[k][q] = 1'b0;
      m_drop_end_at[k][q] = cycle;
    end
    update_pause(k, -1);
  endtask

  // A cell's first beat was accepted: admit or drop it.
  task automatic admit_cell(int k);
    int q;
    int low;
    int high;
    bit low_headroom;
    bit high_headroom;
    bit ambiguous_mode;
    q = rx_prio[k];
    ambiguous_mode = (m_fire_at[k][q] >= 0 && cycle > m_fire_at[k][q] - longint'(quantum_cycles()) - 10)
                     || (cycle - m_drop_end_at[k][q] <= 10);
    low = decide(k, q, -1, m_drop_mode[k][q], low_headroom);
    high = decide(k, q, 1, m_drop_mode[k][q], high_headroom);
    if (ambiguous_mode) begin
      bit other_headroom;
      if (decide(k, q, 0, !m_drop_mode[k][q], other_headroom) != high)
        low = -1;
    end
    if (low != high || low_headroom != high_headroom || !model_exact(k)) begin
      rx_unsure[k] = 1'b1;
      m_sync[k] = 1'b0;
    end
    if (verbose > 0 && (verbose - 1) == k)
      $display("cycle %0d port %0d: cell of %08h priority %0d: rule %0d/%0d headroom %0d occupancy %0d used %0d threshold %0d %s",
               cycle, k, rx_serial[k], q, low, high, high_headroom, m_occ[k][q], shared_used_of(k, q), threshold_of(k, q),
               model_exact(k) ? "" : "unsure");
    if (high == 0) begin
      m_occ[k][q]++;
      if (high_headroom)
        m_headroom_used[k][q]++;
      last_alloc_cycle[k] = cycle;
      last_alloc_prio[k] = q;
      last_alloc_headroom[k] = high_headroom;
      rx_cells[k]++;
      update_pause(k, cycle);
    end else begin
      rx_dropped[k] = 1'b1;
      if (high == 2 && model_exact(k) && low == high)
        m_int_status[k][9] = 1'b1;
      if (rx_cells[k] > 0)
        return_dropped(k, q, rx_cells[k]);
      rx_cells[k] = 0;
    end
  endtask

  task automatic return_dropped(int k, int q, int cells);
    due_t entry;
    entry.due = 64'(cycle + 48 + cells);
    entry.prio = 3'(q);
    entry.cells = 10'(cells);
    m_drop_pending[k][q] += cells;
    drop_returns[k].push_back(entry);
  endtask

  // Generator: drives the MAC receive pins between clock edges

  task automatic start_frame(int k, plan_t entry);
    gen_active[k] = 1'b1;
    gen_serial[k] = {4'(k), 28'(serial_count[k])};
    serial_count[k]++;
    gen_prio[k] = int'(entry.prio);
    gen_length[k] = int'(entry.length);
    gen_kind[k] = int'(entry.kind);
    gen_cut[k] = int'(entry.cut);
    gen_beat[k] = 0;
    gen_beats[k] = beats_of(gen_length[k]);
    if (entry.kind == 3'd1 || entry.kind == 3'd6)
      gen_beats[k] = 1;
    if (entry.kind == 3'd2)
      gen_beats[k] = int'(entry.cut);
    if (entry.kind == 3'd3)
      gen_beats[k] = 2;
  endtask

  // A MAC that obeys pause starts no frame of a priority from mac_reaction cycles after it took an
  // XOFF request until it takes an XON. The frame in progress always runs to its end.
  function automatic bit mac_paused(int k, int q);
    return mac_reaction[k] >= 0 && mac_xoff[k][q] && cycle >= mac_xoff_at[k][q] + longint'(mac_reaction[k]);
  endfunction

  function automatic int short_beat(int k);
    return gen_kind[k] == 5 && gen_cut[k] > 0 ? gen_cut[k] : 1;
  endfunction

  function automatic plan_t auto_frame(int k);
    plan_t entry;
    entry = '0;
    entry.length = 14'(gen_auto_sizes[k][rnd() % gen_auto_sizes[k].size()]);
    entry.prio = 3'(gen_auto_prios[k][rnd() % gen_auto_prios[k].size()]);
    entry.gap = 16'(gen_auto_gap[k]);
    return entry;
  endfunction

  always @(negedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      bit drive;
      if (rx_taken[k]) begin
        rx_taken[k] = 1'b0;
        gen_beat[k]++;
        if (gen_beat[k] >= gen_beats[k])
          gen_active[k] = 1'b0;
      end
      if (!rst_n) begin
        gen_active[k] = 1'b0;
      end else if (!gen_active[k]) begin
        if (gen_gap[k] > 0) begin
          gen_gap[k]--;
        end else if (plan[k].size() > 0 ? !mac_paused(k, int'(plan[k][0].prio)) : gen_auto[k]) begin
          plan_t entry;
          entry = plan[k].size() > 0 ? plan[k].pop_front() : auto_frame(k);
          start_frame(k, entry);
          gen_gap[k] = int'(entry.gap);
        end
      end
      drive = gen_active[k] && (gen_idle_percent[k] == 0 || rnd_range(1, 100) > gen_idle_percent[k]);
      mac_rx_valid[k] = drive;
      if (gen_active[k]) begin
        int remaining;
        logic [127:0] word;
        remaining = gen_length[k] - 16 * gen_beat[k];
        word = beat_word(gen_serial[k], gen_beat[k]);
        mac_rx_sop[k] = gen_beat[k] == 0 && gen_kind[k] != 1 && gen_kind[k] != 6;
        mac_rx_eop[k] = gen_beat[k] == gen_beats[k] - 1 && gen_kind[k] != 1 && gen_kind[k] != 2 && gen_kind[k] != 3;
        mac_rx_bytes[k*5 +: 5] = 5'(remaining >= 16 ? 16 : remaining);
        if ((gen_kind[k] == 3 || gen_kind[k] == 5) && gen_beat[k] == short_beat(k))
          mac_rx_bytes[k*5 +: 5] = 5'd8;
        if (gen_kind[k] == 1)
          mac_rx_bytes[k*5 +: 5] = 5'd16;
        if (remaining < 16 && remaining > 0)
          word = (word & byte_mask(remaining)) | ({4{rnd()}} & ~byte_mask(remaining));
        mac_rx_data[k*128 +: 128] = word;
        mac_rx_prio[k*3 +: 3] = mac_rx_sop[k] ? 3'(gen_prio[k]) : 3'(rnd());
      end else begin
        mac_rx_sop[k] = rnd() % 2 == 0;
        mac_rx_eop[k] = rnd() % 2 == 0;
        mac_rx_bytes[k*5 +: 5] = 5'(rnd());
        mac_rx_prio[k*3 +: 3] = 3'(rnd());
        mac_rx_data[k*128 +: 128] = {4{rnd()}};
      end
    end
  end

  function automatic bit generator_idle(int k);
    return !gen_active[k] && plan[k].size() == 0 && gen_gap[k] == 0 && !gen_auto[k];
  endfunction

  // Fabric side drive: ready patterns and credit returns

  always @(negedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      bit ready;
      case (stall_mode[k])
        0: ready = 1'b1;
        1: ready = rnd_range(1, 100) <= ready_percent[k];
        2: ready = stall_left[k] == 0;
        3: ready = 1'b0;
        4: ready = pass_beats[k] > 0;
        default: ready = 1'b1;
      endcase
      if (stall_left[k] > 0)
        stall_left[k]--;
      fab_tx_ready[k] = ready;

      while (fabric_due[k].size() > 0 && longint'(fabric_due[k][0].due) <= cycle) begin
        due_t entry;
        entry = fabric_due[k].pop_front();
        fabric_held[k][entry.prio] += int'(entry.cells);
      end
      fab_credit_valid[k] = 1'b0;
      fab_credit_prio[k*3 +: 3] = 3'(rnd());
      fab_credit_cells[k*4 +: 4] = 4'(rnd());
      if (rst_n && !core_low) begin
        for (int i = 0; i < PRIOS; i++) begin
          int q;
          q = (fabric_next[k] + i) % PRIOS;
          if (fabric_held[k][q] > 0 && fabric_returns[k][q]) begin
            int cells;
            cells = fabric_held[k][q] > 15 ? 15 : fabric_held[k][q];
            if (cells > 1 && rnd() % 4 == 0)
              cells = rnd_range(1, cells);
            fab_credit_valid[k] = 1'b1;
            fab_credit_prio[k*3 +: 3] = 3'(q);
            fab_credit_cells[k*4 +: 4] = 4'(cells);
            fabric_held[k][q] -= cells;
            fabric_next[k] = (q + 1) % PRIOS;
            break;
          end
        end
        if (!fab_credit_valid[k] && fabric_zero[k] && rnd() % 4 == 0) begin
          fab_credit_valid[k] = 1'b1;
          fab_credit_cells[k*4 +: 4] = 4'd0;
        end
      end
      if (pause_hold[k])
        pause_req_ready[k] = 1'b0;
      else if (pause_ready_percent < 100)
        pause_req_ready[k] = rnd_range(1, 100) <= pause_ready_percent;
      else
        pause_req_ready[k] = 1'b1;
    end
  end

  // Monitor: everything that the block shows, judged on each rising edge

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > max_cycles && !finishing) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      $finish;
    end

    if (!rst_n && !core_low) begin
      core_low = 1'b1;
      core_fall = cycle;
    end
    if (rst_n && core_low) begin
      core_low = 1'b0;
      core_rise = cycle;
    end
    if (!ctrl_rst_n && !ctrl_low) begin
      ctrl_low = 1'b1;
      ctrl_fall = cycle;
    end
    if (ctrl_rst_n && ctrl_low) begin
      ctrl_low = 1'b0;
      ctrl_rise = cycle;
    end

    watch_control_edges();
    watch_phase();
    watch_axi();
    if (judging) begin
      watch_resets();
      for (int k = 0; k < PORTS; k++) begin
        if (rst_n && !core_low) begin
          watch_rx(k);
          watch_tx(k);
          watch_credits(k);
          watch_pause(k);
          watch_timers(k);
        end
      end
    end
  end

  task automatic watch_phase();
    bit both;
    both = core_low && ctrl_low;
    if (judging) begin
      longint since_change;
      since_change = cycle - core_fall;
      if (cycle - core_rise < since_change) since_change = cycle - core_rise;
      if (cycle - ctrl_fall < since_change) since_change = cycle - ctrl_fall;
      if (cycle - ctrl_rise < since_change) since_change = cycle - ctrl_rise;
      if (since_change > 6 && !both && ctrl_phase == last_phase)
        fail("ctrl_phase stopped toggling outside a common reset");
      if (since_change > 6 && both && ctrl_phase != last_phase)
        fail("ctrl_phase toggles while both resets are asserted");
      if ($isunknown(ctrl_phase))
        fail("ctrl_phase is unknown");
    end
    last_phase = ctrl_phase;
  endtask

  // The AXI outputs and irq come from ctrl_clk registers, so they change only just after a ctrl_clk
  // edge, and ctrl_phase must have marked the core cycle that ended on it.
  task automatic watch_control_edges();
    logic [41:0] outputs;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata, irq};
    if (judging && outputs != control_outputs && !last_phase) begin
      phase_misses++;
      if (phase_misses <= 2)
        fail($sformatf("AXI outputs changed after core edge %0d, in whose cycle ctrl_phase was low (AW/W/B/AR/R ready-valid %b%b%b%b%b, were %b%b%b%b%b, irq %b, was %b)",
                       cycle - 1, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                       control_outputs[41], control_outputs[40], control_outputs[39], control_outputs[36], control_outputs[35],
                       irq, control_outputs[0]));
    end
    control_outputs = outputs;
  endtask

  task automatic watch_axi();
    bit in_ctrl_reset;
    bit in_core_reset;
    ctrl_edge = ctrl_phase;
    ax_aw_done = 1'b0;
    ax_b_done = 1'b0;
    ax_ar_done = 1'b0;
    ax_r_done = 1'b0;
    if (!ctrl_phase)
      return;
    irq_sample = irq;
    in_ctrl_reset = ctrl_low && cycle - ctrl_fall >= 6;
    in_core_reset = core_low && cycle - core_fall >= 6;
    if (judging && in_ctrl_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("AXI ready high during the control reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("AXI response valid during the control reset");
      if (irq)
        fail("irq high during the control reset");
    end
    if (ctrl_low) begin
      writes_open = 0;
      reads_open = 0;
      ax_bvalid_held = 1'b0;
      ax_rvalid_held = 1'b0;
      return;
    end
    if (!judging)
      return;
    if (s_axi_awready != s_axi_wready)
      fail("AWREADY and WREADY differ");
    if ((s_axi_awready || s_axi_wready) && !(s_axi_awvalid && s_axi_wvalid))
      fail("AWREADY or WREADY high without both AWVALID and WVALID");
    if (in_core_reset && s_axi_awvalid && s_axi_awready)
      fail($sformatf("write address accepted %0d cycles into the core reset", cycle - core_fall));
    if (in_core_reset && s_axi_arvalid && s_axi_arready)
      fail($sformatf("read address accepted %0d cycles into the core reset", cycle - core_fall));

    // write channel
    if (ax_bvalid_held) begin
      if (!s_axi_bvalid || s_axi_bresp != ax_bresp_held)
        fail("BVALID or BRESP changed before BREADY");
    end
    if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready) begin
      ax_aw_done = 1'b1;
      writes_open++;
    end
    if (s_axi_bvalid) begin
      if (writes_open == 0)
        fail($sformatf("BVALID without an open write, %0d cycles after the last control reset and %0d after the last core reset",
                       cycle - ctrl_rise, cycle - core_rise));
      if (s_axi_bresp != OKAY && s_axi_bresp != SLVERR)
        fail($sformatf("BRESP %0d is neither OKAY nor SLVERR", s_axi_bresp));
      if (s_axi_bready) begin
        ax_b_done = 1'b1;
        ax_bresp = s_axi_bresp;
        writes_open--;
      end
    end
    ax_bvalid_held = s_axi_bvalid && !s_axi_bready;
    ax_bresp_held = s_axi_bresp;

    // read channel
    if (ax_rvalid_held) begin
      if (!s_axi_rvalid || s_axi_rresp != ax_rresp_held || s_axi_rdata != ax_rdata_held)
        fail("RVALID, RRESP or RDATA changed before RREADY");
    end
    if (s_axi_arvalid && s_axi_arready) begin
      ax_ar_done = 1'b1;
      reads_open++;
    end
    if (s_axi_rvalid) begin
      if (reads_open == 0)
        fail($sformatf("RVALID without an open read, %0d cycles after the last control reset and %0d after the last core reset",
                       cycle - ctrl_rise, cycle - core_rise));
      if (s_axi_rresp != OKAY && s_axi_rresp != SLVERR)
        fail($sformatf("RRESP %0d is neither OKAY nor SLVERR", s_axi_rresp));
      if (s_axi_rready) begin
        ax_r_done = 1'b1;
        ax_rresp = s_axi_rresp;
        ax_rdata = s_axi_rdata;
        reads_open--;
      end
    end
    ax_rvalid_held = s_axi_rvalid && !s_axi_rready;
    ax_rresp_held = s_axi_rresp;
    ax_rdata_held = s_axi_rdata;
  endtask

  // Edge 1 is the first rising edge after rst_n falls, and the values seen on edge n + 1 are
  // those driven after edge n. The synchronizers never resolve late in simulation, so each output
  // must be low after its on-time edge. mac_rx_ready, high in normal operation, falls exactly on
  // its edge, and a beat or pause request that waits for its ready stays until its own edge.
  task automatic watch_resets();
    longint after_edge;
    after_edge = cycle - core_fall;
    if (cycle == core_fall)
      ready_at_fall = mac_rx_ready == '1;
    if ((core_low || cycle == core_rise) && core_fall != reset_reported) begin
      bit early;
      bit late;
      early = (after_edge == port_reset_edge - 1 && ready_at_fall && mac_rx_ready != '1)
              || (after_edge > 0 && after_edge < fabric_reset_edge && (beats_held & ~fab_tx_valid) != '0)
              || (after_edge > 0 && after_edge < port_reset_edge && (requests_held & ~pause_req_valid) != '0);
      late = (after_edge >= port_reset_edge && (mac_rx_ready != '0 || pause_req_valid != '0))
             || (after_edge >= fabric_reset_edge && fab_tx_valid != '0);
      if (early || late)
        reset_reported = core_fall;
      if (after_edge == port_reset_edge - 1 && ready_at_fall && mac_rx_ready != '1)
        fail($sformatf("mac_rx_ready %b low after edge %0d of the core reset", mac_rx_ready, after_edge));
      if (after_edge > 0 && after_edge < fabric_reset_edge && (beats_held & ~fab_tx_valid) != '0)
        fail($sformatf("fab_tx_valid %b dropped a held beat after edge %0d of the core reset", fab_tx_valid, after_edge));
      if (after_edge > 0 && after_edge < port_reset_edge && (requests_held & ~pause_req_valid) != '0)
        fail($sformatf("pause_req_valid %b dropped a waiting request after edge %0d of the core reset", pause_req_valid, after_edge));
      if (after_edge >= port_reset_edge && mac_rx_ready != '0)
        fail($sformatf("mac_rx_ready %b high after edge %0d of the core reset", mac_rx_ready, after_edge));
      if (after_edge >= port_reset_edge && pause_req_valid != '0)
        fail($sformatf("pause_req_valid %b high after edge %0d of the core reset", pause_req_valid, after_edge));
      if (after_edge >= fabric_reset_edge && fab_tx_valid != '0)
        fail($sformatf("fab_tx_valid %b high after edge %0d of the core reset", fab_tx_valid, after_edge));
    end
    beats_held = fab_tx_valid & ~fab_tx_ready;
    requests_held = pause_req_valid & ~pause_req_ready;
    if (!core_low && cycle - core_rise == 17 && mac_rx_ready != '1)
      fail($sformatf("mac_rx_ready %b not high 16 cycles after the core reset", mac_rx_ready));
    if (!core_low && cycle - core_rise > 17 && mac_rx_ready != '1)
      fail($sformatf("mac_rx_ready fell to %b in normal operation", mac_rx_ready));
    if (!core_low && cycle - core_rise > 4) begin
      if ($isunknown({mac_rx_ready, fab_tx_valid, pause_req_valid, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("a control output is unknown after reset");
    end
  endtask

  // Receive side: the model decides every cell as its first beat is accepted.
  task automatic watch_rx(int k);
    int bytes;
    if (!(mac_rx_valid[k] && mac_rx_ready[k]))
      return;
    rx_taken[k] = 1'b1;
    if (cycle >= window_start && cycle < window_end)
      rx_window_beats[k]++;
    if (gen_kind[k] == 1 || gen_kind[k] == 6) begin
      if (!rx_open[k]) begin
        m_framing_errors[k]++;
        m_int_status[k][8] = 1'b1;
      end
      return;
    end
    bytes = int'(mac_rx_bytes[k*5 +: 5]);
    if (mac_rx_sop[k]) begin
      if (rx_open[k])
        close_broken_frame(k);
      rx_open[k] = 1'b1;
      rx_prio[k] = int'(mac_rx_prio[k*3 +: 3]);
      rx_beat[k] = 0;
      rx_cells[k] = 0;
      rx_dropped[k] = 1'b0;
      rx_unsure[k] = !model_exact(k);
      rx_error[k] = gen_kind[k] != 0;
      rx_serial[k] = gen_serial[k];
      rx_length[k] = 0;
    end
    if (!rx_open[k])
      return;
    if (cycle >= window_start && cycle < window_end)
      rx_window_prio_beats[k][rx_prio[k]]++;
    if (rx_beat[k] % 8 == 0 && !rx_dropped[k] && rx_length[k] < MAX_FRAME)
      admit_cell(k);
    rx_length[k] += bytes;
    rx_beat[k]++;
    if ((gen_kind[k] == 3 || gen_kind[k] == 5) && rx_beat[k] == short_beat(k) + 1)
      close_broken_frame(k);
    else if (rx_length[k] > MAX_FRAME)
      close_broken_frame(k);
    else if (mac_rx_eop[k])
      close_frame(k);
  endtask

  task automatic close_frame(int k);
    int q;
    frame_t entry;
    q = rx_prio[k];
    rx_open[k] = 1'b0;
    n_sent[k][q]++;
    if (rx_dropped[k] && !rx_unsure[k]) begin
      n_dropped[k][q]++;
      return;
    end
    entry.serial = rx_serial[k];
    entry.length = 14'(rx_length[k]);
    entry.prio = 3'(q);
    entry.tag = rx_unsure[k] ? MAY_PASS : MUST_PASS;
    if (rx_unsure[k])
      n_unsure[k][q]++;
    expected[k*PRIOS+q].push_back(entry);
    rx_last_close[k] = cycle;
  endtask

  task automatic close_broken_frame(int k);
    int q;
    q = rx_prio[k];
    rx_open[k] = 1'b0;
    m_framing_errors[k]++;
    m_int_status[k][8] = 1'b1;
    counters_loose[k][q] = 1'b1;
    if (rx_cells[k] > 0)
      return_dropped(k, q, rx_cells[k]);
    rx_cells[k] = 0;
  endtask

  // Transmit side: every beat against the frame it belongs to
  task automatic watch_tx(int k);
    logic [127:0] data;
    logic [4:0] bytes;
    logic [2:0] prio;
    bit valid;
    bit ready;
    logic [10:0] control;
    bit shown;
    valid = fab_tx_valid[k];
    ready = fab_tx_ready[k];
    data = fab_tx_data[k*128 +: 128];
    bytes = fab_tx_bytes[k*5 +: 5];
    prio = fab_tx_prio[k*3 +: 3];
    control = {fab_tx_sop[k], fab_tx_eop[k], bytes, prio, 1'b0};
    shown = valid && !(tx_last_valid[k] && !tx_last_ready[k]);
    if (tx_last_valid[k] && !tx_last_ready[k]) begin
      if (!valid)
        fail($sformatf("port %0d: fab_tx_valid fell while fab_tx_ready was low", k));
      else if (data != tx_last_data[k] || control != tx_last_ctl[k])
        fail($sformatf("port %0d: the fab_tx beat changed while fab_tx_ready was low", k));
    end
    if (ahead_known[k] && tx_last_valid[k] && tx_last_ready[k] && !valid) begin
      fail($sformatf("port %0d: beat %0d of frame %08h, held in the output stage, did not follow", k, ahead_beat[k], ahead_serial[k]));
      ahead_known[k] = 1'b0;
      m_sync[k] = 1'b0;
    end
    tx_last_valid[k] = valid;
    tx_last_ready[k] = ready;
    tx_last_data[k] = data;
    tx_last_ctl[k] = control;
    if (tx_open[k] && ready && !valid)
      fail($sformatf("port %0d: fab_tx_valid low with fab_tx_ready high after beat %0d of %0d of frame %08h (priority %0d, %0d bytes)",
                     k, tx_beat[k], beats_of(int'(tx_frame[k].length)), tx_frame[k].serial, tx_frame[k].prio, tx_frame[k].length));

    // output stage
    if (shown)
      beat_shown(k, data);
    if (valid && !ready)
      tx_stall_run[k]++;
    else
      tx_stall_run[k] = 0;
    if (valid && !ready && tx_stall_run[k] >= STAGE_SETTLE && !ahead_known[k])
      settle_stage(k, data);

    if (!(valid && ready))
      return;
    tx_last_any[k] = cycle;
    if (stall_mode[k] == 4 && pass_beats[k] > 0)
      pass_beats[k]--;
    m_last_tx[k][prio] = cycle;
    if (cycle >= window_start && cycle < window_end) begin
      tx_window_beats[k]++;
      tx_window_prio_beats[k][prio]++;
    end
    if (fab_tx_sop[k]) begin
      if (tx_open[k])
        fail($sformatf("port %0d: sop inside frame %08h", k, tx_frame[k].serial));
      if (!find_frame(k, int'(prio), data))
        return;
      tx_open[k] = 1'b1;
      tx_beat[k] = 0;
      if (stall_mode[k] == 2) begin
        stall_offset[k] = stall_combo[k] % 10;
        stall_length[k] = 1 + (stall_combo[k] / 10) % 10;
        stall_combo[k]++;
      end
      credit_count[k][prio] -= cells_of(int'(tx_frame[k].length));
      if (verbose > 0 && (verbose - 1) == k)
        $display("cycle %0d port %0d: frame %08h of %0d bytes leaves on priority %0d (count %0d)", cycle, k, tx_frame[k].serial,
                 tx_frame[k].length, prio, credit_count[k][prio]);
      // reported once per load, so that a test can still print its own figures
      if (credit_count[k][prio] < 0 && !credit_overrun[k][prio]) begin
        credit_overrun[k][prio] = 1'b1;
        fail($sformatf("port %0d priority %0d: frame %08h sent beyond the loaded credits (%0d)",
                       k, prio, tx_frame[k].serial, credit_count[k][prio]));
      end
    end else if (!tx_open[k]) begin
      fail($sformatf("port %0d: beat without sop outside a frame", k));
      return;
    end
    begin
      int length;
      int remaining;
      int want_bytes;
      bit last;
      length = int'(tx_frame[k].length);
      remaining = length - 16 * tx_beat[k];
      want_bytes = remaining >= 16 ? 16 : remaining;
      last = remaining <= 16;
      if (prio != tx_frame[k].prio)
        fail($sformatf("port %0d: frame %08h beat %0d priority %0d, sent in on %0d", k, tx_frame[k].serial, tx_beat[k], prio, tx_frame[k].prio));
      if (int'(bytes) != want_bytes)
        fail($sformatf("port %0d: frame %08h beat %0d carries %0d bytes, expected %0d", k, tx_frame[k].serial, tx_beat[k], bytes, want_bytes));
      if (fab_tx_eop[k] != last)
        fail($sformatf("port %0d: frame %08h (%0d bytes) eop %0d at beat %0d", k, tx_frame[k].serial, length, fab_tx_eop[k], tx_beat[k]));
      if (fab_tx_sop[k] != (tx_beat[k] == 0))
        fail($sformatf("port %0d: frame %08h sop at beat %0d", k, tx_frame[k].serial, tx_beat[k]));
      if (((data ^ beat_word(tx_frame[k].serial, tx_beat[k])) & byte_mask(want_bytes)) != '0)
        fail($sformatf("port %0d: frame %08h beat %0d data %032h, expected %032h", k, tx_frame[k].serial, tx_beat[k],
                       data, beat_word(tx_frame[k].serial, tx_beat[k])));
      tx_beat[k]++;
      if (last || fab_tx_eop[k]) begin
        due_t entry;
        tx_open[k] = 1'b0;
        n_delivered[k][tx_frame[k].prio]++;
        frames_total++;
        bytes_delivered[k][tx_frame[k].prio] += length;
        entry.due = 64'(cycle + fabric_delay[k]);
        entry.prio = tx_frame[k].prio;
        entry.cells = 10'(cells_of(length));
        fabric_due[k].push_back(entry);
      end
      if (stall_mode[k] == 2 && tx_beat[k] - 1 == stall_offset[k] && stall_length[k] > 0) begin
        stall_left[k] = stall_length[k];
        stall_length[k] = 0;
      end
    end
  endtask

  function automatic bit first_beat_matches(frame_t frame, logic [127:0] data);
    int bytes;
    bytes = frame.length >= 16 ? 16 : int'(frame.length);
    return ((data ^ beat_word(frame.serial, 0)) & byte_mask(bytes)) == '0;
  endfunction

  // The frame that find_frame will take for a first beat, left in place
  function automatic bit peek_frame(int k, int q, logic [127:0] data, output frame_t frame, output int position);
    position = -1;
    frame = '0;
    foreach (expected[k*PRIOS+q][i])
      if (first_beat_matches(expected[k*PRIOS+q][i], data)) begin
        frame = expected[k*PRIOS+q][i];
        position = i;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // A cell leaves when its last beat enters the output stage. The stage shows a beat on the pins
  // only after taking it, so the model releases the cell when the beat first shows.
  task automatic beat_shown(int k, logic [127:0] data);
    int q;
    int beat;
    int position;
    logic [31:0] serial;
    frame_t frame;
    q = int'(fab_tx_prio[k*3 +: 3]);
    beat = tx_open[k] ? tx_beat[k] : 0;
    serial = data[31:0];
    if (tx_open[k])
      serial = tx_frame[k].serial;
    else if (peek_frame(k, q, data, frame, position))
      serial = frame.serial;
    if (ahead_known[k]) begin
      ahead_known[k] = 1'b0;
      if (serial == ahead_serial[k] && beat == ahead_beat[k])
        return;
      fail($sformatf("port %0d: beat %0d of frame %08h shown, the output stage held beat %0d of frame %08h",
                     k, beat, serial, ahead_beat[k], ahead_serial[k]));
      m_sync[k] = 1'b0;
    end
    if (fab_tx_eop[k] || beat % 8 == 7)
      release_cells(k, q, 1, 1'b1);
    if (fab_tx_eop[k])
      n_released[k][q]++;
  endtask

  // After a long stall the output stage also holds the beat behind the pin beat. Within a frame
  // that is the frame's next beat. After a frame's last beat it is the first beat of the next
  // frame, which the model names only when exactly one frame can follow.
  task automatic settle_stage(int k, logic [127:0] data);
    frame_t frame;
    frame_t next;
    int position;
    int beat;
    int q;
    int next_prio;
    int candidates;
    q = int'(fab_tx_prio[k*3 +: 3]);
    if (tx_open[k]) begin
      frame = tx_frame[k];
      beat = tx_beat[k];
      position = -1;
    end else begin
      if (!peek_frame(k, q, data, frame, position))
        return;
      beat = 0;
    end
    if (beat + 1 < beats_of(int'(frame.length))) begin
      stage_ahead(k, q, frame.serial, beat + 1, int'(frame.length));
      return;
    end

    if (tx_stall_run[k] < STAGE_SETTLE_FRAME || cycle - rx_last_close[k] < STAGE_SETTLE_FRAME
        || cycle - credit_changed[k] < STAGE_SETTLE_FRAME)
      return;
    candidates = 0;
    next_prio = 0;
    next = '0;
    for (int i = 0; i < PRIOS; i++) begin
      int skip;
      int credits;
      frame_t head;
      skip = i == q ? position + 1 : 0;
      credits = credit_count[k][i];
      if (i == q && !tx_open[k])
        credits -= cells_of(int'(frame.length));
      if (expected[k*PRIOS+i].size() <= skip)
        continue;
      head = expected[k*PRIOS+i][skip];
      if (credits < cells_of(int'(head.length)))
        continue;
      if (head.tag != MUST_PASS || cfg_quantum[i] < int'(head.length))
        return;
      candidates++;
      next = head;
      next_prio = i;
    end
    if (candidates == 1)
      stage_ahead(k, next_prio, next.serial, 0, int'(next.length));
  endtask

  task automatic stage_ahead(int k, int q, logic [31:0] serial, int beat, int length);
    ahead_known[k] = 1'b1;
    ahead_serial[k] = serial;
    ahead_beat[k] = beat;
    if (verbose > 0 && (verbose - 1) == k)
      $display("cycle %0d port %0d: the output stage holds beat %0d of frame %08h behind the pin beat", cycle, k, beat, serial);
    if (beat % 8 == 7 || beat == beats_of(length) - 1)
      release_cells(k, q, 1, 1'b1);
    if (beat == beats_of(length) - 1)
      n_released[k][q]++;
  endtask

  // The next frame of a priority is the oldest one that must pass, or one that may have passed before it.
  function automatic bit find_frame(int k, int q, logic [127:0] data);
    int index;
    index = k * PRIOS + q;
    forever begin
      frame_t head;
      if (expected[index].size() == 0) begin
        fail($sformatf("port %0d: unexpected frame %08h on priority %0d", k, data[31:0], q));
        return 1'b0;
      end
      head = expected[index][0];
      if (first_beat_matches(head, data)) begin
        tx_frame[k] = head;
        void'(expected[index].pop_front());
        return 1'b1;
      end
      if (head.tag == MUST_PASS) begin
        fail($sformatf("port %0d priority %0d: frame %08h (%0d bytes) expected, %08h seen", k, q, head.serial, head.length, data[31:0]));
        void'(expected[index].pop_front());
        n_dropped[k][q]++;
        continue;
      end
      void'(expected[index].pop_front());
      n_dropped[k][q]++;
    end
  endfunction

  task automatic watch_credits(int k);
    int q;
    int cells;
    if (!fab_credit_valid[k])
      return;
    q = int'(fab_credit_prio[k*3 +: 3]);
    cells = int'(fab_credit_cells[k*4 +: 4]);
    if (verbose > 0 && (verbose - 1) == k)
      $display("cycle %0d port %0d: %0d credits returned on priority %0d (count %0d, %s)", cycle, k, cells, q, credit_count[k][q],
               credit_enabled[k][q] ? "taken" : "ignored");
    if (credit_enabled[k][q]) begin
      if (cells > 0)
        credit_changed[k] = cycle;
      credit_count[k][q] += cells;
      if (credit_count[k][q] > 1023)
        credit_count[k][q] = 1023;
    end
  endtask

  // Pause requests against the model and the refresh and watchdog timing
  task automatic watch_pause(int k);
    longint carried;
    logic [7:0] enable;
    logic [127:0] times;
    enable = pause_req_class_enable[k*8 +: 8];
    times = pause_req_time[k*128 +: 128];
    if (pause_req_valid[k] && last_pause_class[k] != 8'hFF) begin
      if (enable != last_pause_class[k] || times != last_pause_time[k])
        fail($sformatf("port %0d: the pause request changed before it was taken", k));
    end
    last_pause_class[k] = (pause_req_valid[k] && !pause_req_ready[k]) ? enable : 8'hFF;
    last_pause_time[k] = times;
    if (!(pause_req_valid[k] && pause_req_ready[k]))
      return;
    if (verbose > 0 && (verbose - 1) == k)
      $display("cycle %0d port %0d: pause request %02h %032h", cycle, k, enable, times);
    if (enable == '0)
      fail($sformatf("port %0d: pause request with no class enabled", k));
    for (int q = 0; q < PRIOS; q++) begin
      int value;
      value = int'(times[16*q +: 16]);
      if (!enable[q]) begin
        if (value != 0)
          fail($sformatf("port %0d: pause time %0d for priority %0d without its class enable", k, value, q));
        continue;
      end
      if (!cfg_lossless[k][q])
        fail($sformatf("port %0d: pause request for lossy priority %0d", k, q));
      carried = last_carried[k][q];
      last_carried[k][q] = cycle;
      if (value != 0 && !mac_xoff[k][q])
        mac_xoff_at[k][q] = cycle;
      mac_xoff[k][q] = value != 0;
      if (value == cfg_pause_time[k][q] && value != 0) begin
        if (d_xoff[k][q]) begin
          longint interval;
          real quanta;
          interval = cycle - d_xoff_taken[k][q];
          quanta = real'(cfg_refresh[k][q] == 0 ? 1 : cfg_refresh[k][q]) * quantum_cycles();
          refresh_seen[k][q]++;
          if (refresh_checks && m_toggle_at[k][q] < d_xoff_taken[k][q] - 8 && pause_blocked_at[k] < d_xoff_taken[k][q] - 8) begin
            if (real'(interval) < quanta - quantum_cycles() - 2.0)
              fail($sformatf("port %0d priority %0d: refresh after %0d cycles, REFRESH is %0d quanta", k, q, interval, cfg_refresh[k][q]));
            refresh_sum[k][q] += interval;
            refresh_samples[k][q]++;
          end
        end else begin
          d_xoff[k][q] = 1'b1;
          d_xoff_entered[k][q] = cycle;
          xoff_requests[k][q]++;
          if (m_cross_at[k][q] >= 0 && model_exact(k) && pause_checks[k] && cycle - pause_blocked_at[k] > cycle - m_cross_at[k][q]) begin
            int latency;
            latency = int'(cycle - m_cross_at[k][q]);
            pause_latency_events++;
            if (latency > pause_latency_worst)
              pause_latency_worst = latency;
            if (latency > 6)
              fail($sformatf("port %0d priority %0d: XOFF request %0d cycles after the crossing cell", k, q, latency));
          end
        end
        m_cross_at[k][q] = -1;
        d_xoff_taken[k][q] = cycle;
      end else if (value == 0) begin
        // A second XON in a row is legal only after an XOFF that came and went before a request was formed.
        if (!d_xoff[k][q] && model_exact(k) && pause_checks[k] && m_toggle_at[k][q] < carried - 4)
          fail($sformatf("port %0d priority %0d: XON for a priority that stayed in XON", k, q));
        d_xoff[k][q] = 1'b0;
        d_xon_taken[k][q] = cycle;
      end else begin
        fail($sformatf("port %0d priority %0d: pause time %0d is neither PAUSE_TIME %0d nor 0", k, q, value, cfg_pause_time[k][q]));
      end
    end
  endtask

  task automatic watch_timers(int k);
    real quanta;
    if (!pause_req_ready[k])
      pause_blocked_at[k] = cycle;
    while (drop_returns[k].size() > 0 && longint'(drop_returns[k][0].due) <= cycle) begin
      due_t entry;
      entry = drop_returns[k].pop_front();
      m_drop_pending[k][entry.prio] -= int'(entry.cells);
      release_cells(k, int'(entry.prio), int'(entry.cells), 1'b0);
    end
    for (int q = 0; q < PRIOS; q++) begin
      if (!cfg_lossless[k][q])
        continue;
      // watchdog
      if (m_xoff[k][q] && m_fire_at[k][q] >= 0 && cycle >= m_fire_at[k][q]) begin
        m_xoff[k][q] = 1'b0;
        m_toggle_at[k][q] = cycle;
        m_drop_mode[k][q] = 1'b1;
        m_int_status[k][q] = 1'b1;
        m_fire_at[k][q] = -1;
        if (m_occ[k][q] == 0) begin
          m_drop_mode[k][q] = 1'b0;
          m_drop_end_at[k][q] = cycle;
        end
      end
      // model against the requests
      if (model_exact(k) && pause_checks[k] && m_xoff[k][q] != d_xoff[k][q]) begin
        if (mismatch_since[k][q] < 0 || !pause_req_ready[k])
          mismatch_since[k][q] = cycle;
        else if (cycle - mismatch_since[k][q] > 24 + 2 * quantum_cycles()) begin
          fail($sformatf("port %0d priority %0d: model in %s but the requests say %s (occupancy %0d, shared use %0d, threshold %0d)",
                         k, q, m_xoff[k][q] ? "XOFF" : "XON", d_xoff[k][q] ? "XOFF" : "XON",
                         m_occ[k][q], shared_used_of(k, q), threshold_of(k, q)));
          mismatch_since[k][q] = -1;
          d_xoff[k][q] = m_xoff[k][q];
        end
      end else begin
        mismatch_since[k][q] = -1;
      end
      // refresh, while the MAC has been ready since well before it was due
      quanta = real'(cfg_refresh[k][q] == 0 ? 1 : cfg_refresh[k][q]) * quantum_cycles();
      if (refresh_checks && d_xoff[k][q] && (pause_blocked_at[k] < d_xoff_taken[k][q]
          || real'(pause_blocked_at[k]) < real'(d_xoff_taken[k][q]) + quanta - quantum_cycles() - 8.0)) begin
        real lapse;
        lapse = real'(cfg_pause_time[k][q]) * quantum_cycles();
        if (real'(cycle - d_xoff_taken[k][q]) > quanta + quantum_cycles() + 6.0) begin
          fail($sformatf("port %0d priority %0d: no refresh %0d cycles after the last XOFF", k, q, cycle - d_xoff_taken[k][q]));
          d_xoff_taken[k][q] = cycle;
        end else if (real'(cycle - d_xoff_taken[k][q]) > lapse && (cfg_refresh[k][q] > 0 ? cfg_refresh[k][q] : 1) + 4 <= cfg_pause_time[k][q]) begin
          fail($sformatf("port %0d priority %0d: the pause lapsed, %0d cycles after the last XOFF", k, q, cycle - d_xoff_taken[k][q]));
          d_xoff_taken[k][q] = cycle;
        end
      end
    end
  endtask

  // The tasks of the test sequence that wait are compiled as functions of their own
  // (no_inline_task), because inlined they made one C++ function of 10 MB that took about ten
  // minutes to compile. Verilator reports them as IMPURE, since they use the bench's variables.
  // verilator lint_off IMPURE

  // AXI4-Lite master, aligned to ctrl_phase: it changes its outputs only just after a ctrl_clk edge.
  // Every access goes through one server process, so the protocol code exists once.

  typedef struct packed {
    logic [2:0]  kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] id;
  } axi_request_t;

  localparam int AXI_READ = 0;
  localparam int AXI_WRITE = 1;
  localparam int AXI_BOTH = 2;
  localparam int AXI_HOLD = 3;

  axi_request_t axi_queue [$];
  int          axi_next_id = 0;
  int          axi_completed = 0;
  logic [31:0] axi_result_data [64];
  logic [1:0]  axi_result_response [64];
  bit          axi_result_done [64];

  task automatic ctrl_cycle(int epoch);
    /*verilator no_inline_task*/
    int guard;
    guard = 0;
    do begin
      @(negedge clk);
      guard++;
    end while (!ctrl_edge && epoch == ctrl_epoch && guard < 64);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  function automatic bit axi_ready_level();
    return axi_bready_random ? rnd() % 2 == 0 : 1'b1;
  endfunction

  task automatic axi_serve(axi_request_t request);
    int epoch;
    int waited;
    int slot;
    bit write;
    bit read;
    bit got_write;
    bit got_read;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    slot = int'(request.id) % 64;
    axi_result_done[slot] = 1'b0;
    axi_result_data[slot] = '0;
    axi_result_response[slot] = 2'bxx;
    write = request.kind != 3'(AXI_READ);
    read = request.kind == 3'(AXI_READ) || request.kind == 3'(AXI_BOTH);
    got_write = 1'b0;
    got_read = 1'b0;
    epoch = ctrl_epoch;
    ctrl_cycle(epoch);
    if (epoch != ctrl_epoch) begin
      axi_idle();
      return;
    end
    if (write) begin
      s_axi_awaddr = request.address;
      s_axi_wdata = request.data;
      s_axi_wstrb = request.strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = request.kind == 3'(AXI_HOLD) ? 1'b0 : axi_ready_level();
    end
    if (read) begin
      s_axi_araddr = request.address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = axi_ready_level();
    end
    waited = 0;
    while ((write && !got_write) || (read && !got_read)) begin
      ctrl_cycle(epoch);
      if (epoch != ctrl_epoch) begin
        axi_idle();
        return;
      end
      if (ax_aw_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = 16'(rnd());
        s_axi_wdata = rnd();
      end
      if (ax_ar_done) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 16'(rnd());
      end
      if (ax_b_done) begin
        got_write = 1'b1;
        write_response = ax_bresp;
        s_axi_bready = 1'b0;
      end
      if (ax_r_done) begin
        got_read = 1'b1;
        read_response = ax_rresp;
        read_data = ax_rdata;
        s_axi_rready = 1'b0;
      end
      if (request.kind == 3'(AXI_HOLD) && !s_axi_awvalid && s_axi_bvalid) begin
        repeat (3) ctrl_cycle(epoch);
        axi_result_done[slot] = 1'b1;
        return;
      end
      if (write && !got_write && !s_axi_awvalid && request.kind != 3'(AXI_HOLD))
        s_axi_bready = axi_ready_level();
      if (read && !got_read && !s_axi_arvalid)
        s_axi_rready = axi_ready_level();
      if (++waited > 400) begin
        fail($sformatf("AXI access %0d to %04h not finished", request.kind, request.address));
        axi_idle();
        return;
      end
    end
    if (request.kind == 3'(AXI_BOTH) && write_response != response_for(request.address))
      fail($sformatf("write to %04h beside a read answered %0d", request.address, write_response));
    axi_result_done[slot] = 1'b1;
    axi_result_response[slot] = read ? read_response : write_response;
    axi_result_data[slot] = read ? read_data : '0;
  endtask

  initial begin : axi_master
    forever begin
      axi_request_t request;
      while (axi_queue.size() == 0)
        @(negedge clk);
      request = axi_queue.pop_front();
      axi_serve(request);
      axi_completed++;
    end
  end

  task automatic axi_access(int kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                            output logic [31:0] read_data, output logic [1:0] response, output bit done);
    /*verilator no_inline_task*/
    axi_request_t request;
    int id;
    id = axi_next_id;
    axi_next_id++;
    request.kind = 3'(kind);
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.id = 32'(id);
    axi_queue.push_back(request);
    while (axi_completed <= id)
      @(negedge clk);
    read_data = axi_result_data[id % 64];
    response = axi_result_response[id % 64];
    done = axi_result_done[id % 64];
  endtask

  function automatic logic [1:0] response_for(logic [15:0] address);
    return address[15:12] >= 4'd9 ? SLVERR : OKAY;
  endfunction

  task automatic write_reg(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    /*verilator no_inline_task*/
    logic [31:0] unused;
    logic [1:0] response;
    bit done;
    axi_access(AXI_WRITE, address, data, strobe, unused, response, done);
    if (done && response != response_for(address))
      fail($sformatf("write %04h answered %0d", address, response));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    /*verilator no_inline_task*/
    logic [1:0] response;
    bit done;
    axi_access(AXI_READ, address, '0, '0, data, response, done);
    if (done && response != response_for(address))
      fail($sformatf("read %04h answered %0d", address, response));
    if (done && response == SLVERR && data != 0)
      fail($sformatf("read %04h with SLVERR returned %08h", address, data));
  endtask

  // String arguments of a task that waits are shared between processes in Verilator 5, so callers pass none.
  task automatic expect_reg(logic [15:0] address, logic [31:0] want);
    /*verilator no_inline_task*/
    logic [31:0] data;
    read_reg(address, data);
    if (data !== want)
      fail($sformatf("read %04h (%s): %08h, expected %08h", address, register_name(address), data, want));
  endtask

  function automatic string register_name(logic [15:0] address);
    string names [13];
    string top [4];
    int offset;
    names = '{"GMIN", "SHIFT", "HEADROOM", "HYSTERESIS", "PAUSE_TIME", "REFRESH", "WATCHDOG",
              "OCCUPANCY", "THRESHOLD", "RX_FRAMES", "DROP_FRAMES", "TX_FRAMES", "XOFF_COUNT"};
    offset = int'(address[11:2]);
    if (address[15:12] == 0) begin
      top = '{"ID", "QUANTA_PERIOD", "IRQ_STATUS", "IRQ_MASK"};
      if (offset < 4)
        return top[offset];
      if (offset >= 16 && offset < 24)
        return $sformatf("QUANTUM[%0d]", offset - 16);
      if (offset >= 64 && offset < 128)
        return $sformatf("CREDIT[%0d][%0d]", (offset - 64) / 8, (offset - 64) % 8);
      return "top, no register";
    end
    if (address[15:12] > 8)
      return "unmapped";
    if (offset < 8) begin
      string port [8];
      port = '{"PORT_CTRL", "SHARED_SIZE", "FREE_CELLS", "INT_STATUS", "INT_ENABLE", "FRAMING_ERRORS", "PAUSE_STATE", "LOSSLESS"};
      return $sformatf("port %0d %s", address[15:12] - 1, port[offset]);
    end
    if (offset >= 64 && offset < 192 && (offset - 64) % 16 < 13)
      return $sformatf("port %0d %s[%0d]", address[15:12] - 1, names[(offset - 64) % 16], (offset - 64) / 16);
    return $sformatf("port %0d, no register", address[15:12] - 1);
  endfunction

  // Register writes that keep the mirror up to date

  task automatic set_port(int k, logic [11:0] offset, int value);
    /*verilator no_inline_task*/
    write_reg(port_addr(k, offset), 32'(value));
    case (offset)
      PORT_CTRL: cfg_rx_enable[k] = value[0];
      SHARED_SIZE: cfg_shared[k] = value & 10'h3FF;
      LOSSLESS: cfg_lossless[k] = 8'(value);
      INT_ENABLE: cfg_int_enable[k] = 10'(value);
      default: ;
    endcase
  endtask

  task automatic set_prio(int k, int q, logic [11:0] offset, int value);
    /*verilator no_inline_task*/
    if (offset == REFRESH || offset == PAUSE_TIME)
      check_refresh_rate(k, q);
    write_reg(prio_addr(k, q, offset), 32'(value));
    case (offset)
      GMIN: cfg_gmin[k][q] = value & 10'h3FF;
      SHIFT: cfg_shift[k][q] = value & 3'h7;
      HEADROOM: cfg_headroom[k][q] = value & 10'h3FF;
      HYSTERESIS: cfg_hysteresis[k][q] = value & 10'h3FF;
      PAUSE_TIME: cfg_pause_time[k][q] = value & 16'hFFFF;
      REFRESH: cfg_refresh[k][q] = value & 16'hFFFF;
      WATCHDOG: cfg_watchdog[k][q] = value & 24'hFF_FFFF;
      default: ;
    endcase
  endtask

  // Credits are loaded while the fabric holds its returns for that priority, since a return in the
  // same cycle as the write is lost.
  task automatic load_credit(int k, int q, int cells);
    /*verilator no_inline_task*/
    bit returning;
    returning = fabric_returns[k][q];
    fabric_returns[k][q] = 1'b0;
    repeat (2) @(negedge clk);
    credit_count[k][q] = cells & 10'h3FF;
    credit_overrun[k][q] = 1'b0;
    credit_enabled[k][q] = 1'b1;
    credit_changed[k] = cycle;
    if (verbose > 0 && (verbose - 1) == k)
      $display("cycle %0d port %0d: CREDIT[%0d] loaded with %0d", cycle, k, q, cells);
    write_reg(credit_addr(k, q), 32'(cells));
    fabric_returns[k][q] = returning;
  endtask

  task automatic set_quantum(int q, int bytes);
    /*verilator no_inline_task*/
    write_reg(quantum_addr(q), 32'(bytes));
    cfg_quantum[q] = bytes & 16'hFFFF;
  endtask

  function automatic void check_refresh_rate(int k, int q);
    real quanta;
    real mean;
    if (refresh_samples[k][q] >= 4) begin
      quanta = real'(cfg_refresh[k][q] == 0 ? 1 : cfg_refresh[k][q]) * quantum_cycles();
      mean = real'(refresh_sum[k][q]) / real'(refresh_samples[k][q]);
      if (mean < quanta - quantum_cycles() || mean > quanta + 6.0)
        fail($sformatf("port %0d priority %0d: refreshes every %0.1f cycles on average, REFRESH gives %0.1f", k, q, mean, quanta));
    end
    refresh_sum[k][q] = 0;
    refresh_samples[k][q] = 0;
  endfunction

  task automatic set_quanta_period(int value);
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        check_refresh_rate(k, q);
    write_reg(QUANTA_PERIOD, 32'(value));
    cfg_quanta_period = value & 24'hFF_FFFF;
  endtask

  // Traffic helpers

  task automatic send(int k, int q, int length, int gap = 0);
    plan_t entry;
    entry = '0;
    entry.prio = 3'(q);
    entry.length = 14'(length);
    entry.gap = 16'(gap);
    plan[k].push_back(entry);
  endtask

  task automatic send_broken(int k, int q, int kind, int length, int cut = 0);
    plan_t entry;
    entry = '0;
    entry.kind = 3'(kind);
    entry.prio = 3'(q);
    entry.length = 14'(length);
    entry.cut = 10'(cut);
    plan[k].push_back(entry);
  endtask

  task automatic wait_cycles(int count);
    /*verilator no_inline_task*/
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int k, int limit = 200000);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (!generator_idle(k)) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("port %0d: the generator did not finish", k));
        return;
      end
    end
  endtask

  function automatic int must_pass_left(int k);
    int count;
    count = 0;
    for (int q = 0; q < PRIOS; q++)
      foreach (expected[k*PRIOS+q][i])
        if (expected[k*PRIOS+q][i].tag == MUST_PASS)
          count++;
    return count;
  endfunction

  // Wait until every frame that must pass has left the port and the port is quiet.
  task automatic drain(int k, int limit = 60000);
    /*verilator no_inline_task*/
    int waited;
    wait_sent(k);
    waited = 0;
    while (must_pass_left(k) > 0 || tx_open[k] || cycle - tx_last_any[k] < 80 || drop_returns[k].size() > 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("port %0d: %0d frames that must pass never left", k, must_pass_left(k)));
        return;
      end
    end
  endtask

  // The port holds nothing: registers at their idle values, and the model in step again.
  task automatic check_empty(int k, bit counters);
    /*verilator no_inline_task*/
    logic [31:0] data;
    expect_reg(port_addr(k, FREE_CELLS), CELLS);
    for (int q = 0; q < PRIOS; q++) begin
      expect_reg(prio_addr(k, q, OCCUPANCY), 0);
      expect_reg(prio_addr(k, q, THRESHOLD), 32'(cfg_shared[k] >> cfg_shift[k][q]));
      while (expected[k*PRIOS+q].size() > 0) begin
        frame_t head;
        head = expected[k*PRIOS+q].pop_front();
        n_dropped[k][q]++;
        if (head.tag == MUST_PASS)
          fail($sformatf("port %0d priority %0d: frame %08h never left", k, q, head.serial));
      end
      m_occ[k][q] = 0;
      m_headroom_used[k][q] = 0;
      m_drop_pending[k][q] = 0;
      m_drop_mode[k][q] = 1'b0;
      m_xoff[k][q] = 1'b0;
      m_fire_at[k][q] = -1;
    end
    read_reg(port_addr(k, PAUSE_STATE), data);
    if (data != 0)
      fail($sformatf("PAUSE_STATE of idle port %0d is %08h", k, data));
    for (int q = 0; q < PRIOS; q++)
      if (d_xoff[k][q])
        fail($sformatf("port %0d priority %0d: idle, but the last request was XOFF", k, q));
    m_sync[k] = 1'b1;
    if (counters)
      check_counters(k);
  endtask

  task automatic check_counters(int k);
    /*verilator no_inline_task*/
    for (int q = 0; q < PRIOS; q++) begin
      expect_reg(prio_addr(k, q, TX_FRAMES), 32'(n_released[k][q]));
      expect_reg(prio_addr(k, q, RX_FRAMES), 32'(n_delivered[k][q]));
      if (!counters_loose[k][q])
        expect_reg(prio_addr(k, q, DROP_FRAMES), 32'(n_sent[k][q] - n_delivered[k][q]));
      if (xoff_count_known[k] && (cfg_lossless[k][q] || n_xoff[k][q] != 0))
        expect_reg(prio_addr(k, q, XOFF_COUNT), 32'(n_xoff[k][q]));
    end
    expect_reg(port_addr(k, FRAMING_ERRORS), 32'(m_framing_errors[k]));
  endtask

  task automatic check_occupancy(int k, int q, int occupancy, int headroom_used);
    /*verilator no_inline_task*/
    expect_reg(prio_addr(k, q, OCCUPANCY), {6'd0, 10'(headroom_used), 6'd0, 10'(occupancy)});
    if (m_sync[k] && (m_occ[k][q] != occupancy || m_headroom_used[k][q] != headroom_used))
      fail($sformatf("bench model of port %0d priority %0d holds %0d/%0d cells, the test expects %0d/%0d",
                     k, q, m_occ[k][q], m_headroom_used[k][q], occupancy, headroom_used));
  endtask

  task automatic check_model_registers(int k);
    /*verilator no_inline_task*/
    int free_cells;
    if (!m_sync[k])
      fail($sformatf("port %0d: the bench lost step with admission, so its counts cannot be checked", k));
    free_cells = CELLS;
    for (int q = 0; q < PRIOS; q++) begin
      free_cells -= m_occ[k][q];
      expect_reg(prio_addr(k, q, OCCUPANCY), {6'd0, 10'(m_headroom_used[k][q]), 6'd0, 10'(m_occ[k][q])});
      expect_reg(prio_addr(k, q, THRESHOLD), 32'(threshold_of(k, q)));
    end
    expect_reg(port_addr(k, FREE_CELLS), 32'(free_cells));
    expect_reg(port_addr(k, PAUSE_STATE), pause_state_of(k));
  endtask

  function automatic logic [31:0] pause_state_of(int k);
    logic [31:0] value;
    value = '0;
    for (int q = 0; q < PRIOS; q++) begin
      value[q] = m_xoff[k][q];
      value[8 + q] = m_drop_mode[k][q];
    end
    return value;
  endfunction

  task automatic check_credit(int k, int q);
    /*verilator no_inline_task*/
    expect_reg(credit_addr(k, q), {15'd0, credit_enabled[k][q], 6'd0, 10'(credit_count[k][q])});
  endtask

  task automatic check_interrupts(int k);
    /*verilator no_inline_task*/
    logic [9:0] status;
    status = m_int_status[k];
    expect_reg(port_addr(k, INT_STATUS), {22'd0, status});
  endtask

  // Rates over the measurement window

  function automatic real gbps(longint beats);
    return real'(beats) * 128.0 / (real'(window_end - window_start) * period_ns);
  endfunction

  task automatic open_window(int length);
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++) begin
      rx_window_beats[k] = 0;
      tx_window_beats[k] = 0;
      for (int q = 0; q < PRIOS; q++) begin
        tx_window_prio_beats[k][q] = 0;
        rx_window_prio_beats[k][q] = 0;
      end
    end
    window_start = cycle + 1;
    window_end = cycle + 1 + length;
    while (cycle < window_end)
      @(negedge clk);
  endtask

  // Start of every run

  task automatic power_up();
    /*verilator no_inline_task*/
    reset_model(1'b1);
    last_phase = 1'b0;
    // inputs at random before the first reset
    repeat (24) begin
      @(negedge clk);
      s_axi_awvalid = rnd() % 2 == 0;
      s_axi_wvalid = rnd() % 2 == 0;
      s_axi_arvalid = rnd() % 2 == 0;
      s_axi_bready = rnd() % 2 == 0;
      s_axi_rready = rnd() % 2 == 0;
      s_axi_awaddr = 16'(rnd());
      s_axi_araddr = 16'(rnd());
      s_axi_wdata = rnd();
      s_axi_wstrb = 4'(rnd());
      fab_tx_ready = 8'(rnd());
      pause_req_ready = 8'(rnd());
      rst_n = rnd() % 4 != 0;
      ctrl_rst_n = rnd() % 4 != 0;
    end
    @(negedge clk);
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    core_epoch++;
    ctrl_epoch++;
    axi_idle();
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    judging = 1'b1;
    repeat (2) @(negedge clk);
    wait_cycles(20);
    if (mac_rx_ready != '1)
      fail("mac_rx_ready not high after the first reset");
  endtask

  task automatic finish_run();
    /*verilator no_inline_task*/
    finishing = 1'b1;
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        check_refresh_rate(k, q);
    wait_cycles(4);
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d register accesses, %0d frames delivered, %0d errors", test_name, axi_completed, frames_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

`include "sulmona_pfc_tests.svh"

  task automatic run_test(string name);
    /*verilator no_inline_task*/
    case (name)
      "workload": test_workload();
      "pause": test_pause();
      "admission": test_admission();
      "watchdog": test_watchdog();
      "scheduler": test_scheduler();
      "stalls": test_stalls();
      "parity": test_parity();
      "resets": test_resets();
      "bridge": test_bridge();
      "registers": test_registers();
      "random": test_random();
      "ctrl_phase": test_ctrl_phase();
      "gapless": test_gapless();
      "gapless_skew": test_gapless_skew();
      "free_cells": test_free_cells();
      "headroom": test_headroom();
      "credit_write": test_credit_write();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // +test takes one name or a list separated by commas, run in order with a core reset between
  // them. ctrl_phase powers the block up its own way, so it can only come first.
  initial begin
    string names [$];
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("verbose=%d", verbose));
    void'($value$plusargs("fabric_reset_edge=%d", fabric_reset_edge));
    void'($value$plusargs("port_reset_edge=%d", port_reset_edge));
    rng = rng ^ 64'(mix32(32'(test_name.len())));
    for (int i = 0; i < test_name.len(); i++)
      rng = rng ^ (64'(test_name[i]) << (8 * (i % 8)));
    void'(rnd());
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    if (names[0] != "ctrl_phase")
      power_up();
    foreach (names[i]) begin
      if (i > 0) begin
        if (names[i] == "ctrl_phase") begin
          fail("ctrl_phase powers the block up, so it must come first in the list");
          continue;
        end
        pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
        wait_cycles(20);
      end
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
