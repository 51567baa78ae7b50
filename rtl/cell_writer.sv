// Cell writer: packs received beats into 256-bit words of 128-byte cells.
// Admission is asked at the first beat of every cell, and an admitted cell takes
// the link manager's allocation register in the same cycle. Words are written every
// second beat or at once at a frame's end. A cell refused part way, or a framing
// error, hands the cells already taken to the link manager's drop walker.
module cell_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [4:0]   beat_bytes,
  input  logic [2:0]   beat_prio,
  input  logic [127:0] beat_data,
  input  logic         frame_abort,

  output logic         adm_req,
  output logic [2:0]   adm_prio,
  input  logic         adm_admit,

  input  logic [8:0]   alloc_cell,
  output logic         alloc_take,

  input  logic [2:0]   rd_bank,
  output logic         wr_valid,
  output logic [2:0]   wr_bank,
  output logic [7:0]   wr_row,
  output logic [255:0] wr_data,

  output logic         lw_valid,
  output logic [8:0]   lw_cell,
  output logic [8:0]   lw_next,

  output logic         commit_valid,
  output logic [2:0]   commit_prio,
  output logic [8:0]   commit_cell,
  output logic [13:0]  commit_len_m1,
  output logic [8:0]   commit_next,

  output logic         drop_valid,
  output logic [2:0]   drop_prio,
  output logic [8:0]   drop_first,
  output logic [8:0]   drop_second,
  output logic [6:0]   drop_cells,
  output logic [8:0]   drop_last,

  output logic         ev_rx_frame,
  output logic [2:0]   ev_rx_prio,
  output logic         ev_drop_frame,
  output logic [2:0]   ev_drop_prio
);

  logic        open;
  logic        dropping;
  logic [2:0]  prio;
  logic [8:0]  first;
  logic [8:0]  second;
  logic [8:0]  cur;
  logic [6:0]  cells;
  logic [2:0]  slot;
  logic [13:0] len;

  logic        live;
  logic        live_drop;
  logic [2:0]  beat_slot;
  logic [6:0]  base_cells;
  logic [13:0] base_len;
  logic [13:0] new_len;
  logic        refused;
  logic        keep;
  logic [8:0]  word_cell;
  logic        cut;
  logic [2:0]  word_bank;
  logic        one_word;
  logic        moved;
  logic [8:0]  second_next;

  // frame state as this beat sees it
  assign live = beat_sop | open;
  assign live_drop = !beat_sop & dropping;
  assign beat_slot = beat_sop ? 3'd0 : slot;
  assign base_cells = beat_sop ? 7'd0 : cells;
  assign base_len = beat_sop ? 14'd0 : len;
  assign new_len = base_len + 14'(beat_bytes);

  // cut: the open frame loses its cells, by a framing error or a refused cell
  assign adm_req = beat_valid & live & !live_drop & (beat_slot == 3'd0);
  assign adm_prio = beat_prio;
  assign alloc_take = adm_req & adm_admit;
  assign refused = adm_req & !adm_admit;
  assign keep = beat_valid & live & !live_drop & !refused;
  assign word_cell = alloc_take ? alloc_cell : cur;
  assign cut = (frame_abort & open & !dropping & (cells != 7'd0)) |
               (refused & !beat_sop & (cells != 7'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      dropping <= 1'b0;
      cells <= '0;
      slot <= '0;
    end else begin
      if (frame_abort & !beat_valid) begin
        open <= 1'b0;
        dropping <= 1'b0;
      end
      if (beat_valid & live) begin
        open <= !beat_eop;
        dropping <= (live_drop | refused) & !beat_eop;
        slot <= beat_slot + 3'd1;
        if (alloc_take) begin
          cells <= base_cells + 7'd1;
        end else if (beat_sop) begin
          cells <= 7'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & live) begin
      len <= new_len;
      prio <= beat_prio;
    end
    if (alloc_take) begin
      cur <= alloc_cell;
      if (base_cells == 7'd0) begin
        first <= alloc_cell;
      end
      if (base_cells == 7'd1) begin
        second <= alloc_cell;
      end
    end
  end

  // word register, low half first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      one_word <= 1'b0;
    end else begin
      wr_valid <= keep & (beat_slot[0] | beat_eop);
      one_word <= keep & beat_eop & (new_len <= 14'd32);
    end
  end

  // A frame of one word is written to word 1 instead of word 0 when the read wants word 0's bank
  // in this cycle, so that a one-word write never takes the read's bank. The commit hands the choice
  // to dequeue in its second-cell field, which a one-cell frame does not otherwise use.
  assign moved = one_word & (rd_bank == {word_bank[2], 2'd0});
  assign wr_bank = {word_bank[2], moved ? 2'd1 : word_bank[1:0]};
  assign commit_next = one_word ? {8'd0, moved} : second_next;

  always_ff @(posedge clk) begin
    if (beat_valid & !beat_slot[0]) begin
      wr_data[127:0] <= beat_data;
    end
    if (beat_valid & beat_slot[0]) begin
      wr_data[255:128] <= beat_data;
    end
    if (keep) begin
      word_bank <= {word_cell[0], beat_slot[2:1]};
      wr_row <= word_cell[8:1];
    end
  end

  // link manager requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lw_valid <= 1'b0;
      commit_valid <= 1'b0;
      drop_valid <= 1'b0;
      ev_rx_frame <= 1'b0;
      ev_drop_frame <= 1'b0;
    end else begin
      lw_valid <= alloc_take & (base_cells >= 7'd2);
      commit_valid <= keep & beat_eop;
      drop_valid <= cut;
      ev_rx_frame <= keep & beat_eop;
      ev_drop_frame <= refused;
    end
  end

  always_ff @(posedge clk) begin
    lw_cell <= cur;
    lw_next <= alloc_cell;
    commit_prio <= beat_prio;
    commit_cell <= (base_cells == 7'd0) ? alloc_cell : first;
    commit_len_m1 <= base_len + 14'(beat_bytes - 5'd1);
    second_next <= (base_cells == 7'd1 & alloc_take) ? alloc_cell : second;
    drop_prio <= prio;
    drop_first <= first;
    drop_second <= second;
    drop_cells <= cells;
    drop_last <= cur;
    ev_rx_prio <= beat_prio;
    ev_drop_prio <= beat_prio;
  end

endmodule
