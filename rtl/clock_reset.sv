// Both raw resets are synchronized on the core clock. The core reset crosses the
// strip to the partitions through a tree of three register stages (one, one per
// half of the die, one beside each partition), and the top's own logic takes a
// chain of equal depth so that it leaves reset together with the partitions'
// boundary registers. The control clock is the core clock gated on every second
// edge. Its divider is held only while both resets are asserted, with the control
// clock then running at the core rate, and the control domain stays in reset for
// four core cycles after its reset or the divider's release.
module clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctrl_rst_n,
  input  logic       scan_en,
  output logic       ctrl_clk,
  output logic       ctrl_phase,
  output logic [7:0] port_rst_n,
  output logic       core_reset_n,
  output logic       core_in_reset,
  output logic       control_reset_n
);

  logic core_sync_n;
  logic control_sync_n;

  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  sync_2ff u_control_reset_sync (
    .clk (clk),
    .d   (ctrl_rst_n),
    .q   (control_sync_n)
  );

  // Reset tree to the partitions
  // Synthesis merges equal registers, so every copy below carries keep. Each
  // copy stands at its own spot in the strip, and no stage of the tree runs
  // more than about a third of the strip.
  logic       reset_stage1_n;
  logic [1:0] reset_stage2_n;
  logic [7:0] reset_stage3_n;

  always_ff @(posedge clk) begin
    reset_stage1_n <= core_sync_n;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_stage2_n[h] <= reset_stage1_n;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_port_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_stage3_n[p] <= reset_stage2_n[p / 4];
    end
  end

  assign port_rst_n = reset_stage3_n;

  // Top reset chain, as deep as the tree plus the partition's boundary register
  logic reset_stage2_top_n;
  logic reset_stage3_top_n;
  logic reset_stage4_top_n;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_stage2_top_n <= reset_stage1_n;
  end

  always_ff @(posedge clk) begin
    reset_stage3_top_n <= reset_stage2_top_n;
    reset_stage4_top_n <= reset_stage3_top_n;
  end

  assign core_reset_n = reset_stage4_top_n;

  // Core reset window seen by the control side
  logic in_reset_q;

  always_ff @(posedge clk) begin
    in_reset_q <= !(core_sync_n && reset_stage1_n && reset_stage2_top_n && reset_stage3_top_n);
  end

  assign core_in_reset = in_reset_q;

  // Clock divider
  // While both resets are asserted the divider is held with its enable high,
  // so the control clock runs at the core rate and the control flops, whose
  // reset is synchronous, take it from the first core edge. The AXI outputs
  // come straight from control flops, so they are defined during the reset
  // whatever state the divider powered up in. The phase register loads the
  // enable's next value rather than toggling on its own, so the two agree
  // from the first core edge whatever their power-up or scan state, and
  // ctrl_phase is high in every core cycle that ends on a control edge.
  logic divider_held;
  logic divider_enable;
  logic phase_q;

  assign divider_held = !core_sync_n && !control_sync_n;

  always_ff @(posedge clk) begin
    if (divider_held) begin
      divider_enable <= 1'b1;
    end else begin
      divider_enable <= !divider_enable;
    end
  end

  // The copy has the same next state as the enable, so keep stops synthesis
  // from merging the two.
  (* keep *)
  always_ff @(posedge clk) begin
    phase_q <= divider_held || !divider_enable;
  end

  assign ctrl_phase = phase_q;

  clock_gate u_ctrl_clock_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  // Control-domain reset hold
  logic       hold_load;
  logic [2:0] hold_count;
  logic       control_reset_q_n;

  assign hold_load = !control_sync_n || divider_held;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_count <= 3'd4;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    control_reset_q_n <= !(hold_load || hold_count > 3'd1);
  end

  assign control_reset_n = control_reset_q_n;

endmodule
