// One port partition: receive buffer, admission, pause generation and dequeue
module pfc_port #(
  // buffer depth, 384 to 512 cells: the 256-row macros hold 512 at most
  parameter int CELLS = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         mac_rx_valid,
  output logic         mac_rx_ready,
  input  logic [127:0] mac_rx_data,
  input  logic         mac_rx_sop,
  input  logic         mac_rx_eop,
  input  logic [4:0]   mac_rx_bytes,
  input  logic [2:0]   mac_rx_prio,

  output logic         pause_req_valid,
  input  logic         pause_req_ready,
  output logic [7:0]   pause_req_class_enable,
  output logic [127:0] pause_req_time,

  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [127:0] fab_tx_data,
  output logic         fab_tx_sop,
  output logic         fab_tx_eop,
  output logic [4:0]   fab_tx_bytes,
  output logic [2:0]   fab_tx_prio,

  input  logic         deq_grant_valid,
  input  logic [2:0]   deq_grant_prio,
  input  logic [9:0]   deq_grant_cells,
  input  logic [15:0]  deq_grant_bytes,
  output logic         deq_done_valid,
  output logic [2:0]   deq_done_prio,
  output logic [9:0]   deq_done_cells,
  output logic [15:0]  deq_done_bytes,

  output logic [7:0]   qstat_ready,
  output logic [55:0]  qstat_head_cells,

  input  logic         reg_req_valid,
  input  logic         reg_req_write,
  input  logic [9:0]   reg_req_addr,
  input  logic [31:0]  reg_req_wdata,
  input  logic [3:0]   reg_req_wstrb,
  output logic         reg_rsp_valid,
  output logic [31:0]  reg_rsp_rdata,

  input  logic         quanta_tick,
  output logic         irq
);

  // scan chains are stitched after placement
  assign scan_out = 4'd0;

  // reset: one boundary register, then a copy per group of units for fan-out
  logic rst_q;
  logic rst_rx_n;
  logic rst_lm_n;
  logic rst_dq_n;
  logic rst_ctl_n;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    rst_rx_n <= rst_q;
    rst_lm_n <= rst_q;
    rst_dq_n <= rst_q;
    rst_ctl_n <= rst_q;
  end

  // boundary registers on the inputs from the top
  logic         grant_valid;
  logic [2:0]   grant_prio;
  logic [9:0]   grant_cells;
  logic [15:0]  grant_bytes;
  logic         req_valid;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_wstrb;
  logic         tick;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      grant_valid <= 1'b0;
      req_valid <= 1'b0;
      tick <= 1'b0;
    end else begin
      grant_valid <= deq_grant_valid;
      req_valid <= reg_req_valid;
      tick <= quanta_tick;
    end
  end

  always_ff @(posedge clk) begin
    grant_prio <= deq_grant_prio;
    grant_cells <= deq_grant_cells;
    grant_bytes <= deq_grant_bytes;
    req_write <= reg_req_write;
    req_addr <= reg_req_addr;
    req_wdata <= reg_req_wdata;
    req_wstrb <= reg_req_wstrb;
  end

  // receive
  logic         beat_valid;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_bytes;
  logic [2:0]   beat_prio;
  logic [127:0] beat_data;
  logic         frame_abort;
  logic         framing_error;

  rx_ingress u_rx_ingress (
    .clk           (clk),
    .rst_n         (rst_rx_n),
    .mac_rx_valid  (mac_rx_valid),
    .mac_rx_ready  (mac_rx_ready),
    .mac_rx_data   (mac_rx_data),
    .mac_rx_sop    (mac_rx_sop),
    .mac_rx_eop    (mac_rx_eop),
    .mac_rx_bytes  (mac_rx_bytes),
    .mac_rx_prio   (mac_rx_prio),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_bytes    (beat_bytes),
    .beat_prio     (beat_prio),
    .beat_data     (beat_data),
    .frame_abort   (frame_abort),
    .framing_error (framing_error)
  );

  logic         adm_req;
  logic [2:0]   adm_prio;
  logic         adm_admit;
  logic [8:0]   alloc_cell;
  logic         alloc_take;
  logic         free_avail;
  logic [9:0]   free_count;
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [7:0]   wr_row;
  logic [255:0] wr_data;
  logic         lw_valid;
  logic [8:0]   lw_cell;
  logic [8:0]   lw_next;
  logic         commit_valid;
  logic [2:0]   commit_prio;
  logic [8:0]   commit_cell;
  logic [13:0]  commit_len_m1;
  logic [8:0]   commit_next;
  logic         drop_valid;
  logic [2:0]   drop_prio;
  logic [8:0]   drop_first;
  logic [8:0]   drop_second;
  logic [6:0]   drop_cells;
  logic [8:0]   drop_last;
  logic         ev_rx_frame;
  logic [2:0]   ev_rx_prio;
  logic         ev_drop_frame;
  logic [2:0]   ev_drop_prio;
  logic [2:0]   rd_bank;

  cell_writer u_cell_writer (
    .clk           (clk),
    .rst_n         (rst_rx_n),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_bytes    (beat_bytes),
    .beat_prio     (beat_prio),
    .beat_data     (beat_data),
    .frame_abort   (frame_abort),
    .adm_req       (adm_req),
    .adm_prio      (adm_prio),
    .adm_admit     (adm_admit),
    .alloc_cell    (alloc_cell),
    .alloc_take    (alloc_take),
    .rd_bank       (rd_bank),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .lw_valid      (lw_valid),
    .lw_cell       (lw_cell),
    .lw_next       (lw_next),
    .commit_valid  (commit_valid),
    .commit_prio   (commit_prio),
    .commit_cell   (commit_cell),
    .commit_len_m1 (commit_len_m1),
    .commit_next   (commit_next),
    .drop_valid    (drop_valid),
    .drop_prio     (drop_prio),
    .drop_first    (drop_first),
    .drop_second   (drop_second),
    .drop_cells    (drop_cells),
    .drop_last     (drop_last),
    .ev_rx_frame   (ev_rx_frame),
    .ev_rx_prio    (ev_rx_prio),
    .ev_drop_frame (ev_drop_frame),
    .ev_drop_prio  (ev_drop_prio)
  );

  // cell buffer
  logic         rd_valid;
  logic [7:0]   rd_row;
  logic         rd_grant;
  logic [255:0] rd_data;

  buffer_banks u_buffer_banks (
    .clk      (clk),
    .rst_n    (rst_dq_n),
    .wr_valid (wr_valid),
    .wr_bank  (wr_bank),
    .wr_row   (wr_row),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_bank  (rd_bank),
    .rd_row   (rd_row),
    .rd_grant (rd_grant),
    .rd_data  (rd_data)
  );

  // lists and free cells
  logic [7:0]   head_ready;
  logic [7:0]   frames_none;
  logic [71:0]  head_cell;
  logic [71:0]  head_next;
  logic [111:0] head_len_m1;
  logic         start_valid;
  logic [2:0]   start_prio;
  logic         chain_req;
  logic [8:0]   chain_cell;
  logic         chain_rsp_valid;
  logic [8:0]   chain_rsp_next;
  logic         rel_valid;
  logic [8:0]   rel_cell;
  logic         sent_valid;
  logic [2:0]   sent_prio;
  logic [1:0]   rel_block;
  logic         rel_drop_valid;
  logic [2:0]   rel_drop_prio;

  link_manager #(
    .CELLS (CELLS)
  ) u_link_manager (
    .clk             (clk),
    .rst_n           (rst_lm_n),
    .alloc_cell      (alloc_cell),
    .alloc_take      (alloc_take),
    .free_avail      (free_avail),
    .free_count      (free_count),
    .lw_valid        (lw_valid),
    .lw_cell         (lw_cell),
    .lw_next         (lw_next),
    .commit_valid    (commit_valid),
    .commit_prio     (commit_prio),
    .commit_cell     (commit_cell),
    .commit_len_m1   (commit_len_m1),
    .commit_next     (commit_next),
    .drop_valid      (drop_valid),
    .drop_prio       (drop_prio),
    .drop_first      (drop_first),
    .drop_second     (drop_second),
    .drop_cells      (drop_cells),
    .drop_last       (drop_last),
    .head_ready      (head_ready),
    .frames_none     (frames_none),
    .head_cell       (head_cell),
    .head_next       (head_next),
    .head_len_m1     (head_len_m1),
    .start_valid     (start_valid),
    .start_prio      (start_prio),
    .chain_req       (chain_req),
    .chain_cell      (chain_cell),
    .chain_rsp_valid (chain_rsp_valid),
    .chain_rsp_next  (chain_rsp_next),
    .rel_valid       (rel_valid),
    .rel_cell        (rel_cell),
    .rel_block       (rel_block),
    .rel_drop_valid  (rel_drop_valid),
    .rel_drop_prio   (rel_drop_prio)
  );

  // transmit
  logic       ev_tx_frame;
  logic [2:0] ev_tx_prio;

  dequeue u_dequeue (
    .clk              (clk),
    .rst_n            (rst_dq_n),
    .grant_valid      (grant_valid),
    .grant_prio       (grant_prio),
    .grant_cells      (grant_cells),
    .grant_bytes      (grant_bytes),
    .deq_done_valid   (deq_done_valid),
    .deq_done_prio    (deq_done_prio),
    .deq_done_cells   (deq_done_cells),
    .deq_done_bytes   (deq_done_bytes),
    .qstat_ready      (qstat_ready),
    .qstat_head_cells (qstat_head_cells),
    .head_ready       (head_ready),
    .frames_none      (frames_none),
    .head_cell        (head_cell),
    .head_next        (head_next),
    .head_len_m1      (head_len_m1),
    .start_valid      (start_valid),
    .start_prio       (start_prio),
    .chain_req        (chain_req),
    .chain_cell       (chain_cell),
    .chain_rsp_valid  (chain_rsp_valid),
    .chain_rsp_next   (chain_rsp_next),
    .rel_block        (rel_block),
    .rel_valid        (rel_valid),
    .rel_cell         (rel_cell),
    .sent_valid       (sent_valid),
    .sent_prio        (sent_prio),
    .rd_valid         (rd_valid),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_grant         (rd_grant),
    .rd_data          (rd_data),
    .fab_tx_valid     (fab_tx_valid),
    .fab_tx_ready     (fab_tx_ready),
    .fab_tx_data      (fab_tx_data),
    .fab_tx_sop       (fab_tx_sop),
    .fab_tx_eop       (fab_tx_eop),
    .fab_tx_bytes     (fab_tx_bytes),
    .fab_tx_prio      (fab_tx_prio),
    .ev_tx_frame      (ev_tx_frame),
    .ev_tx_prio       (ev_tx_prio)
  );

  // control
  logic         rx_enable;
  logic [9:0]   shared_size;
  logic [7:0]   lossless;
  logic [79:0]  gmin;
  logic [79:0]  headroom;
  logic [79:0]  hysteresis;
  logic [23:0]  shift;
  logic [127:0] pause_time;
  logic [127:0] refresh;
  logic [191:0] watchdog;
  logic [7:0]   xoff_cond;
  logic [7:0]   xon_cond;
  logic [7:0]   queue_empty;
  logic [79:0]  occupancy;
  logic [79:0]  headroom_used;
  logic [79:0]  threshold;
  logic         no_free_drop;
  logic [7:0]   drop_mode;
  logic [7:0]   xoff_state;
  logic [7:0]   wd_fire;
  logic [7:0]   xoff_event;

  admission u_admission (
    .clk            (clk),
    .rst_n          (rst_ctl_n),
    .rx_enable      (rx_enable),
    .lossless       (lossless),
    .shared_size    (shared_size),
    .gmin           (gmin),
    .headroom       (headroom),
    .hysteresis     (hysteresis),
    .shift          (shift),
    .adm_req        (adm_req),
    .adm_prio       (adm_prio),
    .free_avail     (free_avail),
    .adm_admit      (adm_admit),
    .rel_tx_valid   (sent_valid),
    .rel_tx_prio    (sent_prio),
    .rel_drop_valid (rel_drop_valid),
    .rel_drop_prio  (rel_drop_prio),
    .drop_mode      (drop_mode),
    .xoff_cond      (xoff_cond),
    .xon_cond       (xon_cond),
    .queue_empty    (queue_empty),
    .occupancy      (occupancy),
    .headroom_used  (headroom_used),
    .threshold      (threshold),
    .no_free_drop   (no_free_drop)
  );

  pause_gen u_pause_gen (
    .clk                    (clk),
    .rst_n                  (rst_ctl_n),
    .quanta_tick            (tick),
    .lossless               (lossless),
    .pause_time             (pause_time),
    .refresh                (refresh),
    .watchdog               (watchdog),
    .xoff_cond              (xoff_cond),
    .xon_cond               (xon_cond),
    .queue_empty            (queue_empty),
    .drop_mode              (drop_mode),
    .xoff_state             (xoff_state),
    .wd_fire                (wd_fire),
    .xoff_event             (xoff_event),
    .pause_req_valid        (pause_req_valid),
    .pause_req_ready        (pause_req_ready),
    .pause_req_class_enable (pause_req_class_enable),
    .pause_req_time         (pause_req_time)
  );

  port_regs u_port_regs (
    .clk              (clk),
    .rst_n            (rst_ctl_n),
    .reg_req_valid    (req_valid),
    .reg_req_write    (req_write),
    .reg_req_addr     (req_addr),
    .reg_req_wdata    (req_wdata),
    .reg_req_wstrb    (req_wstrb),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .rx_enable        (rx_enable),
    .shared_size      (shared_size),
    .lossless         (lossless),
    .gmin             (gmin),
    .headroom         (headroom),
    .hysteresis       (hysteresis),
    .shift            (shift),
    .pause_time       (pause_time),
    .refresh          (refresh),
    .watchdog         (watchdog),
    .free_count       (free_count),
    .occupancy        (occupancy),
    .headroom_used    (headroom_used),
    .threshold        (threshold),
    .xoff_state       (xoff_state),
    .drop_mode        (drop_mode),
    .wd_fire          (wd_fire),
    .xoff_event       (xoff_event),
    .ev_rx_frame      (ev_rx_frame),
    .ev_rx_prio       (ev_rx_prio),
    .ev_drop_frame    (ev_drop_frame),
    .ev_drop_prio     (ev_drop_prio),
    .ev_tx_frame      (ev_tx_frame),
    .ev_tx_prio       (ev_tx_prio),
    .ev_framing_error (framing_error),
    .no_free_drop     (no_free_drop),
    .irq              (irq)
  );

endmodule
