// Dequeue: executes the scheduler's grants frame by frame and drives fab_tx_.
// A grant starts whole frames of its priority while what is left of it covers the head
// frame, and a read engine walks each started frame's cells into an egress buffer. A
// cell goes back to the link manager once its last word is read, and counts as sent for
// admission when its last beat leaves. The link word of the cell after next is fetched
// ahead, so the chain is always known a cell before the reads need it. A grant of zero
// bytes is a credit write: it revokes the grants of its priority, and frames started
// beyond the written count wait in the egress register until a later grant pays for them.
module dequeue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         grant_valid,
  input  logic [2:0]   grant_prio,
  input  logic [9:0]   grant_cells,
  input  logic [15:0]  grant_bytes,
  output logic         deq_done_valid,
  output logic [2:0]   deq_done_prio,
  output logic [9:0]   deq_done_cells,
  output logic [15:0]  deq_done_bytes,
  output logic [7:0]   qstat_ready,
  output logic [55:0]  qstat_head_cells,

  input  logic [7:0]   head_ready,
  input  logic [7:0]   frames_none,
  input  logic [71:0]  head_cell,
  input  logic [71:0]  head_next,
  input  logic [111:0] head_len_m1,
  output logic         start_valid,
  output logic [2:0]   start_prio,

  output logic         chain_req,
  output logic [8:0]   chain_cell,
  input  logic         chain_rsp_valid,
  input  logic [8:0]   chain_rsp_next,

  input  logic [1:0]   rel_block,
  output logic         rel_valid,
  output logic [8:0]   rel_cell,
  output logic         sent_valid,
  output logic [2:0]   sent_prio,

  output logic         rd_valid,
  output logic [2:0]   rd_bank,
  output logic [7:0]   rd_row,
  input  logic         rd_grant,
  input  logic [255:0] rd_data,

  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic [127:0] fab_tx_data,
  output logic         fab_tx_sop,
  output logic         fab_tx_eop,
  output logic [4:0]   fab_tx_bytes,
  output logic [2:0]   fab_tx_prio,

  output logic         ev_tx_frame,
  output logic [2:0]   ev_tx_prio
);

  // Eight beats cover the four cycles from a beat leaving to its replacement landing,
  // plus a word of slack for a read that loses its bank to a write.
  localparam int EGRESS = 8;

  // A frame starts on fab_tx_ only once all its beats, or LEAD of a longer one, have been
  // read. Reads can be held for many cycles (a bank taken by writes, a release hold, a link
  // read), so a frame of up to LEAD beats must never rely on a read still to come.
  localparam int LEAD = 6;

  // grant queue and the grant being served
  logic [2:0]  g_prio [2];
  logic [9:0]  g_cells [2];
  logic [15:0] g_bytes [2];
  logic [1:0]  g_cnt;
  logic        a_valid;
  logic [2:0]  a_prio;
  logic [9:0]  a_rem_cells;
  logic [15:0] a_rem_bytes;
  logic [9:0]  a_cells;
  logic [15:0] a_bytes;

  // credit writes and the cells in flight per priority
  logic        credit_update;
  logic        grant_push;
  logic [1:0]  revoke_queued;
  logic        revoke_active;
  logic        update_seen;
  logic        update_answer;
  logic [2:0]  update_prio;
  logic [9:0]  update_count;
  logic [10:0] update_left;
  logic [7:0]  in_flight [8];
  logic [6:0]  start_cells_m1;

  // frames held after a credit write
  logic [7:0]  hold;
  logic        parked;
  logic        park_take;
  logic        retract;
  logic        unpark;
  logic        a_hold;
  logic        a_pending;
  logic        pay_parked;
  logic [10:0] parked_left;
  logic [7:0]  held_after;
  logic        hold_end;
  logic        update_over;
  logic [7:0]  update_committed;
  logic [7:0]  update_waiting;
  logic [8:0]  update_rest;
  logic [6:0]  e_cells_m1;
  logic [6:0]  m1_cells_m1;
  logic [6:0]  m2_cells_m1;
  logic [6:0]  f_cells_m1 [EGRESS];
  logic [6:0]  tx_cells_m1;
  logic        sop_sent;
  logic [6:0]  sop_sent_cells_m1;
  logic [6:0]  tx_left;
  logic [2:0]  tx_left_prio;
  logic [7:0]  tx_committed;
  logic [2:0]  tx_committed_prio;

  // started frames waiting for the read engine
  logic [2:0]  d_prio [2];
  logic [8:0]  d_first [2];
  logic [8:0]  d_second [2];
  logic [13:0] d_len_m1 [2];
  logic [1:0]  d_cnt;

  // read engine
  logic        e_valid;
  logic [2:0]  e_prio;
  logic [8:0]  e_cur;
  logic [8:0]  e_nxt;
  logic        e_nv;
  logic [8:0]  e_n2;
  logic        e_n2v;
  logic [1:0]  e_word;
  logic [13:0] e_rem;
  logic        e_sop;
  logic [3:0]  e_need;

  // read pipeline and egress buffer
  logic        m1_valid;
  logic        m1_two;
  logic        m1_sop;
  logic        m1_eop;
  logic        m1_cell_end;
  logic [4:0]  m1_bytes0;
  logic [4:0]  m1_bytes1;
  logic [2:0]  m1_prio;
  logic [3:0]  m1_need;
  logic        m2_valid;
  logic        m2_two;
  logic        m2_sop;
  logic        m2_eop;
  logic        m2_cell_end;
  logic [4:0]  m2_bytes0;
  logic [4:0]  m2_bytes1;
  logic [2:0]  m2_prio;
  logic [3:0]  m2_need;
  logic [3:0]  held;
  logic        pop_q;

  logic [127:0] f_data [EGRESS];
  logic         f_sop [EGRESS];
  logic         f_eop [EGRESS];
  logic         f_cell_end [EGRESS];
  logic [4:0]   f_bytes [EGRESS];
  logic [2:0]   f_prio [EGRESS];
  logic [3:0]   f_need [EGRESS];
  logic [3:0]   beats_near;
  logic [3:0]   beats_read;
  logic [3:0]   f_wp;
  logic [3:0]   f_rp;

  // head of the served priority
  logic [13:0] hd_len_m1;
  logic [6:0]  hd_cells_m1;
  logic        hd_ready;
  logic        fits;
  logic        start_now;
  logic        a_end;
  logic        a_load;

  assign hd_len_m1 = head_len_m1[14*a_prio +: 14];
  assign hd_cells_m1 = hd_len_m1[13:7];
  assign hd_ready = head_ready[a_prio];
  assign fits = ({2'd0, hd_len_m1} < a_rem_bytes) & ({3'd0, hd_cells_m1} < a_rem_cells);

  // A start reaches the link manager a cycle later, so the head seen in that cycle is
  // still the frame just started; we neither start nor end a grant on it. A grant held
  // up by a full descriptor queue behind a parked frame ends, so that the grant paying
  // for that frame can follow.
  assign start_now = a_valid & hd_ready & fits & (d_cnt != 2'd2) & !start_valid & !a_hold;
  assign a_end = a_valid & !start_valid & !update_answer &
                 ((hd_ready & !a_hold & !fits) | (a_hold ? hold_end : (frames_none[a_prio] | (parked & (d_cnt == 2'd2)))));
  assign a_load = (!a_valid | a_end) & (g_cnt != 2'd0);

  // credit writes
  assign credit_update = grant_valid & (grant_bytes == 16'd0);
  assign grant_push = grant_valid & !credit_update;
  assign revoke_queued[0] = credit_update & (g_prio[0] == grant_prio);
  assign revoke_queued[1] = credit_update & (g_prio[1] == grant_prio);
  assign revoke_active = credit_update & (a_prio == grant_prio);

  // grants
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_cnt <= '0;
      a_valid <= 1'b0;
      deq_done_valid <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      start_valid <= start_now;
      g_cnt <= g_cnt - 2'(a_load) + 2'(grant_push);
      if (a_load) begin
        a_valid <= 1'b1;
      end else if (a_end) begin
        a_valid <= 1'b0;
      end
      deq_done_valid <= a_end | update_answer;
    end
  end

  // A revoked grant keeps its bytes but no cells, so it starts no further frame
  // and ends at the next head frame.
  always_ff @(posedge clk) begin
    if (a_load) begin
      g_prio[0] <= g_prio[1];
      g_cells[0] <= revoke_queued[1] ? 10'd0 : g_cells[1];
      g_bytes[0] <= g_bytes[1];
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (revoke_queued[i]) begin
          g_cells[i] <= 10'd0;
        end
      end
    end
    if (grant_push) begin
      g_prio[g_cnt[0] ^ a_load] <= grant_prio;
      g_cells[g_cnt[0] ^ a_load] <= grant_cells;
      g_bytes[g_cnt[0] ^ a_load] <= grant_bytes;
    end

    if (a_load) begin
      a_prio <= g_prio[0];
      a_cells <= g_cells[0];
      a_bytes <= g_bytes[0];
      a_rem_cells <= revoke_queued[0] ? 10'd0 : g_cells[0];
      a_rem_bytes <= g_bytes[0];
    end else begin
      if (revoke_active) begin
        a_rem_cells <= 10'd0;
      end else if (start_now) begin
        a_rem_cells <= a_rem_cells + ~10'(hd_cells_m1);
      end else if (pay_parked) begin
        a_rem_cells <= parked_left[9:0];
      end
      if (start_now) begin
        a_rem_bytes <= a_rem_bytes + ~16'(hd_len_m1);
      end
    end

    // what the grant used is what it had less what is left
    start_prio <= a_prio;
    start_cells_m1 <= hd_cells_m1;
    if (update_answer) begin
      deq_done_prio <= update_prio;
      deq_done_cells <= update_over ? (update_rest[8] ? 10'd0 : {2'd0, update_rest[7:0]}) : update_left[9:0];
    end else begin
      deq_done_prio <= a_prio;
      deq_done_cells <= a_cells - a_rem_cells;
    end
    deq_done_bytes <= a_bytes - a_rem_bytes;
  end

  // Answer to a credit write
  // The count goes back in the done report two cycles after the revoke, once the
  // last frame that the revoked grant started is in in_flight. A grant ending in
  // that cycle reports a cycle later. If the written count covers every cell in
  // flight, all of them are charged to it. Otherwise only the frame already on
  // fab_tx_ is, and the frames behind it are held.
  assign update_left = {1'b0, update_count} - {3'd0, in_flight[update_prio]};
  assign update_over = update_left[10];
  assign update_waiting = in_flight[update_prio] - update_committed;
  assign update_rest = {1'b0, update_count[7:0]} - {1'b0, update_committed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_seen <= 1'b0;
      update_answer <= 1'b0;
    end else begin
      update_seen <= credit_update;
      update_answer <= update_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (credit_update) begin
      update_prio <= grant_prio;
      update_count <= grant_cells;
    end
  end

  // Cells started and not yet sent. A frame counts from the cycle after its
  // start, and a cell until the cycle after its last beat leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 8; q++) begin
        in_flight[q] <= 8'd0;
      end
    end else begin
      for (int q = 0; q < 8; q++) begin
        logic started;
        logic sent;
        started = start_valid & (start_prio == 3'(q));
        sent = sent_valid & (sent_prio == 3'(q));
        in_flight[q] <= in_flight[q] + (started ? {1'b0, start_cells_m1} + 8'd1 : 8'd0) - 8'(sent);
      end
    end
  end

  // queue status
  // A held priority shows its parked frame as its head, and nothing while that
  // frame is still on its way to the egress register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qstat_ready <= '0;
      qstat_head_cells <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (hold[q]) begin
          qstat_ready[q] <= parked & (fab_tx_prio == 3'(q));
          if (parked & (fab_tx_prio == 3'(q))) begin
            qstat_head_cells[7*q +: 7] <= tx_cells_m1 + 7'd1;
          end
        end else begin
          qstat_ready[q] <= !frames_none[q];
          if (frames_none[q]) begin
            qstat_head_cells[7*q +: 7] <= '0;
          end else if (head_ready[q]) begin
            qstat_head_cells[7*q +: 7] <= head_len_m1[14*q + 7 +: 7] + 7'd1;
          end
        end
      end
    end
  end

  // descriptor queue
  logic e_take;
  logic e_issue;
  logic last_frame_word;
  logic last_cell_word;
  logic [13:0] rem_after;
  logic need_nv;
  logic need_n2;
  logic credit_ok;
  logic two_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_cnt <= '0;
    end else begin
      d_cnt <= d_cnt - 2'(e_take) + 2'(start_now);
    end
  end

  always_ff @(posedge clk) begin
    if (e_take) begin
      d_prio[0] <= d_prio[1];
      d_first[0] <= d_first[1];
      d_second[0] <= d_second[1];
      d_len_m1[0] <= d_len_m1[1];
    end
    if (start_now) begin
      d_prio[d_cnt[0] ^ e_take] <= a_prio;
      d_first[d_cnt[0] ^ e_take] <= head_cell[9*a_prio +: 9];
      d_second[d_cnt[0] ^ e_take] <= head_next[9*a_prio +: 9];
      d_len_m1[d_cnt[0] ^ e_take] <= hd_len_m1;
    end
  end

  // read engine
  assign last_frame_word = (e_rem <= 14'd32);
  assign last_cell_word = last_frame_word | (e_word == 2'd3);
  assign rem_after = e_rem - 14'd32;
  assign need_nv = last_cell_word & !last_frame_word;
  assign need_n2 = need_nv & (rem_after > 14'd128);
  assign two_beats = (e_rem > 14'd16);
  assign credit_ok = (held <= 4'(EGRESS - 2)) | (pop_q & (held == 4'(EGRESS - 1)));

  assign rd_valid = e_valid & credit_ok & (!need_nv | e_nv) & (!need_n2 | e_n2v) &
                    !(last_cell_word & rel_block[e_cur[0]]);
  assign rd_bank = {e_cur[0], e_word};
  assign rd_row = e_cur[8:1];
  assign e_issue = rd_grant;
  assign e_take = (d_cnt != 2'd0) & (!e_valid | (e_issue & last_frame_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_nv <= 1'b0;
      e_n2v <= 1'b0;
      chain_req <= 1'b0;
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= e_issue & last_cell_word;
      if (e_take) begin
        e_valid <= 1'b1;
        e_nv <= (d_len_m1[0] >= 14'd128);
        e_n2v <= 1'b0;
        chain_req <= (d_len_m1[0] >= 14'd256);
      end else if (e_issue & last_frame_word) begin
        e_valid <= 1'b0;
      end else if (e_issue & last_cell_word) begin
        e_nv <= (rem_after > 14'd128);
        e_n2v <= 1'b0;
        chain_req <= (rem_after > 14'd256);
      end else if (chain_rsp_valid) begin
        e_n2v <= 1'b1;
        chain_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e_take) begin
      e_prio <= d_prio[0];
      e_cur <= d_first[0];
      e_nxt <= d_second[0];
      // a one-word frame sits in the word that its second-cell field names
      e_word <= (d_len_m1[0] < 14'd32) ? {1'b0, d_second[0][0]} : 2'd0;
      e_rem <= d_len_m1[0] + 14'd1;
      e_sop <= 1'b1;
      e_need <= (d_len_m1[0] >= 14'(16 * LEAD)) ? 4'(LEAD) : 4'(d_len_m1[0][13:4]) + 4'd1;
      chain_cell <= d_second[0];
    end else if (e_issue) begin
      e_sop <= 1'b0;
      e_rem <= rem_after;
      e_word <= e_word + 2'd1;
      if (last_cell_word) begin
        e_cur <= e_nxt;
        e_nxt <= e_n2;
        chain_cell <= e_n2;
      end
    end
    if (chain_rsp_valid) begin
      e_n2 <= chain_rsp_next;
    end

    rel_cell <= e_cur;
  end

  // read pipeline, aligned with the bank macros and the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      held <= '0;
    end else begin
      m1_valid <= e_issue;
      m2_valid <= m1_valid;
      held <= held + (e_issue ? (two_beats ? 4'd2 : 4'd1) : 4'd0) - 4'(pop_q);
    end
  end

  always_ff @(posedge clk) begin
    m1_two <= two_beats;
    m1_sop <= e_sop;
    m1_eop <= last_frame_word;
    m1_cell_end <= last_cell_word;
    m1_bytes0 <= two_beats ? 5'd16 : e_rem[4:0];
    m1_bytes1 <= last_frame_word ? 5'(e_rem - 14'd16) : 5'd16;
    m1_prio <= e_prio;
    m1_need <= e_need;
    m2_two <= m1_two;
    m2_sop <= m1_sop;
    m2_eop <= m1_eop;
    m2_cell_end <= m1_cell_end;
    m2_bytes0 <= m1_bytes0;
    m2_bytes1 <= m1_bytes1;
    m2_prio <= m1_prio;
    m2_need <= m1_need;
  end

  // egress buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_wp <= '0;
    end else if (m2_valid) begin
      f_wp <= f_wp + (m2_two ? 4'd2 : 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      f_data[f_wp[2:0]] <= rd_data[127:0];
      f_sop[f_wp[2:0]] <= m2_sop;
      f_eop[f_wp[2:0]] <= m2_eop & !m2_two;
      f_cell_end[f_wp[2:0]] <= m2_cell_end & !m2_two;
      f_bytes[f_wp[2:0]] <= m2_bytes0;
      f_prio[f_wp[2:0]] <= m2_prio;
      f_need[f_wp[2:0]] <= m2_need;
    end
    if (m2_valid & m2_two) begin
      f_data[f_wp[2:0] + 3'd1] <= rd_data[255:128];
      f_sop[f_wp[2:0] + 3'd1] <= 1'b0;
      f_eop[f_wp[2:0] + 3'd1] <= m2_eop;
      f_cell_end[f_wp[2:0] + 3'd1] <= m2_cell_end;
      f_bytes[f_wp[2:0] + 3'd1] <= m2_bytes1;
      f_prio[f_wp[2:0] + 3'd1] <= m2_prio;
    end
  end

  // egress register; fab_tx_ready only enables it and pops the buffer
  logic f_nonempty;
  logic f_take;
  logic load;
  logic tx_cell_end;

  // beats read and not yet sent, counted from the last read stage and from the first
  // The count from the first stage adds that stage's beats to the other count rather than
  // counting reads as they issue, which keeps the bank grant off the start rule's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_near <= '0;
    end else begin
      beats_near <= beats_near + (m1_valid ? (m1_two ? 4'd2 : 4'd1) : 4'd0) - 4'(load & f_take);
    end
  end

  assign beats_read = beats_near + (m1_valid ? (m1_two ? 4'd2 : 4'd1) : 4'd0);

  // Start rule. Beats in the last read stage land in the buffer a cycle later and those in
  // the first stage two cycles later, so once two beats are in the buffer or the last stage,
  // every beat counted in beats_read is in the buffer by its turn.
  assign f_nonempty = (f_wp != f_rp);
  assign f_take = f_nonempty & (!f_sop[f_rp[2:0]] |
                  ((beats_read >= f_need[f_rp[2:0]]) & ((beats_near >= 4'd2) | (f_need[f_rp[2:0]] == 4'd1))));
  assign load = fab_tx_valid ? fab_tx_ready : !parked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_tx_valid <= 1'b0;
      f_rp <= '0;
      pop_q <= 1'b0;
      ev_tx_frame <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      if (load) begin
        fab_tx_valid <= f_take & !park_take;
      end else if (unpark | retract) begin
        fab_tx_valid <= unpark;
      end
      if (load & f_take) begin
        f_rp <= f_rp + 4'd1;
      end
      pop_q <= load & f_take;
      ev_tx_frame <= fab_tx_valid & fab_tx_ready & fab_tx_eop;
      sent_valid <= fab_tx_valid & fab_tx_ready & tx_cell_end;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      fab_tx_data <= f_data[f_rp[2:0]];
      fab_tx_sop <= f_sop[f_rp[2:0]];
      fab_tx_eop <= f_eop[f_rp[2:0]];
      fab_tx_bytes <= f_bytes[f_rp[2:0]];
      fab_tx_prio <= f_prio[f_rp[2:0]];
      tx_cell_end <= f_cell_end[f_rp[2:0]];
    end
    ev_tx_prio <= fab_tx_prio;
    sent_prio <= fab_tx_prio;
  end

  // Held frames
  // A first beat of a held priority is loaded as parked, with fab_tx_valid low, and one
  // offered but not taken when the revoke arrives is withdrawn. A grant of a held
  // priority pays for the parked frame of its priority and waits while nothing is
  // parked, because the next held frame is then on its way and needs no grant to get
  // there. No frame of a held priority starts, so the held frames left after a payment
  // are its cells in flight less the frame on fab_tx_ and the one just paid.
  assign a_hold = hold[a_prio];
  assign a_pending = (update_seen | update_answer) & (update_prio == a_prio);
  assign parked_left = {1'b0, a_rem_cells} + ~{4'd0, tx_cells_m1};
  assign pay_parked = a_valid & a_hold & !a_pending & parked & (fab_tx_prio == a_prio) & !parked_left[10];
  assign held_after = in_flight[a_prio] - ((tx_committed_prio == a_prio) ? tx_committed : 8'd0) + ~{1'b0, tx_cells_m1};
  assign hold_end = !a_pending & !pay_parked & (parked | (a_rem_cells == 10'd0));

  assign park_take = f_sop[f_rp[2:0]] & hold[f_prio[f_rp[2:0]]];
  assign retract = fab_tx_sop & update_seen & (update_prio == fab_tx_prio);
  assign unpark = parked & (!hold[fab_tx_prio] | pay_parked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= 1'b0;
    end else if (load) begin
      parked <= f_take & park_take;
    end else if (unpark) begin
      parked <= 1'b0;
    end else if (fab_tx_valid & retract) begin
      parked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        if (credit_update & (grant_prio == 3'(q))) begin
          hold[q] <= 1'b1;
        end else if (update_answer & (update_prio == 3'(q))) begin
          hold[q] <= update_over & (update_waiting != 8'd0);
        end else if (pay_parked & (a_prio == 3'(q))) begin
          hold[q] <= held_after != 8'd0;
        end
      end
    end
  end

  // Frame cells beside the first beat, down to the egress register
  always_ff @(posedge clk) begin
    if (e_take) begin
      e_cells_m1 <= d_len_m1[0][13:7];
    end
    m1_cells_m1 <= e_cells_m1;
    m2_cells_m1 <= m1_cells_m1;
    if (m2_valid) begin
      f_cells_m1[f_wp[2:0]] <= m2_cells_m1;
    end
    if (load) begin
      tx_cells_m1 <= f_cells_m1[f_rp[2:0]];
    end
  end

  // Cells of the frame on fab_tx_ not yet counted as sent. Frames on fab_tx_
  // follow each other, so one count covers them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sop_sent <= 1'b0;
      tx_left <= 7'd0;
    end else begin
      sop_sent <= fab_tx_valid & fab_tx_ready & fab_tx_sop;
      tx_left <= tx_left + (sop_sent ? sop_sent_cells_m1 + 7'd1 : 7'd0) - 7'(sent_valid);
    end
  end

  always_ff @(posedge clk) begin
    sop_sent_cells_m1 <= tx_cells_m1;
    if (sop_sent) begin
      tx_left_prio <= sent_prio;
    end
  end

  // A first beat taken in the last cycle is not in tx_left yet
  assign tx_committed = sop_sent ? {1'b0, sop_sent_cells_m1} + 8'd1 : {1'b0, tx_left};
  assign tx_committed_prio = sop_sent ? sent_prio : tx_left_prio;
  assign update_committed = (tx_committed_prio == update_prio) ? tx_committed : 8'd0;

endmodule
