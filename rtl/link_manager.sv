// Link manager: the two link memories, the free cells and the per-priority frame lists.
// Cells come from a small register cache per parity, from the parity with two or more
// free cells more than the other and alternating while the two are level; released
// cells go straight back into it, and the free lists in link memory are used
// only when a cache runs low or overflows. A free list holds its cells in pairs, one link
// word for two cells, so that a refill costs half a read per cell. Frames are linked
// through their first cells, and a dropped frame's cells are walked back one at a time,
// each to its own parity. Dropped frames wait for the walker in one chain, each frame's
// last cell holding the job word of the next, so any number of them can wait.
module link_manager #(
  parameter int CELLS = 512
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic [8:0]   alloc_cell,
  input  logic         alloc_take,
  output logic         free_avail,
  output logic [9:0]   free_count,

  input  logic         lw_valid,
  input  logic [8:0]   lw_cell,
  input  logic [8:0]   lw_next,

  input  logic         commit_valid,
  input  logic [2:0]   commit_prio,
  input  logic [8:0]   commit_cell,
  input  logic [13:0]  commit_len_m1,
  input  logic [8:0]   commit_next,

  input  logic         drop_valid,
  input  logic [2:0]   drop_prio,
  input  logic [8:0]   drop_first,
  input  logic [8:0]   drop_second,
  input  logic [6:0]   drop_cells,
  input  logic [8:0]   drop_last,

  output logic [7:0]   head_ready,
  output logic [7:0]   frames_none,
  output logic [71:0]  head_cell,
  output logic [71:0]  head_next,
  output logic [111:0] head_len_m1,
  input  logic         start_valid,
  input  logic [2:0]   start_prio,

  input  logic         chain_req,
  input  logic [8:0]   chain_cell,
  output logic         chain_rsp_valid,
  output logic [8:0]   chain_rsp_next,

  input  logic         rel_valid,
  input  logic [8:0]   rel_cell,
  output logic [1:0]   rel_block,

  output logic         rel_drop_valid,
  output logic [2:0]   rel_drop_prio
);

  localparam int HALF = CELLS / 2;

  // Thresholds of each parity's cache. Releases are held off at BLOCK_AT so that the two
  // releases still in flight fit, and BLOCK_AT must not be below SPILL_AT or dequeue can
  // wait on a cache that nothing drains. A refill brings two cells, so it spills straight
  // back only when a release arrives with it.
  localparam int CACHE = 8;
  localparam int FILL_LOW = 2;
  localparam int SPILL_AT = 5;
  localparam int WALK_MAX = 4;
  localparam int BLOCK_AT = 5;
  localparam int WQD = 4;

  localparam logic [1:0] K_FILL = 2'd0;
  localparam logic [1:0] K_HEAD = 2'd1;
  localparam logic [1:0] K_CHAIN = 2'd2;
  localparam logic [1:0] K_WALK = 2'd3;

  logic        alloc_valid;

  // link macros
  logic [1:0]  m_ce;
  logic [1:0]  m_we;
  logic [7:0]  m_addr [2];
  logic [31:0] m_wdata [2];
  logic [31:0] m_rdata [2];

  // reads in flight
  logic [1:0]  rt_valid;
  logic [1:0]  rt_kind [2];
  logic [2:0]  rt_q [2];

  // free cells
  logic [8:0]  c_entry [2][CACHE];
  logic [2:0]  c_rd [2];
  logic [3:0]  c_cnt [2];
  logic [8:0]  l_head [2];
  logic [8:0]  l_len [2];
  logic [1:0]  pop_busy;
  logic [8:0]  l_pair [2];
  logic [1:0]  pair_wait;
  logic [8:0]  hw [2];
  logic        pref;
  logic [9:0]  used;

  // link writes waiting for their macro
  logic [7:0]  wq_row [2][WQD];
  logic [31:0] wq_word [2][WQD];
  logic [2:0]  wq_cnt [2];

  // frame lists
  logic [9:0]  frames [8];
  logic [8:0]  h_cell [8];
  logic [13:0] h_len [8];
  logic [8:0]  h_nc [8];
  logic [8:0]  h_nf [8];
  logic [7:0]  h_valid;
  logic [7:0]  h_pend;
  logic [8:0]  t_cell [8];
  logic [13:0] t_len [8];
  logic [8:0]  t_nc [8];

  // drop walker and the chain of frames behind it
  logic [9:0]  j_cnt;
  logic        j_more;
  logic [8:0]  j_tail;
  logic [2:0]  j_prio;
  logic [8:0]  j_second;
  logic [6:0]  j_cells;
  logic        w_busy;
  logic [2:0]  w_prio;
  logic [8:0]  w_cur;
  logic [8:0]  w_nxt;
  logic        w_nv;
  logic [6:0]  w_left;
  logic        w_rb;

  logic        chain_busy;

  for (genvar p = 0; p < 2; p++) begin : g_macro
    sram_256x32 u_link (
      .clk   (clk),
      .ce    (m_ce[p]),
      .we    (m_we[p]),
      .addr  (m_addr[p]),
      .wdata (m_wdata[p]),
      .rdata (m_rdata[p])
    );
  end

  // list heads towards dequeue
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      head_ready[q] = (frames[q] != 10'd0) & h_valid[q];
      frames_none[q] = (frames[q] == 10'd0);
      head_cell[9*q +: 9] = h_cell[q];
      head_next[9*q +: 9] = h_nc[q];
      head_len_m1[14*q +: 14] = h_len[q];
    end
  end

  // read responses
  logic [1:0] rsp_fill;
  logic [1:0] rsp_head;
  logic [1:0] rsp_chain;
  logic [1:0] rsp_walk;
  logic        walk_rsp;
  logic [31:0] walk_rsp_word;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rsp_fill[p] = rt_valid[p] & (rt_kind[p] == K_FILL);
      rsp_head[p] = rt_valid[p] & (rt_kind[p] == K_HEAD);
      rsp_chain[p] = rt_valid[p] & (rt_kind[p] == K_CHAIN);
      rsp_walk[p] = rt_valid[p] & (rt_kind[p] == K_WALK);
    end
  end

  assign chain_rsp_valid = |rsp_chain;
  assign chain_rsp_next = rsp_chain[1] ? m_rdata[1][8:0] : m_rdata[0][8:0];
  assign walk_rsp = |rsp_walk;
  assign walk_rsp_word = rsp_walk[1] ? m_rdata[1] : m_rdata[0];

  // cache push port: release, then walker, then refill
  logic [1:0] rel_push;
  logic [1:0] walk_push;
  logic       walk_can;
  logic       walk_ret;
  logic [1:0] early_push;
  logic [1:0] hw_push;

  // The last cell of a frame is read too when another frame waits behind it. The chain's last
  // cell stays a cycle longer when a drop arrives, because that drop writes its link word.
  assign walk_can = w_busy & (((w_left == 7'd1) & !j_more & !drop_valid) | w_nv);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      rel_push[p] = rel_valid & (rel_cell[0] == 1'(p));
      walk_push[p] = walk_can & (w_cur[0] == 1'(p)) & !rel_push[p] & (c_cnt[p] <= 4'(WALK_MAX));
      early_push[p] = rel_push[p] | walk_push[p];
      hw_push[p] = !early_push[p] & (c_cnt[p] <= 4'(FILL_LOW)) & (hw[p] != 9'(HALF));
    end
  end

  assign walk_ret = |walk_push;

  // link macro arbitration: queued writes first, then spill and refill, then reads
  logic [1:0] do_wq;
  logic [1:0] do_spill;
  logic [1:0] do_pop;
  logic [1:0] do_chain;
  logic [1:0] do_adv;
  logic [1:0] do_head;
  logic [1:0] do_walk;
  logic       adv;
  logic [8:0] adv_cell;
  logic [1:0] read_free;
  logic [2:0] head_sel [2];
  logic [1:0] head_any;
  logic [8:0] spill_cell [2];
  logic [8:0] spill_pair [2];

  // a started head frame with two more behind it reads its successor's link word at once
  assign adv = start_valid & (frames[start_prio] >= 10'd3);
  assign adv_cell = h_nf[start_prio];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      head_any[p] = 1'b0;
      head_sel[p] = 3'd0;
      for (int q = 7; q >= 0; q--) begin
        if (h_pend[q] & (h_cell[q][0] == 1'(p))) begin
          head_any[p] = 1'b1;
          head_sel[p] = 3'(q);
        end
      end

      spill_cell[p] = c_entry[p][c_rd[p] + 3'(c_cnt[p]) - 3'd1];
      spill_pair[p] = c_entry[p][c_rd[p] + 3'(c_cnt[p]) - 3'd2];

      do_wq[p] = (wq_cnt[p] != 3'd0);
      do_spill[p] = !do_wq[p] & (c_cnt[p] >= 4'(SPILL_AT)) & !pop_busy[p] & !early_push[p];
      do_pop[p] = !do_wq[p] & !do_spill[p] & (c_cnt[p] <= 4'(FILL_LOW)) & (hw[p] == 9'(HALF)) &
                  (l_len[p] != 9'd0) & !pop_busy[p] & !early_push[p];
      read_free[p] = !do_wq[p] & !do_spill[p] & !do_pop[p];
      do_chain[p] = read_free[p] & chain_req & !chain_busy & (chain_cell[0] == 1'(p));
      do_adv[p] = read_free[p] & !do_chain[p] & adv & (adv_cell[0] == 1'(p));
      do_head[p] = read_free[p] & !do_chain[p] & !do_adv[p] & head_any[p];
      do_walk[p] = read_free[p] & !do_chain[p] & !do_adv[p] & !head_any[p] & w_busy & !w_nv &
                   ((w_left >= 7'd2) | j_more) & !w_rb & (w_cur[0] == 1'(p));

      m_ce[p] = do_wq[p] | do_spill[p] | do_pop[p] | do_chain[p] | do_adv[p] | do_head[p] | do_walk[p];
      m_we[p] = do_wq[p] | do_spill[p];
      if (do_wq[p]) begin
        m_addr[p] = wq_row[p][0];
      end else if (do_spill[p]) begin
        m_addr[p] = spill_cell[p][8:1];
      end else if (do_pop[p]) begin
        m_addr[p] = l_head[p][8:1];
      end else if (do_chain[p]) begin
        m_addr[p] = chain_cell[8:1];
      end else if (do_adv[p]) begin
        m_addr[p] = adv_cell[8:1];
      end else if (do_head[p]) begin
        m_addr[p] = h_cell[head_sel[p]][8:1];
      end else begin
        m_addr[p] = w_cur[8:1];
      end
      m_wdata[p] = do_wq[p] ? wq_word[p][0] : {14'd0, spill_pair[p], l_head[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rt_valid <= '0;
      chain_busy <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        rt_valid[p] <= do_pop[p] | do_chain[p] | do_adv[p] | do_head[p] | do_walk[p];
      end
      if (|do_chain) begin
        chain_busy <= 1'b1;
      end else if (chain_rsp_valid) begin
        chain_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (do_pop[p]) begin
        rt_kind[p] <= K_FILL;
      end else if (do_chain[p]) begin
        rt_kind[p] <= K_CHAIN;
      end else if (do_adv[p] | do_head[p]) begin
        rt_kind[p] <= K_HEAD;
      end else begin
        rt_kind[p] <= K_WALK;
      end
      rt_q[p] <= do_adv[p] ? start_prio : head_sel[p];
    end
  end

  // frame linking: at most one commit a cycle, so at most one write
  logic        cp_start;
  logic [9:0]  cp_frames;
  logic        lk_valid;
  logic [8:0]  lk_cell;
  logic [31:0] lk_word;

  assign cp_start = start_valid & (start_prio == commit_prio);
  assign cp_frames = frames[commit_prio];
  assign lk_valid = commit_valid & (cp_frames != 10'd0) & !(cp_start & (cp_frames <= 10'd2));
  assign lk_cell = t_cell[commit_prio];
  assign lk_word = {t_len[commit_prio], commit_cell, t_nc[commit_prio]};

  // chaining a dropped frame writes its job word into the last cell of the chain
  logic        job_start;
  logic        job_chain;
  logic [31:0] job_word;

  assign job_word = {4'd0, drop_prio, drop_cells, drop_second, drop_first};

  // write queues
  // A frame that is cut by a new sop can commit the new frame in the cycle of the drop, but a
  // link write never meets a drop, so at most two writes enter in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_cnt[0] <= '0;
      wq_cnt[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        wq_cnt[p] <= wq_cnt[p] - 3'(do_wq[p]) + 3'(lw_valid & (lw_cell[0] == 1'(p))) +
                     3'(lk_valid & (lk_cell[0] == 1'(p))) + 3'(job_chain & (j_tail[0] == 1'(p)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0] base;
      logic       lw_here;
      logic       lk_here;
      logic       job_here;
      lw_here = lw_valid & (lw_cell[0] == 1'(p));
      lk_here = lk_valid & (lk_cell[0] == 1'(p));
      job_here = job_chain & (j_tail[0] == 1'(p));
      base = 2'(wq_cnt[p] - 3'(do_wq[p]));
      if (do_wq[p]) begin
        for (int i = 0; i < WQD - 1; i++) begin
          wq_row[p][i] <= wq_row[p][i+1];
          wq_word[p][i] <= wq_word[p][i+1];
        end
      end
      if (lw_here) begin
        wq_row[p][base] <= lw_cell[8:1];
        wq_word[p][base] <= {23'd0, lw_next};
      end
      if (lk_here) begin
        wq_row[p][base + 2'(lw_here)] <= lk_cell[8:1];
        wq_word[p][base + 2'(lw_here)] <= lk_word;
      end
      if (job_here) begin
        wq_row[p][base + 2'(lk_here)] <= j_tail[8:1];
        wq_word[p][base + 2'(lk_here)] <= job_word;
      end
    end
  end

  // Free cells are kept level between the parities. Were one parity to run dry, every
  // allocation, commit and refill would fall on one link memory, which cannot carry a cell
  // a cycle, so the parity with two or more free cells over the other is taken next. The
  // count lags by a cycle to keep alloc_take off its adder.
  logic [1:0] freed;
  logic [1:0] taken;
  logic [9:0] free_skew;
  logic [1:0] lead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed <= '0;
      taken <= '0;
      free_skew <= '0;
    end else begin
      freed <= early_push;
      taken[0] <= alloc_take & !alloc_cell[0];
      taken[1] <= alloc_take & alloc_cell[0];
      free_skew <= free_skew + 10'(freed[0]) - 10'(freed[1]) - 10'(taken[0]) + 10'(taken[1]);
    end
  end

  assign lead[0] = $signed(free_skew) > 10'sd1;
  assign lead[1] = $signed(free_skew) < -10'sd1;

  // allocation register, alternating parity unless one leads
  logic       alloc_load;
  logic       pick;
  logic       pick_avail;
  logic [1:0] front_pop;

  assign alloc_load = !alloc_valid | alloc_take;
  assign pick = (c_cnt[pref] != 4'd0) ? pref : !pref;
  assign pick_avail = (c_cnt[pick] != 4'd0);
  assign front_pop[0] = alloc_load & pick_avail & !pick;
  assign front_pop[1] = alloc_load & pick_avail & pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      pref <= 1'b0;
    end else if (alloc_load) begin
      alloc_valid <= pick_avail;
      if (pick_avail) begin
        pref <= lead[1] | (!lead[0] & !pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_load) begin
      alloc_cell <= c_entry[pick][c_rd[pick]];
    end
  end

  // caches, free lists and high-water marks
  logic [1:0] pair_push;
  logic [1:0] push;
  logic [8:0] push_cell [2];
  logic [3:0] c_cnt_next [2];

  // A refill pushes its first cell as the read is issued and the second from the read data.
  // A release or walker push in the response cycle parks the second cell until the port is free.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_push[p] = (rsp_fill[p] | pair_wait[p]) & !early_push[p];
      push[p] = rel_push[p] | walk_push[p] | hw_push[p] | pair_push[p] | do_pop[p];
      if (rel_push[p]) begin
        push_cell[p] = rel_cell;
      end else if (walk_push[p]) begin
        push_cell[p] = w_cur;
      end else if (hw_push[p]) begin
        push_cell[p] = {hw[p][7:0], 1'(p)};
      end else if (pair_wait[p]) begin
        push_cell[p] = l_pair[p];
      end else if (rsp_fill[p]) begin
        push_cell[p] = m_rdata[p][17:9];
      end else begin
        push_cell[p] = l_head[p];
      end
      c_cnt_next[p] = c_cnt[p] - 4'(front_pop[p]) - {2'd0, do_spill[p], 1'b0} + 4'(push[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        c_rd[p] <= '0;
        c_cnt[p] <= '0;
        l_len[p] <= '0;
        hw[p] <= '0;
      end
      pop_busy <= '0;
      pair_wait <= '0;
      rel_block <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        c_rd[p] <= c_rd[p] + 3'(front_pop[p]);
        c_cnt[p] <= c_cnt_next[p];
        rel_block[p] <= (c_cnt_next[p] >= 4'(BLOCK_AT));
        l_len[p] <= l_len[p] + {7'd0, do_spill[p], 1'b0} - {7'd0, do_pop[p], 1'b0};
        hw[p] <= hw[p] + 9'(hw_push[p]);
        if (do_pop[p]) begin
          pop_busy[p] <= 1'b1;
        end else if (pair_push[p]) begin
          pop_busy[p] <= 1'b0;
        end
        pair_wait[p] <= (rsp_fill[p] | pair_wait[p]) & early_push[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (push[p]) begin
        c_entry[p][c_rd[p] + 3'(c_cnt[p]) - {1'b0, do_spill[p], 1'b0}] <= push_cell[p];
      end
      if (rsp_fill[p]) begin
        l_pair[p] <= m_rdata[p][17:9];
      end
      if (do_spill[p]) begin
        l_head[p] <= spill_cell[p];
      end else if (rsp_fill[p]) begin
        l_head[p] <= m_rdata[p][8:0];
      end
    end
  end

  // cells in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      free_count <= 10'(CELLS);
    end else begin
      used <= used + 10'(alloc_take) - 10'(rel_valid) - 10'(walk_ret);
      free_count <= 10'(CELLS) - (used + 10'(alloc_take) - 10'(rel_valid) - 10'(walk_ret));
    end
  end

  assign free_avail = alloc_valid;

  // frame lists: commit and start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 8; q++) begin
        frames[q] <= '0;
      end
      h_valid <= '0;
      h_pend <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        logic cm;
        logic st;
        cm = commit_valid & (commit_prio == 3'(q));
        st = start_valid & (start_prio == 3'(q));
        frames[q] <= frames[q] + 10'(cm) - 10'(st);
        if (st & (frames[q] >= 10'd3)) begin
          h_valid[q] <= 1'b0;
          h_pend[q] <= !(|do_adv);
        end else if (st & !cm & (frames[q] == 10'd1)) begin
          h_valid[q] <= 1'b0;
        end else if ((cm & (frames[q] == 10'd0)) | st) begin
          h_valid[q] <= 1'b1;
        end else if (rsp_head[0] & (rt_q[0] == 3'(q)) | rsp_head[1] & (rt_q[1] == 3'(q))) begin
          h_valid[q] <= 1'b1;
        end
        if ((do_head[0] & (head_sel[0] == 3'(q))) | (do_head[1] & (head_sel[1] == 3'(q)))) begin
          h_pend[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 8; q++) begin
      logic cm;
      logic st;
      cm = commit_valid & (commit_prio == 3'(q));
      st = start_valid & (start_prio == 3'(q));

      if (cm) begin
        t_cell[q] <= commit_cell;
        t_len[q] <= commit_len_m1;
        t_nc[q] <= commit_next;
      end

      if ((cm & !st & (frames[q] == 10'd0)) | (cm & st & (frames[q] == 10'd1))) begin
        h_cell[q] <= commit_cell;
        h_len[q] <= commit_len_m1;
        h_nc[q] <= commit_next;
      end else if (st & (frames[q] == 10'd2)) begin
        h_cell[q] <= t_cell[q];
        h_len[q] <= t_len[q];
        h_nc[q] <= t_nc[q];
        if (cm) begin
          h_nf[q] <= commit_cell;
        end
      end else if (st & (frames[q] >= 10'd3)) begin
        h_cell[q] <= h_nf[q];
      end else if (cm & !st & (frames[q] == 10'd1)) begin
        h_nf[q] <= commit_cell;
      end

      for (int p = 0; p < 2; p++) begin
        if (rsp_head[p] & (rt_q[p] == 3'(q))) begin
          h_len[q] <= m_rdata[p][31:18];
          h_nf[q] <= m_rdata[p][17:9];
          h_nc[q] <= m_rdata[p][8:0];
        end
      end
    end
  end

  // drop walker
  // A dropped frame starts the walker when it is idle, or else joins the chain. The walker
  // reads the job word from the tail cell only after the write queue of that parity has drained.
  logic       walk_end;
  logic       job_next;

  assign walk_end = walk_ret & (w_left == 7'd1);
  assign job_next = walk_end & j_more;
  assign job_start = drop_valid & !w_busy;
  assign job_chain = drop_valid & w_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      j_cnt <= '0;
      j_more <= 1'b0;
      w_busy <= 1'b0;
      w_nv <= 1'b0;
      w_rb <= 1'b0;
      rel_drop_valid <= 1'b0;
    end else begin
      if (job_chain & !job_next) begin
        j_cnt <= j_cnt + 10'd1;
      end else if (job_next & !job_chain) begin
        j_cnt <= j_cnt - 10'd1;
      end
      j_more <= job_chain | (j_more & !(job_next & (j_cnt == 10'd1)));
      rel_drop_valid <= walk_ret;
      if (job_start) begin
        w_busy <= 1'b1;
        w_nv <= (drop_cells >= 7'd2);
        w_rb <= 1'b0;
      end else if (job_next) begin
        w_nv <= (j_cells >= 7'd2);
        w_rb <= 1'b0;
      end else if (walk_ret) begin
        w_busy <= !walk_end;
        w_nv <= 1'b0;
      end else if (walk_rsp) begin
        w_nv <= 1'b1;
        w_rb <= 1'b0;
      end else if (|do_walk) begin
        w_rb <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid) begin
      j_tail <= drop_last;
    end

    if (walk_rsp) begin
      j_prio <= walk_rsp_word[27:25];
      j_cells <= walk_rsp_word[24:18];
      j_second <= walk_rsp_word[17:9];
    end

    if (job_start) begin
      w_prio <= drop_prio;
      w_cur <= drop_first;
      w_nxt <= drop_second;
      w_left <= drop_cells;
    end else if (job_next) begin
      w_prio <= j_prio;
      w_cur <= w_nxt;
      w_nxt <= j_second;
      w_left <= j_cells;
    end else if (walk_ret) begin
      w_cur <= w_nxt;
      w_left <= w_left - 7'd1;
    end else if (walk_rsp) begin
      w_nxt <= walk_rsp_word[8:0];
    end

    rel_drop_prio <= w_prio;
  end

endmodule
