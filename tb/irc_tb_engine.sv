// ============================================================================
// irc_tb_engine.sv
// Port drivers, monitors and scoreboard of the irc testbench
// ============================================================================

package irc_tb_engine_pkg;

  import irc_model_pkg::*;
  import irc_tb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LATENCY          = 19;
  localparam int LATENCY_LIMIT    = 20;
  localparam int SWEEP_CYCLES     = 1025;
  localparam int CORE_RESET_MIN   = 8;
  localparam int CFG_RESET_MIN    = 16;
  localparam int STATUS_DELAY     = 32;
  localparam int PUSH_DELAY       = 3;
  localparam int PLACE_BEATS      = 14;
  localparam int ERROR_LIMIT      = 25;
  localparam longint CYCLE_LIMIT  = 400000;

  class irc_engine;

    virtual irc_tb_bus bus;
    real               period_ns;
    int                error_limit;
    longint            trace_from;
    longint            trace_to;

    // ========================================================================
    // Bench state
    // ========================================================================

    string        test_name;
    int           seed;
    string        start_mode;
    string        wrong;
    random_source random;
    random_source engine_random;
    scene         sweep_scene;
    irc_model     model;
    int           num_banks;
    int           error_count;
    longint       cycle;
    bit           next_cfg_edge;

    // Samples of the design's outputs, taken mid-cycle
    logic         s_vi_ready;
    logic         s_vo_valid;
    logic         s_vo_header;
    logic [31:0]  s_vo_data;
    logic [1:0]   s_vo_flag;
    logic         p_vo_valid;
    logic         p_vo_header;
    logic [31:0]  p_vo_data;
    logic [1:0]   p_vo_flag;
    bit           vo_taken_previous;
    bit           vi_taken_previous;

    // Lines that carry nothing are driven at random, or held still in a run
    // that measures the block at rest
    bit           quiet_inputs;

    logic         s_awready;
    logic         s_wready;
    logic         s_bvalid;
    logic [1:0]   s_bresp;
    logic         s_arready;
    logic         s_rvalid;
    logic [31:0]  s_rdata;
    logic [1:0]   s_rresp;
    logic         p_bvalid;
    logic [1:0]   p_bresp;
    logic         p_rvalid;
    logic [31:0]  p_rdata;
    logic [1:0]   p_rresp;
    bit           b_taken_previous;
    bit           r_taken_previous;

    // Video source and sink
    source_beat_t source_queue[$];
    source_beat_t source_current;
    bit           source_busy;
    int           sink_percent;
    int           sink_stall_per_mille;
    int           sink_stall_low;
    int           sink_stall_high;
    longint       sink_stall_until;

    // Accepted beats, framing and outputs
    accepted_beat_t pending_beats[$];
    flight_t        in_flight[$];
    output_record_t dut_outputs[$];
    output_record_t captured[$];
    bit             capture_on;
    bit             full_rate;
    int             sweep_serial;
    bit             sweep_open;
    int             sweep_beats;
    bit             any_sweep;
    longint         last_header_accept_edge;
    longint         last_accept_edge;
    longint         last_output_edge;
    realtime        last_output_ns;
    longint         compared_beats;
    longint         accepted_beats;
    longint         refused_cycles;
    int             stall_cycles;
    int             longest_stall;

    // Latency and throughput figures
    int           latency_count;
    int           latency_max;
    int           latency_min;
    int           sweep_cycles_count;
    int           sweep_cycles_max;
    int           sweep_cycles_min;
    longint       last_header_present_edge;
    int           last_header_present_sweep;
    bit           last_header_full_rate;
    bit           spacing_check;

    // Counted banks seen by the model at each header, for scenario checks
    int           counted_at_header[$];

    // Configuration shadow
    register_file_t staged;
    commit_t        commits[$];

    // Status history
    status_snapshot_t snapshots[$];
    status_read_t     status_reads[$];

    // Reset tracking, in core_clk edges
    bit           core_pin_low;
    longint       core_close_edge;
    longint       core_rise_step;
    bit           core_booked;
    bit           cfg_pin_low;
    longint       cfg_first_edge;
    longint       cfg_close_edge;
    longint       cfg_reset_edge;
    longint       cfg_rise_step;
    longint       cfg_open_edge;
    bit           cfg_abandoned;

    // AXI master
    axi_transfer  write_queue[$];
    axi_transfer  read_queue[$];
    axi_transfer  write_current;
    axi_transfer  read_current;
    bit           write_address_done;
    bit           write_data_done;
    int           write_address_wait;
    int           write_data_wait;
    int           write_response_wait;
    bit           write_response_seen;
    longint       write_hold_edge;
    longint       last_write_hold_edge;
    bit           read_address_done;
    int           read_address_wait;
    int           read_response_wait;
    bit           read_response_seen;
    bit           holds_address;
    bit           holds_data;
    bit           read_pending;
    bit           axi_jitter;
    bit           bench_started;
    bit           monitoring;
    bit           axi_monitoring;
    bit           abort;

    // Scan mode, counted in scan_clk edges
    longint         scan_cycle;
    source_beat_t   scan_source[$];
    bit             scan_vi_taken;
    longint         scan_accepted[$];
    output_record_t scan_outputs[$];

    // ========================================================================
    // Reporting
    // ========================================================================

    function void fail(string message);
      error_count++;
      if (error_count <= error_limit) begin
        $display("ERROR %0.3f ns, core edge %0d: %s", $realtime, cycle, message);
      end
    endfunction

    // A run given +wrong=NAME checks the rule NAME against a deliberately
    // wrong expectation, to show that the check can fail
    function bit wrong_is(string name);
      return wrong == name;
    endfunction

    function string beat_name(int sweep, int beat);
      if (beat < 0) return $sformatf("sweep %0d header", sweep);
      return $sformatf("sweep %0d beat %0d (range cells %0d, %0d)", sweep, beat, 2 * beat, 2 * beat + 1);
    endfunction

    // ========================================================================
    // Configuration shadow and commits
    // ========================================================================

    function void add_commit(longint at_edge, settings_t settings);
      commit_t entry;
      int position;
      entry.at_edge  = at_edge;
      entry.settings = settings;
      position = commits.size();
      while (position > 0 && commits[position - 1].at_edge > at_edge) position--;
      commits.insert(position, entry);
      while (commits.size() > 64) commits.pop_front();
    endfunction

    // The set that a header loads at its loading edge: commits strictly earlier
    function settings_t committed_before(longint load_edge);
      for (int i = commits.size() - 1; i >= 0; i--) begin
        if (commits[i].at_edge < load_edge) return commits[i].settings;
      end
      return settings_of(staging_reset());
    endfunction

    function void apply_write(axi_transfer transfer, longint at_edge);
      register_kind_t kind;
      int word;
      logic [31:0] merged;

      kind = register_kind(transfer.address, num_banks);
      word = int'(transfer.address[11:2]);
      if (kind == KIND_STAGING) begin
        merged = staged[word];
        for (int i = 0; i < 4; i++) begin
          if (transfer.strobe[i]) merged[8*i +: 8] = transfer.data[8*i +: 8];
        end
        staged[word] = merged & field_mask(word);
      end
      if (kind == KIND_CONTROL && transfer.strobe[0] && transfer.data[0]) begin
        add_commit(at_edge, settings_of(staged));
      end
    endfunction

    // ========================================================================
    // Status history
    // ========================================================================

    function status_snapshot_t model_status(bit in_reset);
      status_snapshot_t snapshot;
      snapshot = '{default: '0};
      if (in_reset) begin
        snapshot.status = 32'd1;
      end else if (model != null) begin
        snapshot.status       = {20'd0, 4'(model.write_bank), 8'd0};
        snapshot.short_sweeps = {16'd0, 16'(model.short_sweeps)};
        snapshot.stray_beats  = {16'd0, 16'(model.stray_beats)};
        snapshot.sweeps       = 32'(model.sweeps);
        for (int b = 0; b < num_banks; b++) snapshot.bank[b] = model.bank_status(b);
      end
      return snapshot;
    endfunction

    function void add_snapshot(bit in_reset, longint earliest, longint latest, bit forced);
      status_snapshot_t snapshot;
      status_snapshot_t last;
      snapshot = model_status(in_reset);
      snapshot.earliest = earliest;
      snapshot.latest   = latest;
      if (!forced && snapshots.size() > 0) begin
        last = snapshots[snapshots.size() - 1];
        if (last.status == snapshot.status && last.short_sweeps == snapshot.short_sweeps &&
            last.stray_beats == snapshot.stray_beats && last.sweeps == snapshot.sweeps &&
            last.bank == snapshot.bank) return;
      end
      snapshots.push_back(snapshot);
      while (snapshots.size() > 1024) snapshots.pop_front();
    endfunction

    function logic [31:0] snapshot_field(status_snapshot_t snapshot, logic [11:0] address);
      int word;
      word = int'(address[11:2]);
      case (word)
        2:       return snapshot.status;
        16:      return snapshot.short_sweeps;
        17:      return snapshot.stray_beats;
        18:      return snapshot.sweeps;
        default: return snapshot.bank[word - 32];
      endcase
    endfunction

    // A status read may return any state that can be visible at its sampling
    // edge: every change takes effect between its earliest and latest edge
    function void check_status_reads();
      status_read_t read;
      bit matched;
      string seen;
      while (status_reads.size() > 0 && status_reads[0].at_edge + PUSH_DELAY + 1 <= cycle) begin
        read    = status_reads.pop_front();
        matched = 1'b0;
        seen    = "";
        for (int i = 0; i < snapshots.size(); i++) begin
          if (snapshots[i].earliest <= read.at_edge &&
              (i == snapshots.size() - 1 || snapshots[i + 1].latest > read.at_edge)) begin
            if (snapshot_field(snapshots[i], read.address) === read.data) matched = 1'b1;
            seen = {seen, $sformatf(" 0x%08h", snapshot_field(snapshots[i], read.address))};
          end
        end
        if (!matched) begin
          fail($sformatf("status read of 0x%03h sampled at edge %0d returned 0x%08h, expected one of:%s",
                         read.address, read.at_edge, read.data, seen));
        end
      end
    endfunction

    // ========================================================================
    // Reference model
    // ========================================================================

    function int counted_banks(settings_t settings);
      int count;
      logic [31:0] bank_state;
      count = 0;
      for (int b = 0; b < num_banks; b++) begin
        bank_state = model.bank_status(b);
        if (bank_state[31] && b != int'(model.write_bank) && bank_state[23:0] <= settings.window) count++;
      end
      return count;
    endfunction

    function void push_beat(accepted_beat_t beat);
      settings_t settings;
      settings = '0;
      if (beat.header) settings = committed_before(beat.at_edge + 3);
      model.push(beat.header, beat.data, settings);
      if (beat.header) counted_at_header.push_back(counted_banks(settings));
      add_snapshot(1'b0, beat.at_edge + 1, beat.at_edge + STATUS_DELAY, 1'b0);
    endfunction

    function void push_ready_beats(bit all);
      while (pending_beats.size() > 0 && (all || pending_beats[0].at_edge + PUSH_DELAY <= cycle)) begin
        push_beat(pending_beats.pop_front());
      end
    endfunction

    function void score();
      out_beat_t      expected;
      output_record_t seen;
      while (dut_outputs.size() > 0 && model.expected_count() > 0) begin
        expected = model.pop_expected();
        seen     = dut_outputs.pop_front();
        compared_beats++;
        if (seen.header !== expected.header || seen.data !== expected.data || seen.flag !== expected.flag) begin
          fail($sformatf("%s taken at edge %0d: expected header %0b data 0x%08h flag %02b, seen header %0b data 0x%08h flag %02b",
                         beat_name(seen.sweep, seen.beat), seen.at_edge, expected.header, expected.data, expected.flag,
                         seen.header, seen.data, seen.flag));
        end
      end
    endfunction

    // ========================================================================
    // Reset bookkeeping
    // ========================================================================

    // Beats still inside the design at the closing edge are discarded by the
    // design, so the model's open sweep is cut where the outputs stopped
    function void core_reset_bookkeeping();
      core_booked = 1'b1;
      monitoring  = 1'b1;
      if (model == null) return;
      push_ready_beats(1'b1);
      model.flush_open_sweep();
      score();
      if (dut_outputs.size() > 0) begin
        fail($sformatf("%0d output beats before the core reset have no counterpart in the model", dut_outputs.size()));
        dut_outputs.delete();
      end
      while (model.expected_count() > 0) void'(model.pop_expected());
      in_flight.delete();
      model.core_reset();
      sweep_open  = 1'b0;
      sweep_beats = 0;
      any_sweep   = 1'b0;
      last_header_present_sweep = -1;
      add_snapshot(1'b1, core_close_edge, core_close_edge + 4, 1'b1);
    endfunction

    function bit core_closed();
      return core_close_edge >= 0 && cycle >= core_close_edge && (core_rise_step < 0 || cycle <= core_rise_step + 3);
    endfunction

    function bit cfg_closed();
      return cfg_close_edge >= 0 && cycle >= cfg_close_edge && (cfg_rise_step < 0 || cycle < cfg_open_edge);
    endfunction

    function void check_reset_windows();
      if (core_closed() && (s_vi_ready !== 1'b0 || s_vo_valid !== 1'b0)) begin
        fail($sformatf("core port open while closed by reset: vi_ready %b vo_valid %b", s_vi_ready, s_vo_valid));
      end
      if (core_close_edge >= 0 && core_rise_step >= 0 && cycle == core_rise_step + 4) begin
        if (s_vi_ready !== 1'b1) fail("vi_ready not high one cycle after the core registers left reset");
        core_close_edge = -1;
      end

      if (cfg_closed() && (s_awready !== 1'b0 || s_wready !== 1'b0 || s_bvalid !== 1'b0 ||
                           s_arready !== 1'b0 || s_rvalid !== 1'b0)) begin
        fail($sformatf("AXI port open while closed by reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_awready, s_wready, s_bvalid, s_arready, s_rvalid));
      end
      if (cfg_close_edge >= 0 && cfg_rise_step >= 0 && cycle == cfg_open_edge + 1) begin
        cfg_close_edge = -1;
      end
    endfunction

    // ========================================================================
    // Video ports
    // ========================================================================

    function void sample_outputs();
      s_vi_ready  = bus.vi_ready;
      s_vo_valid  = bus.vo_valid;
      s_vo_header = bus.vo_header;
      s_vo_data   = bus.vo_data;
      s_vo_flag   = bus.vo_flag;
      s_awready   = bus.axi_awready;
      s_wready    = bus.axi_wready;
      s_bvalid    = bus.axi_bvalid;
      s_bresp     = bus.axi_bresp;
      s_arready   = bus.axi_arready;
      s_rvalid    = bus.axi_rvalid;
      s_rdata     = bus.axi_rdata;
      s_rresp     = bus.axi_rresp;
    endfunction

    function void trace_ports();
      $display("trace %0d: core_rst_n %b vi_valid %b vi_ready %b vo_valid %b vo_ready %b | cfg %b cfg_rst_n %b aw %b%b w %b%b b %b%b ar %b%b r %b%b",
               cycle, bus.core_rst_n, bus.vi_valid, s_vi_ready, s_vo_valid, bus.vo_ready, bus.cfg_clk, bus.cfg_rst_n,
               bus.axi_awvalid, s_awready, bus.axi_wvalid, s_wready, s_bvalid, bus.axi_bready, bus.axi_arvalid,
               s_arready, s_rvalid, bus.axi_rready);
    endfunction

    function void check_video_protocol();
      if (!monitoring || core_pin_low || core_closed()) return;
      if (p_vo_valid === 1'b1 && !vo_taken_previous) begin
        if (s_vo_valid !== 1'b1) begin
          fail("vo_valid fell before the beat was taken");
        end else if (s_vo_header !== p_vo_header || s_vo_data !== p_vo_data || s_vo_flag !== p_vo_flag) begin
          fail($sformatf("output beat changed while stalled: 0x%08h to 0x%08h", p_vo_data, s_vo_data));
        end
      end
      if (!core_booked) return;
      if ($isunknown(s_vi_ready) || $isunknown(s_vo_valid)) fail("vi_ready or vo_valid unknown");
      if (s_vo_valid === 1'b1 && ($isunknown(s_vo_header) || $isunknown(s_vo_data) || $isunknown(s_vo_flag))) begin
        fail("output beat unknown while vo_valid is high");
      end
    endfunction

    function void drive_source();
      if (vi_taken_previous) source_busy = 1'b0;
      if (!source_busy && source_queue.size() > 0 && source_queue[0].not_before <= cycle) begin
        if (source_queue[0].gap > 0) begin
          source_queue[0].gap--;
        end else begin
          source_current = source_queue.pop_front();
          source_busy    = 1'b1;
        end
      end
      if (source_busy) begin
        bus.vi_valid  = 1'b1;
        bus.vi_header = source_current.header;
        bus.vi_data   = source_current.data;
      end else begin
        bus.vi_valid  = 1'b0;
        if (!quiet_inputs) begin
          bus.vi_header = engine_random.chance(50);
          bus.vi_data   = 24'(engine_random.word());
        end
      end
    endfunction

    function void drive_sink();
      if (cycle < sink_stall_until) begin
        bus.vo_ready = 1'b0;
      end else if (sink_stall_per_mille > 0 && engine_random.range(0, 999) < sink_stall_per_mille) begin
        sink_stall_until = cycle + engine_random.range(sink_stall_low, sink_stall_high);
        bus.vo_ready = 1'b0;
      end else begin
        bus.vo_ready = engine_random.chance(sink_percent);
      end
    endfunction

    function void record_acceptance(longint at_edge);
      accepted_beat_t beat;
      flight_t flight;

      beat.header = bus.vi_header;
      beat.data   = bus.vi_data;
      beat.at_edge   = at_edge;
      pending_beats.push_back(beat);
      accepted_beats++;
      last_accept_edge = at_edge;

      flight.at_edge      = at_edge;
      flight.full_rate = full_rate;
      if (bus.vi_header) begin
        sweep_serial++;
        flight.sweep             = sweep_serial;
        flight.beat              = -1;
        flight.previous_complete = any_sweep && !sweep_open;
        sweep_open  = 1'b1;
        sweep_beats = 0;
        any_sweep   = 1'b1;
        last_header_accept_edge = at_edge;
        in_flight.push_back(flight);
      end else if (sweep_open) begin
        flight.sweep             = sweep_serial;
        flight.beat              = sweep_beats;
        flight.previous_complete = 1'b0;
        sweep_beats++;
        if (sweep_beats == 1024) sweep_open = 1'b0;
        in_flight.push_back(flight);
      end
    endfunction

    function void record_presentation();
      int latency;
      int spacing;
      if (in_flight.size() == 0) return;
      if (!in_flight[0].full_rate) return;
      latency = int'(cycle + 1 - in_flight[0].at_edge);
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      if (latency != LATENCY) begin
        fail($sformatf("%s presented %0d cycles after its input beat was accepted, expected %0d",
                       beat_name(in_flight[0].sweep, in_flight[0].beat), latency, LATENCY));
      end
      if (in_flight[0].beat < 0) begin
        if (spacing_check && last_header_full_rate && in_flight[0].previous_complete &&
            last_header_present_sweep == in_flight[0].sweep - 1) begin
          spacing = int'(cycle - last_header_present_edge);
          sweep_cycles_count++;
          if (spacing > sweep_cycles_max) sweep_cycles_max = spacing;
          if (spacing < sweep_cycles_min) sweep_cycles_min = spacing;
          if (spacing != SWEEP_CYCLES) begin
            fail($sformatf("%s presented %0d cycles after the previous header, expected %0d",
                           beat_name(in_flight[0].sweep, -1), spacing, SWEEP_CYCLES));
          end
        end
        last_header_present_edge  = cycle;
        last_header_present_sweep = in_flight[0].sweep;
        last_header_full_rate     = 1'b1;
      end
    endfunction

    function void record_output(longint at_edge);
      output_record_t record;
      flight_t flight;
      if (in_flight.size() == 0) begin
        fail($sformatf("output beat 0x%08h taken with no accepted input beat outstanding", s_vo_data));
        flight.sweep   = -1;
        flight.beat    = -2;
        flight.at_edge = -1;
      end else begin
        flight = in_flight.pop_front();
      end
      record.sweep  = flight.sweep;
      record.beat   = flight.beat;
      record.header = s_vo_header;
      record.data   = s_vo_data;
      record.flag   = s_vo_flag;
      record.at_edge   = at_edge;
      record.accepted_at = flight.at_edge;
      dut_outputs.push_back(record);
      if (capture_on) captured.push_back(record);
      last_output_edge = at_edge;
      last_output_ns   = $realtime + period_ns / 2.0;
    endfunction

    function void video_handshakes();
      bit accept;
      bit take;

      // Outputs are judged only once the first reset has closed the ports,
      // because every register may start from any value
      if (!monitoring) return;

      if (s_vo_valid === 1'b1 && (p_vo_valid !== 1'b1 || vo_taken_previous)) record_presentation();

      if (full_rate && source_busy && s_vi_ready !== 1'b1 && !core_pin_low && !core_closed()) begin
        fail("vi_ready low while the source runs at full rate");
      end

      accept = bus.vi_valid && (s_vi_ready === 1'b1);
      take   = (s_vo_valid === 1'b1) && bus.vo_ready;
      if (bus.vi_valid && !accept && !core_pin_low && !core_closed()) refused_cycles++;
      stall_cycles = (s_vo_valid === 1'b1 && !bus.vo_ready) ? stall_cycles + 1 : 0;
      if (stall_cycles > longest_stall) longest_stall = stall_cycles;
      if (accept) record_acceptance(cycle + 1);
      if (take) record_output(cycle + 1);
      vi_taken_previous = accept;
      vo_taken_previous = take;
    endfunction

    // ========================================================================
    // AXI master
    // ========================================================================

    function void read_expectation(axi_transfer transfer);
      register_kind_t kind;
      kind = register_kind(transfer.address, num_banks);
      transfer.expect_response = (kind == KIND_UNMAPPED) ? RESP_SLVERR : RESP_OKAY;
      transfer.expect_known    = 1'b1;
      case (kind)
        KIND_ID:       transfer.expect_data = {ID_CODE, ID_VERSION, 8'(num_banks)};
        KIND_CONTROL:  transfer.expect_data = 32'd0;
        KIND_STAGING:  transfer.expect_data = staged[int'(transfer.address[11:2])];
        KIND_UNMAPPED: transfer.expect_data = 32'd0;
        default:       transfer.expect_known = 1'b0;
      endcase
    endfunction

    // A write whose write edge is at or before the closing edge has taken
    // effect, even when its response was never seen
    function void abandon_axi();
      longint write_edge;
      if (write_current != null && !write_response_seen && write_hold_edge >= 0 && !wrong_is("close_write")) begin
        write_edge = write_hold_edge + 2;
        if (write_edge <= cfg_close_edge) apply_write(write_current, write_edge);
      end
      if (write_current != null) begin
        write_current.lost = 1'b1;
        write_current.done = 1'b1;
        write_current = null;
      end
      if (read_current != null) begin
        read_current.lost = 1'b1;
        read_current.done = 1'b1;
        read_current = null;
      end
      holds_address = 1'b0;
      holds_data    = 1'b0;
      read_pending  = 1'b0;
      staged        = staging_reset();
      bus.axi_awvalid   = 1'b0;
      bus.axi_wvalid    = 1'b0;
      bus.axi_arvalid   = 1'b0;
    endfunction

    function void axi_write_channel();
      bit closed;
      closed = cfg_closed() || cfg_pin_low;

      if (write_current == null && write_queue.size() > 0 && write_queue[0].not_before <= cycle) begin
        write_current         = write_queue.pop_front();
        write_current.started = 1'b1;
        write_address_done    = 1'b0;
        write_data_done       = 1'b0;
        write_address_wait    = write_current.address_delay;
        write_data_wait       = write_current.data_delay;
        write_response_wait   = write_current.response_delay;
        write_response_seen   = 1'b0;
        write_hold_edge       = -1;
        last_write_hold_edge  = -1;
      end

      if (s_bvalid === 1'b1 && !closed && (write_current == null || !write_address_done || !write_data_done)) begin
        fail("axi_bvalid high with no complete write held");
      end

      if (write_current == null) begin
        bus.axi_awvalid = 1'b0;
        bus.axi_wvalid  = 1'b0;
        if (!quiet_inputs) begin
          bus.axi_bready = engine_random.chance(50);
          bus.axi_awaddr = 12'(engine_random.word());
          bus.axi_wdata  = engine_random.word();
          bus.axi_wstrb  = 4'(engine_random.word());
        end
        return;
      end

      // Response
      if (s_bvalid === 1'b1 && !write_response_seen && write_address_done && write_data_done) begin
        write_response_seen      = 1'b1;
        write_current.write_edge = cycle - 1;
        if (write_current.write_edge != write_hold_edge + 2) begin
          fail($sformatf("write to 0x%03h: bvalid rose at edge %0d, expected at the write edge %0d",
                         write_current.address, write_current.write_edge, write_hold_edge + 2));
        end
        apply_write(write_current, write_current.write_edge);
      end else if (!write_response_seen && write_hold_edge >= 0 && cycle - 1 >= write_hold_edge + 2 && !closed) begin
        fail($sformatf("write to 0x%03h: no bvalid at the write edge %0d", write_current.address, write_hold_edge + 2));
        write_hold_edge = cycle + 1000000;
      end

      if (write_response_seen) begin
        if (write_response_wait > 0) begin
          write_response_wait--;
          bus.axi_bready = 1'b0;
        end else begin
          bus.axi_bready = 1'b1;
        end
        if (bus.axi_bready && s_bvalid === 1'b1) begin
          write_current.response      = s_bresp;
          write_current.response_edge = cycle + 1;
          write_current.done          = 1'b1;
          if (write_current.check && s_bresp !== write_current.expect_response) begin
            fail($sformatf("write to 0x%03h: bresp %b, expected %b", write_current.address, s_bresp,
                           write_current.expect_response));
          end
          holds_address = 1'b0;
          holds_data    = 1'b0;
          write_current = null;
          bus.axi_awvalid   = 1'b0;
          bus.axi_wvalid    = 1'b0;
          return;
        end
      end else if (!quiet_inputs) begin
        bus.axi_bready = engine_random.chance(50);
      end

      // Address and data
      if (!write_address_done) begin
        if (write_address_wait > 0) begin
          write_address_wait--;
          bus.axi_awvalid = 1'b0;
          bus.axi_awaddr  = 12'(engine_random.word());
        end else begin
          bus.axi_awvalid = 1'b1;
          bus.axi_awaddr  = write_current.address;
          bus.axi_awprot  = write_current.protection;
          if (s_awready === 1'b1) begin
            write_address_done         = 1'b1;
            write_current.address_edge = cycle + 1;
            holds_address              = 1'b1;
          end
        end
      end else begin
        bus.axi_awvalid = 1'b0;
      end

      if (!write_data_done) begin
        if (write_data_wait > 0) begin
          write_data_wait--;
          bus.axi_wvalid = 1'b0;
          bus.axi_wdata  = engine_random.word();
        end else begin
          bus.axi_wvalid = 1'b1;
          bus.axi_wdata  = write_current.data;
          bus.axi_wstrb  = write_current.strobe;
          if (s_wready === 1'b1) begin
            write_data_done         = 1'b1;
            write_current.data_edge = cycle + 1;
            holds_data              = 1'b1;
          end
        end
      end else begin
        bus.axi_wvalid = 1'b0;
      end

      if (write_address_done && write_data_done && write_hold_edge < 0) begin
        write_hold_edge = (write_current.address_edge > write_current.data_edge) ?
                          write_current.address_edge : write_current.data_edge;
        last_write_hold_edge = write_hold_edge;
        write_current.expect_response =
          (register_kind(write_current.address, num_banks) inside {KIND_STAGING, KIND_CONTROL}) ? RESP_OKAY : RESP_SLVERR;
      end
    endfunction

    function void axi_read_channel();
      bit closed;
      bit present;
      status_read_t status_read;
      closed = cfg_closed() || cfg_pin_low;

      if (read_current == null && read_queue.size() > 0 && read_queue[0].not_before <= cycle) begin
        read_current         = read_queue.pop_front();
        read_current.started = 1'b1;
        read_address_done    = 1'b0;
        read_address_wait    = read_current.address_delay;
        read_response_wait   = read_current.response_delay;
        read_response_seen   = 1'b0;
      end

      if (s_rvalid === 1'b1 && !closed && (read_current == null || !read_address_done)) begin
        fail("axi_rvalid high with no read outstanding");
      end

      if (read_current == null) begin
        bus.axi_arvalid = 1'b0;
        if (!quiet_inputs) begin
          bus.axi_rready = engine_random.chance(50);
          bus.axi_araddr = 12'(engine_random.word());
        end
        return;
      end

      if (!read_address_done) begin
        if (read_current.align_to_write) begin
          present = last_write_hold_edge >= 0 && last_write_hold_edge == cycle - 1 - read_current.align_edges;
        end else if (read_address_wait > 0) begin
          read_address_wait--;
          present = 1'b0;
        end else begin
          present = 1'b1;
        end
        bus.axi_arvalid = present;
        bus.axi_araddr  = present ? read_current.address : 12'(engine_random.word());
        bus.axi_arprot  = read_current.protection;
        if (!quiet_inputs) bus.axi_rready = engine_random.chance(50);
        if (present && s_arready === 1'b1) begin
          read_address_done         = 1'b1;
          read_current.address_edge = cycle + 1;
          read_pending              = 1'b1;
          read_expectation(read_current);
        end
        return;
      end

      bus.axi_arvalid = 1'b0;
      if (!read_response_seen) begin
        if (s_rvalid === 1'b1) begin
          read_response_seen = 1'b1;
          if (cycle - 1 != read_current.address_edge) begin
            fail($sformatf("read of 0x%03h: rvalid rose at edge %0d, expected at the address handshake edge %0d",
                           read_current.address, cycle - 1, read_current.address_edge));
          end
        end else if (!closed && cycle - 1 == read_current.address_edge) begin
          fail($sformatf("read of 0x%03h: rvalid not high after the address handshake edge %0d",
                         read_current.address, read_current.address_edge));
        end
      end

      if (!read_response_seen) begin
        if (!quiet_inputs) bus.axi_rready = engine_random.chance(50);
        return;
      end

      if (read_response_wait > 0) begin
        read_response_wait--;
        bus.axi_rready = 1'b0;
        return;
      end
      bus.axi_rready = 1'b1;
      if (s_rvalid !== 1'b1) return;

      read_current.read_data     = s_rdata;
      read_current.response      = s_rresp;
      read_current.response_edge = cycle + 1;
      read_current.done          = 1'b1;
      if (read_current.check) begin
        if (s_rresp !== read_current.expect_response) begin
          fail($sformatf("read of 0x%03h: rresp %b, expected %b", read_current.address, s_rresp,
                         read_current.expect_response));
        end
        if (read_current.expect_known) begin
          if (s_rdata !== read_current.expect_data) begin
            fail($sformatf("read of 0x%03h sampled at edge %0d: data 0x%08h, expected 0x%08h", read_current.address,
                           read_current.address_edge, s_rdata, read_current.expect_data));
          end
        end else begin
          status_read.at_edge    = read_current.address_edge;
          status_read.address = read_current.address;
          status_read.data    = s_rdata;
          status_reads.push_back(status_read);
        end
      end
      read_pending = 1'b0;
      read_current = null;
    endfunction

    function void axi_step();
      bit closed;
      closed = cfg_closed();

      // The AXI outputs are judged once the first configuration reset has
      // closed the port, since the domain may start from any state
      if (cfg_close_edge >= 0 && cycle >= cfg_close_edge) axi_monitoring = 1'b1;
      if (!axi_monitoring) begin
        bus.axi_awvalid = 1'b0;
        bus.axi_wvalid  = 1'b0;
        bus.axi_arvalid = 1'b0;
        bus.axi_bready  = engine_random.chance(50);
        bus.axi_rready  = engine_random.chance(50);
        return;
      end

      // Hold rules of the response channels
      if (!closed && !cfg_pin_low) begin
        if (p_bvalid === 1'b1 && !b_taken_previous &&
            (s_bvalid !== 1'b1 || s_bresp !== p_bresp)) begin
          fail("axi_bvalid fell or axi_bresp changed before the response was taken");
        end
        if (p_rvalid === 1'b1 && !r_taken_previous &&
            (s_rvalid !== 1'b1 || s_rdata !== p_rdata || s_rresp !== p_rresp)) begin
          fail("axi_rvalid fell or the read data changed before the response was taken");
        end
      end

      // Ready rules
      if (!closed && !cfg_pin_low && cfg_close_edge < 0 && bench_started) begin
        if (s_awready !== !holds_address) begin
          fail($sformatf("axi_awready %b while the slave holds an address: %0b", s_awready, holds_address));
        end
        if (s_wready !== !holds_data) begin
          fail($sformatf("axi_wready %b while the slave holds data: %0b", s_wready, holds_data));
        end
        if (s_arready !== !read_pending) begin
          fail($sformatf("axi_arready %b while a read response is pending: %0b", s_arready, read_pending));
        end
      end

      if (cfg_close_edge >= 0 && cycle >= cfg_close_edge && !cfg_abandoned) begin
        cfg_abandoned = 1'b1;
        abandon_axi();
      end

      axi_write_channel();
      axi_read_channel();

      b_taken_previous = (s_bvalid === 1'b1) && bus.axi_bready;
      r_taken_previous = (s_rvalid === 1'b1) && bus.axi_rready;
      p_bvalid = s_bvalid;
      p_bresp  = s_bresp;
      p_rvalid = s_rvalid;
      p_rdata  = s_rdata;
      p_rresp  = s_rresp;
    endfunction

    // ========================================================================
    // Cycle step, run at every falling edge of core_clk
    // ========================================================================

    // Inputs change and outputs are sampled mid-cycle, so the handshakes of
    // the next rising edge are known here in every simulator
    function void step();
      cycle++;
      next_cfg_edge = (bus.cfg_clk == 1'b0);

      sample_outputs();
      if (cycle >= trace_from && cycle <= trace_to) trace_ports();
      check_reset_windows();
      check_video_protocol();
      if (core_close_edge >= 0 && cycle == core_close_edge && !core_booked) core_reset_bookkeeping();

      drive_source();
      drive_sink();
      video_handshakes();
      if (next_cfg_edge) axi_step();

      if (model != null) begin
        push_ready_beats(1'b0);
        score();
        check_status_reads();
      end

      p_vo_valid  = s_vo_valid;
      p_vo_header = s_vo_header;
      p_vo_data   = s_vo_data;
      p_vo_flag   = s_vo_flag;
    endfunction

    // ========================================================================
    // Test primitives
    // ========================================================================

    task tick();
      @(bus.stepped);
    endtask

    task ticks(int count);
      repeat (count) tick();
    endtask

    task watchdog(longint start, int limit, string what);
      if (cycle - start > limit && !abort) begin
        fail($sformatf("watchdog: %s did not finish within %0d cycles", what, limit));
        abort = 1'b1;
      end
    endtask

    task wait_cfg_step();
      tick();
      while (!next_cfg_edge) tick();
    endtask

    // AXI

    function axi_transfer make_transfer(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      axi_transfer transfer;
      transfer            = new();
      transfer.write      = write;
      transfer.address    = address;
      transfer.data       = data;
      transfer.strobe     = strobe;
      transfer.protection = 3'(random.word());
      if (axi_jitter) begin
        transfer.address_delay  = random.chance(60) ? 0 : random.range(1, 3);
        transfer.data_delay     = random.chance(60) ? 0 : random.range(1, 3);
        transfer.response_delay = random.chance(60) ? 0 : random.range(1, 2);
      end
      if (write) write_queue.push_back(transfer);
      else read_queue.push_back(transfer);
      return transfer;
    endfunction

    task wait_transfer(axi_transfer transfer);
      longint start;
      start = cycle;
      while (!transfer.done) begin
        tick();
        watchdog(start, 2000, $sformatf("AXI %s of 0x%03h", transfer.write ? "write" : "read", transfer.address));
      end
    endtask

    task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_transfer transfer;
      transfer = make_transfer(1'b1, address, data, strobe);
      wait_transfer(transfer);
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] data);
      axi_transfer transfer;
      transfer = make_transfer(1'b0, address, 32'd0, 4'h0);
      wait_transfer(transfer);
      data = transfer.read_data;
    endtask

    task axi_check(logic [11:0] address);
      logic [31:0] data;
      axi_read(address, data);
    endtask

    task wait_axi_idle();
      longint start;
      start = cycle;
      while (write_current != null || read_current != null || write_queue.size() > 0 || read_queue.size() > 0) begin
        tick();
        watchdog(start, 5000, "AXI queue");
      end
    endtask

    task commit();
      axi_write(REG_CONTROL, 32'd1, 4'h1);
    endtask

    task stage(settings_t settings);
      register_file_t registers;
      registers = registers_of(settings);
      axi_write(REG_HIT_THRESHOLD, registers[4]);
      axi_write(REG_STRONG_THRESHOLD, registers[5]);
      axi_write(REG_MIN_COUNT, registers[6]);
      axi_write(REG_WINDOW, registers[7]);
      axi_write(REG_AGE_SHIFT, registers[8]);
      axi_write(REG_WEIGHT0, registers[12]);
      axi_write(REG_WEIGHT1, registers[13]);
      axi_write(REG_WEIGHT2, registers[14]);
      axi_write(REG_WEIGHT3, registers[15]);
    endtask

    task configure(settings_t settings);
      stage(settings);
      commit();
    endtask

    task check_status_registers();
      axi_check(REG_STATUS);
      axi_check(REG_SHORT_SWEEPS);
      axi_check(REG_STRAY_BEATS);
      axi_check(REG_SWEEPS);
      for (int b = 0; b < num_banks; b++) axi_check(REG_BANK_STATUS + 12'(4 * b));
    endtask

    task check_staging_registers();
      axi_check(REG_HIT_THRESHOLD);
      axi_check(REG_STRONG_THRESHOLD);
      axi_check(REG_MIN_COUNT);
      axi_check(REG_WINDOW);
      axi_check(REG_AGE_SHIFT);
      axi_check(REG_WEIGHT0);
      axi_check(REG_WEIGHT1);
      axi_check(REG_WEIGHT2);
      axi_check(REG_WEIGHT3);
    endtask

    // Resets

    task core_reset_assert();
      bus.core_rst_n            = 1'b0;
      core_pin_low          = 1'b1;
      core_close_edge       = cycle + 4;
      core_rise_step        = -1;
      core_booked     = 1'b0;
    endtask

    task core_reset_release();
      bus.core_rst_n     = 1'b1;
      core_pin_low   = 1'b0;
      core_rise_step = cycle;
      add_snapshot(1'b0, cycle + 3, cycle + 8, 1'b1);
    endtask

    task cfg_reset_assert();
      bus.cfg_rst_n      = 1'b0;
      cfg_pin_low    = 1'b1;
      cfg_first_edge = next_cfg_edge ? cycle + 1 : cycle + 2;
      cfg_close_edge = cfg_first_edge + 6;
      cfg_reset_edge = cfg_first_edge + 10;
      cfg_rise_step  = -1;
      cfg_open_edge  = -1;
      cfg_abandoned  = 1'b0;
      add_commit(cfg_reset_edge, settings_of(staging_reset()));
    endtask

    task cfg_reset_release();
      bus.cfg_rst_n     = 1'b1;
      cfg_pin_low   = 1'b0;
      cfg_rise_step = cycle;
      cfg_open_edge = (next_cfg_edge ? cycle + 1 : cycle + 2) + 6;
    endtask

    task wait_core_open();
      longint start;
      start = cycle;
      while (core_close_edge >= 0) begin
        tick();
        watchdog(start, 200, "core reset");
      end
    endtask

    task wait_cfg_open();
      longint start;
      start = cycle;
      while (cfg_close_edge >= 0) begin
        tick();
        watchdog(start, 200, "configuration reset");
      end
    endtask

    task core_reset_pulse(int length);
      core_reset_assert();
      ticks(length);
      core_reset_release();
    endtask

    task cfg_reset_pulse(int length);
      cfg_reset_assert();
      ticks(length);
      cfg_reset_release();
    endtask

    // Video

    function logic [23:0] header_data(int interval, int offset);
      return {random.chance(50) ? 1'b1 : 1'b0, 3'(offset), 20'(interval)};
    endfunction

    function void queue_beat(bit header, logic [23:0] data, int gap, longint not_before);
      source_beat_t beat;
      beat.header     = header;
      beat.data       = data;
      beat.gap        = gap;
      beat.not_before = not_before;
      source_queue.push_back(beat);
    endfunction

    // One sweep from the scene: a header and `beats` data beats. Beats past
    // 1,024 carry random cells. gap_percent of the beats wait up to gap_max
    // cycles, and with tail_gaps each of the last four beats waits too.
    function void queue_sweep(int interval, int offset, int beats = 1024, int gap_percent = 0,
                              int gap_max = 0, bit tail_gaps = 0, int header_gap = 0);
      int gap;
      logic [23:0] data;
      sweep_scene.build(offset);
      queue_beat(1'b1, header_data(interval, offset), header_gap, 0);
      for (int k = 0; k < beats; k++) begin
        gap = 0;
        if (gap_percent > 0 && random.chance(gap_percent)) gap = random.range(1, gap_max);
        if (tail_gaps && k >= 1020 && k <= 1023) gap = random.range(1, 12);
        if (k < 1024) data = {sweep_scene.cells[2 * k + 1], sweep_scene.cells[2 * k]};
        else data = 24'(random.word());
        queue_beat(1'b0, data, gap, 0);
      end
    endfunction

    function void queue_strays(int count, int gap_percent = 0);
      for (int k = 0; k < count; k++) begin
        queue_beat(1'b0, 24'(random.word()), (gap_percent > 0 && random.chance(gap_percent)) ? random.range(1, 4) : 0, 0);
      end
    endfunction

    // Only while the core port is closed, since it withdraws vi_valid
    function void source_flush();
      source_queue.delete();
      source_busy = 1'b0;
    endfunction

    function void sink_always();
      sink_percent         = 100;
      sink_stall_per_mille = 0;
      sink_stall_until     = 0;
    endfunction

    function void sink_random(int percent, int stall_per_mille, int stall_low, int stall_high);
      sink_percent         = percent;
      sink_stall_per_mille = stall_per_mille;
      sink_stall_low       = stall_low;
      sink_stall_high      = stall_high;
    endfunction

    task wait_source_idle();
      longint start;
      start = cycle;
      while (source_queue.size() > 0 || source_busy) begin
        tick();
        watchdog(start, 60000, "video source");
      end
    endtask

    // Everything accepted has left, apart from beats that an open sweep holds
    task wait_drained();
      longint start;
      wait_source_idle();
      start = cycle;
      sink_always();
      while (cycle - last_output_edge < 40 || cycle - start < 40) begin
        tick();
        watchdog(start, 60000, "output drain");
      end
    endtask

    // Outputs of one captured sweep, by beat (header at index 0)
    function int capture_find(int sweep, int beat);
      foreach (captured[i]) begin
        if (captured[i].sweep == sweep && captured[i].beat == beat) return i;
      end
      return -1;
    endfunction

    function int gated_beats(int sweep);
      int count;
      count = 0;
      foreach (captured[i]) begin
        if (captured[i].sweep == sweep && captured[i].beat >= 0 && captured[i].flag != 2'b00) count++;
      end
      return count;
    endfunction

    // ========================================================================
    // Scan mode
    // ========================================================================

    // While scan_clk runs the cycle steps above stand still, so these tasks
    // drive and judge the ports themselves, one step per scan_clk cycle. Both
    // clock roots then run on scan_clk, so every edge is a cfg edge too.

    function void scan_idle_inputs();
      bus.vi_valid    = 1'b0;
      bus.vi_header   = 1'b0;
      bus.vi_data     = 24'd0;
      bus.vo_ready    = 1'b1;
      bus.axi_awvalid = 1'b0;
      bus.axi_wvalid  = 1'b0;
      bus.axi_bready  = 1'b0;
      bus.axi_arvalid = 1'b0;
      bus.axi_rready  = 1'b0;
    endfunction

    // A failure in scan mode ends the run at once, because no core step
    // would come to end it
    task scan_abort(string message);
      fail(message);
      finish_bench();
      forever @(bus.clocks_stopped);
    endtask

    task scan_watchdog(longint start, int limit, string what);
      if (scan_cycle - start > limit) begin
        scan_abort($sformatf("watchdog in scan mode: %s did not finish within %0d scan_clk cycles", what, limit));
      end
    endtask

    task scan_tick();
      @(bus.scan_stepped);
      scan_cycle++;

      // Video source and sink, handshakes at the next rising edge
      if (scan_vi_taken) void'(scan_source.pop_front());
      if (scan_source.size() > 0) begin
        bus.vi_valid  = 1'b1;
        bus.vi_header = scan_source[0].header;
        bus.vi_data   = scan_source[0].data;
      end else begin
        bus.vi_valid  = 1'b0;
      end
      scan_vi_taken = bus.vi_valid && (bus.vi_ready === 1'b1);
      if (scan_vi_taken) scan_accepted.push_back(scan_cycle + 1);

      bus.vo_ready = 1'b1;
      if (bus.vo_valid === 1'b1) begin
        output_record_t record;
        record.sweep   = 0;
        record.beat    = 0;
        record.header  = bus.vo_header;
        record.data    = bus.vo_data;
        record.flag    = bus.vo_flag;
        record.at_edge = scan_cycle;
        scan_outputs.push_back(record);
      end
    endtask

    task scan_ticks(int count);
      repeat (count) scan_tick();
    endtask

    task scan_wait_source();
      longint start;
      start = scan_cycle;
      while (scan_source.size() > 0) begin
        scan_tick();
        scan_watchdog(start, 100, "video source");
      end
    endtask

    // The functional clocks stop low and scan_mode rises in the pause
    task enter_scan();
      bus.scan_clocks = 1'b1;
      @(bus.clocks_stopped);
      scan_idle_inputs();
      bus.scan_mode = 1'b1;
      bus.scan_en   = 1'b0;
      scan_cycle    = 0;
      scan_vi_taken = 1'b0;
      scan_source.delete();
      scan_accepted.delete();
      scan_outputs.delete();
      scan_tick();
    endtask

    task leave_scan();
      scan_idle_inputs();
      scan_tick();
      bus.scan_clocks = 1'b0;
      @(bus.clocks_stopped);
      bus.scan_mode = 1'b0;
      tick();
    endtask

    // A read response is valid from the edge of its address handshake, a
    // write response from the write edge
    task scan_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
      longint start;
      bit accepted;
      start = scan_cycle;
      bus.axi_arvalid = 1'b1;
      bus.axi_araddr  = address;
      bus.axi_arprot  = 3'(random.word());
      accepted = 1'b0;
      while (!accepted) begin
        accepted = (bus.axi_arready === 1'b1);
        scan_tick();
        scan_watchdog(start, 20, $sformatf("AXI read address 0x%03h", address));
      end
      bus.axi_arvalid = 1'b0;
      if (bus.axi_rvalid !== 1'b1) begin
        scan_abort($sformatf("scan mode: read of 0x%03h, rvalid not high after the address handshake", address));
      end
      data     = bus.axi_rdata;
      response = bus.axi_rresp;
      bus.axi_rready = 1'b1;
      scan_tick();
      bus.axi_rready = 1'b0;
      if (bus.axi_rvalid !== 1'b0 || bus.axi_arready !== 1'b1) begin
        fail($sformatf("scan mode: read of 0x%03h, rvalid %b arready %b after the response was taken", address,
                       bus.axi_rvalid, bus.axi_arready));
      end
    endtask

    task scan_write(logic [11:0] address, logic [31:0] data, output logic [1:0] response);
      longint start;
      bit address_taken;
      bit data_taken;
      start = scan_cycle;
      bus.axi_awvalid = 1'b1;
      bus.axi_awaddr  = address;
      bus.axi_awprot  = 3'(random.word());
      bus.axi_wvalid  = 1'b1;
      bus.axi_wdata   = data;
      bus.axi_wstrb   = 4'hF;
      address_taken   = 1'b0;
      data_taken      = 1'b0;
      while (!address_taken || !data_taken) begin
        if (bus.axi_awvalid && bus.axi_awready === 1'b1) address_taken = 1'b1;
        if (bus.axi_wvalid && bus.axi_wready === 1'b1) data_taken = 1'b1;
        scan_tick();
        if (address_taken) bus.axi_awvalid = 1'b0;
        if (data_taken) bus.axi_wvalid = 1'b0;
        scan_watchdog(start, 20, $sformatf("AXI write to 0x%03h", address));
      end
      if (bus.axi_bvalid !== 1'b0) fail($sformatf("scan mode: write to 0x%03h, bvalid high before the write edge", address));
      scan_tick();
      if (bus.axi_bvalid !== 1'b1) begin
        scan_abort($sformatf("scan mode: write to 0x%03h, bvalid not high after the write edge", address));
      end
      response = bus.axi_bresp;
      bus.axi_bready = 1'b1;
      scan_tick();
      bus.axi_bready = 1'b0;
      if (bus.axi_bvalid !== 1'b0) fail($sformatf("scan mode: write to 0x%03h, bvalid high after the response", address));
    endtask

    task scan_check(logic [11:0] address, logic [31:0] expected);
      logic [31:0] data;
      logic [1:0]  response;
      scan_read(address, data, response);
      if (response !== RESP_OKAY || data !== expected) begin
        fail($sformatf("scan mode: read of 0x%03h returned 0x%08h with response %b, expected 0x%08h", address, data,
                       response, expected));
      end
    endtask

    // ========================================================================
    // Start and end of a run
    // ========================================================================

    // Every input idle from time 0. A reset pin is low from time 0 unless its
    // domain is to start running from whatever state it powers up in.
    function void drive_idle();
      if (!$value$plusargs("start=%s", start_mode)) start_mode = "both";
      bus.core_rst_n    = (start_mode == "core") ? 1'b1 : 1'b0;
      bus.cfg_rst_n     = (start_mode == "cfg") ? 1'b1 : 1'b0;
      bus.scan_mode     = 1'b0;
      bus.scan_en       = 1'b0;
      bus.scan_in       = 8'd0;
      bus.vi_valid      = 1'b0;
      bus.vi_header     = 1'b0;
      bus.vi_data       = 24'd0;
      bus.vo_ready      = 1'b1;
      bus.axi_awvalid   = 1'b0;
      bus.axi_awaddr    = 12'd0;
      bus.axi_awprot    = 3'd0;
      bus.axi_wvalid    = 1'b0;
      bus.axi_wdata     = 32'd0;
      bus.axi_wstrb     = 4'd0;
      bus.axi_bready    = 1'b0;
      bus.axi_arvalid   = 1'b0;
      bus.axi_araddr    = 12'd0;
      bus.axi_arprot    = 3'd0;
      bus.axi_rready    = 1'b0;
    endfunction

    task start_bench();
      logic [31:0] id;
      settings_t reference;

      period_ns     = 8.47;
      void'($value$plusargs("period_ns=%f", period_ns));
      if (!$value$plusargs("wrong=%s", wrong)) wrong = "";
      error_limit   = ERROR_LIMIT;
      void'($value$plusargs("error_limit=%d", error_limit));
      trace_from    = -1;
      trace_to      = -1;
      void'($value$plusargs("trace_from=%d", trace_from));
      void'($value$plusargs("trace_to=%d", trace_to));
      error_count   = 0;
      abort         = 1'b0;
      cycle         = 0;
      next_cfg_edge = 1'b0;
      drive_idle();

      model                     = null;
      num_banks                 = 0;
      source_busy               = 1'b0;
      source_current            = '{default: '0};
      sink_always();
      sink_stall_low            = 0;
      sink_stall_high           = 0;
      capture_on                = 1'b0;
      full_rate                 = 1'b0;
      sweep_serial              = 0;
      sweep_open                = 1'b0;
      sweep_beats               = 0;
      any_sweep                 = 1'b0;
      last_header_accept_edge   = -1;
      last_accept_edge          = -1;
      last_output_edge          = 0;
      last_output_ns            = 0.0;
      quiet_inputs              = 1'b0;
      compared_beats            = 0;
      accepted_beats            = 0;
      refused_cycles            = 0;
      stall_cycles              = 0;
      longest_stall             = 0;
      latency_count             = 0;
      latency_max               = 0;
      latency_min               = 1000000;
      sweep_cycles_count        = 0;
      sweep_cycles_max          = 0;
      sweep_cycles_min          = 1000000;
      last_header_present_edge  = -1;
      last_header_present_sweep = -1;
      last_header_full_rate     = 1'b0;
      spacing_check             = 1'b1;
      s_vi_ready                = 1'b0;
      s_vo_valid                = 1'b0;
      s_vo_header               = 1'b0;
      s_vo_data                 = 32'd0;
      s_vo_flag                 = 2'd0;
      p_vo_valid                = 1'b0;
      p_vo_header               = 1'b0;
      p_vo_data                 = 32'd0;
      p_vo_flag                 = 2'd0;
      vo_taken_previous         = 1'b0;
      vi_taken_previous         = 1'b0;
      p_bvalid                  = 1'b0;
      p_bresp                   = 2'd0;
      p_rvalid                  = 1'b0;
      p_rdata                   = 32'd0;
      p_rresp                   = 2'd0;
      b_taken_previous          = 1'b0;
      r_taken_previous          = 1'b0;
      staged                    = staging_reset();
      write_current             = null;
      read_current              = null;
      write_address_done        = 1'b0;
      write_data_done           = 1'b0;
      write_address_wait        = 0;
      write_data_wait           = 0;
      write_response_wait       = 0;
      write_response_seen       = 1'b0;
      write_hold_edge           = -1;
      last_write_hold_edge      = -1;
      read_address_done         = 1'b0;
      read_address_wait         = 0;
      read_response_wait        = 0;
      read_response_seen        = 1'b0;
      holds_address             = 1'b0;
      holds_data                = 1'b0;
      read_pending              = 1'b0;
      axi_jitter                = 1'b1;
      bench_started             = 1'b0;
      monitoring                = 1'b0;
      axi_monitoring            = 1'b0;
      add_commit(0, settings_of(staging_reset()));
      power_up_resets();
      bench_started = 1'b1;

      // Identity and model
      num_banks = 10;
      begin
        axi_transfer transfer;
        transfer       = make_transfer(1'b0, REG_ID, 32'd0, 4'h0);
        transfer.check = 1'b0;
        wait_transfer(transfer);
        id = transfer.read_data;
        if (transfer.response !== RESP_OKAY) fail($sformatf("ID read responded %b", transfer.response));
      end
      num_banks = int'(id[7:0]);
      if (id[31:16] !== ID_CODE || id[15:8] !== ID_VERSION || num_banks < 6 || num_banks > 10) begin
        fail($sformatf("ID reads 0x%08h", id));
        abort = 1'b1;
        tick();
      end
      model = new(num_banks);
      model.core_reset();
      reference = reset_settings();
      if (reference !== settings_of(staging_reset())) begin
        fail("the model's reset settings differ from the register reset values");
      end
      snapshots.delete();
      add_snapshot(1'b0, 0, 0, 1'b1);
      $display("irc_tb: test %s seed %0d, NUM_BANKS %0d, period %0.3f ns", test_name, seed, num_banks, period_ns);
    endtask

    // Every register starts in an unknown state. Each reset is held for its
    // minimum length from time 0, both together (start=both), or one domain
    // is reset alone while the other, reset before, runs (start=core and
    // start=cfg). Outputs are judged only once a reset has closed the port.
    task power_up_resets();
      int core_length;
      int cfg_length;

      core_length = wrong_is("short_start") ? 1 : CORE_RESET_MIN;
      cfg_length  = wrong_is("short_start") ? 1 : CFG_RESET_MIN;
      core_pin_low    = (start_mode != "core");
      core_close_edge = core_pin_low ? 4 : -1;
      core_rise_step  = -1;
      core_booked     = 1'b0;
      cfg_pin_low     = (start_mode != "cfg");
      cfg_first_edge  = 1;
      cfg_close_edge  = cfg_pin_low ? 7 : -1;
      cfg_reset_edge  = 11;
      cfg_rise_step   = -1;
      cfg_open_edge   = -1;
      cfg_abandoned   = 1'b0;

      case (start_mode)
        "core": begin
          ticks(cfg_length);
          cfg_reset_release();
          wait_cfg_open();
          ticks(5);
          core_reset_pulse(core_length);
        end
        "cfg": begin
          ticks(core_length);
          core_reset_release();
          wait_core_open();
          ticks(5);
          cfg_reset_pulse(cfg_length);
        end
        default: begin
          ticks(core_length);
          core_reset_release();
          ticks(cfg_length - core_length);
          cfg_reset_release();
        end
      endcase
      wait_core_open();
      wait_cfg_open();
    endtask

    task finish_bench();
      int left;
      if (model != null && error_count < error_limit) begin
        push_ready_beats(1'b1);
        model.flush_open_sweep();
        score();
        left = model.expected_count();
        if (left > (sweep_open ? 5 : 0)) fail($sformatf("%0d expected output beats never left the design", left));
        if (dut_outputs.size() > 0) fail($sformatf("%0d output beats beyond the model's expectation", dut_outputs.size()));
        while (status_reads.size() > 0 && error_count < error_limit) begin
          cycle += 1;
          check_status_reads();
        end
      end
      $display("irc_tb: %0d beats accepted, %0d output beats compared, %0d core edges", accepted_beats, compared_beats,
               cycle);
      $display("irc_tb: %0d cycles with a beat refused, longest output stall %0d cycles", refused_cycles, longest_stall);
      if (bus.integ_checks_bound) begin
        $display("irc_tb: %0d data beats checked at the integrator's weights, %0d at its reciprocal",
                 bus.weight_beats_checked, bus.reciprocal_beats_checked);
      end
      if (error_count > 0) begin
        $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    function new(virtual irc_tb_bus bus_handle);
      bus = bus_handle;
    endfunction

    task step_and_judge();
      step();
      if (abort || error_count >= error_limit || cycle > CYCLE_LIMIT) begin
        if (cycle > CYCLE_LIMIT) fail("watchdog: cycle limit reached");
        finish_bench();
      end
    endtask

  endclass

endpackage
