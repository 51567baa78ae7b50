// Deficit round robin over one port's eight priorities, in bytes. A visit to an
// eligible priority grants its whole deficit plus its quantum and all its
// credits, and up to two grants are outstanding so that the port runs from one
// straight into the next. Pick, reservation and a settle cycle follow each other,
// so eligibility always reflects the last grant, and what a grant leaves unused
// goes back to the credits and, while frames remain, to the deficit. A CREDIT
// write goes to the partition as a grant of zero bytes carrying the written
// count. It revokes the priority's grants, whose unused cells are then dropped,
// and comes back at a fixed latency with the count less the cells in flight.
module drr_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  // partition queue status
  input  logic [7:0]   qstat_ready,
  input  logic [55:0]  qstat_head_cells,

  // grants
  output logic         deq_grant_valid,
  output logic [2:0]   deq_grant_prio,
  output logic [9:0]   deq_grant_cells,
  output logic [15:0]  deq_grant_bytes,
  input  logic         deq_done_valid,
  input  logic [2:0]   deq_done_prio,
  input  logic [9:0]   deq_done_cells,
  input  logic [15:0]  deq_done_bytes,

  input  logic [127:0] quantum,

  // credit table, this port
  input  logic [79:0]  credit_count,
  output logic [7:0]   reserve_select,
  input  logic         reserve_ok,
  input  logic [9:0]   reserve_cells,
  output logic [7:0]   refund_select,
  output logic [9:0]   refund_cells,
  input  logic [7:0]   write_hit,
  input  logic [9:0]   write_count
);

  // A priority that already has a grant queued needs this many credits before
  // it gets a second one. Otherwise the second grant holds only the few cells
  // returned so far, runs out before the next grant arrives, and the port idles.
  localparam logic [9:0] SECOND_GRANT_MIN_CELLS = 10'd16;

  // Partition boundary registers
  logic [7:0]  ready_q;
  logic [55:0] head_cells_q;
  logic        done_valid_q;
  logic [2:0]  done_prio_q;
  logic [9:0]  done_cells_q;
  logic [15:0] done_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 8'd0;
      done_valid_q <= 1'b0;
    end else begin
      ready_q      <= qstat_ready;
      done_valid_q <= deq_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_cells_q <= qstat_head_cells;
    done_prio_q  <= deq_done_prio;
    done_cells_q <= deq_done_cells;
    done_bytes_q <= deq_done_bytes;
  end

  // Grants in flight, oldest first. Grants finish in order, so a done report's
  // own priority is read only for the answer to a credit write.
  logic [1:0]  queued;
  logic [1:0][2:0]  queued_prio;
  logic [1:0][9:0]  queued_cells;
  logic [1:0][15:0] queued_bytes;
  logic [7:0]  outstanding;
  logic [7:0][15:0] deficit;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      outstanding[q] = (queued != 2'd0 && queued_prio[0] == 3'(q))
                       || (queued == 2'd2 && queued_prio[1] == 3'(q));
    end
  end

  // A credit write and the answer that the partition returns for it. The answer
  // reaches done_valid_q six cycles after the write, through the grant register,
  // two boundary registers, two cycles in dequeue and the done register.
  logic       write_now;
  logic [2:0] write_prio;
  logic [5:0] answer_due;
  logic       answer;

  assign write_now = write_hit != 8'd0;
  assign answer    = done_valid_q && answer_due[5];

  always_comb begin
    write_prio = 3'd0;
    for (int q = 0; q < 8; q++) begin
      if (write_hit[q]) begin
        write_prio = 3'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_due <= 6'd0;
    end else begin
      answer_due <= {answer_due[4:0], write_now};
    end
  end

  // Eligibility
  // A grant of zero bytes would read as a credit write, so a priority without
  // deficit or quantum is never picked.
  logic [7:0] eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= 8'd0;
    end else begin
      for (int q = 0; q < 8; q++) begin
        logic [9:0] count;
        logic [9:0] head;
        count = credit_count[q*10 +: 10];
        head  = {3'd0, head_cells_q[q*7 +: 7]};
        eligible[q] <= ready_q[q]
                       && count >= head
                       && (!outstanding[q] || count >= SECOND_GRANT_MIN_CELLS)
                       && (deficit[q] != 16'd0 || quantum[q*16 +: 16] != 16'd0);
      end
    end
  end

  // Round-robin choice, starting after the last priority granted
  logic [2:0]  last_prio;
  logic [7:0]  after_last;
  logic [7:0]  upper;
  logic [7:0]  choice_pool;
  logic [7:0]  choice;
  logic [2:0]  choice_prio;

  always_comb begin
    after_last  = 8'hFE << last_prio;
    upper       = eligible & after_last;
    choice_pool = upper != 8'd0 ? upper : eligible;
    choice      = choice_pool & (~choice_pool + 8'd1);
    choice_prio = 3'd0;
    for (int q = 0; q < 8; q++) begin
      if (choice[q]) begin
        choice_prio = 3'(q);
      end
    end
  end

  // Deficit and quantum of the choice
  logic [15:0] choice_deficit;
  logic [15:0] choice_quantum;

  always_comb begin
    choice_deficit = 16'd0;
    choice_quantum = 16'd0;
    for (int q = 0; q < 8; q++) begin
      choice_deficit = choice_deficit | (choice[q] ? deficit[q] : 16'd0);
      choice_quantum = choice_quantum | (choice[q] ? quantum[q*16 +: 16] : 16'd0);
    end
  end

  // Pick, reserve, settle
  typedef enum logic [1:0] {
    PICK,
    RESERVE,
    SETTLE
  } state_t;

  state_t      state;
  logic [7:0]  pick;
  logic [2:0]  pick_prio;
  logic [15:0] pick_deficit;
  logic [15:0] pick_quantum;
  logic        pick_empty;
  logic        refund_busy;
  logic        pick_now;
  logic        grant_now;
  logic [16:0] grant_sum;
  logic [15:0] grant_bytes;

  assign refund_busy = done_valid_q || refund_select != 8'd0;
  assign pick_now    = state == PICK && queued != 2'd2 && eligible != 8'd0 && !refund_busy;

  // A done report arriving now would capture the deficit before this grant
  // clears it, so the reservation steps aside for it. So does one in the cycle
  // of a credit write on this port, which takes the grant register.
  assign reserve_select = (state == RESERVE && !done_valid_q && reserve_ok && !pick_empty) ? pick : 8'd0;
  assign grant_now      = reserve_select != 8'd0;

  assign grant_sum   = {1'b0, pick_deficit} + {1'b0, pick_quantum};
  assign grant_bytes = grant_sum[16] ? 16'hFFFF : grant_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= PICK;
      pick      <= 8'd0;
      last_prio <= 3'd7;
    end else begin
      case (state)
        PICK: begin
          if (pick_now) begin
            pick  <= choice;
            state <= RESERVE;
          end
        end

        RESERVE: begin
          if (grant_now) begin
            last_prio <= pick_prio;
            state     <= SETTLE;
          end else begin
            state <= PICK;
          end
        end

        default: begin
          state <= PICK;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pick_now) begin
      pick_prio    <= choice_prio;
      pick_deficit <= choice_deficit;
      pick_quantum <= choice_quantum;
      pick_empty   <= (choice_deficit | choice_quantum) == 16'd0;
    end
  end

  // Grant registers toward the partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_grant_valid <= 1'b0;
    end else begin
      deq_grant_valid <= grant_now || write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      deq_grant_prio  <= write_prio;
      deq_grant_cells <= write_count;
      deq_grant_bytes <= 16'd0;
    end else if (grant_now) begin
      deq_grant_prio  <= pick_prio;
      deq_grant_cells <= reserve_cells;
      deq_grant_bytes <= grant_bytes;
    end
  end

  // Refund, first cycle: what the finished grant left over, or the answer to a
  // credit write. A grant queued when its priority's count was written loses
  // its unused cells, and the answer adds the written count less the cells
  // that the partition had started and not sent.
  logic        finish;
  logic [1:0]  queued_void;
  logic [1:0]  void_now;
  logic        refund_answer;
  logic [2:0]  done_slot_prio;
  logic [2:0]  refund_prio;
  logic [15:0] refund_bytes;
  logic [15:0] refund_deficit;
  logic [16:0] refund_sum;
  logic [15:0] refund_result;

  assign finish         = done_valid_q && queued != 2'd0 && !answer;
  assign done_slot_prio = answer ? done_prio_q : queued_prio[0];
  assign refund_sum     = {1'b0, refund_deficit} + {1'b0, refund_bytes};

  always_comb begin
    if (!ready_q[refund_prio]) begin
      refund_result = 16'd0;
    end else if (refund_sum[16]) begin
      refund_result = 16'hFFFF;
    end else begin
      refund_result = refund_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refund_select <= 8'd0;
    end else begin
      refund_select <= (finish || answer) ? 8'd1 << done_slot_prio : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (finish || answer) begin
      refund_answer <= answer;
      refund_prio   <= done_slot_prio;
      if (answer) begin
        refund_cells <= done_cells_q;
        refund_bytes <= 16'd0;
      end else if (queued_void[0] || void_now[0]) begin
        refund_cells <= 10'd0;
        refund_bytes <= queued_bytes[0] - done_bytes_q;
      end else begin
        refund_cells <= queued_cells[0] - done_cells_q;
        refund_bytes <= queued_bytes[0] - done_bytes_q;
      end
      // Two grants of one priority can finish in consecutive cycles, so the
      // second takes the deficit that the first is writing back.
      if (refund_select != 8'd0 && refund_prio == done_slot_prio) begin
        refund_deficit <= refund_result;
      end else begin
        refund_deficit <= deficit[done_slot_prio];
      end
    end
  end

  // Queue of grants in flight
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      void_now[i] = write_now && queued_prio[i] == write_prio;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      queued_void[queued[0]] <= 1'b0;
    end else if (finish) begin
      queued_void[0] <= queued_void[1] || void_now[1];
    end else begin
      queued_void <= queued_void | void_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
    end else if (grant_now) begin
      queued <= queued + 2'd1;
    end else if (finish) begin
      queued <= queued - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      if (queued == 2'd0) begin
        queued_prio[0]  <= pick_prio;
        queued_cells[0] <= reserve_cells;
        queued_bytes[0] <= grant_bytes;
      end else begin
        queued_prio[1]  <= pick_prio;
        queued_cells[1] <= reserve_cells;
        queued_bytes[1] <= grant_bytes;
      end
    end else if (finish) begin
      queued_prio[0]  <= queued_prio[1];
      queued_cells[0] <= queued_cells[1];
      queued_bytes[0] <= queued_bytes[1];
    end
  end

  // Refund, second cycle, and the deficit taken by a grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deficit <= '0;
    end else if (grant_now) begin
      deficit[pick_prio] <= 16'd0;
    end else if (refund_select != 8'd0 && !refund_answer) begin
      deficit[refund_prio] <= refund_result;
    end
  end

endmodule
