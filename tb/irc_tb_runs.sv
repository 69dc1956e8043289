// ============================================================================
// irc_tb_runs.sv
// Runs of the irc testbench
// ============================================================================

package irc_tb_runs_pkg;

  import irc_model_pkg::*;
  import irc_tb_pkg::*;
  import irc_tb_engine_pkg::*;

  class irc_runs extends irc_engine;

    function new(virtual irc_tb_bus bus_handle);
      super.new(bus_handle);
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    function int stagger_interval(int index);
      int base;
      case (index % 3)
        0:       base = 9000;
        1:       base = 10000;
        default: base = 11000;
      endcase
      return base + random.range(-40, 40);
    endfunction

    function settings_t make_settings(int hit_level, int strong_level, int min_count, int window, int age_shift,
                                      logic [127:0] weights);
      settings_t settings;
      settings.hit_threshold    = 12'(hit_level);
      settings.strong_threshold = 12'(strong_level);
      settings.min_count        = 4'(min_count);
      settings.window           = 24'(window);
      settings.age_shift        = 5'(age_shift);
      settings.weights          = weights;
      return settings;
    endfunction

    function void scatter_targets(int count, int low_amplitude, int high_amplitude);
      sweep_scene.targets.delete();
      for (int t = 0; t < count; t++) begin
        sweep_scene.add_target(random.range(12, 2030), random.range(0, 2), random.range(low_amplitude, high_amplitude));
      end
    endfunction

    // Noise, leaking and spiking interference, and 24 strong targets
    function void busy_scene();
      sweep_scene.noise_max        = 'h2FF;
      sweep_scene.leak_percent     = 30;
      sweep_scene.spikes           = 24;
      sweep_scene.spike_range_low  = 8;
      sweep_scene.spike_range_high = 2030;
      scatter_targets(24, 'h900, 'hFFF);
    endfunction

    function void drift_targets();
      foreach (sweep_scene.targets[t]) begin
        if (random.chance(20)) sweep_scene.targets[t].range += random.chance(50) ? 1 : -1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // workload: sustained sweeps at full rate, figures for throughput and latency
    // ------------------------------------------------------------------------

    task run_workload();
      int sweeps;
      sweeps = 14;
      configure(make_settings('h300, 'hA00, 3, 60000, 12, weight_table(255, 32)));
      busy_scene();

      full_rate = 1'b1;
      sink_always();
      for (int s = 0; s < sweeps; s++) begin
        drift_targets();
        queue_sweep(stagger_interval(s), random.range(0, 7));
      end

      // Status reads alongside, as firmware would poll
      while (source_queue.size() > 0 || source_busy) begin
        axi_check(REG_SWEEPS);
        ticks(300);
        axi_check(REG_BANK_STATUS + 12'(4 * random.range(0, num_banks - 1)));
        ticks(300);
      end
      wait_drained();
      full_rate = 1'b0;

      if (latency_count == 0 || sweep_cycles_count < 10) begin
        fail($sformatf("workload measured %0d latencies and %0d sweep spacings", latency_count, sweep_cycles_count));
      end
      $display("FIGURE cycles_per_sweep %0d", sweep_cycles_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      if (sweep_cycles_max != SWEEP_CYCLES || sweep_cycles_min != SWEEP_CYCLES) begin
        fail($sformatf("cycles per sweep from %0d to %0d, expected %0d", sweep_cycles_min, sweep_cycles_max, SWEEP_CYCLES));
      end
      if (latency_max != LATENCY || latency_min != LATENCY || latency_max > LATENCY_LIMIT) begin
        fail($sformatf("latency from %0d to %0d cycles, expected %0d", latency_min, latency_max, LATENCY));
      end
      check_status_registers();
    endtask

    // ------------------------------------------------------------------------
    // interval: single sweeps on the radar's interval, the block idle between
    // ------------------------------------------------------------------------

    // Power windows open and close at the falling edge at which a header is
    // presented, half a cycle before the edge that accepts it, because the
    // port inputs already change a quarter cycle before that edge. An idle
    // stretch starts IDLE_SETTLE cycles after the last output beat left, by
    // when the vout gate has passed its last edge and the credit of that
    // beat is back in the input's count, three edges after it left.
    localparam int IDLE_SETTLE = 8;

    longint idle_open_step;
    longint idle_cycles;

    task interval_idle(int length, logic [11:0] address, output realtime start_ns);
      while (cycle < last_output_edge + IDLE_SETTLE) tick();
      bus.idle_window = !wrong_is("idle_flag");
      start_ns        = $realtime;
      idle_open_step  = cycle;

      // One status read, as firmware polls once an interval
      while (cycle < idle_open_step + length / 3) tick();
      axi_check(address);
      while (cycle < idle_open_step + length - 1) tick();
    endtask

    task interval_burst(int index, output realtime start_ns, output realtime end_ns);
      longint present_step;
      longint start;
      int     last;

      drift_targets();
      counted_at_header.delete();
      captured.delete();
      capture_on = 1'b1;
      queue_sweep(stagger_interval(index), random.range(0, 7));

      // The header is presented at the next step, which ends the idle stretch
      tick();
      bus.idle_window = 1'b0;
      start_ns        = $realtime;
      present_step    = cycle;
      if (idle_open_step >= 0) idle_cycles += cycle - idle_open_step;
      idle_open_step = -1;
      if (!source_busy || !source_current.header) fail("interval: the header was not presented after the idle stretch");

      wait_source_idle();
      start = cycle;
      while (in_flight.size() > 0) begin
        tick();
        watchdog(start, 200, "interval burst drain");
      end
      capture_on = 1'b0;
      end_ns     = last_output_ns;

      // One beat in and one beat out in every cycle of the sweep
      last = captured.size() - 1;
      if (last_header_accept_edge != present_step + 1 ||
          last_accept_edge - last_header_accept_edge != SWEEP_CYCLES - 1) begin
        fail($sformatf("interval: sweep %0d accepted from edge %0d to %0d, presented before edge %0d, expected %0d cycles",
                       sweep_serial, last_header_accept_edge, last_accept_edge, present_step + 1, SWEEP_CYCLES));
      end
      if (captured.size() != SWEEP_CYCLES || captured[0].header !== 1'b1 ||
          captured[last].at_edge - captured[0].at_edge != SWEEP_CYCLES - 1) begin
        fail($sformatf("interval: sweep %0d left as %0d output beats over %0d cycles, expected %0d in %0d",
                       sweep_serial, captured.size(), (last < 0) ? 0 : captured[last].at_edge - captured[0].at_edge + 1,
                       SWEEP_CYCLES, SWEEP_CYCLES));
      end
      if (counted_at_header.size() != 1 || counted_at_header[0] != num_banks - 1) begin
        fail($sformatf("scenario: interval sweep %0d integrates %0d stored sweeps, expected %0d", sweep_serial,
                       (counted_at_header.size() > 0) ? counted_at_header[0] : 0, num_banks - 1));
      end
    endtask

    task run_interval();
      settings_t settings;
      realtime   burst_start_ns;
      realtime   burst_end_ns;
      realtime   idle_start_ns;
      realtime   idle_end_ns;
      realtime   short_start_ns;
      realtime   short_end_ns;
      realtime   unused_ns;
      longint    start;
      logic [31:0] bank_state;

      settings = make_settings('h300, 'hA00, 3, 150000, 13, weight_table(255, 32));
      configure(settings);
      busy_scene();
      quiet_inputs   = 1'b1;
      axi_jitter     = 1'b0;
      idle_open_step = -1;
      idle_cycles    = 0;
      full_rate      = 1'b1;
      sink_always();

      // Every bank filled by sweeps back to back
      for (int s = 0; s < num_banks; s++) begin
        drift_targets();
        queue_sweep(stagger_interval(s), random.range(0, 7));
      end
      wait_source_idle();
      start = cycle;
      while (in_flight.size() > 0) begin
        tick();
        watchdog(start, 200, "drain after the first sweeps");
      end
      if (sweep_cycles_count != num_banks - 1 || sweep_cycles_min != SWEEP_CYCLES || sweep_cycles_max != SWEEP_CYCLES) begin
        fail($sformatf("interval: %0d sweeps back to back took %0d to %0d cycles each, expected %0d", num_banks,
                       sweep_cycles_min, sweep_cycles_max, SWEEP_CYCLES));
      end
      for (int b = 0; b < num_banks; b++) begin
        bank_state = model.bank_status(b);
        if (!bank_state[31]) fail($sformatf("scenario: bank %0d holds no sweep after the first sweeps", b));
      end
      spacing_check = 1'b0;

      // Firmware restages and commits the same settings while the block
      // idles, which opens the configuration gate for one cycle each
      interval_idle(1500, REG_SWEEPS, unused_ns);
      axi_write(REG_HIT_THRESHOLD, {20'd0, settings.hit_threshold});
      commit();

      // Two intervals: burst, long idle, burst, short idle, burst
      interval_burst(num_banks, burst_start_ns, burst_end_ns);
      interval_idle(6000, REG_BANK_STATUS + 12'(4 * random.range(0, num_banks - 1)), idle_start_ns);
      interval_burst(num_banks + 1, idle_end_ns, unused_ns);
      interval_idle(3000, REG_SWEEPS, short_start_ns);
      interval_burst(num_banks + 2, short_end_ns, unused_ns);
      full_rate     = 1'b0;
      spacing_check = 1'b1;

      // A broken idle flag must not pass unseen
      if (bus.idle_checks_bound) begin
        $display("irc_tb: %0d idle cycles checked at the clock gates, %0d configuration gate cycles after a write",
                 bus.idle_cycles_checked, bus.idle_cfg_openings);
        if (bus.idle_cycles_checked != idle_cycles || bus.idle_cfg_openings != 2) begin
          fail($sformatf("interval: the idle gate checks saw %0d cycles and %0d configuration gate cycles, expected %0d and 2",
                         bus.idle_cycles_checked, bus.idle_cfg_openings, idle_cycles));
        end
      end

      $display("FIGURE burst_start_ns %0.1f", burst_start_ns);
      $display("FIGURE burst_end_ns %0.1f", burst_end_ns);
      $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
      $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
      $display("FIGURE idle_short_start_ns %0.1f", short_start_ns);
      $display("FIGURE idle_short_end_ns %0.1f", short_end_ns);
      check_status_registers();
    endtask

    // ------------------------------------------------------------------------
    // banks: every stored sweep used back to back, as with gaps; gain steady
    // ------------------------------------------------------------------------

    task run_banks();
      source_beat_t replay[$];
      output_record_t first_pass[$];
      int sweeps;
      int level;
      int value;
      int low_counted;
      int high_counted;

      // Back to back, stored offsets 5 to 7, all banks in the window
      sweeps = num_banks + 3;
      configure(make_settings('h400, 'hC00, 0, 'hFFFFFF, 13, weight_table(250, 10)));
      sweep_scene.noise_max = 'hFFF;
      sweep_scene.targets.delete();
      sweep_scene.spikes = 0;
      sweep_scene.leak_percent = 0;
      for (int s = 0; s < sweeps; s++) queue_sweep(10000 + random.range(-300, 300), random.range(5, 7));
      replay = source_queue;

      counted_at_header.delete();
      captured.delete();
      capture_on  = 1'b1;
      full_rate   = 1'b1;
      wait_drained();
      full_rate   = 1'b0;
      capture_on  = 1'b0;
      first_pass  = captured;

      for (int s = num_banks; s < sweeps; s++) begin
        if (s < counted_at_header.size() && counted_at_header[s] != num_banks - 1) begin
          fail($sformatf("scenario: sweep %0d integrates %0d stored sweeps, expected %0d", s, counted_at_header[s],
                         num_banks - 1));
        end
      end
      if (sweep_cycles_count < sweeps - 1) fail("back-to-back sweeps were not measured at 1,025 cycles");

      // Same sweeps after a core reset, with gaps between and inside sweeps
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_open();
      captured.delete();
      capture_on = 1'b1;
      foreach (replay[i]) begin
        replay[i].gap = replay[i].header ? 60 : (random.chance(2) ? random.range(1, 6) : 0);
        source_queue.push_back(replay[i]);
      end
      sink_random(85, 0, 0, 0);
      wait_drained();
      capture_on = 1'b0;

      if (captured.size() != first_pass.size()) begin
        fail($sformatf("with gaps %0d output beats, back to back %0d", captured.size(), first_pass.size()));
      end else begin
        foreach (captured[i]) begin
          if (captured[i].data !== first_pass[i].data || captured[i].flag !== first_pass[i].flag ||
              captured[i].header !== first_pass[i].header) begin
            fail($sformatf("%s differs with gaps: 0x%08h, back to back 0x%08h", beat_name(captured[i].sweep,
                           captured[i].beat), captured[i].data, first_pass[i].data));
            break;
          end
        end
      end

      // Flat table and a staggered interval: the output level stays steady
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_open();
      configure(make_settings('h400, 'hC00, 0, 40000, 10, flat_table('h40)));
      level = 'h5A5;
      sweep_scene.noise_max = level;
      sweep_scene.targets.delete();
      counted_at_header.delete();
      captured.delete();
      capture_on = 1'b1;
      full_rate  = 1'b1;
      for (int s = 0; s < 10; s++) begin
        queue_beat(1'b1, header_data(stagger_interval(s), random.range(0, 7)), 0, 0);
        for (int k = 0; k < 1024; k++) queue_beat(1'b0, {12'(level), 12'(level)}, 0, 0);
      end
      wait_drained();
      full_rate  = 1'b0;
      capture_on = 1'b0;
      foreach (captured[i]) begin
        if (captured[i].beat >= 0 && 2 * captured[i].beat + 1 <= 2040) begin
          for (int c = 0; c < 2; c++) begin
            value = int'(captured[i].data[16*c +: 16]);
            if (value < 16 * level - 1 || value > 16 * level) begin
              fail($sformatf("%s: level 0x%04h, expected 0x%04h or one less", beat_name(captured[i].sweep,
                             captured[i].beat), value, 16 * level));
              break;
            end
          end
        end
      end
      low_counted  = 100;
      high_counted = 0;
      for (int s = 5; s < counted_at_header.size(); s++) begin
        if (counted_at_header[s] < low_counted) low_counted = counted_at_header[s];
        if (counted_at_header[s] > high_counted) high_counted = counted_at_header[s];
      end
      if (low_counted == high_counted) fail("scenario: the stagger did not change the number of integrated sweeps");
      check_status_registers();
    endtask

    // ------------------------------------------------------------------------
    // gating: growing target, steady targets at the range ends, gating off
    // ------------------------------------------------------------------------

    task run_gating();
      int sweeps;
      int first_strong;
      int index;
      int since;
      bit expected;
      int flagged;

      // A target that grows stays gated only while enough past sweeps lack it
      configure(make_settings('h400, 'h900, 5, 'hFFFFFF, 12, flat_table('h40)));
      sweep_scene.noise_max        = 'h2FF;
      sweep_scene.leak_percent     = 20;
      sweep_scene.spikes           = 6;
      sweep_scene.spike_range_low  = 700;
      sweep_scene.spike_range_high = 1400;
      sweep_scene.targets.delete();
      sweep_scene.add_target(600, 0, 500);
      sweep_scene.add_target(1700, 0, 300);
      sweeps       = num_banks + 6;
      first_strong = sweep_serial + num_banks + 1;
      captured.delete();
      capture_on = 1'b1;
      for (int s = 0; s < sweeps; s++) begin
        if (s >= num_banks) sweep_scene.targets[0].amplitude = 2500 + 40 * (s - num_banks);
        sweep_scene.targets[1].amplitude = 300 + 250 * s;
        if (sweep_scene.targets[1].amplitude > 'hFFF) sweep_scene.targets[1].amplitude = 'hFFF;
        queue_sweep(10000, random.range(0, 7), 1024, 1, 3);
      end
      wait_drained();
      capture_on = 1'b0;
      for (int s = first_strong; s < first_strong + 6; s++) begin
        since    = s - first_strong;
        expected = (num_banks - 1 - since) >= 5;
        index    = capture_find(s, 300);
        if (index < 0) begin
          fail($sformatf("%s was not captured", beat_name(s, 300)));
        end else if (captured[index].flag[0] !== expected) begin
          fail($sformatf("%s: flag of range cell 600 is %b, expected %b, %0d sweeps after the target became strong",
                         beat_name(s, 300), captured[index].flag[0], expected, since));
        end
      end

      // Steady targets at the first and last ranges are never gated
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_open();
      configure(make_settings('h400, 'hA00, 1, 'hFFFFFF, 12, flat_table('h40)));
      sweep_scene.targets.delete();
      sweep_scene.add_target(0, 0, 'hE00);
      sweep_scene.add_target(1, 0, 'hE00);
      sweep_scene.add_target(2046, 0, 'hE00);
      sweep_scene.add_target(2047, 0, 'hE00);
      sweep_scene.leak_percent     = 50;
      sweep_scene.spikes           = 8;
      sweep_scene.spike_range_low  = 100;
      sweep_scene.spike_range_high = 1900;
      sweeps = num_banks + 10;
      captured.delete();
      capture_on = 1'b1;
      full_rate  = 1'b1;
      for (int s = 0; s < sweeps; s++) begin
        queue_sweep(10000 + random.range(-100, 100), (s < num_banks) ? 3 + (s % 5) : ((s % 2) ? 0 : random.range(0, 7)));
      end
      wait_drained();
      full_rate  = 1'b0;
      capture_on = 1'b0;
      flagged = 0;
      foreach (captured[i]) begin
        if ((captured[i].beat == 0 || captured[i].beat == 1023) && captured[i].flag !== 2'b00) begin
          fail($sformatf("%s: steady target gated, flags %b", beat_name(captured[i].sweep, captured[i].beat),
                         captured[i].flag));
        end
        if (captured[i].beat >= 0 && captured[i].flag != 2'b00) flagged++;
      end
      if (flagged == 0) fail("scenario: no interference was gated with a minimum count of one");

      // Thresholds at their edges, then a minimum count of zero
      sweep_scene.spikes     = 40;
      sweep_scene.spike_low  = 'h9FF;
      sweep_scene.spike_high = 'hA00;
      sweep_scene.noise_max  = 'h400;
      for (int s = 0; s < 2; s++) queue_sweep(10000, random.range(0, 7));
      wait_drained();
      configure(make_settings('h400, 'hA00, 0, 'hFFFFFF, 12, flat_table('h40)));
      sweep_scene.spike_low  = 'hC00;
      sweep_scene.spike_high = 'hFFF;
      captured.delete();
      capture_on = 1'b1;
      for (int s = 0; s < 3; s++) queue_sweep(10000, random.range(0, 7));
      wait_drained();
      capture_on = 1'b0;
      foreach (captured[i]) begin
        if (captured[i].flag !== 2'b00) begin
          fail($sformatf("%s: gated with a minimum count of zero", beat_name(captured[i].sweep, captured[i].beat)));
          break;
        end
      end
      check_status_registers();
    endtask

    // ------------------------------------------------------------------------
    // flow: input gaps, long output stalls, the end of a sweep
    // ------------------------------------------------------------------------

    task run_flow();
      int sweep_a;
      longint beat_zero_step;

      configure(make_settings('h300, 'hA00, 2, 50000, 11, weight_table(200, 40)));
      sweep_scene.noise_max        = 'h3FF;
      sweep_scene.leak_percent     = 30;
      sweep_scene.spikes           = 16;
      sweep_scene.spike_range_low  = 0;
      sweep_scene.spike_range_high = 2047;
      scatter_targets(16, 'h800, 'hFFF);

      // Input gaps, gaps in the last four beats, long output stalls
      sink_random(70, 4, 100, 400);
      queue_sweep(10000, 7, 1024, 10, 12, 1);
      queue_sweep(10500, 0, 1024, 10, 12, 1);
      queue_sweep(9500, 7, 1024, 3, 30, 1);
      wait_source_idle();
      sink_random(30, 0, 0, 0);
      queue_sweep(10000, 5, 1024, 5, 5, 1);
      wait_drained();
      if (refused_cycles < 1000 || longest_stall < 300) begin
        fail($sformatf("scenario: vi_ready refused beats in %0d cycles, longest output stall %0d cycles",
                       refused_cycles, longest_stall));
      end

      // After beat 1,023 the next header and its data beat 0 back to back,
      // then 50 idle cycles: the ended sweep must leave meanwhile
      sink_always();
      sweep_a = sweep_serial + 1;
      queue_sweep(10000, 3);
      sweep_scene.build(7);
      queue_beat(1'b1, header_data(10000, 7), 0, 0);
      queue_beat(1'b0, {sweep_scene.cells[1], sweep_scene.cells[0]}, 0, 0);
      wait_source_idle();
      beat_zero_step = cycle;
      ticks(LATENCY + 8);
      if (in_flight.size() != 2 || in_flight[0].sweep != sweep_a + 1) begin
        fail($sformatf("%0d beats inside the design %0d cycles after the sweep ended, expected only the next header and beat 0",
                       in_flight.size(), LATENCY + 8));
      end
      for (int k = 1; k < 1024; k++) begin
        queue_beat(1'b0, {sweep_scene.cells[2 * k + 1], sweep_scene.cells[2 * k]}, 0, (k == 1) ? beat_zero_step + 50 : 0);
      end
      wait_drained();

      // Offsets 0 and 7 at full rate
      full_rate = 1'b1;
      queue_sweep(10000, 0);
      queue_sweep(10000, 7);
      queue_sweep(10000, 7);
      queue_sweep(10000, 0);
      wait_drained();
      full_rate = 1'b0;
      check_status_registers();
    endtask

    // ------------------------------------------------------------------------
    // framing: short, long and stray beats, counters while they move
    // ------------------------------------------------------------------------

    task run_framing();
      logic [31:0] previous;
      axi_transfer transfer;

      configure(make_settings('h400, 'hB00, 2, 'hFFFFFF, 12, weight_table(128, 64)));
      sweep_scene.noise_max    = 'h5FF;
      sweep_scene.leak_percent = 20;
      sweep_scene.spikes       = 10;
      scatter_targets(10, 'h900, 'hFFF);

      // Stray beats before the first header, then the first sweeps
      queue_strays(5);
      queue_sweep(10000, 2);
      wait_drained();
      check_status_registers();

      // A sweep cut after 500 beats, then a full sweep with no gap
      queue_sweep(10000, 4, 500);
      full_rate = 1'b1;
      queue_sweep(10000, 6);
      wait_source_idle();
      full_rate = 1'b0;
      wait_drained();
      check_status_registers();

      // A long sweep, then sweeps of 0, 1 and 3 beats back to back
      queue_sweep(10000, 1, 1036);
      queue_sweep(1000, 3, 0);
      queue_sweep(1000, 5, 1);
      queue_sweep(1000, 7, 3);
      queue_sweep(10000, 0);
      queue_sweep(1000, 3, 0);
      queue_sweep(1000, 3, 0);
      queue_sweep(1000, 3, 0);
      queue_sweep(1000, 5, 3);
      queue_sweep(1000, 6, 1);
      queue_sweep(1000, 2, 0);
      queue_sweep(10000, 7);
      wait_drained();
      check_status_registers();

      // STRAY_BEATS read back to back while it counts past 255
      queue_strays(300);
      previous = 0;
      while (source_queue.size() > 0 || source_busy) begin
        transfer = make_transfer(1'b0, REG_STRAY_BEATS, 32'd0, 4'h0);
        transfer.address_delay  = 0;
        transfer.response_delay = 0;
        wait_transfer(transfer);
        if (transfer.read_data < previous) fail($sformatf("STRAY_BEATS went back from %0d to %0d", previous, transfer.read_data));
        previous = transfer.read_data;
      end

      // SWEEPS and BANK_STATUS read while a sweep completes
      queue_sweep(10000, 3, 1024);
      while (source_queue.size() > 0 || source_busy) begin
        axi_check(REG_SWEEPS);
        axi_check(REG_BANK_STATUS + 12'(4 * random.range(0, num_banks - 1)));
        axi_check(REG_STATUS);
      end
      wait_drained();

      // Ages saturate at 2^24 - 1, inside and just outside the window
      queue_sweep(10000, 4);
      for (int h = 0; h < 18; h++) queue_sweep('hFFFFF, h % 8, 0);
      wait_drained();
      check_status_registers();
      queue_sweep(10000, 6);
      wait_drained();
      configure(make_settings('h400, 'hB00, 2, 'hFFFFFE, 12, weight_table(128, 64)));
      for (int h = 0; h < 18; h++) queue_sweep('hFFFFF, h % 8, 0);
      queue_sweep(10000, 2);
      wait_drained();
      check_status_registers();

      // First sweeps after a core reset, strays included
      core_reset_assert();
      queue_strays(3);
      ticks(CORE_RESET_MIN);
      core_reset_release();
      queue_sweep(10000, 5);
      queue_sweep(10000, 1);
      wait_drained();
      check_status_registers();
    endtask

    // ------------------------------------------------------------------------
    // stream: flow control, then framing from both resets
    // ------------------------------------------------------------------------

    // The framing part starts as a run of its own would: both domains reset,
    // the random sources as after start_bench and the same cfg_clk phase
    task run_stream();
      longint unsigned random_state;
      longint unsigned engine_state;
      longint          start_cycle;

      random_state = random.state;
      engine_state = engine_random.state;
      start_cycle  = cycle;
      run_flow();

      wait_axi_idle();
      wait_drained();
      core_reset_assert();
      cfg_reset_assert();
      ticks(CFG_RESET_MIN);
      core_reset_release();
      cfg_reset_release();
      wait_core_open();
      wait_cfg_open();
      while ((cycle - start_cycle) % 2 != 0) tick();
      random.state        = random_state;
      engine_random.state = engine_state;
      run_framing();
    endtask

    // ------------------------------------------------------------------------
    // config: registers, commits at a header, staging across a header
    // ------------------------------------------------------------------------

    task run_config();
      axi_transfer write_transfer;
      axi_transfer read_transfer;
      settings_t set_a;
      settings_t set_b;
      settings_t set_x;
      longint base;
      logic [11:0] address;

      // Identity and reset values
      axi_check(REG_ID);
      axi_check(REG_ID | 12'h003);
      axi_check(REG_CONTROL);
      check_staging_registers();
      check_status_registers();

      // Unmapped and read-only addresses
      axi_check(12'h00C);
      axi_check(12'h024);
      axi_check(12'h028);
      axi_check(12'h02C);
      axi_check(12'h04C);
      axi_check(12'h07C);
      for (int b = num_banks; b <= 9; b++) axi_check(REG_BANK_STATUS + 12'(4 * b));
      axi_check(12'h0A8);
      axi_check(12'h0FC);
      axi_check(12'h100);
      axi_check(12'h7FC);
      axi_check(12'hFFC);
      for (int i = 0; i < 6; i++) begin
        address = 12'(random.word());
        axi_check(address);
      end
      axi_write(REG_ID, 32'hFFFF_FFFF);
      axi_write(REG_STATUS, 32'hFFFF_FFFF);
      axi_write(REG_SHORT_SWEEPS, 32'hFFFF_FFFF);
      axi_write(REG_STRAY_BEATS, 32'hFFFF_FFFF);
      axi_write(REG_SWEEPS, 32'hFFFF_FFFF);
      axi_write(REG_BANK_STATUS, 32'hFFFF_FFFF);
      axi_write(REG_BANK_STATUS + 12'(4 * (num_banks - 1)), 32'hFFFF_FFFF);
      axi_write(12'h00C, 32'hFFFF_FFFF);
      axi_write(12'h0A4, 32'hFFFF_FFFF);
      axi_write(12'hFFC, 32'hFFFF_FFFF);
      axi_check(REG_ID);
      check_status_registers();

      // Every staging register: all ones, byte strobes, low address bits
      for (int w = 4; w <= 15; w++) begin
        if (w >= 9 && w <= 11) continue;
        address = 12'(4 * w);
        axi_write(address, 32'hFFFF_FFFF);
        axi_check(address);
        axi_write(address | 12'(random.range(1, 3)), 32'(random.word()), 4'(random.word()));
        axi_check(address);
        axi_write(address, 32'(random.word()), 4'b0101);
        axi_check(address | 12'h002);
        axi_write(address, 32'(random.word()), 4'b1010);
        axi_check(address);
        axi_write(address, 32'(random.word()), 4'b0000);
        axi_check(address);
      end

      // A write and a read of one register at one edge
      for (int i = 0; i < 4; i++) begin
        address = (i < 2) ? REG_HIT_THRESHOLD : REG_WEIGHT2;
        write_transfer = make_transfer(1'b1, address, 32'(random.word()), 4'hF);
        write_transfer.address_delay = 0;
        write_transfer.data_delay    = 0;
        read_transfer = make_transfer(1'b0, address, 32'd0, 4'h0);
        read_transfer.align_to_write = 1'b1;
        wait_transfer(write_transfer);
        wait_transfer(read_transfer);
        if (read_transfer.address_edge != write_transfer.write_edge) begin
          fail($sformatf("scenario: read at edge %0d, write edge %0d", read_transfer.address_edge, write_transfer.write_edge));
        end
        axi_check(address);
      end

      // CONTROL acts on byte 0 alone and reads as zero
      configure(make_settings('h400, 'hC00, 0, 'hFFFFFF, 12, flat_table('h40)));
      axi_write(REG_WEIGHT0, 32'h1020_3000);
      axi_write(REG_CONTROL, 32'h0000_0001, 4'b1110);
      axi_write(REG_CONTROL, 32'h0000_0100, 4'hF);
      axi_write(REG_CONTROL, 32'h0101_0100, 4'b1110);
      axi_check(REG_CONTROL);

      // Stored sweeps, so that the weights show in the output
      sweep_scene.noise_max = 'hFFF;
      sweep_scene.targets.delete();
      sweep_scene.spikes = 0;
      queue_sweep(10, 2);
      queue_sweep(10, 5);
      queue_sweep(10, 1, 40);
      wait_drained();

      // A commit at each edge around a header's loading edge
      set_a = make_settings('h400, 'hC00, 0, 'hFFFFFF, 12, flat_table('h40));
      set_b = make_settings('h300, 'hC00, 0, 'hFFFFFF, 12, {{15{8'hF0}}, 8'h10});
      for (int delta = -3; delta <= 3; delta++) begin
        for (int parity = 0; parity < 2; parity++) begin
          configure(((delta + parity) % 2 == 0) ? set_a : set_b);
          set_x = ((delta + parity) % 2 == 0) ? set_b : set_a;
          axi_write(REG_HIT_THRESHOLD, {20'd0, set_x.hit_threshold});
          axi_write(REG_WEIGHT0, set_x.weights[31:0]);
          axi_write(REG_WEIGHT1, set_x.weights[63:32]);
          axi_write(REG_WEIGHT2, set_x.weights[95:64]);
          axi_write(REG_WEIGHT3, set_x.weights[127:96]);
          wait_cfg_step();
          base = cycle + 10;
          write_transfer = make_transfer(1'b1, REG_CONTROL, 32'd1, 4'h1);
          write_transfer.not_before     = base;
          write_transfer.address_delay  = 0;
          write_transfer.data_delay     = 0;
          write_transfer.response_delay = 0;
          sweep_scene.build(random.range(0, 7));
          queue_beat(1'b1, header_data(10, random.range(0, 7)), 0, base + 3 - 3 - delta - 1 + parity);
          for (int k = 0; k < 30; k++) queue_beat(1'b0, {sweep_scene.cells[2 * k + 1], sweep_scene.cells[2 * k]}, 0, 0);
          wait_transfer(write_transfer);
          wait_source_idle();
          if (write_transfer.write_edge - (last_header_accept_edge + 3) != delta - parity) begin
            fail($sformatf("scenario: commit at edge %0d, header accepted at edge %0d, offset %0d wanted",
                           write_transfer.write_edge, last_header_accept_edge, delta - parity));
          end
        end
      end
      queue_sweep(10, 0, 10);
      wait_drained();

      // Weights written across headers without and then with a commit
      configure(set_a);
      sweep_scene.noise_max = 'hFFF;
      queue_sweep(10, 3, 300);
      axi_write(REG_WEIGHT0, 32'h0808_0808);
      queue_sweep(10, 4, 300);
      axi_write(REG_WEIGHT1, 32'h1010_1010);
      wait_source_idle();
      queue_sweep(10, 5, 300);
      axi_write(REG_WEIGHT2, 32'h2020_2020);
      axi_write(REG_WEIGHT3, 32'h8080_8080);
      queue_sweep(10, 6, 300);
      wait_source_idle();
      commit();
      queue_sweep(10, 7, 300);
      axi_write(REG_WEIGHT0, 32'hFFFF_FFFF);
      axi_write(REG_WEIGHT1, 32'h0102_0304);
      queue_sweep(10, 2, 300);
      wait_source_idle();
      queue_sweep(10, 1, 300);
      axi_write(REG_WEIGHT2, 32'h0000_0000);
      axi_write(REG_WEIGHT3, 32'h0000_0000);
      commit();
      queue_sweep(10, 0, 300);
      queue_sweep(10, 0, 20);
      wait_drained();

      // After a core reset alone the next header loads the committed set
      configure(make_settings('h400, 'hC00, 0, 'hFFFFFF, 12, {{15{8'h40}}, 8'h00}));
      axi_write(REG_WEIGHT0, 32'h4040_4040);
      axi_write(REG_HIT_THRESHOLD, 32'h0000_0100);
      core_reset_pulse(CORE_RESET_MIN);
      wait_core_open();
      captured.delete();
      capture_on = 1'b1;
      queue_sweep(10000, 3);
      queue_sweep(10000, 4);
      queue_sweep(10000, 5, 100);
      wait_drained();
      capture_on = 1'b0;
      foreach (captured[i]) begin
        if (captured[i].sweep == captured[0].sweep && captured[i].beat >= 0 && captured[i].data !== 32'd0) begin
          fail($sformatf("%s: 0x%08h after a core reset, expected zero from a live weight of zero",
                         beat_name(captured[i].sweep, captured[i].beat), captured[i].data));
          break;
        end
      end
      check_staging_registers();
      check_status_registers();
    endtask

    // ------------------------------------------------------------------------
    // resets: each reset alone and both, in traffic, at the minimum length
    // ------------------------------------------------------------------------

    // Mostly a working set, sometimes extreme: any shift, a window that
    // leaves banks out, weight tables with zeros or no weight at all
    function settings_t random_settings();
      logic [127:0] weights;
      int window;
      int age_shift;

      if (random.chance(50)) begin
        weights = weight_table(random.range(64, 255), random.range(0, 128));
      end else begin
        for (int j = 0; j < 16; j++) weights[8*j +: 8] = random.chance(15) ? 8'd0 : 8'(random.range(1, 255));
        if (random.chance(10)) weights = '0;
      end
      case (random.range(0, 3))
        0:       window = random.range(0, 30000);
        1:       window = 'hFFFFFF;
        default: window = random.range(20000, 90000);
      endcase
      age_shift = random.chance(70) ? random.range(9, 13) : random.range(0, 31);
      return make_settings(random.range('h100, 'h800), random.range('h600, 'hFFF), random.range(0, 7),
                           window, age_shift, weights);
    endfunction

    function void random_traffic(int sweeps);
      for (int s = 0; s < sweeps; s++) begin
        if (random.chance(15)) queue_strays(random.range(1, 5));
        queue_sweep(stagger_interval(s), random.range(0, 7), random.chance(20) ? random.range(0, 1100) : 1024,
                    random.chance(50) ? 3 : 0, 6, random.chance(30));
      end
    endfunction

    task run_resets();
      longint release_step;
      longint open_edge;
      axi_transfer write_transfer;
      axi_transfer read_transfer;
      int length;
      int sweep;
      int flagged;

      sweep_scene.noise_max    = 'h4FF;
      sweep_scene.leak_percent = 30;
      sweep_scene.spikes       = 12;
      scatter_targets(12, 'h800, 'hFFF);
      configure(random_settings());
      random_traffic(2);
      ticks(random.range(200, 1500));

      for (int round = 0; round < 3; round++) begin
        // Core reset alone in mid-traffic, with AXI traffic across it
        sink_random(random.chance(50) ? 100 : 70, 2, 20, 120);
        random_traffic(1);
        ticks(random.range(100, 800));
        length = (round == 0) ? CORE_RESET_MIN : random.range(CORE_RESET_MIN, 40);
        core_reset_assert();
        read_transfer = make_transfer(1'b0, REG_SWEEPS, 32'd0, 4'h0);
        write_transfer = make_transfer(1'b1, REG_WINDOW, 32'(random.range(20000, 90000)), 4'hF);
        ticks(length);
        source_flush();
        queue_beat(1'b1, header_data(stagger_interval(round), random.range(0, 7)), 0, 0);
        sweep_scene.build(0);
        for (int k = 0; k < 1024; k++) queue_beat(1'b0, {sweep_scene.cells[2 * k + 1], sweep_scene.cells[2 * k]}, 0, 0);
        ticks(1);
        release_step = cycle;
        core_reset_release();
        wait_core_open();
        ticks(2);
        if (last_header_accept_edge != release_step + 5) begin
          fail($sformatf("the header held during the core reset was accepted at edge %0d, expected %0d",
                         last_header_accept_edge, release_step + 5));
        end
        wait_transfer(read_transfer);
        wait_transfer(write_transfer);
        if (read_transfer.lost || write_transfer.lost) fail("AXI transfer lost in a core reset");
        random_traffic(1);
        ticks(random.range(300, 1500));

        // Configuration reset alone in mid-traffic, video at full rate
        wait_source_idle();
        wait_drained();
        configure(random_settings());
        sink_always();
        full_rate = 1'b1;
        queue_sweep(stagger_interval(round), random.range(0, 7));
        queue_sweep(stagger_interval(round + 1), random.range(0, 7));
        ticks(random.range(200, 1500));
        write_transfer = make_transfer(1'b1, REG_WEIGHT1, 32'(random.word()), 4'hF);
        read_transfer  = make_transfer(1'b0, REG_WEIGHT1, 32'd0, 4'h0);
        ticks(random.range(0, 6));
        cfg_reset_assert();
        ticks((round == 0) ? CFG_RESET_MIN : random.range(CFG_RESET_MIN, 60));
        write_transfer = make_transfer(1'b1, REG_MIN_COUNT, 32'(random.range(0, 15)), 4'hF);
        write_transfer.address_delay = 0;
        write_transfer.data_delay    = 0;
        read_transfer  = make_transfer(1'b0, REG_HIT_THRESHOLD, 32'd0, 4'h0);
        read_transfer.address_delay = 0;
        cfg_reset_release();
        wait_transfer(read_transfer);
        if (read_transfer.address_edge != cfg_open_edge + 2) begin
          fail($sformatf("read held during the configuration reset accepted at edge %0d, expected %0d",
                         read_transfer.address_edge, cfg_open_edge + 2));
        end
        if (write_transfer.address_edge >= 0 && write_transfer.address_edge != cfg_open_edge + 2) begin
          fail($sformatf("write held during the configuration reset accepted at edge %0d, expected %0d",
                         write_transfer.address_edge, cfg_open_edge + 2));
        end
        wait_transfer(write_transfer);
        check_staging_registers();
        wait_drained();
        full_rate = 1'b0;

        // A header in the first cycle after a configuration reset ends
        // loads the reset set, which does not gate, and not the gating set
        // committed before the reset
        if (round == 0) begin
          configure(make_settings('hFFF, 'h100, 1, 'hFFFFFF, 12, flat_table('h40)));
          captured.delete();
          capture_on = 1'b1;
          queue_sweep(10000, 2);
          wait_drained();
          cfg_reset_assert();
          ticks(CFG_RESET_MIN);
          cfg_reset_release();
          open_edge = cfg_open_edge;
          sweep     = sweep_serial + 1;
          sweep_scene.build(5);
          queue_beat(1'b1, header_data(10000, 5), 0, open_edge);
          for (int k = 0; k < 1024; k++) queue_beat(1'b0, {sweep_scene.cells[2 * k + 1], sweep_scene.cells[2 * k]}, 0, 0);
          wait_cfg_open();
          wait_drained();
          capture_on = 1'b0;
          if (last_header_accept_edge != open_edge + 1) begin
            fail($sformatf("scenario: header accepted at edge %0d, configuration port open at edge %0d",
                           last_header_accept_edge, open_edge));
          end
          if (gated_beats(sweep - 1) == 0) fail("scenario: the set committed before the configuration reset gates nothing");
          flagged = gated_beats(sweep);
          if ((flagged > 0) != wrong_is("cfg_release")) begin
            fail($sformatf("header in the first cycle after the configuration reset: %0d beats gated, expected %s",
                           flagged, wrong_is("cfg_release") ? "the set committed before the reset" : "none"));
          end
        end

        // Both at their minimum length from a random state
        configure(random_settings());
        random_traffic(2);
        sink_random(80, 2, 20, 200);
        ticks(random.range(100, 1800));
        core_reset_assert();
        cfg_reset_assert();
        ticks(CORE_RESET_MIN);
        core_reset_release();
        ticks(CFG_RESET_MIN - CORE_RESET_MIN);
        cfg_reset_release();
        wait_core_open();
        wait_cfg_open();
        source_queue.delete();
        random_traffic(1);
        check_staging_registers();
        ticks(random.range(100, 1000));

        // Both with a random overlap
        core_reset_assert();
        ticks(random.range(0, 10));
        cfg_reset_assert();
        ticks(random.range(CORE_RESET_MIN, 20));
        core_reset_release();
        ticks(CFG_RESET_MIN);
        cfg_reset_release();
        wait_core_open();
        wait_cfg_open();
        random_traffic(1);
        wait_drained();
      end

      // A long core reset: status reads show the reset values
      configure(random_settings());
      random_traffic(1);
      ticks(700);
      core_reset_assert();
      ticks(12);
      for (int i = 0; i < 6; i++) begin
        axi_check(REG_STATUS);
        axi_check(REG_SWEEPS);
        axi_check(REG_BANK_STATUS);
      end
      core_reset_release();
      wait_core_open();
      source_queue.delete();
      random_traffic(2);
      wait_drained();
      check_status_registers();
      check_staging_registers();
    endtask

    // ------------------------------------------------------------------------
    // crossings: a reset in each cycle of a transfer
    // ------------------------------------------------------------------------

    task run_crossings();
      axi_transfer transfer;
      axi_transfer commit_transfer;
      axi_transfer after;
      int core_length;
      int cfg_length;
      longint start;
      longint target;
      settings_t zero_weights;

      axi_jitter = 1'b0;
      sweep_scene.noise_max = 'hFFF;
      sweep_scene.targets.delete();
      sweep_scene.spikes = 4;

      // Configuration reset in each cycle of an AXI write and of an AXI read
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 0; offset < 12; offset++) begin
          wait_cfg_step();
          if (kind == 0) begin
            transfer = make_transfer(1'b1, REG_WEIGHT0 + 12'(4 * (offset % 4)), 32'(random.word()), 4'hF);
            transfer.data_delay = 1;
          end else begin
            transfer = make_transfer(1'b0, REG_WINDOW, 32'd0, 4'h0);
          end
          transfer.response_delay = 2;
          ticks(offset);
          cfg_reset_assert();
          ticks(CFG_RESET_MIN);
          after = make_transfer(1'b0, REG_WEIGHT0 + 12'(4 * (offset % 4)), 32'd0, 4'h0);
          cfg_reset_release();
          wait_transfer(after);
          if (after.address_edge != cfg_open_edge + 2) begin
            fail($sformatf("first read after the configuration reset accepted at edge %0d, expected %0d",
                           after.address_edge, cfg_open_edge + 2));
          end
          axi_write(REG_HIT_THRESHOLD, 32'(random.word()));
          axi_check(REG_HIT_THRESHOLD);
        end
      end

      // Core reset in each cycle of a status read
      queue_sweep(10000, 3);
      wait_drained();
      for (int offset = 0; offset < 8; offset++) begin
        wait_cfg_step();
        transfer = make_transfer(1'b0, (offset % 2) ? REG_SWEEPS : REG_STATUS, 32'd0, 4'h0);
        transfer.response_delay = 2;
        ticks(offset);
        core_reset_pulse(CORE_RESET_MIN);
        wait_transfer(transfer);
        if (transfer.lost || transfer.response !== RESP_OKAY) fail("status read not completed across a core reset");
        wait_core_open();
        queue_sweep(10000, offset % 8, 40);
        queue_sweep(10000, 1, 4);
        wait_drained();
      end

      // Core reset in each cycle of a video beat's pipeline
      for (int offset = 0; offset < LATENCY + 4; offset++) begin
        sink_always();
        queue_sweep(10000, offset % 8, 60);
        start = cycle;
        while (last_header_accept_edge < start) begin
          tick();
          watchdog(start, 500, "header acceptance");
        end
        while (cycle < last_header_accept_edge + offset) tick();
        core_reset_assert();
        source_queue.delete();
        ticks(CORE_RESET_MIN);
        core_reset_release();
        wait_core_open();
        queue_sweep(10000, (offset + 3) % 8, 30);
        queue_sweep(10000, 2, 3);
        wait_drained();
      end
      // A sweep of fewer than four beats holds a settings place until the
      // next sweep pushes it out, so full rate is judged after a whole sweep
      queue_sweep(10000, 5);
      wait_drained();
      full_rate = 1'b1;
      queue_sweep(10000, 6);
      queue_sweep(10000, 2);
      wait_drained();
      full_rate = 1'b0;

      // Configuration reset edge at each cycle around a header's loading edge
      zero_weights = make_settings('h400, 'hC00, 0, 'hFFFFFF, 12, flat_table(0));
      for (int delta = -3; delta <= 3; delta++) begin
        configure(zero_weights);
        wait_cfg_step();
        target = cycle + 1 + 10 + 10;
        while (cycle < target - 11) tick();
        queue_beat(1'b1, header_data(10000, random.range(0, 7)), 0, target - 3 - delta - 1);
        sweep_scene.build(2);
        for (int k = 0; k < 20; k++) queue_beat(1'b0, {sweep_scene.cells[2 * k + 1], sweep_scene.cells[2 * k]}, 0, 0);
        cfg_reset_assert();
        if (cfg_reset_edge != target) fail($sformatf("scenario: reset edge %0d, wanted %0d", cfg_reset_edge, target));
        ticks(CFG_RESET_MIN);
        cfg_reset_release();
        wait_cfg_open();
        wait_source_idle();
        if (cfg_reset_edge - (last_header_accept_edge + 3) != delta) begin
          fail($sformatf("scenario: reset edge %0d, header accepted at %0d", cfg_reset_edge, last_header_accept_edge));
        end
      end

      // Both resets together at their minimum length, in each cycle of a
      // commit that reaches a header and of a status read
      core_length = wrong_is("short_reset") ? 2 : CORE_RESET_MIN;
      cfg_length  = wrong_is("short_reset") ? 4 : CFG_RESET_MIN;
      for (int offset = 0; offset < 16; offset++) begin
        configure(random_settings());
        stage(random_settings());
        queue_sweep(10000, offset % 8);
        wait_drained();
        wait_cfg_step();
        start = cycle;
        transfer = make_transfer(1'b0, REG_STATUS, 32'd0, 4'h0);
        transfer.not_before     = start + 4;
        transfer.address_delay  = 0;
        transfer.response_delay = 0;
        commit_transfer = make_transfer(1'b1, REG_CONTROL, 32'd1, 4'h1);
        commit_transfer.not_before     = start + 6;
        commit_transfer.address_delay  = 0;
        commit_transfer.data_delay     = 0;
        commit_transfer.response_delay = 0;
        sweep_scene.build(4);
        queue_beat(1'b1, header_data(10000, 4), 0, start + 6);
        for (int k = 0; k < 20; k++) queue_beat(1'b0, {sweep_scene.cells[2 * k + 1], sweep_scene.cells[2 * k]}, 0, 0);
        while (cycle < start + offset) tick();
        core_reset_assert();
        cfg_reset_assert();
        ticks(core_length);
        core_reset_release();
        ticks(cfg_length - core_length);
        cfg_reset_release();
        wait_core_open();
        wait_cfg_open();
        wait_transfer(transfer);
        wait_transfer(commit_transfer);
        queue_sweep(10000, 1, 30);
        queue_sweep(10000, 2, 5);
        wait_drained();
        check_staging_registers();
        check_status_registers();
      end
      queue_sweep(10000, 0, 5);
      wait_drained();
      check_status_registers();
      check_staging_registers();
    endtask

    // ------------------------------------------------------------------------
    // meets: requests that meet on one register or resource
    // ------------------------------------------------------------------------

    // A write and a read of one register, the read sampled at the edge of
    // the last write handshake, at the write edge and at the next cfg edge
    task meets_read_write();
      axi_transfer write_transfer;
      axi_transfer read_transfer;
      logic [11:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] expected;
      int          word;
      int          align;

      for (int i = 0; i < 12; i++) begin
        align   = 2 * (i % 3) - 2;
        address = (i % 2) ? REG_WEIGHT1 : REG_WINDOW;
        word    = int'(address[11:2]);
        old_value = staged[word];
        new_value = ~old_value & field_mask(word);

        write_transfer = make_transfer(1'b1, address, new_value, 4'hF);
        write_transfer.address_delay = 0;
        write_transfer.data_delay    = 0;
        read_transfer = make_transfer(1'b0, address, 32'd0, 4'h0);
        read_transfer.align_to_write = 1'b1;
        read_transfer.align_edges    = align;
        wait_transfer(write_transfer);
        wait_transfer(read_transfer);

        if (read_transfer.address_edge - write_transfer.write_edge != align) begin
          fail($sformatf("scenario: read sampled at edge %0d, write edge %0d, wanted %0d apart",
                         read_transfer.address_edge, write_transfer.write_edge, align));
        end
        if (wrong_is("read_edge")) expected = (read_transfer.address_edge < write_transfer.write_edge) ? old_value : new_value;
        else expected = (read_transfer.address_edge <= write_transfer.write_edge) ? old_value : new_value;
        if (read_transfer.read_data !== expected) begin
          fail($sformatf("read of 0x%03h sampled %0d edges from the write edge returned 0x%08h, expected 0x%08h",
                         address, align, read_transfer.read_data, expected));
        end
      end
    endtask

    // A header after each gap from none to past the latency behind the
    // 1,024th data beat, while that sweep's last beats are flushed and its
    // last words are written into the bank that the header counts
    task meets_flush();
      int gaps;
      int sweep_first;
      int sweep;
      int tail_index;
      int next_index;
      int gap;
      longint expected_edge;

      configure(make_settings('h900, 'hA00, 2, 'hFFFFFF, 12, weight_table(255, 40)));
      sweep_scene.noise_max        = 'h6FF;
      sweep_scene.leak_percent     = 30;
      sweep_scene.spikes           = 20;
      sweep_scene.spike_range_low  = 0;
      sweep_scene.spike_range_high = 2047;
      scatter_targets(16, 'h900, 'hFFF);
      gaps = LATENCY + 6;

      wait_drained();
      sink_always();
      counted_at_header.delete();
      captured.delete();
      capture_on    = 1'b1;
      full_rate     = 1'b1;
      spacing_check = 1'b0;
      sweep_first   = sweep_serial + 1;
      for (int g = 0; g <= gaps; g++) begin
        drift_targets();
        queue_sweep(stagger_interval(g), (g + 7) % 8, 1024, 0, 0, 0, g);
      end
      queue_sweep(10000, 3);
      wait_drained();
      full_rate     = 1'b0;
      capture_on    = 1'b0;
      spacing_check = 1'b1;

      // The newest stored sweep is counted from the first header on
      for (int s = 1; s <= gaps && s < counted_at_header.size(); s++) begin
        if (counted_at_header[s] < ((s < num_banks - 1) ? s : num_banks - 1)) begin
          fail($sformatf("scenario: sweep %0d counts %0d stored sweeps", sweep_first + s, counted_at_header[s]));
        end
      end

      // Each tail leaves the latency after its input, whatever the gap
      for (int g = 1; g <= gaps + 1; g++) begin
        sweep      = sweep_first + g - 1;
        tail_index = capture_find(sweep, 1023);
        next_index = capture_find(sweep + 1, -1);
        if (tail_index < 0 || next_index < 0) begin
          fail($sformatf("%s or the next header was not captured", beat_name(sweep, 1023)));
          continue;
        end
        gap = int'(captured[next_index].accepted_at - captured[tail_index].accepted_at) - 1;
        if (gap != ((g <= gaps) ? g : 0)) begin
          fail($sformatf("scenario: header of sweep %0d accepted %0d cycles after the last beat", sweep + 1, gap));
        end
        expected_edge = captured[tail_index].accepted_at + LATENCY;
        if (wrong_is("flush")) expected_edge = captured[next_index].accepted_at + LATENCY;
        if (captured[tail_index].at_edge != expected_edge) begin
          fail($sformatf("%s left at edge %0d, expected %0d", beat_name(sweep, 1023), captured[tail_index].at_edge,
                         expected_edge));
        end
      end
    endtask

    // A commit whose write edge falls at each cfg edge around the closing
    // edge of a configuration reset, and a header loading at the reset edge
    // or the edge after it
    task meets_close_write();
      settings_t   set_a;
      settings_t   set_b;
      axi_transfer write_transfer;
      longint      start;
      longint      close_edge;
      longint      write_edge;
      bit          effective;
      bit          expect_gated;
      int          sweep;
      int          flagged;

      set_a = make_settings('hFFF, 'hC00, 0, 'hFFFFFF, 12, flat_table('h40));
      set_b = make_settings('hFFF, 'h100, 1, 'hFFFFFF, 12, flat_table('h40));
      sweep_scene.noise_max        = 'hFFE;
      sweep_scene.leak_percent     = 0;
      sweep_scene.spikes           = 0;
      sweep_scene.targets.delete();
      configure(set_a);
      queue_sweep(10000, 2);
      queue_sweep(10000, 5);
      wait_drained();

      for (int d = -4; d <= 4; d += 2) begin
        for (int late = 0; late < 2; late++) begin
          configure(set_a);
          stage(set_b);
          wait_axi_idle();
          wait_drained();

          // Reset asserted at start + 8: closing edge start + 15, reset edge start + 19
          wait_cfg_step();
          start = cycle;
          write_transfer = make_transfer(1'b1, REG_CONTROL, 32'd1, 4'h1);
          write_transfer.not_before     = start + 12 + d;
          write_transfer.address_delay  = 0;
          write_transfer.data_delay     = 0;
          write_transfer.response_delay = 0;
          sweep = sweep_serial + 1;
          sweep_scene.build(3);
          queue_beat(1'b1, header_data(10000, 3), 0, start + 15 + late);
          for (int k = 0; k < 1024; k++) queue_beat(1'b0, {sweep_scene.cells[2 * k + 1], sweep_scene.cells[2 * k]}, 0, 0);
          captured.delete();
          capture_on = 1'b1;
          while (cycle < start + 8) tick();
          cfg_reset_assert();
          close_edge = cfg_close_edge;
          ticks(CFG_RESET_MIN);
          cfg_reset_release();
          wait_cfg_open();
          wait_transfer(write_transfer);
          wait_drained();
          capture_on = 1'b0;

          if (close_edge != start + 15 || last_header_accept_edge != start + 16 + late) begin
            fail($sformatf("scenario: closing edge %0d, header accepted at %0d, start %0d", close_edge,
                           last_header_accept_edge, start));
          end
          write_edge = -1;
          if (write_transfer.address_edge >= 0 && write_transfer.data_edge >= 0) begin
            write_edge = 2 + ((write_transfer.address_edge > write_transfer.data_edge) ? write_transfer.address_edge :
                                                                                         write_transfer.data_edge);
          end
          if (d <= 2 && write_edge != close_edge + d) begin
            fail($sformatf("scenario: commit write edge %0d, closing edge %0d", write_edge, close_edge));
          end

          // Only set_b gates cells here, and only a commit that took effect
          // before the reset edge brings it to the header
          effective    = write_edge >= 0 && write_edge <= close_edge;
          expect_gated = effective && late == 0;
          if (wrong_is("close_write") && write_edge == close_edge) expect_gated = 1'b0;
          flagged = gated_beats(sweep);
          if ((flagged > 0) != expect_gated) begin
            fail($sformatf("commit %0d edges from the closing edge, header loading %0d edges after the reset edge: %0d beats gated, expected %s",
                           d, late, flagged, expect_gated ? "the committed set" : "no gating"));
          end
        end
      end
    endtask

    // Status reads at every cfg edge around a core reset of minimum length
    task meets_status_edges();
      axi_transfer      reads[$];
      axi_transfer      transfer;
      status_snapshot_t running;
      status_snapshot_t in_reset;
      status_snapshot_t fresh;
      logic [11:0]      address;
      logic [31:0]      expected;
      longint           base;
      longint           close_edge;
      longint           open_edge;
      longint           edge_sampled;
      int               early;

      early = wrong_is("status_edges") ? 1 : 0;
      sweep_scene.noise_max = 'h7FF;
      in_reset = model_status(1'b1);
      fresh    = '{default: '0};
      for (int offset = 0; offset < 8; offset++) begin
        queue_strays(2);
        queue_sweep(10000, offset, 100);
        queue_sweep(10000, offset);
        wait_drained();
        wait_axi_idle();
        running = model_status(1'b0);
        if (running.status == 32'd0 || running.short_sweeps == 32'd0 || running.stray_beats == 32'd0 ||
            running.sweeps == 32'd0 || running.bank[0] == 32'd0) begin
          fail("scenario: the status before the reset reads as after it");
        end

        wait_cfg_step();
        base = cycle;
        reads.delete();
        for (int i = 0; i < 10; i++) begin
          case ((i + offset) % 5)
            0:       address = REG_STATUS;
            1:       address = REG_SHORT_SWEEPS;
            2:       address = REG_STRAY_BEATS;
            3:       address = REG_SWEEPS;
            default: address = REG_BANK_STATUS;
          endcase
          transfer = make_transfer(1'b0, address, 32'd0, 4'h0);
          transfer.not_before     = base + 4 * i;
          transfer.address_delay  = 0;
          transfer.response_delay = 0;
          reads.push_back(transfer);
        end
        while (cycle < base + 2 + offset) tick();
        core_reset_assert();
        close_edge = core_close_edge;
        ticks(CORE_RESET_MIN);
        core_reset_release();
        open_edge = core_rise_step + 4;
        foreach (reads[i]) wait_transfer(reads[i]);
        wait_core_open();

        foreach (reads[i]) begin
          edge_sampled = reads[i].address_edge;
          if (edge_sampled <= close_edge + 1 - early) expected = snapshot_field(running, reads[i].address);
          else if (edge_sampled <= open_edge + 1 - early) expected = snapshot_field(in_reset, reads[i].address);
          else expected = snapshot_field(fresh, reads[i].address);
          if (reads[i].read_data !== expected) begin
            fail($sformatf("0x%03h sampled at edge %0d, closing edge %0d, opening edge %0d: 0x%08h, expected 0x%08h",
                           reads[i].address, edge_sampled, close_edge, open_edge, reads[i].read_data, expected));
          end
        end
      end
    endtask

    // Back-to-back sweeps of the fewest data beats that keep full rate
    task meets_places();
      int beats;
      beats = wrong_is("places") ? PLACE_BEATS - 1 : PLACE_BEATS;
      sweep_scene.noise_max = 'hFFF;
      wait_drained();
      sink_always();
      full_rate     = 1'b1;
      spacing_check = 1'b0;
      for (int s = 0; s < 12; s++) queue_sweep(stagger_interval(s), s % 8, beats);
      queue_sweep(10000, 1);
      wait_drained();
      full_rate     = 1'b0;
      spacing_check = 1'b1;
    endtask

    task run_meets();
      sweep_scene.noise_max = 'h5FF;
      meets_read_write();
      meets_flush();
      meets_close_write();
      meets_status_edges();
      meets_places();
      check_status_registers();
      check_staging_registers();
    endtask

    // ------------------------------------------------------------------------
    // random: everything mixed, compared with the model
    // ------------------------------------------------------------------------

    // Two passes, the second drawn from seed + 1
    task run_random();
      random_pass();
      random        = new(longint'(seed) + 64'd1);
      engine_random = new(longint'(seed) + 64'd1001);
      sweep_scene.random = random;
      random_pass();
    endtask

    task random_pass();
      int choice;
      axi_transfer transfer;
      logic [11:0] address;

      sweep_scene.noise_max    = 'h5FF;
      sweep_scene.leak_percent = 30;
      sweep_scene.spikes       = 16;
      scatter_targets(20, 'h600, 'hFFF);
      configure(random_settings());

      for (int round = 0; round < 60; round++) begin
        choice = random.range(0, 99);
        if (choice < 35) begin
          drift_targets();
          random_traffic(1);
        end else if (choice < 45) begin
          sink_random(random.range(30, 100), random.range(0, 5), 10, 300);
        end else if (choice < 60) begin
          for (int i = 0; i < random.range(1, 6); i++) begin
            address = 12'(4 * random.range(4, 15));
            transfer = make_transfer(1'b1, address, 32'(random.word()), 4'(random.word()));
          end
          if (random.chance(70)) transfer = make_transfer(1'b1, REG_CONTROL, 32'(random.word()), 4'(random.word()));
        end else if (choice < 75) begin
          for (int i = 0; i < random.range(1, 6); i++) begin
            address = random.chance(80) ? 12'(4 * random.range(0, 31 + num_banks)) : 12'(random.word());
            transfer = make_transfer(1'b0, address, 32'd0, 4'h0);
          end
        end else if (choice < 82) begin
          wait_axi_idle();
          ticks(random.range(0, 400));
          core_reset_pulse(random.range(CORE_RESET_MIN, 30));
          wait_core_open();
        end else if (choice < 88) begin
          wait_axi_idle();
          ticks(random.range(0, 400));
          cfg_reset_pulse(random.range(CFG_RESET_MIN, 40));
          wait_cfg_open();
          configure(random_settings());
        end else if (choice < 93) begin
          configure(random_settings());
        end else if (choice < 97) begin
          wait_drained();
          queue_sweep(stagger_interval(round), random.range(0, 7));
          wait_drained();
          full_rate = 1'b1;
          queue_sweep(stagger_interval(round + 1), random.range(0, 7));
          queue_sweep(stagger_interval(round + 2), random.range(0, 7));
          wait_drained();
          full_rate = 1'b0;
        end else begin
          wait_drained();
          check_status_registers();
        end
        ticks(random.range(50, 1200));
      end
      wait_axi_idle();
      wait_drained();
      check_status_registers();
      check_staging_registers();
    endtask

    // ------------------------------------------------------------------------
    // scan: both clock roots on scan_clk, resets held off under scan_mode
    // ------------------------------------------------------------------------

    // scan_en stays low, so that the run means the same on a netlist with
    // its scan chains inserted
    task run_scan();
      logic [31:0] threshold;
      logic [31:0] weights;
      logic [23:0] header;
      logic [1:0]  response;
      int          latency;
      int          data_beats;

      threshold = 32'(random.range('h401, 'hFFF));
      weights   = random.word();
      if (weights == 32'h4040_4040) weights = ~weights;
      axi_write(REG_HIT_THRESHOLD, threshold);
      axi_check(REG_HIT_THRESHOLD);
      wait_axi_idle();
      ticks(8);

      enter_scan();

      // Configuration domain
      scan_check(REG_ID, {ID_CODE, ID_VERSION, 8'(num_banks)});
      scan_check(REG_HIT_THRESHOLD, threshold);
      scan_write(REG_WEIGHT0, weights, response);
      if (response !== RESP_OKAY) fail($sformatf("scan mode: write to WEIGHT0 responded %b", response));
      scan_check(REG_WEIGHT0, weights);

      // Core domain: a header and four data beats back to back
      header = header_data(random.range(1, 'hFFFFF), random.range(0, 7));
      scan_source.push_back('{header: 1'b1, data: header, gap: 0, not_before: 0});
      for (int k = 0; k < 4; k++) scan_source.push_back('{header: 1'b0, data: 24'(random.word()), gap: 0, not_before: 0});
      scan_wait_source();
      scan_ticks(LATENCY + 4);
      if (scan_outputs.size() != 1 || scan_accepted.size() != 5) begin
        scan_abort($sformatf("scan mode: %0d beats accepted and %0d output beats, expected 5 and 1",
                             scan_accepted.size(), scan_outputs.size()));
      end
      latency = int'(scan_outputs[0].at_edge + 1 - scan_accepted[0]);
      if (scan_outputs[0].header !== 1'b1 || scan_outputs[0].data !== {9'd0, header[22:0]} ||
          scan_outputs[0].flag !== 2'b00 || latency != LATENCY) begin
        fail($sformatf("scan mode: output header %b data 0x%08h flag %b after %0d cycles, expected data 0x%08h after %0d",
                       scan_outputs[0].header, scan_outputs[0].data, scan_outputs[0].flag, latency,
                       {9'd0, header[22:0]}, LATENCY));
      end

      // Reset pins held low for 16 cycles, twice their minimum, change nothing
      bus.cfg_rst_n = 1'b0;
      scan_ticks(16);
      bus.cfg_rst_n = 1'b1;
      scan_ticks(8);
      bus.core_rst_n = 1'b0;
      scan_ticks(16);
      bus.core_rst_n = 1'b1;
      scan_ticks(8);
      scan_check(REG_HIT_THRESHOLD, threshold);
      scan_check(REG_WEIGHT0, weights);

      // The open sweep was kept, so a second header ends it early and its
      // four data beats leave
      scan_source.push_back('{header: 1'b1, data: header_data(10000, 3), gap: 0, not_before: 0});
      scan_wait_source();
      scan_ticks(LATENCY + 8);
      data_beats = 0;
      foreach (scan_outputs[i]) if (scan_outputs[i].header === 1'b0) data_beats++;
      if (scan_outputs.size() != 5 || data_beats != 4) begin
        fail($sformatf("scan mode: %0d output beats with %0d data beats, expected the header and 4 data beats",
                       scan_outputs.size(), data_beats));
      end
      scan_check(REG_SHORT_SWEEPS, 32'd1);
      scan_check(REG_STATUS, 32'd0);

      leave_scan();

      // Functional mode again, from both resets as after power-up
      core_reset_assert();
      cfg_reset_assert();
      ticks(CFG_RESET_MIN);
      core_reset_release();
      cfg_reset_release();
      wait_core_open();
      wait_cfg_open();
      check_staging_registers();
      full_rate = 1'b1;
      queue_sweep(10000, random.range(0, 7));
      wait_drained();
      full_rate = 1'b0;
      check_status_registers();
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    task run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random        = new(longint'(seed));
      engine_random = new(longint'(seed) + 64'd1000);
      sweep_scene   = new(random);
      start_bench();

      case (test_name)
        "workload":  run_workload();
        "interval":  run_interval();
        "banks":     run_banks();
        "gating":    run_gating();
        "stream":    run_stream();
        "config":    run_config();
        "resets":    run_resets();
        "crossings": run_crossings();
        "meets":     run_meets();
        "random":    run_random();
        "scan":      run_scan();
        default:     fail($sformatf("unknown test %s", test_name));
      endcase

      wait_axi_idle();
      wait_drained();
      finish_bench();
    endtask

  endclass

endpackage
