// Runs of the Sulmona-PFC testbench, included inside the bench module

  int running = 0;

  task automatic wait_running();
    /*verilator no_inline_task*/
    while (running > 0)
      @(negedge clk);
  endtask

  task automatic credits_everywhere(int prios[$], int cells = 1023);
    for (int k = 0; k < PORTS; k++)
      foreach (prios[i])
        load_credit(k, prios[i], cells);
  endtask

  task automatic drain_all(bit counters);
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++)
      drain(k);
    for (int k = 0; k < PORTS; k++)
      check_empty(k, counters);
    check_all_credits();
  endtask

  // Once the fabric has handed every cell back, each count is what was loaded.
  task automatic check_all_credits();
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        while ((fabric_held[k][q] != 0 && fabric_returns[k][q]) || fabric_due[k].size() != 0) begin
          @(negedge clk);
          if (++waited > 5000) begin
            fail("the fabric model kept credits back");
            return;
          end
        end
    wait_cycles(10);
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        if (credit_enabled[k][q])
          check_credit(k, q);
  endtask

  task automatic auto_traffic(int k, int sizes[$], int prios[$], int gap = 0);
    gen_auto_sizes[k] = sizes;
    gen_auto_prios[k] = prios;
    gen_auto_gap[k] = gap;
    gen_auto[k] = 1'b1;
  endtask

  task automatic stop_traffic();
    for (int k = 0; k < PORTS; k++)
      gen_auto[k] = 1'b0;
  endtask

  function automatic int slowest(longint beats [PORTS]);
    longint least;
    least = beats[0];
    for (int k = 1; k < PORTS; k++)
      if (beats[k] < least)
        least = beats[k];
    return int'(least);
  endfunction

  // Workload: every port at full rate with every frame size
  task automatic test_workload();
    /*verilator no_inline_task*/
    int prios [PORTS][$];
    int sizes [$];
    int window;
    real rx_rate;
    real tx_rate;
    sizes = '{64, 65, 97, 128, 129, 1518, 9216};
    window = 12000;
    void'($value$plusargs("window=%d", window));
    for (int k = 0; k < PORTS; k++) begin
      prios[k] = '{k % 8, (k + 1) % 8, (k + 3) % 8, (k + 5) % 8, (k + 6) % 8};
      foreach (prios[k][i]) begin
        load_credit(k, prios[k][i], 1023);
        set_prio(k, prios[k][i], SHIFT, 0);
      end
    end

    // A jumbo frame first, so the buffer holds a frame's worth before the window opens.
    for (int k = 0; k < PORTS; k++) begin
      send(k, prios[k][0], 9216);
      auto_traffic(k, sizes, prios[k]);
    end
    wait_cycles(2400);
    open_window(window);
    stop_traffic();

    for (int k = 0; k < PORTS; k++)
      $display("port %0d: %0.2f Gb/s in, %0.2f Gb/s out", k, gbps(rx_window_beats[k]), gbps(tx_window_beats[k]));
    rx_rate = gbps(slowest(rx_window_beats));
    tx_rate = gbps(slowest(tx_window_beats));
    $display("FIGURE rx_gbps %0.2f", rx_rate);
    $display("FIGURE tx_gbps %0.2f", tx_rate);
    if (rx_rate < 108.7)
      fail($sformatf("slowest port accepted %0.2f Gb/s", rx_rate));
    if (tx_rate < 108.7)
      fail($sformatf("slowest port delivered %0.2f Gb/s", tx_rate));
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        if (n_unsure[k][q] != 0 || n_dropped[k][q] != 0)
          fail($sformatf("port %0d priority %0d: %0d frames dropped or near a limit at full rate", k, q, n_unsure[k][q] + n_dropped[k][q]));
    drain_all(1'b1);
  endtask

  // Pause: each lossless priority in turn backs up with no credits and must send XOFF in time.
  // Even priorities return to XON through the hysteresis, odd ones only at their guaranteed minimum.
  task automatic pause_port(int k);
    /*verilator no_inline_task*/
    int sizes [4];
    sizes = '{129, 300, 65, 700};
    set_port(k, LOSSLESS, 8'hFF);
    set_port(k, SHARED_SIZE, 48);
    for (int q = 0; q < PRIOS; q++) begin
      set_prio(k, q, GMIN, 4);
      set_prio(k, q, SHIFT, q % 4);
      set_prio(k, q, HEADROOM, 6);
      set_prio(k, q, HYSTERESIS, q % 2 == 0 ? 2 : 60);
      set_prio(k, q, PAUSE_TIME, 16'h0100 + 16 * k + q);
    end
    for (int j = 0; j < PRIOS; j++) begin
      int q;
      int used;
      int target;
      int cells;
      q = (k + j) % PRIOS;
      used = 0;
      while (used < ((cfg_shared[k] - used) >> cfg_shift[k][q]))
        used++;
      target = cfg_gmin[k][q] + used + cfg_headroom[k][q] + 4;

      // After XOFF the frames come farther apart, as from a partner that has begun to pause.
      cells = 0;
      for (int i = 0; cells < target; i++) begin
        int length;
        length = sizes[(i + j) % 4];
        wait_sent(k);
        send(k, q, length, m_xoff[k][q] ? 100 : 0);
        cells += cells_of(length);
      end
      wait_sent(k);
      wait_cycles(100);
      if (!m_xoff[k][q])
        fail($sformatf("port %0d priority %0d: the model never reached XOFF", k, q));
      check_prio_registers(k, q);

      // drain while frames still arrive, so cells are taken and released in the same cycles
      load_credit(k, q, 1023);
      for (int i = 0; i < 4; i++)
        send(k, q, sizes[i], 24);
      drain(k);
      check_drained(k, q);
    end
  endtask

  task automatic check_prio_registers(int k, int q);
    /*verilator no_inline_task*/
    int free_cells;
    if (!m_sync[k])
      fail($sformatf("port %0d: the bench lost step with admission, so its counts cannot be checked", k));
    free_cells = CELLS;
    for (int i = 0; i < PRIOS; i++)
      free_cells -= m_occ[k][i];
    expect_reg(prio_addr(k, q, OCCUPANCY), {6'd0, 10'(m_headroom_used[k][q]), 6'd0, 10'(m_occ[k][q])});
    expect_reg(prio_addr(k, q, THRESHOLD), 32'(threshold_of(k, q)));
    expect_reg(port_addr(k, FREE_CELLS), 32'(free_cells));
    expect_reg(port_addr(k, PAUSE_STATE), pause_state_of(k));
  endtask

  // One priority has drained: fewer reads than check_empty, and the model in step again.
  task automatic check_drained(int k, int q);
    /*verilator no_inline_task*/
    expect_reg(port_addr(k, FREE_CELLS), CELLS);
    expect_reg(prio_addr(k, q, OCCUPANCY), 0);
    expect_reg(port_addr(k, PAUSE_STATE), 0);
    for (int i = 0; i < PRIOS; i++) begin
      while (expected[k*PRIOS+i].size() > 0) begin
        frame_t head;
        head = expected[k*PRIOS+i].pop_front();
        n_dropped[k][i]++;
        if (head.tag == MUST_PASS)
          fail($sformatf("port %0d priority %0d: frame %08h never left", k, i, head.serial));
      end
      m_occ[k][i] = 0;
      m_headroom_used[k][i] = 0;
      m_drop_pending[k][i] = 0;
      m_drop_mode[k][i] = 1'b0;
      m_xoff[k][i] = 1'b0;
      m_fire_at[k][i] = -1;
    end
    m_sync[k] = 1'b1;
  endtask

  task automatic test_pause();
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++) begin
      running++;
      fork
        automatic int port = k;
        begin
          pause_port(port);
          running--;
        end
      join_none
    end
    wait_running();
    $display("FIGURE pause_latency_cycles %0d", pause_latency_worst);
    if (pause_latency_events < PORTS * PRIOS)
      fail($sformatf("only %0d XOFF events were timed", pause_latency_events));
    drain_all(1'b1);
  endtask

  // Admission at each of its limits. Every port runs every phase on priorities of its own.
  task automatic check_counts_of(int k, int q);
    /*verilator no_inline_task*/
    expect_reg(prio_addr(k, q, RX_FRAMES), 32'(n_delivered[k][q]));
    expect_reg(prio_addr(k, q, TX_FRAMES), 32'(n_released[k][q]));
    expect_reg(prio_addr(k, q, DROP_FRAMES), 32'(n_sent[k][q] - n_delivered[k][q]));
  endtask

  task automatic admission_phase(int k, int phase);
    /*verilator no_inline_task*/
    int a;
    int b;
    int c;
    a = k;
    b = (k + 3) % PRIOS;
    c = (k + 5) % PRIOS;
    case (phase)
      0: begin
        // guaranteed minimum alone
        set_port(k, SHARED_SIZE, 0);
        set_prio(k, a, GMIN, 10);
        for (int i = 0; i < 15; i++)
          send(k, a, 100, 2);
        send(k, a, 300, 2);
        for (int i = 0; i < 18; i++)
          send(k, b, 128, 1);
        wait_sent(k);
        wait_cycles(80);
        check_occupancy(k, a, 10, 0);
        check_occupancy(k, b, 16, 0);
        check_prio_registers(k, a);
        load_credit(k, a, 100);
        load_credit(k, b, 100);
      end
      1: begin
        // two priorities sharing the pool with their own shifts
        set_port(k, SHARED_SIZE, 100);
        set_prio(k, a, GMIN, 4);
        set_prio(k, a, SHIFT, k % 4);
        set_prio(k, c, GMIN, 2);
        set_prio(k, c, SHIFT, (k + 2) % 4);
        for (int i = 0; i < 60; i++) begin
          send(k, a, 128);
          send(k, c, 100);
        end
        wait_sent(k);
        wait_cycles(80);
        check_prio_registers(k, a);
        check_prio_registers(k, c);
        load_credit(k, a, 200);
        load_credit(k, c, 200);
      end
      2: begin
        // headroom counts only for a lossless priority
        set_port(k, SHARED_SIZE, 200);
        set_port(k, LOSSLESS, 1 << b);
        set_prio(k, b, HEADROOM, 12);
        set_prio(k, c, HEADROOM, 12);
        for (int i = 0; i < 30; i++)
          send(k, c, 250);
        for (int i = 0; i < 55; i++)
          send(k, b, 200);
        wait_sent(k);
        wait_cycles(80);
        check_prio_registers(k, b);
        check_prio_registers(k, c);
        load_credit(k, b, 300);
        load_credit(k, c, 300);
      end
      3: begin
        // no free cell at all
        set_port(k, SHARED_SIZE, 0);
        set_port(k, INT_ENABLE, 10'h200);
        set_prio(k, a, GMIN, 300);
        set_prio(k, c, GMIN, 300);
        for (int i = 0; i < 42; i++)
          send(k, i % 2 == 0 ? a : c, 1518);
        for (int i = 0; i < 3; i++) begin
          wait_sent(k);
          wait_cycles(150);
          send(k, i % 2 == 0 ? a : c, 1518);
        end
        wait_sent(k);
        wait_cycles(150);
        check_prio_registers(k, a);
        check_prio_registers(k, c);
        if (!m_int_status[k][9])
          fail($sformatf("the bench never ran port %0d out of cells", k));
        check_interrupts(k);
        write_reg(port_addr(k, INT_STATUS), 32'h200);
        m_int_status[k][9] = 1'b0;
        check_interrupts(k);
        load_credit(k, a, 1023);
        load_credit(k, c, 1023);

        // every cell has been used once, so from here on cells come from the free lists in link memory
        drain(k);

        // One-beat frames back to back take a cell every cycle. The frames of b have no credits
        // and stay, those of a leave, and no frame may be refused while a cell is free.
        set_prio(k, b, GMIN, 300);
        for (int i = 0; i < 560; i++)
          send(k, i % 2 == 0 ? a : b, 1 + i % 16);
        wait_sent(k);
        for (int i = 0; i < 3000 && expected[k*PRIOS+a].size() > 0; i++)
          @(negedge clk);
        wait_cycles(40);
        check_prio_registers(k, a);
        check_prio_registers(k, b);
        check_interrupts(k);
        load_credit(k, b, 1023);
        drain(k);
        check_drained(k, b);

        // Frames cut by a new sop walk their cells back while two-beat frames arrive and the fabric
        // holds ready low, so link memory serves returns, refills and head reads in the same cycles.
        stall_mode[k] = 3;
        for (int j = 0; j < 6; j++) begin
          send_broken(k, c, 2, 2000, 40);
          for (int i = 0; i < 20; i++)
            send(k, i % 3 == 2 ? c : a, 17 + i % 16);
        end
        wait_sent(k);
        stall_mode[k] = 0;
        for (int i = 0; i < 32; i++)
          send(k, i % 2 == 0 ? a : c, 64 + 97 * i);
      end
      4: begin
        // a frame dropped part way returns its cells; RX_ENABLE clear drops all
        set_port(k, SHARED_SIZE, 60);
        set_prio(k, b, SHIFT, 0);
        for (int i = 0; i < 4; i++)
          send(k, b, 1518);
        wait_sent(k);
        wait_cycles(120);
        check_occupancy(k, b, 36, 0);
        for (int i = 0; i < 12; i++)
          send(k, b, 128, 3);
        wait_sent(k);
        wait_cycles(120);
        check_prio_registers(k, b);
        set_port(k, PORT_CTRL, 0);
        for (int i = 0; i < 4; i++)
          send(k, c, 200);
        wait_sent(k);
        wait_cycles(40);
        set_port(k, PORT_CTRL, 1);
        check_prio_registers(k, c);
        load_credit(k, b, 300);
        load_credit(k, c, 300);
      end
      5: begin
        // a lossless priority beside a lossy one that holds half the pool
        set_port(k, SHARED_SIZE, 148);
        set_port(k, LOSSLESS, 1 << b);
        set_prio(k, a, SHIFT, 0);
        set_prio(k, b, SHIFT, 3);
        set_prio(k, b, HYSTERESIS, 16);
        set_prio(k, b, HEADROOM, 8);
        for (int i = 0; i < 95; i++)
          send(k, a, 128);
        wait_sent(k);
        wait_cycles(60);
        check_occupancy(k, a, 90, 0);
        for (int i = 0; i < 40; i++)
          send(k, b, 128);
        wait_sent(k);
        wait_cycles(60);
        check_occupancy(k, b, 32, 8);
        check_prio_registers(k, b);
        load_credit(k, b, 100);
        wait_cycles(600);
        check_occupancy(k, b, 0, 0);
        check_prio_registers(k, b);
        load_credit(k, a, 100);
      end
      6: begin
        // XON only once the hysteresis is cleared, one released cell at a time
        set_port(k, SHARED_SIZE, 60);
        set_port(k, LOSSLESS, 1 << c);
        set_prio(k, c, SHIFT, 0);
        set_prio(k, c, GMIN, 4);
        set_prio(k, c, HYSTERESIS, 10);
        for (int i = 0; i < 40; i++)
          send(k, c, 128);
        wait_sent(k);
        wait_cycles(60);
        check_occupancy(k, c, 34, 0);
        fabric_returns[k][c] = 1'b0;
        for (int i = 0; i < 8; i++) begin
          load_credit(k, c, 1);
          wait_cycles(80);
          check_credit(k, c);
          expect_reg(port_addr(k, PAUSE_STATE), pause_state_of(k));
        end
        check_prio_registers(k, c);
        fabric_returns[k][c] = 1'b1;
        load_credit(k, c, 100);
      end
      7: begin
        // every shift against one pool
        for (int q = 0; q < PRIOS; q++)
          set_prio(k, q, SHIFT, q);
        for (int i = 0; i < 100; i++)
          send(k, a, 128);
        wait_sent(k);
        wait_cycles(60);
        for (int q = 0; q < PRIOS; q++)
          expect_reg(prio_addr(k, q, THRESHOLD), 32'(threshold_of(k, q)));

        // A pool cut below the shared use leaves every threshold at 0, so only the guaranteed minimum admits.
        set_port(k, SHARED_SIZE, 0);
        wait_cycles(4);
        for (int q = 0; q < PRIOS; q++)
          expect_reg(prio_addr(k, q, THRESHOLD), 0);
        send(k, a, 128);
        send(k, a, 300);
        send(k, b, 300);
        wait_sent(k);
        wait_cycles(40);
        check_prio_registers(k, a);
        check_prio_registers(k, b);
        set_port(k, SHARED_SIZE, 384);
        load_credit(k, a, 200);
        load_credit(k, b, 200);
      end
      default: ;
    endcase
    drain(k);
    check_drained(k, a);
    check_counts_of(k, a);
    check_counts_of(k, b);
    check_counts_of(k, c);
  endtask

  // A core reset between phases puts every register back, which is itself checked.
  task automatic test_admission();
    /*verilator no_inline_task*/
    for (int phase = 0; phase < 8; phase++) begin
      for (int k = 0; k < PORTS; k++) begin
        running++;
        fork
          automatic int port = k;
          automatic int this_phase = phase;
          begin
            admission_phase(port, this_phase);
            running--;
          end
        join_none
      end
      wait_running();
      check_all_credits();
      pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
      wait_cycles(20);
    end
  endtask

  // Refresh, watchdog and its interrupt. Every port runs every phase on priorities of its own.
  task automatic watchdog_phase(int k, int phase);
    /*verilator no_inline_task*/
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    a = (k + 1) % PRIOS;
    b = (k + 4) % PRIOS;
    c = (k + 6) % PRIOS;
    d = (k + 2) % PRIOS;
    e = (k + 3) % PRIOS;
    f = (k + 7) % PRIOS;
    case (phase)
      0: begin
        // refresh on a, watchdog on b, refresh beside the watchdog on c, no watchdog on d
        set_port(k, LOSSLESS, (1 << a) | (1 << b) | (1 << c) | (1 << d));
        set_port(k, SHARED_SIZE, 60);
        set_port(k, INT_ENABLE, (1 << b) | (1 << c));
        set_prio(k, a, GMIN, 4);
        set_prio(k, b, GMIN, 4);
        set_prio(k, c, GMIN, 4);
        set_prio(k, d, GMIN, 4);
        set_prio(k, a, REFRESH, 20);
        set_prio(k, a, PAUSE_TIME, 60);
        set_prio(k, b, WATCHDOG, 100);
        set_prio(k, c, REFRESH, 10);
        set_prio(k, c, PAUSE_TIME, 30);
        set_prio(k, c, WATCHDOG, 60);
        for (int i = 0; i < 30; i++)
          send(k, a, 128);
        for (int i = 0; i < 30; i++)
          send(k, d, 128);
        wait_sent(k);
        for (int i = 0; i < 16; i++)
          send(k, b, 128);
        for (int i = 0; i < 12; i++)
          send(k, c, 128);
        wait_sent(k);
        while ((m_xoff[k][b] && !m_drop_mode[k][b]) || (m_xoff[k][c] && !m_drop_mode[k][c]))
          @(negedge clk);
        wait_cycles(60);
        if (!m_drop_mode[k][b] || !m_drop_mode[k][c])
          fail($sformatf("port %0d: the model never fired the watchdog", k));
        check_watchdog_time(k, b);
        check_watchdog_time(k, c);
        if (!d_xoff[k][a] || !d_xoff[k][d] || refresh_seen[k][a] < 6)
          fail($sformatf("port %0d: priority %0d saw %0d refreshes", k, a, refresh_seen[k][a]));
        check_prio_registers(k, b);
        check_prio_registers(k, d);
        check_interrupts(k);

        // drop mode holds until the queue is empty
        for (int i = 0; i < 5; i++)
          send(k, b, 128);
        wait_sent(k);
        wait_cycles(40);
        check_prio_registers(k, b);
        for (int q = 0; q < PRIOS; q++)
          load_credit(k, q, 200);
        drain(k);
        wait_cycles(20);
        check_prio_registers(k, b);
        for (int i = 0; i < 5; i++)
          send(k, b, 128);
        drain(k);
        while (!irq_checked)
          @(negedge clk);
        write_reg(port_addr(k, INT_STATUS), (1 << b) | (1 << c));
        m_int_status[k][b] = 1'b0;
        m_int_status[k][c] = 1'b0;
        check_interrupts(k);
      end
      1: begin
        // refresh on the default timebase, and two priorities on two quanta each
        set_port(k, LOSSLESS, (1 << d) | (1 << a) | (1 << c));
        set_port(k, SHARED_SIZE, 40);
        set_prio(k, a, GMIN, 4);
        set_prio(k, c, GMIN, 4);
        set_prio(k, d, GMIN, 4);
        set_prio(k, d, REFRESH, 8);
        set_prio(k, d, PAUSE_TIME, 40);
        set_prio(k, a, REFRESH, 2);
        set_prio(k, a, PAUSE_TIME, 8);
        set_prio(k, c, REFRESH, 2);
        set_prio(k, c, PAUSE_TIME, 8);
        for (int i = 0; i < 30; i++)
          send(k, d, 128);
        for (int i = 0; i < 24; i++)
          send(k, a, 128);
        wait_sent(k);
        wait_cycles(150);
        for (int i = 0; i < 20; i++)
          send(k, c, 128);
        wait_sent(k);
        wait_cycles(400);
        if (refresh_seen[k][a] < 40 || refresh_seen[k][c] < 20 || refresh_seen[k][d] < 10)
          fail($sformatf("port %0d: %0d, %0d and %0d refreshes", k, refresh_seen[k][a], refresh_seen[k][c], refresh_seen[k][d]));
        for (int q = 0; q < PRIOS; q++)
          load_credit(k, q, 200);
        drain(k);
        watchdog_restart(k, (k + 5) % PRIOS);
      end
      2: begin
        // requests for f held by the MAC for one cycle and for two leave the refresh of e alone
        set_port(k, LOSSLESS, (1 << e) | (1 << f));
        set_port(k, SHARED_SIZE, 40);
        set_prio(k, e, REFRESH, 300);
        for (int i = 0; i < 34; i++)
          send(k, e, 128);
        wait_sent(k);
        wait_cycles(50);
        for (int i = 0; i < 30; i++)
          send(k, f, 128);
        while (!m_xoff[k][f])
          @(negedge clk);
        hold_request(k, 1);
        wait_sent(k);
        load_credit(k, f, 200);
        while (m_xoff[k][f])
          @(negedge clk);
        hold_request(k, 2);
        wait_cycles(700);
        if (!d_xoff[k][e] || refresh_seen[k][e] < 2)
          fail($sformatf("port %0d: priority %0d saw %0d refreshes", k, e, refresh_seen[k][e]));
        load_credit(k, e, 200);
        drain(k);
        set_prio(k, e, REFRESH, 32'h8000);

        // an XON that arises while the XOFF request waits goes out in the next request
        set_port(k, LOSSLESS, (1 << b) | (1 << c));
        set_port(k, SHARED_SIZE, 40);
        set_prio(k, b, SHIFT, 0);
        set_prio(k, b, PAUSE_TIME, 200);
        set_prio(k, b, REFRESH, 40);
        set_prio(k, c, SHIFT, 0);
        set_prio(k, c, HYSTERESIS, 0);
        pause_hold[k] = 1'b1;
        for (int i = 0; i < 40; i++)
          send(k, b, 128);
        wait_sent(k);
        wait_cycles(40);
        if (!pause_req_valid[k])
          fail($sformatf("port %0d: no pause request waiting", k));
        load_credit(k, b, 200);
        drain(k);
        wait_cycles(40);
        pause_hold[k] = 1'b0;
        wait_cycles(40);
        if (d_xoff[k][b])
          fail($sformatf("port %0d: the XON that arose while the XOFF waited was lost", k));

        // XOFF and XON come and go while the MAC is not ready
        pause_hold[k] = 1'b1;
        fabric_returns[k][c] = 1'b0;
        for (int i = 0; i < 37; i++)
          send(k, c, 128);
        wait_sent(k);
        wait_cycles(20);
        for (int round = 0; round < 3; round++) begin
          load_credit(k, c, 2);
          wait_cycles(60);
          send(k, c, 128);
          send(k, c, 128);
          wait_sent(k);
          wait_cycles(40);
        end
        pause_hold[k] = 1'b0;
        wait_cycles(60);
        fabric_returns[k][c] = 1'b1;
        load_credit(k, c, 200);
      end
      default: ;
    endcase
    drain(k);
    check_empty(k, 1'b1);
    check_interrupts(k);
  endtask

  task automatic hold_request(int k, int cycles);
    /*verilator no_inline_task*/
    pause_hold[k] = 1'b1;
    while (!pause_req_valid[k])
      @(negedge clk);
    wait_cycles(cycles);
    pause_hold[k] = 1'b0;
  endtask

  // A second XOFF starts the watchdog from zero, so the quanta of the first one must not count.
  task automatic watchdog_restart(int k, int q);
    /*verilator no_inline_task*/
    set_port(k, LOSSLESS, cfg_lossless[k] | 8'(1 << q));
    set_prio(k, q, GMIN, 4);
    set_prio(k, q, WATCHDOG, 150);

    // first XOFF, held for about 30 quanta, then XON as the queue drains
    stall_mode[k] = 3;
    for (int i = 0; i < 24; i++)
      send(k, q, 128);
    wait_request(k, q, 1'b1, 600);
    wait_cycles(130);
    stall_mode[k] = 0;
    wait_request(k, q, 1'b0, 600);
    if (m_drop_mode[k][q])
      fail($sformatf("port %0d priority %0d: the watchdog fired in the first XOFF", k, q));

    // second XOFF, until the watchdog ends it
    stall_mode[k] = 3;
    for (int i = 0; i < 24; i++)
      send(k, q, 128);
    wait_request(k, q, 1'b1, 600);
    wait_request(k, q, 1'b0, 1200);
    check_watchdog_time(k, q);
    stall_mode[k] = 0;
  endtask

  task automatic wait_request(int k, int q, bit xoff, int limit);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (d_xoff[k][q] != xoff && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (d_xoff[k][q] != xoff)
      fail($sformatf("port %0d priority %0d: no %s request within %0d cycles", k, q, xoff ? "XOFF" : "XON", limit));
  endtask

  // The watchdog counts quanta from the cycle the priority entered XOFF, a few cycles before that XOFF was taken.
  function automatic void check_watchdog_time(int k, int q);
    real want;
    longint seen;
    want = real'(cfg_watchdog[k][q]) * quantum_cycles();
    seen = d_xon_taken[k][q] - d_xoff_entered[k][q];
    if (d_xon_taken[k][q] < d_xoff_entered[k][q] || real'(seen) < want - quantum_cycles() - 6.0 || real'(seen) > want + quantum_cycles() + 4.0)
      fail($sformatf("port %0d priority %0d: the watchdog released XOFF after %0d cycles, WATCHDOG gives %0.1f", k, q, seen, want));
  endfunction

  bit irq_checked = 1'b1;

  task automatic test_watchdog();
    /*verilator no_inline_task*/
    for (int phase = 0; phase < 3; phase++) begin
      if (phase != 1)
        set_quanta_period(32'h0001_8000);
      write_reg(IRQ_MASK, 32'h5A);
      cfg_irq_mask = 8'h5A;
      for (int k = 0; k < PORTS; k++) begin
        running++;
        fork
          automatic int port = k;
          automatic int this_phase = phase;
          begin
            watchdog_phase(port, this_phase);
            running--;
          end
        join_none
      end
      if (phase == 0) begin
        irq_checked = 1'b0;
        for (int k = 0; k < PORTS; k++)
          while (running > 0 && !m_int_status[k][(k + 4) % PRIOS])
            @(negedge clk);
        wait_cycles(20);
        expect_reg(IRQ_STATUS, 32'hFF);
        if (irq_sample !== 1'b1)
          fail("irq low with every port flagged and some unmasked");
        irq_checked = 1'b1;
      end
      wait_running();
      expect_reg(IRQ_STATUS, 32'h00);
      if (irq_sample !== 1'b0)
        fail("irq high with nothing flagged");
      check_all_credits();
      pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
      wait_cycles(20);
    end
  endtask

  // Scheduler: DRR shares, credits and the review cases. Every port runs every phase on priorities of its own.
  function automatic real quantum_share(int k, int j);
    int total;
    total = 0;
    for (int i = 0; i < 4; i++)
      total += cfg_quantum[(k + i) % PRIOS];
    return real'(cfg_quantum[(k + j) % PRIOS]) / real'(total);
  endfunction

  task automatic shares_phase(int k, int length, int frames, int window, real tolerance);
    /*verilator no_inline_task*/
    longint start [4];
    longint total;
    set_port(k, SHARED_SIZE, 0);
    for (int q = 0; q < PRIOS; q++)
      set_prio(k, q, GMIN, 0);
    for (int j = 0; j < 4; j++) begin
      set_prio(k, (k + j) % PRIOS, GMIN, 200);
      load_credit(k, (k + j) % PRIOS, 1023);
    end
    stall_mode[k] = 3;
    for (int i = 0; i < frames; i++)
      for (int j = 0; j < 4; j++)
        if (real'(i) < real'(frames) * quantum_share(k, j) * 2.5)
          send(k, (k + j) % PRIOS, length);
    wait_sent(k);
    wait_cycles(20);
    for (int j = 0; j < 4; j++)
      start[j] = bytes_delivered[k][(k + j) % PRIOS];
    stall_mode[k] = 0;
    wait_cycles(window);
    total = 0;
    for (int j = 0; j < 4; j++)
      total += bytes_delivered[k][(k + j) % PRIOS] - start[j];
    for (int j = 0; j < 4; j++) begin
      real share;
      share = real'(bytes_delivered[k][(k + j) % PRIOS] - start[j]) / real'(total);
      if (share < quantum_share(k, j) - tolerance || share > quantum_share(k, j) + tolerance)
        fail($sformatf("port %0d priority %0d got %0.3f of the bytes in %0d-byte frames, QUANTUM gives %0.3f",
                       k, (k + j) % PRIOS, share, length, quantum_share(k, j)));
    end
    if (total < longint'(window) * 16 * 95 / 100)
      fail($sformatf("port %0d sent %0d bytes in %0d cycles while backlogged", k, total, window));
  endtask

  // R2: one priority runs out of credits while another keeps draining
  task automatic withheld_phase(int k);
    /*verilator no_inline_task*/
    int held;
    int open;
    held = (k + 3) % PRIOS;
    open = (k + 5) % PRIOS;
    set_port(k, LOSSLESS, (1 << held) | (1 << open));
    load_credit(k, held, 80);
    load_credit(k, open, 1023);
    for (int i = 0; i < 30; i++) begin
      send(k, held, 1536, 2);
      send(k, open, 512, 2);
      if (i == 8)
        fabric_returns[k][held] = 1'b0;
    end
    wait_sent(k);
    wait_cycles(600);
    if (expected[k*PRIOS+open].size() != 0)
      fail($sformatf("port %0d: %0d frames of priority %0d still queued behind priority %0d", k, expected[k*PRIOS+open].size(), open, held));
    if (xoff_requests[k][open] != 0 || d_xoff[k][open])
      fail($sformatf("port %0d: XOFF sent for priority %0d, which the fabric accepts", k, open));
    if (tx_open[k])
      fail($sformatf("port %0d: a frame left open on fab_tx", k));
    fabric_returns[k][held] = 1'b1;
  endtask

  task automatic zero_credit_phase(int k);
    /*verilator no_inline_task*/
    int zero;
    int full;
    zero = (k + 2) % PRIOS;
    full = (k + 6) % PRIOS;
    for (int i = 0; i < 10; i++)
      send(k, zero, 300);
    fabric_held[k][(k + 7) % PRIOS] = 7;
    wait_sent(k);
    wait_cycles(1200);
    if (n_delivered[k][zero] != 0)
      fail($sformatf("port %0d: frames left with no credits loaded", k));
    check_credit(k, zero);
    check_credit(k, (k + 7) % PRIOS);
    load_credit(k, zero, 100);
    load_credit(k, (k + 7) % PRIOS, 50);
    check_credit(k, (k + 7) % PRIOS);

    // saturation at 1023, returns of no cells, and returns beside reservations
    load_credit(k, full, 1020);
    fabric_held[k][full] = 15;
    fabric_zero[k] = 1'b1;
    wait_cycles(40);
    check_credit(k, full);
    fabric_delay[k] = 3;
    for (int i = 0; i < 40; i++)
      send(k, full, 128);
    drain(k);
    wait_cycles(60);
    check_credit(k, full);
    check_credit(k, zero);
    fabric_zero[k] = 1'b0;
    fabric_delay[k] = 24;
  endtask

  // With quanta far above what a grant uses, a second grant of one priority is taken on returned
  // credits while the first still runs, and both hand most of their bytes back to the deficit.
  task automatic large_quantum_phase(int k);
    /*verilator no_inline_task*/
    int q;
    int waited;
    q = (k + 4) % PRIOS;
    fabric_returns[k][q] = 1'b0;
    for (int i = 0; i < 60; i++)
      send(k, q, 129);
    wait_sent(k);
    wait_cycles(20);
    load_credit(k, q, 40);

    // return the cells of the first frames only, enough for the second grant and no third
    waited = 0;
    while (fabric_held[k][q] < 16) begin
      @(negedge clk);
      if (++waited > 2000) begin
        fail($sformatf("port %0d priority %0d: fewer than 16 cells sent on 40 credits", k, q));
        break;
      end
    end
    fabric_returns[k][q] = 1'b1;
    while (fabric_held[k][q] != 0)
      @(negedge clk);
    fabric_returns[k][q] = 1'b0;
    wait_cycles(400);
    if (n_delivered[k][q] < 28)
      fail($sformatf("port %0d priority %0d: %0d frames sent on 40 credits and 16 returned", k, q, n_delivered[k][q]));
    fabric_returns[k][q] = 1'b1;
    drain(k);
  endtask

  task automatic scheduler_phase(int k, int phase);
    /*verilator no_inline_task*/
    case (phase)
      0: shares_phase(k, 128, 100, 1600, 0.04);
      1: shares_phase(k, 1518, 16, 3000, 0.07);
      2: begin
        // R1: 64- and 65-byte frames back to back on one priority
        load_credit(k, (k + 1) % PRIOS, 1023);
        auto_traffic(k, k % 2 == 0 ? '{64, 65} : '{65}, '{(k + 1) % PRIOS});
      end
      3: withheld_phase(k);
      4: begin
        // review case: 64-byte frames in priority order 0,1,2,1 of the port's own three, the outer two without credits
        load_credit(k, (k + 1) % PRIOS, 1023);
        for (int i = 0; i < 1000; i++)
          send(k, (k + (i % 4 == 3 ? 1 : i % 4)) % PRIOS, 64);
      end
      5: zero_credit_phase(k);
      6: large_quantum_phase(k);
      default: ;
    endcase
  endtask

  // A priority without a grant outstanding takes the second grant with fewer than 16 credits,
  // so its frame follows the running one with no idle cycle between them.
  task automatic watch_gap(int k, int beats);
    /*verilator no_inline_task*/
    int idle;
    while (!fab_tx_valid[k])
      @(negedge clk);
    idle = 0;
    while (beats > 0) begin
      if (fab_tx_valid[k] && fab_tx_ready[k])
        beats--;
      else
        idle++;
      @(negedge clk);
    end
    if (idle != 0)
      fail($sformatf("port %0d: %0d idle cycles between two granted priorities", k, idle));
    running--;
  endtask

  task automatic second_grant_phase();
    /*verilator no_inline_task*/
    for (int q = 0; q < PRIOS; q++) begin
      for (int k = 0; k < PORTS; k++) begin
        send(k, q ^ 1, 4000);
        send(k, q, 1024);
      end
      for (int k = 0; k < PORTS; k++)
        wait_sent(k);
      wait_cycles(20);
      for (int k = 0; k < PORTS; k++) begin
        running++;
        fork
          automatic int port = k;
          watch_gap(port, 314);
        join_none
      end
      for (int k = 0; k < PORTS; k++) begin
        load_credit(k, q ^ 1, 1023);
        load_credit(k, q, 8);
      end
      wait_running();
      for (int k = 0; k < PORTS; k++)
        drain(k);
      pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
      wait_cycles(20);
    end
  endtask

  task automatic test_scheduler();
    /*verilator no_inline_task*/
    second_grant_phase();
    for (int phase = 0; phase < 7; phase++) begin
      for (int q = 0; q < PRIOS; q++)
        set_quantum(q, phase == 6 ? 16'hFFFF : 512 * (1 + (q + phase) % 4));
      for (int k = 0; k < PORTS; k++) begin
        running++;
        fork
          automatic int port = k;
          automatic int this_phase = phase;
          begin
            scheduler_phase(port, this_phase);
            running--;
          end
        join_none
      end
      wait_running();
      if (phase == 2 || phase == 4) begin
        wait_cycles(600);
        open_window(2000);
        stop_traffic();
        for (int k = 0; k < PORTS; k++) begin
          int q;
          q = (k + 1) % PRIOS;
          if (phase == 2 && gbps(tx_window_beats[k]) < 108.7)
            fail($sformatf("port %0d delivered %0.2f Gb/s of 64- and 65-byte frames", k, gbps(tx_window_beats[k])));
          if (phase == 4 && (tx_window_prio_beats[k][q] < rx_window_prio_beats[k][q] * 99 / 100 || rx_window_prio_beats[k][q] < 900))
            fail($sformatf("port %0d priority %0d took %0d beats and delivered %0d", k, q, rx_window_prio_beats[k][q], tx_window_prio_beats[k][q]));
        end
        if (phase == 4)
          for (int k = 0; k < PORTS; k++) begin
            wait_sent(k);
            load_credit(k, k, 1023);
            load_credit(k, (k + 2) % PRIOS, 1023);
          end
      end
      drain_all(phase >= 5);
      pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
      wait_cycles(20);
    end
  endtask

  // A priority starts a frame at most every three cycles, so frames of three beats still leave back to back.
  task automatic three_beat_frames(int k, int q);
    /*verilator no_inline_task*/
    int frames;
    int base;
    int waited;
    int idle;
    longint first;
    frames = 24;
    stall_mode[k] = 3;
    for (int i = 0; i < frames; i++)
      send(k, q, 33 + (5 * i) % 16);
    wait_sent(k);
    wait_cycles(20);
    base = n_delivered[k][q];
    stall_mode[k] = 0;
    waited = 0;
    while (!tx_open[k] && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    first = tx_last_any[k];
    while (n_delivered[k][q] < base + frames && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    idle = int'(tx_last_any[k] - first) + 1 - 3 * frames;
    if (n_delivered[k][q] < base + frames || idle != 0)
      fail($sformatf("port %0d priority %0d: %0d frames of three beats left with %0d idle cycles", k, q,
                     n_delivered[k][q] - base, idle));
  endtask

  // A frame can complete in the cycle in which the only frame queued before it starts. Pairs of frames,
  // the second one to twelve beats long, put that cycle at every distance from the first one's end.
  task automatic complete_at_start(int k, int q);
    /*verilator no_inline_task*/
    for (int beats = 1; beats <= 12; beats++) begin
      send(k, q, 64);
      send(k, q, 16 * beats, 40);
    end
    wait_sent(k);
  endtask

  // Lets the given number of beats leave, then holds fab_tx_ready low again.
  task automatic pass_beats_then_hold(int k, int beats);
    /*verilator no_inline_task*/
    int waited;
    pass_beats[k] = beats;
    stall_mode[k] = 4;
    waited = 0;
    while (pass_beats[k] > 0 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (pass_beats[k] > 0)
      fail($sformatf("port %0d: %0d beats never left", k, pass_beats[k]));
    stall_mode[k] = 3;
  endtask

  // Waits until fab_tx_ready has been low for 50 cycles with the stage full and the bench knows
  // which beat sits behind the pin beat.
  task automatic wait_stage_full(int k);
    /*verilator no_inline_task*/
    int waited;
    waited = 0;
    while (!(ahead_known[k] && tx_stall_run[k] >= 50) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!ahead_known[k])
      fail($sformatf("port %0d: the bench cannot name the beat behind the pin beat", k));
  endtask

  // A cell returns to the free list once its data has been read, which can be before it leaves, so
  // during a stall FREE_CELLS is only bounded by the occupancy.
  task automatic stage_counts(int k, int q, int occupancy, int sent, int admitted, int dropped, bit held);
    /*verilator no_inline_task*/
    logic [31:0] data;
    if (held && (!fab_tx_valid[k] || fab_tx_ready[k]))
      fail($sformatf("port %0d: no beat held on fab_tx", k));
    if (!m_sync[k] || n_released[k][q] != sent || n_sent[k][q] - n_dropped[k][q] != admitted || n_dropped[k][q] != dropped)
      fail($sformatf("bench model of port %0d priority %0d: %0d sent, %0d admitted, %0d dropped, the test expects %0d, %0d and %0d",
                     k, q, n_released[k][q], n_sent[k][q] - n_dropped[k][q], n_dropped[k][q], sent, admitted, dropped));
    check_occupancy(k, q, occupancy, 0);
    read_reg(port_addr(k, FREE_CELLS), data);
    if (held ? data < 32'(CELLS - occupancy) : data != 32'(CELLS - occupancy))
      fail($sformatf("port %0d: FREE_CELLS reads %0d with %0d cells held", k, data, occupancy));
    expect_reg(prio_addr(k, q, TX_FRAMES), 32'(sent));
    expect_reg(prio_addr(k, q, RX_FRAMES), 32'(admitted));
    expect_reg(prio_addr(k, q, DROP_FRAMES), 32'(dropped));
    if (held && (!fab_tx_valid[k] || fab_tx_ready[k]))
      fail($sformatf("port %0d: the stall ended during the reads", k));
  endtask

  // While fab_tx_ready is low the output stage holds two beats, and a cell whose last beat is among
  // them has left the buffer. Only the guaranteed minimum of 3 cells admits here, so every frame
  // that arrives during a stall shows whether admission sees the cells that have left.
  task automatic fabric_stall_occupancy(int k);
    /*verilator no_inline_task*/
    int q;
    q = (k + 3) % PRIOS;
    set_port(k, SHARED_SIZE, 0);
    set_prio(k, q, GMIN, 3);
    stall_mode[k] = 3;
    load_credit(k, q, 1023);

    // stage full of one-beat frames
    send(k, q, 9);
    send(k, q, 16);
    wait_sent(k);
    wait_stage_full(k);
    stage_counts(k, q, 0, 2, 2, 0, 1'b1);

    // three more take the guaranteed minimum, and a fourth is dropped
    for (int i = 0; i < 4; i++)
      send(k, q, 1 + 5 * i);
    wait_sent(k);
    wait_cycles(40);
    stage_counts(k, q, 3, 2, 5, 1, 1'b1);
    stall_mode[k] = 0;
    drain(k);
    stage_counts(k, q, 0, 5, 5, 1, 1'b0);

    // three cells, held at beats 0, 6 and 17
    stall_mode[k] = 3;
    send(k, q, 300);
    wait_sent(k);
    wait_stage_full(k);
    stage_counts(k, q, 3, 5, 6, 1, 1'b1);
    pass_beats_then_hold(k, 6);
    wait_stage_full(k);
    stage_counts(k, q, 2, 5, 6, 1, 1'b1);
    send(k, q, 64);
    send(k, q, 64);
    wait_sent(k);
    wait_cycles(40);
    stage_counts(k, q, 3, 5, 7, 2, 1'b1);
    pass_beats_then_hold(k, 11);
    wait_stage_full(k);
    stage_counts(k, q, 1, 6, 7, 2, 1'b1);
    send(k, q, 1);
    send(k, q, 128);
    send(k, q, 100);
    wait_sent(k);
    wait_cycles(40);
    stage_counts(k, q, 3, 6, 9, 3, 1'b1);
    stall_mode[k] = 0;
    drain(k);
    stage_counts(k, q, 0, 9, 9, 3, 1'b0);
    if (n_unsure[k][q] != 0)
      fail($sformatf("port %0d priority %0d: %0d admission decisions were left open", k, q, n_unsure[k][q]));

    set_prio(k, q, GMIN, 16);
    set_port(k, SHARED_SIZE, 384);
  endtask

  // R5: fab_tx_ready low for 1 to 10 cycles at every beat of a frame
  task automatic test_stalls();
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++) begin
      running++;
      fork
        automatic int port = k;
        begin
          fabric_stall_occupancy(port);
          running--;
        end
      join_none
    end
    wait_running();
    check_all_credits();

    credits_everywhere('{0, 2, 5, 7});
    for (int k = 0; k < PORTS; k++) begin
      running++;
      fork
        automatic int port = k;
        begin
          three_beat_frames(port, port % 2 == 0 ? 2 : 5);
          complete_at_start(port, port % 2 == 0 ? 2 : 5);
          running--;
        end
      join_none
    end
    wait_running();

    for (int k = 0; k < PORTS; k++) begin
      stall_mode[k] = 2;
      for (int i = 0; i < 100; i++)
        send(k, (i + k) % 4 == 0 ? 0 : (i + k) % 4 == 1 ? 2 : (i + k) % 4 == 2 ? 5 : 7, 160, 7);
    end
    for (int k = 0; k < PORTS; k++)
      drain(k);

    // random ready with every frame size, then ready toggling each cycle
    for (int k = 0; k < PORTS; k++) begin
      stall_mode[k] = 1;
      ready_percent[k] = 55 + 5 * k;
      auto_traffic(k, '{1, 15, 16, 17, 64, 127, 128, 129, 700, 2000}, '{0, 2, 5, 7}, 20);
    end
    wait_cycles(3000);
    for (int k = 0; k < PORTS; k++)
      ready_percent[k] = 50;
    wait_cycles(1000);
    stop_traffic();
    for (int k = 0; k < PORTS; k++)
      drain(k);
    for (int k = 0; k < PORTS; k++) begin
      stall_mode[k] = 0;
      check_empty(k, 1'b1);
    end
    check_all_credits();
  endtask

  // R6: link memory load with alternating priorities, then drops part way on both cell parities
  task automatic test_parity();
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++) begin
      int held;
      held = (k + 1) % PRIOS;
      set_port(k, LOSSLESS, 1 << held);
      set_prio(k, held, HEADROOM, 16);
      load_credit(k, k, 1023);
      load_credit(k, held, 100);
      fabric_returns[k][held] = 1'b0;
      for (int i = 0; i < 1200; i++)
        send(k, i % 2 == 0 ? k : held, 64);
    end
    for (int k = 0; k < PORTS; k++) begin
      wait_sent(k);
      auto_traffic(k, '{64}, '{k});
    end
    wait_cycles(400);
    open_window(2000);
    stop_traffic();
    for (int k = 0; k < PORTS; k++) begin
      if (gbps(tx_window_beats[k]) < 108.7 || gbps(rx_window_beats[k]) < 108.7)
        fail($sformatf("port %0d with priority %0d held: %0.2f Gb/s in, %0.2f Gb/s out", k, (k + 1) % PRIOS,
                       gbps(rx_window_beats[k]), gbps(tx_window_beats[k])));
      fabric_returns[k][(k + 1) % PRIOS] = 1'b1;
      load_credit(k, (k + 1) % PRIOS, 1023);
    end
    drain_all(1'b1);
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    wait_cycles(20);

    // a low threshold drops frames part way while the fabric stalls, on both cell parities
    for (int k = 0; k < PORTS; k++) begin
      set_port(k, SHARED_SIZE, 40);
      for (int j = 2; j < 4; j++) begin
        set_prio(k, (k + j) % PRIOS, SHIFT, 0);
        set_prio(k, (k + j) % PRIOS, GMIN, 8);
      end
      stall_mode[k] = 1;
      ready_percent[k] = 60;
      auto_traffic(k, '{300, 500, 1000, 129, 64}, '{(k + 2) % PRIOS, (k + 3) % PRIOS});
    end
    wait_cycles(1000);
    for (int k = 0; k < PORTS; k++) begin
      load_credit(k, (k + 2) % PRIOS, 1023);
      load_credit(k, (k + 3) % PRIOS, 1023);
    end
    wait_cycles(5000);
    stop_traffic();
    for (int k = 0; k < PORTS; k++)
      stall_mode[k] = 0;
    drain_all(1'b1);

    // frames of three cells and more start from an idle fabric while one-beat frames keep the link memories busy
    for (int k = 0; k < PORTS; k++) begin
      set_port(k, SHARED_SIZE, 384);
      load_credit(k, (k + 4) % PRIOS, 1023);
      for (int i = 0; i < 12; i++) begin
        send(k, (k + 4) % PRIOS, 257 + 64 * i);
        for (int j = 0; j < 16; j++)
          send(k, (k + 5) % PRIOS, 1 + j);
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      wait_sent(k);
      load_credit(k, (k + 5) % PRIOS, 1023);
    end
    drain_all(1'b1);
  endtask

  // Resets

  task automatic pulse_reset(bit core, bit ctrl, int length, int release_phase = -1);
    /*verilator no_inline_task*/
    @(negedge clk);
    if (core) begin
      rst_n = 1'b0;
      core_epoch++;
    end
    if (ctrl) begin
      ctrl_rst_n = 1'b0;
      ctrl_epoch++;
      axi_idle();
    end
    if (core)
      core_reset_model();
    repeat (length - 1) @(negedge clk);
    while (release_phase >= 0 && ctrl_phase != release_phase[0])
      @(negedge clk);
    @(negedge clk);
    if (core)
      rst_n = 1'b1;
    if (ctrl)
      ctrl_rst_n = 1'b1;
  endtask

  task automatic core_reset_model();
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        fabric_returns[k][q] = 1'b1;
    reset_model(1'b0);
  endtask

  task automatic background_traffic();
    for (int k = 0; k < PORTS; k++)
      auto_traffic(k, '{64, 200, 700, 1518}, '{0, 3, 6}, 4);
  endtask

  task automatic reload_credits();
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++)
      foreach (fabric_held[k][q])
        while (fabric_held[k][q] != 0)
          @(negedge clk);
    credits_everywhere('{0, 3, 6});
  endtask

  task automatic test_resets();
    /*verilator no_inline_task*/
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    reload_credits();
    set_prio(2, 6, GMIN, 20);

    // port 5 keeps an XOFF request of priority 1 waiting into the first reset
    set_port(5, LOSSLESS, 8'h02);
    set_prio(5, 1, GMIN, 0);
    set_prio(5, 1, SHIFT, 7);
    pause_hold[5] = 1'b1;
    for (int i = 0; i < 4; i++)
      send(5, 1, 512);
    background_traffic();
    wait_cycles(800);
    if (!pause_req_valid[5])
      fail("port 5: no pause request waiting before the reset");

    // core reset alone, released on each phase, with an access in the first ctrl cycle after it
    for (int phase = 0; phase < 2; phase++) begin
      pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES + phase * 3, phase);
      pause_hold[5] = 1'b0;
      expect_reg(prio_addr(2, 6, GMIN), 16);
      expect_reg(ID, 32'h5046_0100);
      wait_cycles(300);
      for (int k = 0; k < PORTS; k++)
        for (int q = 0; q < PRIOS; q++)
          if (n_delivered[k][q] != 0)
            fail($sformatf("port %0d priority %0d sent a frame before its credits were loaded again", k, q));
      check_credit(1, 3);
      check_credit(6, 0);
      reload_credits();
      wait_cycles(600);
      set_prio(2, 6, GMIN, 20);
    end

    // core reset while every fabric output stage holds two beats, which it discards
    for (int k = 0; k < PORTS; k++)
      stall_mode[k] = 3;
    wait_cycles(60);
    if (fab_tx_valid != '1)
      fail($sformatf("fab_tx_valid %b: not every port holds a beat before the reset", fab_tx_valid));
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    for (int k = 0; k < PORTS; k++)
      stall_mode[k] = 0;
    wait_cycles(300);
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        if (n_delivered[k][q] != 0)
          fail($sformatf("port %0d priority %0d sent a frame before its credits were loaded again", k, q));
    reload_credits();
    wait_cycles(600);
    set_prio(2, 6, GMIN, 20);

    // control reset alone while a read is on its way to port 7
    for (int phase = 0; phase < 2; phase++) begin
      fork
        axi_access(AXI_READ, prio_addr(7, 2, GMIN), '0, '0, data, response, done);
        begin
          wait_cycles(6 + 3 * phase);
          pulse_reset(1'b0, 1'b1, CONTROL_RESET_CYCLES, phase);
        end
      join
      expect_reg(prio_addr(2, 6, GMIN), 20);
      expect_reg(prio_addr(7, 2, GMIN), 16);
      wait_cycles(400);
    end

    // both together, each at its minimum length, then both for the core's during a write whose response waits
    fork
      pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
      pulse_reset(1'b0, 1'b1, CONTROL_RESET_CYCLES);
    join
    expect_reg(ID, 32'h5046_0100);
    expect_reg(prio_addr(2, 6, GMIN), 16);
    reload_credits();
    wait_cycles(400);
    axi_bready_random = 1'b0;
    axi_access(AXI_HOLD, prio_addr(4, 1, HEADROOM), 32'd5, 4'hF, data, response, done);
    if (!s_axi_bvalid)
      fail("no BVALID to hold across the reset");
    pulse_reset(1'b1, 1'b1, CORE_RESET_CYCLES);
    repeat (6) begin
      ctrl_cycle(ctrl_epoch);
      if (s_axi_bvalid || s_axi_rvalid)
        fail("a response is still valid after both resets");
    end
    s_axi_bready = 1'b1;
    expect_reg(prio_addr(4, 1, HEADROOM), 0);
    write_reg(prio_addr(4, 1, HEADROOM), 9);
    expect_reg(prio_addr(4, 1, HEADROOM), 9);
    reload_credits();
    set_prio(2, 6, GMIN, 20);
    wait_cycles(400);

    // control reset longer than a core reset that starts inside it, and the other way round
    fork
      pulse_reset(1'b0, 1'b1, 20);
      begin
        wait_cycles(5);
        pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
      end
    join
    expect_reg(prio_addr(2, 6, GMIN), 16);
    reload_credits();
    wait_cycles(300);
    fork
      pulse_reset(1'b1, 1'b0, 20);
      begin
        wait_cycles(4);
        pulse_reset(1'b0, 1'b1, CONTROL_RESET_CYCLES);
      end
    join
    expect_reg(ID, 32'h5046_0100);
    reload_credits();
    wait_cycles(600);
    stop_traffic();
    drain_all(1'b1);
  endtask

  // R3 and R4: a reset of either domain in every cycle of an access to port 7
  task automatic test_bridge();
    /*verilator no_inline_task*/
    logic [15:0] target;
    logic [15:0] other;
    int depth;
    target = prio_addr(7, 7, HYSTERESIS);
    other = port_addr(7, SHARED_SIZE);
    depth = 44;
    void'($value$plusargs("depth=%d", depth));
    for (int core = 0; core < 2; core++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset < depth; offset++) begin
          logic [31:0] old_value;
          logic [31:0] new_value;
          logic [31:0] data;
          logic [1:0] response;
          bit done;
          old_value = 32'(100 + offset);
          new_value = 32'(600 + offset);
          write_reg(target, old_value);
          write_reg(other, 32'(200 + offset));
          fork
            begin
              if (write)
                axi_access(AXI_WRITE, target, new_value, 4'hF, data, response, done);
              else
                axi_access(AXI_READ, target, '0, '0, data, response, done);
            end
            begin
              wait_cycles(offset);
              pulse_reset(core[0], !core[0], core ? CORE_RESET_CYCLES : CONTROL_RESET_CYCLES, offset % 2);
            end
          join
          if (done) begin
            if (!core && response != OKAY)
              fail($sformatf("access cut at %0d by a control reset answered %0d", offset, response));
            if (core && response == SLVERR && !write && data != 0)
              fail($sformatf("read cut at %0d by a core reset returned %08h with SLVERR", offset, data));
            if (!write && response == OKAY && data != old_value)
              fail($sformatf("read cut at %0d returned %08h, expected %08h", offset, data, old_value));
          end else if (core) begin
            fail($sformatf("access cut at %0d by a core reset was never answered", offset));
          end
          expect_reg(ID, 32'h5046_0100);
          if (core) begin
            expect_reg(other, 384);
            expect_reg(target, 8);
          end else begin
            expect_reg(other, 32'(200 + offset));
            read_reg(target, data);
            if (data != old_value && !(write && data == new_value))
              fail($sformatf("HYSTERESIS after a control reset at %0d reads %08h", offset, data));
          end
        end
      end
    end
  endtask

  // Register map
  task automatic check_field(logic [15:0] address, logic [31:0] mask, logic [31:0] reset_value);
    /*verilator no_inline_task*/
    logic [31:0] data;
    expect_reg(address, reset_value);
    write_reg(address, 32'hFFFF_FFFF);
    expect_reg(address, mask);
    write_reg(address, 32'h0);
    expect_reg(address, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      write_reg(address, 32'hA5C3_5A3C, 4'(1 << lane));
      expect_reg(address, 32'hA5C3_5A3C & mask & (32'hFF << (8 * lane)));
      write_reg(address, 32'h0);
    end
    write_reg(address, reset_value);
  endtask

  function automatic logic [31:0] own_value(int k, int q, int field, logic [31:0] mask);
    logic [31:0] value;
    value = mix32(32'(k * 4096 + q * 64 + field) ^ 32'h5A5A_0000) & mask;
    return value == 0 ? mask & 32'h0000_0155 : value;
  endfunction

  function automatic logic [3:0] own_strobe(int k, int q, int field);
    logic [3:0] strobe;
    strobe = 4'(mix32(32'(k * 4096 + q * 64 + field) ^ 32'h00C3_0000));
    return strobe == 4'h0 ? 4'hF : strobe;
  endfunction

  function automatic logic [31:0] lanes_of(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Every field of every port and priority: reset value, then a value of its own written through
  // some of its byte lanes, read back after all are written.
  task automatic register_sweep();
    /*verilator no_inline_task*/
    logic [15:0] port_fields [5];
    logic [31:0] port_masks [5];
    logic [31:0] port_resets [5];
    logic [11:0] prio_fields [11];
    logic [31:0] prio_masks [11];
    logic [31:0] prio_resets [11];
    port_fields = '{PORT_CTRL, SHARED_SIZE, INT_ENABLE, FRAMING_ERRORS, LOSSLESS};
    port_masks = '{32'h1, 32'h3FF, 32'h3FF, 32'hFFFF_FFFF, 32'hFF};
    port_resets = '{32'h1, 32'd384, 32'h0, 32'h0, 32'h0};
    prio_fields = '{GMIN, SHIFT, HEADROOM, HYSTERESIS, PAUSE_TIME, REFRESH, WATCHDOG, RX_FRAMES, DROP_FRAMES, TX_FRAMES, XOFF_COUNT};
    prio_masks = '{32'h3FF, 32'h7, 32'h3FF, 32'h3FF, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    prio_resets = '{32'd16, 32'd1, 32'd0, 32'd8, 32'hFFFF, 32'h8000, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

    expect_reg(ID, 32'h5046_0100);
    expect_reg(QUANTA_PERIOD, 32'h0004_5A1D);
    expect_reg(IRQ_STATUS, 0);
    expect_reg(IRQ_MASK, 0);
    for (int q = 0; q < PRIOS; q++) begin
      expect_reg(quantum_addr(q), 9216);
      write_reg(quantum_addr(q), own_value(8, q, 0, 32'hFFFF), own_strobe(8, q, 0));
    end
    for (int k = 0; k < PORTS; k++) begin
      for (int q = 0; q < PRIOS; q++) begin
        expect_reg(credit_addr(k, q), 0);
        write_reg(credit_addr(k, q), own_value(k, q, 1, 32'h3FF));
      end
      expect_reg(port_addr(k, FREE_CELLS), 512);
      expect_reg(port_addr(k, INT_STATUS), 0);
      expect_reg(port_addr(k, PAUSE_STATE), 0);
      for (int q = 0; q < PRIOS; q++) begin
        expect_reg(prio_addr(k, q, OCCUPANCY), 0);
        expect_reg(prio_addr(k, q, THRESHOLD), 192);
      end
      for (int i = 0; i < 5; i++) begin
        expect_reg(port_addr(k, port_fields[i][11:0]), port_resets[i]);
        write_reg(port_addr(k, port_fields[i][11:0]), own_value(k, 8, i, port_masks[i]), own_strobe(k, 8, i));
      end
      for (int q = 0; q < PRIOS; q++)
        for (int i = 0; i < 11; i++) begin
          expect_reg(prio_addr(k, q, prio_fields[i]), prio_resets[i]);
          write_reg(prio_addr(k, q, prio_fields[i]), own_value(k, q, 16 + i, prio_masks[i]), own_strobe(k, q, 16 + i));
        end
    end

    for (int q = 0; q < PRIOS; q++)
      expect_reg(quantum_addr(q), merged(9216, own_value(8, q, 0, 32'hFFFF), own_strobe(8, q, 0), 32'hFFFF));
    for (int k = 0; k < PORTS; k++) begin
      for (int q = 0; q < PRIOS; q++)
        expect_reg(credit_addr(k, q), 32'h0001_0000 | own_value(k, q, 1, 32'h3FF));
      for (int i = 0; i < 5; i++)
        expect_reg(port_addr(k, port_fields[i][11:0]), merged(port_resets[i], own_value(k, 8, i, port_masks[i]), own_strobe(k, 8, i), port_masks[i]));
      for (int q = 0; q < PRIOS; q++)
        for (int i = 0; i < 11; i++)
          expect_reg(prio_addr(k, q, prio_fields[i]),
                     merged(prio_resets[i], own_value(k, q, 16 + i, prio_masks[i]), own_strobe(k, q, 16 + i), prio_masks[i]));
    end

    // Lanes left out of a write keep their ones: all ones, then zeros through lanes 3 to 1.
    for (int q = 0; q < PRIOS; q++)
      for (int i = 0; i < 7; i++) begin
        write_reg(prio_addr(3, q, prio_fields[i]), 32'hFFFF_FFFF);
        write_reg(prio_addr(3, q, prio_fields[i]), 32'h0, 4'hE);
        expect_reg(prio_addr(3, q, prio_fields[i]), prio_masks[i] & 32'hFF);
      end

    // back to the reset values
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    wait_cycles(20);
  endtask

  function automatic logic [31:0] merged(logic [31:0] old, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
    return ((old & ~lanes_of(strobe)) | (data & lanes_of(strobe))) & mask;
  endfunction

  task automatic test_registers();
    /*verilator no_inline_task*/
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    int minimums [2];
    minimums = '{200, 24};

    register_sweep();

    // thresholds right after a core reset, every priority within its minimum
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        send(k, q, 200);
    for (int k = 0; k < PORTS; k++)
      wait_sent(k);
    wait_cycles(10);
    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++) begin
        expect_reg(prio_addr(k, q, OCCUPANCY), 2);
        expect_reg(prio_addr(k, q, THRESHOLD), 192);
      end
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    wait_cycles(20);

    // QUANTUM bit 15 through each byte lane, read back at once
    for (int q = 0; q < PRIOS; q++) begin
      write_reg(quantum_addr(q), 32'h0);
      expect_reg(quantum_addr(q), 32'h0);
      write_reg(quantum_addr(q), 32'hFFFF_8000, 4'h2);
      expect_reg(quantum_addr(q), 32'h8000);
      write_reg(quantum_addr(q), 32'hFFFF_0012, 4'h1);
      expect_reg(quantum_addr(q), 32'h8012);
      write_reg(quantum_addr(q), 32'h0000_7F00, 4'h2);
      expect_reg(quantum_addr(q), 32'h7F12);
      write_reg(quantum_addr(q), 32'(cfg_quantum[q]));
      expect_reg(quantum_addr(q), 32'(cfg_quantum[q]));
    end

    // byte lanes
    check_field(QUANTA_PERIOD, 32'h00FF_FFFF, 32'h0004_5A1D);
    check_field(IRQ_MASK, 32'hFF, 0);
    check_field(quantum_addr(5), 32'hFFFF, 9216);
    for (int k = 0; k < PORTS; k++) begin
      check_field(prio_addr(k, (k + 3) % 8, WATCHDOG), 32'hFF_FFFF, 0);
      check_field(port_addr(k, FRAMING_ERRORS), 32'hFFFF_FFFF, 0);
    end

    // credit: bits 9:0, with bit 16 set by the first write
    write_reg(credit_addr(4, 3), 32'hFFFF_FFFF);
    expect_reg(credit_addr(4, 3), 32'h0001_03FF);
    write_reg(credit_addr(4, 3), 32'h0000_0000);
    expect_reg(credit_addr(4, 3), 32'h0001_0000);
    credit_enabled[4][3] = 1'b1;

    // read-only registers ignore writes
    write_reg(port_addr(5, FREE_CELLS), 32'h0);
    write_reg(port_addr(5, PAUSE_STATE), 32'hFFFF);
    write_reg(prio_addr(5, 2, OCCUPANCY), 32'h55);
    write_reg(prio_addr(5, 2, THRESHOLD), 32'h55);
    write_reg(ID, 32'h0);
    write_reg(IRQ_STATUS, 32'hFF);
    expect_reg(port_addr(5, FREE_CELLS), 512);
    expect_reg(port_addr(5, PAUSE_STATE), 0);
    expect_reg(prio_addr(5, 2, OCCUPANCY), 0);
    expect_reg(prio_addr(5, 2, THRESHOLD), 192);
    expect_reg(ID, 32'h5046_0100);
    expect_reg(IRQ_STATUS, 0);

    // holes and unmapped regions
    for (int region = 9; region < 16; region++) begin
      write_reg({4'(region), 12'h004}, 32'h1234);
      read_reg({4'(region), 12'h004}, data);
    end
    write_reg(port_addr(2, 12'h0F8), 32'hFFFF_FFFF);
    expect_reg(port_addr(2, 12'h0F8), 0);
    write_reg(port_addr(2, 12'h134), 32'hFFFF_FFFF);
    expect_reg(port_addr(2, 12'h134), 0);
    write_reg(16'h0020, 32'hFFFF_FFFF);
    expect_reg(16'h0020, 0);
    expect_reg(prio_addr(6, 1, GMIN) | 16'h3, 16);
    write_reg(prio_addr(6, 1, GMIN) | 16'h2, 21);
    expect_reg(prio_addr(6, 1, GMIN) | 16'h1, 21);
    cfg_gmin[6][1] = 21;

    // a write and a read presented together on one register
    axi_access(AXI_BOTH, prio_addr(6, 2, HEADROOM), 32'd77, 4'hF, data, response, done);
    if (!done || data != 77)
      fail($sformatf("a read presented with a write to the same register returned %0d", data));
    cfg_headroom[6][2] = 77;

    // framing errors on every port, counted and flagged
    credits_everywhere('{0, 1, 2, 3, 4, 5, 6, 7}, 200);
    for (int k = 0; k < PORTS; k++) begin
      int q;
      q = (k + 6) % 8;
      set_port(k, INT_ENABLE, 10'h100);
      send(k, q, 300);
      send_broken(k, q, 1, 16);
      send(k, q, 300);
      send_broken(k, q, 2, 500, 12);
      send(k, q, 64);
      send_broken(k, q, 3, 100);
      send(k, q, 1);

      // Even ports run past the oversize limit, so the rest of that frame is discarded up to its eop.
      // The stray beats after each discard must count again.
      send_broken(k, q, 4, k % 2 == 0 ? 9300 : 9232);
      send_broken(k, q, 1, 16);
      send(k, q, 9216);
      send_broken(k, q, 5, 700);
      send_broken(k, q, 6, 5);
      send(k, q, 200);
    end
    write_reg(IRQ_MASK, 32'hA5);
    for (int k = 0; k < PORTS; k++)
      drain(k);
    for (int k = 0; k < PORTS; k++) begin
      expect_reg(port_addr(k, FRAMING_ERRORS), 32'(m_framing_errors[k]));
      if (m_framing_errors[k] != 7)
        fail($sformatf("the bench counted %0d framing errors on port %0d, not 7", m_framing_errors[k], k));
      check_interrupts(k);
    end
    wait_cycles(20);
    expect_reg(IRQ_STATUS, 32'hFF);
    if (irq_sample !== 1'b1)
      fail("irq low with every port flagged and some unmasked");
    for (int k = 0; k < PORTS; k++) begin
      write_reg(port_addr(k, INT_STATUS), 32'h0);
      check_interrupts(k);
      write_reg(port_addr(k, INT_STATUS), 32'h100);
      m_int_status[k][8] = 1'b0;
      check_interrupts(k);
      wait_cycles(20);
      expect_reg(IRQ_STATUS, (32'hFF << (k + 1)) & 32'hFF);
      if (irq_sample !== ((32'hA5 & (32'hFF << (k + 1))) != 0))
        fail($sformatf("irq is %0d with IRQ_STATUS %02h and IRQ_MASK a5", irq_sample, (32'hFF << (k + 1)) & 32'hFF));
    end
    write_reg(IRQ_MASK, 32'h00);

    // Cut frames walk their cells back while a jumbo frame of the same priority leaves, so a sent cell
    // and a returned one often leave in the same cycle: first all below the guaranteed minimum, then
    // with most of the jumbo frame in the shared pool.
    foreach (minimums[round]) begin
      for (int k = 0; k < PORTS; k++) begin
        int q;
        q = (k + 2) % 8;
        set_prio(k, q, GMIN, minimums[round]);
        send(k, q, 9216);
        for (int i = 0; i < 6; i++)
          send_broken(k, q, 2, 2000, 60 + 3 * i);
        send(k, q, 64);
      end
      for (int k = 0; k < PORTS; k++)
        drain(k);
    end
    for (int k = 0; k < PORTS; k++)
      set_prio(k, (k + 2) % 8, GMIN, 16);

    // counters load on a write and count on from there
    write_reg(prio_addr(2, 4, RX_FRAMES), 1000);
    write_reg(prio_addr(2, 4, TX_FRAMES), 32'hFFFF_FFFF);
    for (int i = 0; i < 3; i++)
      send(2, 4, 100);
    drain(2);
    expect_reg(prio_addr(2, 4, RX_FRAMES), 1003);
    expect_reg(prio_addr(2, 4, TX_FRAMES), 2);
    write_reg(prio_addr(2, 4, RX_FRAMES), 32'(n_delivered[2][4]));
    write_reg(prio_addr(2, 4, TX_FRAMES), 32'(n_released[2][4]));

    // every length near the beat and cell edges, on every port and priority
    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < 24; i++)
        send(k, (i + k) % 8, i < 17 ? i + 1 : i == 17 ? 127 : i == 18 ? 128 : i == 19 ? 129 : i == 20 ? 255 : i == 21 ? 256 : i == 22 ? 257 : 9216);
    drain_all(1'b1);
    for (int k = 0; k < PORTS; k++)
      check_counters(k);
  endtask

  // Random traffic, stalls, credits and pause handshakes at once
  task automatic test_random();
    /*verilator no_inline_task*/
    int prios [$];
    prios = '{0, 1, 2, 3, 4, 5, 6, 7};
    pause_ready_percent = 70;
    refresh_checks = 1'b0;
    axi_bready_random = 1'b1;
    set_quanta_period(32'h0000_8000);
    for (int k = 0; k < PORTS; k++) begin
      set_port(k, LOSSLESS, 8'(rnd()));
      set_port(k, SHARED_SIZE, rnd_range(100, 300));
      for (int q = 0; q < PRIOS; q++) begin
        set_prio(k, q, SHIFT, rnd_range(0, 3));
        set_prio(k, q, HEADROOM, rnd_range(0, 20));
        set_prio(k, q, REFRESH, rnd_range(2, 40));
        set_prio(k, q, PAUSE_TIME, rnd_range(50, 400));
      end
    end
    credits_everywhere(prios, 300);
    for (int k = 0; k < PORTS; k++) begin
      stall_mode[k] = 1;
      ready_percent[k] = rnd_range(60, 100);
      gen_idle_percent[k] = rnd_range(0, 20);
      fabric_delay[k] = rnd_range(2, 80);
      auto_traffic(k, '{1, 16, 33, 64, 65, 128, 129, 300, 777, 1518, 4000, 9216}, prios, rnd_range(0, 3));
    end
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(1500);
      for (int k = 0; k < PORTS; k++) begin
        logic [31:0] data;
        ready_percent[k] = rnd_range(40, 100);
        read_reg(prio_addr(k, rnd_range(0, 7), OCCUPANCY), data);
      end
    end
    stop_traffic();
    pause_ready_percent = 100;
    for (int k = 0; k < PORTS; k++)
      stall_mode[k] = 0;
    axi_bready_random = 1'b0;
    drain_all(1'b0);
    for (int k = 0; k < PORTS; k++)
      check_counters(k);
  endtask

  // ctrl_phase from a power-up state that no common reset has set: the core reset alone, then the
  // control reset alone, and accesses by the master, which follows ctrl_phase. The AXI edge check
  // of the monitor judges every change of the AXI outputs from then on. The run that holds this
  // test starts from random register values, with a seed under which the divider's enable and
  // ctrl_phase registers power up unequal.
  task automatic test_ctrl_phase();
    /*verilator no_inline_task*/
    int changes;
    logic [41:0] outputs;
    reset_model(1'b1);
    axi_idle();
    rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_cycles(6);
    pulse_reset(1'b1, 1'b0, CORE_RESET_CYCLES);
    wait_cycles(19);
    pulse_reset(1'b0, 1'b1, CONTROL_RESET_CYCLES);
    judging = 1'b1;
    wait_cycles(8);

    changes = 0;
    fork
      begin
        expect_reg(ID, 32'h5046_0100);
        set_prio(3, 5, GMIN, 33);
        expect_reg(prio_addr(3, 5, GMIN), 33);
        write_reg(IRQ_MASK, 32'h5A);
        expect_reg(IRQ_MASK, 32'h5A);
        expect_reg(QUANTA_PERIOD, 32'h0004_5A1D);
        write_reg(IRQ_MASK, 32'h0);
      end
      begin
        outputs = {s_axi_awready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
        repeat (400) begin
          @(negedge clk);
          if ({s_axi_awready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} != outputs[3:0])
            changes++;
          outputs[3:0] = {s_axi_awready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
        end
      end
    join
    if (changes < 8)
      fail($sformatf("only %0d changes of the AXI handshake outputs to judge ctrl_phase by", changes));
    if (phase_misses > 0)
      fail($sformatf("ctrl_phase was low before %0d changes of the AXI outputs after the core reset and the control reset alone", phase_misses));
    wait_cycles(20);
  endtask

  // Frames of 1 to 48 bytes of random priority back to back, then the same with every 25th frame
  // cut by a new sop after 2 to 5 cells, whose returns keep the link manager busy, then long frames
  // among short ones. The monitor fails every cycle inside a started frame with fab_tx_ready high
  // and fab_tx_valid low.
  task automatic test_gapless();
    /*verilator no_inline_task*/
    int sizes [$];
    int prios [$];
    int long_sizes [6];
    for (int i = 1; i <= 48; i++)
      sizes.push_back(i);
    prios = '{0, 1, 2, 3, 4, 5, 6, 7};
    long_sizes = '{1518, 9216, 4000, 300, 2000, 129};
    credits_everywhere(prios, 500);
    for (int k = 0; k < PORTS; k++)
      auto_traffic(k, sizes, prios);
    wait_cycles(1500);
    stop_traffic();

    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < 1200; i++)
        if (i % 25 == 0)
          send_broken(k, rnd_range(0, 7), 2, 2000, rnd_range(9, 40));
        else
          send(k, rnd_range(0, 7), rnd_range(1, 48));
    for (int k = 0; k < PORTS; k++)
      wait_sent(k);

    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < 6; i++) begin
        send(k, (k + i) % PRIOS, long_sizes[i]);
        for (int j = 0; j < 3; j++)
          send(k, (k + i + j + 1) % PRIOS, 1 + (7 * (i + j)) % 48);
      end
    drain_all(1'b1);
  endtask

  // Frames of priorities 1 and 2 arrive in turn, so each priority's cells are of one parity, and
  // wait behind zero credits with a jumbo frame of priority 3. Priority 1 then drains, which leaves
  // 40 more free cells of its parity than of the other, and one-beat frames arrive back to back
  // while the jumbo frame leaves. They all take cells of that parity, and their commits write its
  // link memory in every cycle, so the jumbo frame's reads of its next cells' link words wait. No
  // frame may stop part way.
  task automatic test_gapless_skew();
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++) begin
      for (int q = 1; q < 4; q++)
        load_credit(k, q, 0);
      for (int q = 4; q < PRIOS; q++)
        load_credit(k, q, 500);
    end
    for (int k = 0; k < PORTS; k++) begin
      for (int i = 0; i < 40; i++) begin
        send(k, 1, 16, 2);
        send(k, 2, 16, 2);
      end
      send(k, 3, 9216 - 128 * k);
    end
    for (int k = 0; k < PORTS; k++)
      wait_sent(k);
    wait_cycles(50);

    for (int k = 0; k < PORTS; k++)
      load_credit(k, 1, 500);
    wait_cycles(300);
    for (int k = 0; k < PORTS; k++)
      load_credit(k, 3, 500);
    wait_cycles(20);
    for (int k = 0; k < PORTS; k++)
      for (int i = 0; i < 60; i++)
        send(k, 4 + i % 4, 1 + (i * 5) % 16);
    wait_cycles(1500);

    for (int k = 0; k < PORTS; k++)
      for (int q = 0; q < PRIOS; q++)
        load_credit(k, q, 500);
    drain_all(1'b1);
  endtask

  // A long dropped frame and three short ones walk their cells back while six one-cell frames of
  // other priorities arrive, with the buffer nearly empty. Ports 0 to 3 drop by admission, ports 4
  // to 7 by framing errors: an oversize frame and frames cut by a short middle beat.
  task automatic free_cells_port(int k);
    /*verilator no_inline_task*/
    bit framing;
    int p;
    int cut [3];
    int others [4];
    int base;
    int delivered;
    int drops;
    int waited;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] free_cells;
    string cause;
    framing = k >= 4;
    cause = framing ? "frames cut by framing errors" : "frames dropped by admission";
    p = k;
    cut = '{5, 12, 20};
    for (int i = 0; i < 4; i++)
      others[i] = (k + 4 + i) % PRIOS;
    set_port(k, SHARED_SIZE, 0);
    set_prio(k, p, GMIN, framing ? 72 : 71);
    for (int i = 1; i <= 3; i++)
      set_prio(k, (k + i) % PRIOS, GMIN, framing ? 3 : 1);
    for (int q = 0; q < PRIOS; q++)
      load_credit(k, q, 400);

    base = 0;
    foreach (others[i])
      base += n_delivered[k][others[i]];
    if (framing)
      send_broken(k, p, 4, 9232);
    else
      send(k, p, 9216);
    for (int i = 1; i <= 3; i++)
      if (framing)
        send_broken(k, (k + i) % PRIOS, 5, 400, cut[i - 1]);
      else
        send(k, (k + i) % PRIOS, rnd_range(129, 256));
    for (int i = 0; i < 6; i++)
      send(k, others[i % 4], rnd_range(1, 128), rnd_range(0, 4));
    wait_sent(k);
    read_reg(port_addr(k, FREE_CELLS), free_cells);

    waited = 0;
    delivered = 0;
    while (delivered < 6 && waited < 600) begin
      @(negedge clk);
      waited++;
      delivered = -base;
      foreach (others[i])
        delivered += n_delivered[k][others[i]];
    end
    drops = 0;
    foreach (others[i]) begin
      read_reg(prio_addr(k, others[i], DROP_FRAMES), data);
      drops += int'(data);
    end
    read_reg(port_addr(k, INT_STATUS), status);
    if (delivered != 6 || drops != 0 || status[9])
      fail($sformatf("port %0d: %0d of 6 one-cell frames of priorities %0d %0d %0d %0d delivered, their DROP_FRAMES sum to %0d, INT_STATUS %03h, FREE_CELLS %0d, after %s",
                     k, delivered, others[0], others[1], others[2], others[3], drops, status, free_cells, cause));

    // Frames that the block refused would hold up the drain, so the bench forgets them.
    if (delivered != 6)
      foreach (others[i]) begin
        counters_loose[k][others[i]] = 1'b1;
        while (expected[k*PRIOS+others[i]].size() > 0) begin
          void'(expected[k*PRIOS+others[i]].pop_front());
          n_dropped[k][others[i]]++;
        end
      end
    drain(k);
    check_drained(k, p);
    if (!framing)
      check_counts_of(k, p);
  endtask

  task automatic test_free_cells();
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++) begin
      running++;
      fork
        automatic int port = k;
        begin
          free_cells_port(port);
          running--;
        end
      join_none
    end
    wait_running();
    check_all_credits();
  endtask

  // A lossless priority q first takes headroom behind a lossy priority p that holds half the pool:
  // three frames of 1,024 bytes, then a largest frame that crosses into XOFF on its ninth cell and
  // runs on into the headroom. p drains and frees the pool, and a largest frame of q follows. The
  // MAC obeys pause 96 cycles (12 cells) after it takes an XOFF.
  task automatic headroom_port(int k);
    /*verilator no_inline_task*/
    int p;
    int q;
    int waited;
    logic [31:0] data;
    int headroom_used;
    p = k;
    q = (k + 1) % PRIOS;
    set_port(k, SHARED_SIZE, 200);
    set_port(k, LOSSLESS, 1 << q);
    for (int i = 0; i < PRIOS; i++)
      set_prio(k, i, GMIN, 0);
    set_prio(k, q, SHIFT, 1);
    set_prio(k, q, HEADROOM, 84);
    set_prio(k, q, HYSTERESIS, 4);
    set_prio(k, p, SHIFT, 0);
    load_credit(k, p, 0);
    load_credit(k, q, 0);
    mac_reaction[k] = 96;

    for (int i = 0; i < 10; i++)
      send(k, p, 1280);
    wait_sent(k);
    wait_cycles(40);
    check_occupancy(k, p, 100, 0);
    for (int i = 0; i < 3; i++)
      send(k, q, 1024, 2);
    send(k, q, 9216, 2);
    wait_sent(k);
    wait_cycles(60);
    read_reg(prio_addr(k, q, OCCUPANCY), data);
    headroom_used = int'(data[25:16]);
    if (!mac_xoff[k][q] || headroom_used < 47)
      fail($sformatf("port %0d priority %0d: XOFF taken %0d, %0d headroom cells in use, the case needs XOFF and more than 46",
                     k, q, mac_xoff[k][q], headroom_used));

    // p drains, then the MAC sends a largest frame of q as soon as it may
    load_credit(k, p, 300);
    waited = 0;
    while (n_delivered[k][p] < 10 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(20);
    send(k, q, 9216);
    wait_cycles(800);
    load_credit(k, q, 300);
    drain(k);
    read_reg(prio_addr(k, q, DROP_FRAMES), data);
    if (data != 0 || n_delivered[k][q] != 5)
      fail($sformatf("port %0d priority %0d: DROP_FRAMES reads %0d and %0d of 5 frames left, with HEADROOM 84 and %0d headroom cells in use at the first XOFF",
                     k, q, data, n_delivered[k][q], headroom_used));
    check_drained(k, q);
    mac_reaction[k] = -1;
  endtask

  task automatic test_headroom();
    /*verilator no_inline_task*/
    for (int k = 0; k < PORTS; k++) begin
      running++;
      fork
        automatic int port = k;
        begin
          headroom_port(port);
          running--;
        end
      join_none
    end
    wait_running();
  endtask

  // CREDIT written while a grant holds every credit of the count, with 118 frames of one cell
  // still queued behind the two in the output stage. From the write on, at most the written count
  // may leave besides those two, and the count then reads what was written less what left after it.
  task automatic credit_write_port(int k, int round, int written);
    /*verilator no_inline_task*/
    int q;
    int base;
    int sent;
    int reads;
    logic [31:0] data;
    q = (k + 2 + round) % PRIOS;
    fabric_returns[k][q] = 1'b0;
    stall_mode[k] = 3;
    load_credit(k, q, 300);
    for (int i = 0; i < 120; i++)
      send(k, q, 1 + (7 * i) % 16);
    wait_sent(k);
    wait_cycles(40);
    reads = 0;
    do begin
      read_reg(credit_addr(k, q), data);
      reads++;
    end while (data[9:0] != 0 && reads < 20);
    if (data[9:0] != 0)
      fail($sformatf("port %0d priority %0d: CREDIT still reads %0d with 120 frames queued", k, q, data[9:0]));

    load_credit(k, q, written);
    credit_count[k][q] += 2;
    wait_cycles(4);
    base = n_delivered[k][q];
    stall_mode[k] = 0;
    wait_cycles(600);
    sent = n_delivered[k][q] - base;
    read_reg(credit_addr(k, q), data);
    if (sent > written + 2)
      fail($sformatf("port %0d priority %0d: %0d cells left after CREDIT was written with %0d under a grant, at most %0d may (2 held in the output stage), and CREDIT reads %0d",
                     k, q, sent, written, written + 2, data[9:0]));
    else if (sent >= 2 && data[9:0] != 10'(written + 2 - sent))
      fail($sformatf("port %0d priority %0d: CREDIT reads %0d after it was written with %0d and %0d cells left after the write, expected %0d",
                     k, q, data[9:0], written, sent - 2, written + 2 - sent));

    fabric_returns[k][q] = 1'b1;
    load_credit(k, q, 1023);
    drain(k);
  endtask

  // Two rounds write 39 or 40, which cover the cells that the port has
  // started, and eight more write 4, below them, so that every port and
  // priority meets a write it must hold frames for.
  task automatic test_credit_write();
    /*verilator no_inline_task*/
    for (int round = 0; round < 10; round++) begin
      for (int k = 0; k < PORTS; k++) begin
        running++;
        fork
          automatic int port = k;
          automatic int written = (round < 2) ? 39 + (k + round) % 2 : 4;
          automatic int r = round;
          begin
            credit_write_port(port, r, written);
            running--;
          end
        join_none
      end
      wait_running();
    end
    check_all_credits();
  endtask
