// Per-priority admission of one port, counted in cells.
// Each priority keeps its occupancy, its headroom use and its excess over headroom and GMIN, and the
// port keeps the sum of shared use, all updated every cycle for one allocation and up to two releases.
// We keep adm_admit to a mux of registered compare bits, so those bits are computed a cycle ahead
// from the next-state counts and the threshold that the next cycle will use, which keeps them exact.
// Releases are registered on entry and counted a cycle late, which can only hold a cell back.
module admission (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_enable,
  input  logic [7:0]  lossless,
  input  logic [9:0]  shared_size,
  input  logic [79:0] gmin,
  input  logic [79:0] headroom,
  input  logic [79:0] hysteresis,
  input  logic [23:0] shift,
  input  logic        adm_req,
  input  logic [2:0]  adm_prio,
  input  logic        free_avail,
  output logic        adm_admit,
  input  logic        rel_tx_valid,
  input  logic [2:0]  rel_tx_prio,
  input  logic        rel_drop_valid,
  input  logic [2:0]  rel_drop_prio,
  input  logic [7:0]  drop_mode,
  output logic [7:0]  xoff_cond,
  output logic [7:0]  xon_cond,
  output logic [7:0]  queue_empty,
  output logic [79:0] occupancy,
  output logic [79:0] headroom_used,
  output logic [79:0] threshold,
  output logic        no_free_drop
);

  localparam int PRIOS = 8;

  // Counts per priority. excess is occupancy - headroom_used - GMIN, so shared_used is max(0, excess).
  logic [9:0]         occ [PRIOS];
  logic [9:0]         hr [PRIOS];
  logic signed [11:0] excess [PRIOS];
  logic [9:0]         gmin_applied [PRIOS];
  logic [10:0]        shared_total;

  // excess_at_least[q][k] is excess >= k - 1, kept as a register for the late shared-sum step
  logic [3:0]         excess_at_least [PRIOS];
  logic [3:0]         excess_at_least_next [PRIOS];

  // headroom_used of 0 and of 1, kept as registers for the same reason
  logic [PRIOS-1:0]   hr_zero;
  logic [PRIOS-1:0]   hr_one;
  logic [PRIOS-1:0]   hr_zero_next;
  logic [PRIOS-1:0]   hr_one_next;

  // thr_ahead holds during a cycle the threshold of the next cycle
  logic [9:0]         thr [PRIOS];
  logic [9:0]         thr_ahead [PRIOS];

  logic [PRIOS-1:0]   below_gmin;
  logic [PRIOS-1:0]   below_shared;
  logic [PRIOS-1:0]   below_headroom;

  // Releases as registered on entry, one-hot per priority
  logic [PRIOS-1:0]   rel_tx_hot;
  logic [PRIOS-1:0]   rel_drop_hot;

  logic [PRIOS-1:0]   rule_pass;
  logic [PRIOS-1:0]   alloc;
  logic [PRIOS-1:0]   alloc_headroom;
  logic [PRIOS-1:0]   alloc_plain;
  logic [PRIOS-1:0]   load_gmin;
  logic [1:0]         rel_count [PRIOS];
  logic [1:0]         hr_release [PRIOS];
  logic [1:0]         excess_release [PRIOS];
  logic signed [1:0]  occ_step [PRIOS];
  logic signed [1:0]  hr_step [PRIOS];
  logic signed [1:0]  excess_step [PRIOS];
  logic [PRIOS-1:0]   excess_ge1;
  logic [PRIOS-1:0]   excess_ge2;
  logic               same_release;
  logic               tx_shared;
  logic               drop_shared;
  logic [PRIOS-1:0]   shared_gain;

  logic [9:0]         occ_next [PRIOS];
  logic [9:0]         hr_next [PRIOS];
  logic signed [11:0] excess_next [PRIOS];
  logic [PRIOS-1:0]   below_gmin_next;
  logic [PRIOS-1:0]   below_shared_next;
  logic [PRIOS-1:0]   below_headroom_next;
  logic [9:0]         thr_ahead_next [PRIOS];

  logic signed [11:0] gmin_gap [PRIOS];
  logic signed [11:0] headroom_gap [PRIOS];
  logic signed [11:0] shared_room [PRIOS];
  logic [9:0]         shared_used [PRIOS];

  logic [1:0]         total_release;
  logic               total_gain;
  logic signed [1:0]  total_step;
  logic [10:0]        shared_total_next;
  logic signed [12:0] free_now;
  logic [10:0]        free_minus1;
  logic [10:0]        free_plus0;
  logic [10:0]        free_plus1;
  logic [10:0]        free_plus2;
  logic [10:0]        free_next;

  // Decision
  always_comb begin
    for (int q = 0; q < PRIOS; q++) begin
      rule_pass[q] = below_gmin[q] | below_shared[q] | (lossless[q] & below_headroom[q]);
    end
    adm_admit = adm_req & free_avail & rx_enable & ~drop_mode[adm_prio] & rule_pass[adm_prio];
  end

  // Events per priority
  // Releases act on the counts at the start of the cycle, and the allocation is added after them.
  always_comb begin
    for (int q = 0; q < PRIOS; q++) begin
      rel_count[q] = {1'b0, rel_tx_hot[q]} + {1'b0, rel_drop_hot[q]};

      if (rel_count[q] == 2'd2 && !hr_zero[q] && !hr_one[q]) begin
        hr_release[q] = 2'd2;
      end else if (rel_count[q] != 2'd0 && !hr_zero[q]) begin
        hr_release[q] = 2'd1;
      end else begin
        hr_release[q] = 2'd0;
      end
      excess_release[q] = rel_count[q] - hr_release[q];

      alloc[q] = adm_admit && adm_prio == 3'(q);
      alloc_headroom[q] = alloc[q] & ~below_gmin[q] & ~below_shared[q];
      alloc_plain[q] = alloc[q] & ~alloc_headroom[q];

      occ_step[q] = signed'({1'b0, alloc[q]}) - signed'(rel_count[q]);
      hr_step[q] = signed'({1'b0, alloc_headroom[q]}) - signed'(hr_release[q]);
      excess_step[q] = signed'({1'b0, alloc_plain[q]}) - signed'(excess_release[q]);

      // shared_used rises only when excess after the releases is zero or more
      case (excess_release[q])
        2'd0:    shared_gain[q] = alloc_plain[q] & excess_at_least[q][1];
        2'd1:    shared_gain[q] = alloc_plain[q] & excess_at_least[q][2];
        default: shared_gain[q] = alloc_plain[q] & excess_at_least[q][3];
      endcase

      load_gmin[q] = occ[q] == 10'd0 && !(adm_req && adm_prio == 3'(q));
    end
  end

  // Next counts
  always_comb begin
    for (int q = 0; q < PRIOS; q++) begin
      case (occ_step[q])
        2'sd1:   occ_next[q] = occ[q] + 10'd1;
        -2'sd1:  occ_next[q] = occ[q] - 10'd1;
        -2'sd2:  occ_next[q] = occ[q] - 10'd2;
        default: occ_next[q] = occ[q];
      endcase

      case (hr_step[q])
        2'sd1: begin
          hr_next[q] = hr[q] + 10'd1;
          hr_zero_next[q] = 1'b0;
          hr_one_next[q] = hr_zero[q];
        end
        -2'sd1: begin
          hr_next[q] = hr[q] - 10'd1;
          hr_zero_next[q] = hr_one[q];
          hr_one_next[q] = hr[q] == 10'd2;
        end
        -2'sd2: begin
          hr_next[q] = hr[q] - 10'd2;
          hr_zero_next[q] = hr[q] == 10'd2;
          hr_one_next[q] = hr[q] == 10'd3;
        end
        default: begin
          hr_next[q] = hr[q];
          hr_zero_next[q] = hr_zero[q];
          hr_one_next[q] = hr_one[q];
        end
      endcase

      // GMIN is taken over only while the priority holds nothing, so the shared sum stays exact
      if (load_gmin[q]) begin
        excess_next[q] = -signed'({2'b0, gmin[10*q +: 10]});
        excess_at_least_next[q] = {2'b00, gmin[10*q +: 10] == 10'd0, gmin[10*q +: 10] <= 10'd1};
      end else begin
        case (excess_step[q])
          2'sd1: begin
            excess_next[q] = excess[q] + 12'sd1;
            excess_at_least_next[q] = {excess[q] >= 12'sd1, excess[q] >= 12'sd0, excess[q] >= -12'sd1, excess[q] >= -12'sd2};
          end
          -2'sd1: begin
            excess_next[q] = excess[q] - 12'sd1;
            excess_at_least_next[q] = {excess[q] >= 12'sd3, excess[q] >= 12'sd2, excess[q] >= 12'sd1, excess[q] >= 12'sd0};
          end
          -2'sd2: begin
            excess_next[q] = excess[q] - 12'sd2;
            excess_at_least_next[q] = {excess[q] >= 12'sd4, excess[q] >= 12'sd3, excess[q] >= 12'sd2, excess[q] >= 12'sd1};
          end
          default: begin
            excess_next[q] = excess[q];
            excess_at_least_next[q] = excess_at_least[q];
          end
        endcase
      end
    end
  end

  // Compare bits for the next cycle
  // Each gap is taken from registers, and the late step of the cycle only picks one of four compares.
  always_comb begin
    for (int q = 0; q < PRIOS; q++) begin
      gmin_gap[q] = signed'({2'b0, gmin_applied[q]}) - signed'({2'b0, occ[q]});
      headroom_gap[q] = signed'({2'b0, headroom[10*q +: 10]}) - signed'({2'b0, hr[q]});
      shared_room[q] = signed'({2'b0, thr_ahead[q]}) - excess[q];

      if (load_gmin[q]) begin
        below_gmin_next[q] = gmin[10*q +: 10] != 10'd0;
      end else begin
        case (occ_step[q])
          2'sd1:   below_gmin_next[q] = gmin_gap[q] > 12'sd1;
          -2'sd1:  below_gmin_next[q] = gmin_gap[q] > -12'sd1;
          -2'sd2:  below_gmin_next[q] = gmin_gap[q] > -12'sd2;
          default: below_gmin_next[q] = gmin_gap[q] > 12'sd0;
        endcase
      end

      case (hr_step[q])
        2'sd1:   below_headroom_next[q] = headroom_gap[q] > 12'sd1;
        -2'sd1:  below_headroom_next[q] = headroom_gap[q] > -12'sd1;
        -2'sd2:  below_headroom_next[q] = headroom_gap[q] > -12'sd2;
        default: below_headroom_next[q] = headroom_gap[q] > 12'sd0;
      endcase

      // A priority at zero shared use passes whenever its next threshold is above zero
      case (excess_step[q])
        2'sd1:   below_shared_next[q] = excess_at_least[q][0] ? shared_room[q] > 12'sd1 : thr_ahead[q] != 10'd0;
        -2'sd1:  below_shared_next[q] = excess_at_least[q][2] ? shared_room[q] > -12'sd1 : thr_ahead[q] != 10'd0;
        -2'sd2:  below_shared_next[q] = excess_at_least[q][3] ? shared_room[q] > -12'sd2 : thr_ahead[q] != 10'd0;
        default: below_shared_next[q] = excess_at_least[q][1] ? shared_room[q] > 12'sd0 : thr_ahead[q] != 10'd0;
      endcase
    end
  end

  // Shared total and the threshold ahead
  // free_shared is formed for each of the four possible steps of the total and picked late.
  always_comb begin
    // shared_used falls only for a release beyond headroom_used while excess is above zero
    for (int q = 0; q < PRIOS; q++) begin
      excess_ge1[q] = excess_at_least[q][2];
      excess_ge2[q] = excess_at_least[q][3];
    end
    same_release = |(rel_tx_hot & rel_drop_hot);
    tx_shared = |(rel_tx_hot & hr_zero & excess_ge1);
    if (same_release) begin
      drop_shared = |(rel_drop_hot & ((hr_zero & excess_ge2) | (hr_one & excess_ge1)));
    end else begin
      drop_shared = |(rel_drop_hot & hr_zero & excess_ge1);
    end
    total_release = {1'b0, tx_shared} + {1'b0, drop_shared};
    total_gain = |shared_gain;
    total_step = signed'({1'b0, total_gain}) - signed'(total_release);

    free_now = signed'({3'b0, shared_size}) - signed'({2'b0, shared_total});
    free_minus1 = free_now > 13'sd1 ? 11'(free_now - 13'sd1) : 11'd0;
    free_plus0 = free_now > 13'sd0 ? 11'(free_now) : 11'd0;
    free_plus1 = free_now > -13'sd1 ? 11'(free_now + 13'sd1) : 11'd0;
    free_plus2 = free_now > -13'sd2 ? 11'(free_now + 13'sd2) : 11'd0;

    case (total_step)
      2'sd1: begin
        shared_total_next = shared_total + 11'd1;
        free_next = free_minus1;
      end
      -2'sd1: begin
        shared_total_next = shared_total - 11'd1;
        free_next = free_plus1;
      end
      -2'sd2: begin
        shared_total_next = shared_total - 11'd2;
        free_next = free_plus2;
      end
      default: begin
        shared_total_next = shared_total;
        free_next = free_plus0;
      end
    endcase

    for (int q = 0; q < PRIOS; q++) begin
      thr_ahead_next[q] = 10'(free_next >> shift[3*q +: 3]);
    end
  end

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Reset takes the register values, so the first cycle after reset is already exact
      for (int q = 0; q < PRIOS; q++) begin
        occ[q] <= '0;
        hr[q] <= '0;
        excess[q] <= -signed'({2'b0, gmin[10*q +: 10]});
        excess_at_least[q] <= {2'b00, gmin[10*q +: 10] == 10'd0, gmin[10*q +: 10] <= 10'd1};
        gmin_applied[q] <= gmin[10*q +: 10];
        thr[q] <= '0;
        thr_ahead[q] <= shared_size >> shift[3*q +: 3];
        below_gmin[q] <= gmin[10*q +: 10] != 10'd0;
        below_headroom[q] <= headroom[10*q +: 10] != 10'd0;
      end
      shared_total <= '0;
      below_shared <= '0;
      hr_zero <= '1;
      hr_one <= '0;
      no_free_drop <= 1'b0;
      rel_tx_hot <= '0;
      rel_drop_hot <= '0;
    end else begin
      for (int q = 0; q < PRIOS; q++) begin
        occ[q] <= occ_next[q];
        hr[q] <= hr_next[q];
        excess[q] <= excess_next[q];
        excess_at_least[q] <= excess_at_least_next[q];
        if (load_gmin[q]) begin
          gmin_applied[q] <= gmin[10*q +: 10];
        end
        thr[q] <= thr_ahead[q];
        thr_ahead[q] <= thr_ahead_next[q];
      end
      shared_total <= shared_total_next;
      hr_zero <= hr_zero_next;
      hr_one <= hr_one_next;
      below_gmin <= below_gmin_next;
      below_shared <= below_shared_next;
      below_headroom <= below_headroom_next;
      no_free_drop <= adm_req & ~free_avail & rx_enable & ~drop_mode[adm_prio];
      for (int q = 0; q < PRIOS; q++) begin
        rel_tx_hot[q] <= rel_tx_valid && rel_tx_prio == 3'(q);
        rel_drop_hot[q] <= rel_drop_valid && rel_drop_prio == 3'(q);
      end
    end
  end

  // Status toward pause_gen and the registers
  always_comb begin
    for (int q = 0; q < PRIOS; q++) begin
      shared_used[q] = excess[q] > 12'sd0 ? excess[q][9:0] : 10'd0;
      xoff_cond[q] = occ[q] > gmin_applied[q] && !below_shared[q];
      // No XON by hysteresis while headroom is in use, so that every XOFF finds all of HEADROOM free
      xon_cond[q] = occ[q] <= gmin_applied[q] ||
                    (hr_zero[q] && ({1'b0, shared_used[q]} + {1'b0, hysteresis[10*q +: 10]}) < {1'b0, thr[q]});
      queue_empty[q] = occ[q] == 10'd0;
      occupancy[10*q +: 10] = occ[q];
      headroom_used[10*q +: 10] = hr[q];
      threshold[10*q +: 10] = thr[q];
    end
  end

endmodule
