// ============================================================================
// bank_miter.sv
// Original and mutant bank slice side by side
// ============================================================================

// Each slice is a bank clock gate and irc_bank, wired as in g_bank of irc.
// Both see the same inputs and the same macro contents. The run defines
// SURVIVOR_108 (mutant RTL in the second slice) or SURVIVOR_109 (second
// slice gets extra gate enables).
module bank_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        emit_next,
  input  logic        emit_header_next,
  input  logic        emit_valid,
  input  logic        emit_header,
  input  logic [2:0]  emit_offset,
  input  logic        emit_counted,

  input  logic        write_next,
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        extra_enable,

  // Macro read data of this cycle, see sram_model.sv
  input  logic [8:0]  read_address,
  input  logic [63:0] read_word,
  input  logic [63:0] other_word
);

  logic        original_gclk;
  logic        original_active_next;
  logic [23:0] original_amp;
  logic [1:0]  original_return;

  logic        mutant_gclk;
  logic        mutant_active_next;
  logic        mutant_write_next;
  logic [23:0] mutant_amp;
  logic [1:0]  mutant_return;

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  irc_clock_gate u_gate_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (original_active_next),
    .enable_now  (1'b0),
    .test_en     (test_en),
    .gclk        (original_gclk)
  );

  irc_bank u_bank_original (
    .gclk             (original_gclk),
    .rst_n            (rst_n),
    .active_next      (original_active_next),
    .emit_next        (emit_next),
    .emit_header_next (emit_header_next),
    .emit_valid       (emit_valid),
    .emit_header      (emit_header),
    .emit_offset      (emit_offset),
    .emit_counted     (emit_counted),
    .write_next       (write_next),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .amp              (original_amp),
    .return_flag      (original_return)
  );

  irc_clock_gate u_gate_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (mutant_active_next),
    .enable_now  (1'b0),
    .test_en     (test_en),
    .gclk        (mutant_gclk)
  );

`ifdef SURVIVOR_108
  assign mutant_write_next = write_next;

  irc_bank_mutant u_bank_mutant (
`else
  // Extra enables, see the last constraint below
  assign mutant_write_next = write_next | extra_enable;

  irc_bank u_bank_mutant (
`endif
    .gclk             (mutant_gclk),
    .rst_n            (rst_n),
    .active_next      (mutant_active_next),
    .emit_next        (emit_next),
    .emit_header_next (emit_header_next),
    .emit_valid       (emit_valid),
    .emit_header      (emit_header),
    .emit_offset      (emit_offset),
    .emit_counted     (emit_counted),
    .write_next       (mutant_write_next),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .amp              (mutant_amp),
    .return_flag      (mutant_return)
  );

  // --------------------------------------------------------------------------
  // Macro writes
  // --------------------------------------------------------------------------

  // Both slices must write the same words at the same edges, or the macro
  // contents could differ between them
  logic        original_write_toggle = 1'b0;
  logic [8:0]  original_write_address = '0;
  logic [63:0] original_write_data = '0;
  logic        mutant_write_toggle = 1'b0;
  logic [8:0]  mutant_write_address = '0;
  logic [63:0] mutant_write_data = '0;

  always_ff @(posedge original_gclk) begin
    if (u_bank_original.u_sram.u_macro.A_MEN && u_bank_original.u_sram.u_macro.A_WEN) begin
      original_write_toggle  <= ~original_write_toggle;
      original_write_address <= u_bank_original.u_sram.u_macro.A_ADDR;
      original_write_data    <= u_bank_original.u_sram.u_macro.A_DIN;
    end
  end

  always_ff @(posedge mutant_gclk) begin
    if (u_bank_mutant.u_sram.u_macro.A_MEN && u_bank_mutant.u_sram.u_macro.A_WEN) begin
      mutant_write_toggle  <= ~mutant_write_toggle;
      mutant_write_address <= u_bank_mutant.u_sram.u_macro.A_ADDR;
      mutant_write_data    <= u_bank_mutant.u_sram.u_macro.A_DIN;
    end
  end

  // --------------------------------------------------------------------------
  // Input constraints
  // --------------------------------------------------------------------------

  logic       started = 1'b0;
  logic       emit_next_before;
  logic       emit_header_next_before;
  logic       write_next_before;
  logic       last_header_counted = 1'b0;
  logic [1:0] since_header = 2'd3;

  always_ff @(posedge clk) begin
    started                 <= 1'b1;
    emit_next_before        <= emit_next;
    emit_header_next_before <= emit_header_next;
    write_next_before       <= write_next;
  end

  // Counted flag of the last header and the cycles since it, up to three
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_header_counted <= 1'b0;
      since_header        <= 2'd3;
    end else if (emit_valid && emit_header) begin
      last_header_counted <= emit_counted;
      since_header        <= 2'd1;
    end else if (since_header != 2'd3) begin
      since_header        <= since_header + 2'd1;
    end
  end

  always_comb begin
    // Start in reset, with the same macro output in both slices
    if (!started) begin
      assume (!rst_n);
      assume (u_bank_original.u_sram.u_macro.read_register == u_bank_mutant.u_sram.u_macro.read_register);
    end

    // Corr registers share the core reset
    if (!rst_n) begin
      assume (!emit_next && !emit_header_next && !emit_valid);
      assume (!write_next && !write_valid);
    end

    // Every beat and write is announced one cycle ahead
    if (started) begin
      if (emit_valid) begin
        assume (emit_next_before);
      end
      if (emit_valid && emit_header) begin
        assume (emit_header_next_before);
      end
      if (write_valid) begin
        assume (write_next_before);
      end
    end

    // The writer works on the slice's own sweep, which is not counted, or
    // lags by up to two cycles after a header
    if (extra_enable) begin
      assume (!last_header_counted || (emit_valid && emit_header) || since_header <= 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Equivalence
  // --------------------------------------------------------------------------

  always_comb begin
    assert (original_amp == mutant_amp);
    assert (original_return == mutant_return);
    assert (original_write_toggle == mutant_write_toggle);
    assert (original_write_address == mutant_write_address);
    assert (original_write_data == mutant_write_data);
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  // Registers that may differ between the slices, and the states in which
  // they may. Asserted like the outputs, so they are proved too, and they
  // make the proof by induction close.
  always_comb begin
    assert (u_bank_original.sweep_counted    == u_bank_mutant.sweep_counted);
    assert (u_bank_original.sweep_offset_odd == u_bank_mutant.sweep_offset_odd);
    assert (u_bank_original.window_word      == u_bank_mutant.window_word);
    assert (u_bank_original.window_inside    == u_bank_mutant.window_inside);
    assert (u_bank_original.window_phase     == u_bank_mutant.window_phase);
    assert (u_bank_original.window_first     == u_bank_mutant.window_first);
    assert (u_bank_original.next_word        == u_bank_mutant.next_word);
    assert (u_bank_original.sram_write       == u_bank_mutant.sram_write);
    assert (u_bank_original.sram_address     == u_bank_mutant.sram_address);
    assert (u_bank_original.read_address     == u_bank_mutant.read_address);
    assert (u_bank_original.write_queue      == u_bank_mutant.write_queue);
    assert (u_bank_original.write_count      == u_bank_mutant.write_count);
    assert (u_bank_original.head_word        == u_bank_mutant.head_word);

    // Reads happen only for a counted sweep
    if (u_bank_original.sram_read || u_bank_original.read_pending || u_bank_original.capture_valid
        || u_bank_original.read_count != 2'd0) begin
      assert (u_bank_original.sweep_counted);
    end

    // The capture register follows the macro output except after a reset
    // and for one edge after a read
    if (u_bank_original.capture_word != u_bank_original.packed_cells(u_bank_original.sram_read_data)) begin
      assert (!u_bank_original.sweep_counted || u_bank_original.sram_read || u_bank_original.read_pending);
    end
    if (u_bank_mutant.capture_word != u_bank_mutant.packed_cells(u_bank_mutant.sram_read_data)) begin
      assert (!u_bank_mutant.sweep_counted || u_bank_mutant.sram_read || u_bank_mutant.read_pending);
    end

    // The capture register differs only until a read of the sweep returns
    if (u_bank_original.capture_word != u_bank_mutant.capture_word) begin
      assert (!u_bank_original.sweep_counted || u_bank_original.sram_read || u_bank_original.read_pending);
    end
  end

  // Survivor 109: the mutant slice only gets more edges
`ifdef SURVIVOR_109
  always_comb begin
    assert (u_bank_original.sram_read     == u_bank_mutant.sram_read);
    assert (u_bank_original.read_pending  == u_bank_mutant.read_pending);
    assert (u_bank_original.capture_valid == u_bank_mutant.capture_valid);
    assert (u_bank_original.read_count    == u_bank_mutant.read_count);
    for (int i = 0; i < 3; i++) begin
      if (i < u_bank_original.read_count) begin
        assert (u_bank_original.read_queue[i] == u_bank_mutant.read_queue[i]);
      end
    end
    assert (u_bank_original.u_sram.u_macro.read_register == u_bank_mutant.u_sram.u_macro.read_register);

    // After a counted header the read of word 4 keeps the gate open
    assert (since_header != 2'd0);
    assert (last_header_counted == u_bank_original.sweep_counted);
    if (since_header == 2'd1 && last_header_counted) begin
      assert (u_bank_original.sram_read && !u_bank_original.read_pending && !u_bank_original.capture_valid);
      assert (u_bank_original.read_count == 2'd0);
    end
    if (since_header == 2'd2 && last_header_counted) begin
      assert (!u_bank_original.sram_read && u_bank_original.read_pending && !u_bank_original.capture_valid);
      assert (u_bank_original.read_count == 2'd0);
    end
  end
`endif

  // Survivor 108: a stale read after a reset, cleared by the next header
`ifdef SURVIVOR_108
  always_comb begin
    if (u_bank_original.sram_read != u_bank_mutant.sram_read) begin
      assert (u_bank_mutant.sram_read);
      assert (!u_bank_original.sweep_counted);
      assert (u_bank_original.read_count == 2'd0 && u_bank_mutant.read_count == 2'd0);
      assert (!u_bank_original.read_pending && !u_bank_mutant.read_pending);
      assert (!u_bank_original.capture_valid && !u_bank_mutant.capture_valid);
      assert (u_bank_original.write_count == 2'd0 && !u_bank_original.sram_write);
    end

    if (u_bank_original.read_pending != u_bank_mutant.read_pending) begin
      assert (u_bank_mutant.read_pending);
      assert (!u_bank_original.sweep_counted);
      assert (u_bank_original.read_count == 2'd0 && u_bank_mutant.read_count == 2'd0);
      assert (!u_bank_original.capture_valid && !u_bank_mutant.capture_valid);
    end

    if (u_bank_original.capture_valid != u_bank_mutant.capture_valid) begin
      assert (u_bank_mutant.capture_valid);
      assert (!u_bank_original.sweep_counted);
      assert (u_bank_original.read_count == 2'd0 && u_bank_mutant.read_count == 2'd0);
      assert (u_bank_original.read_pending == u_bank_mutant.read_pending);
    end

    if (u_bank_original.read_count != u_bank_mutant.read_count) begin
      assert (u_bank_original.read_count == 2'd0 && u_bank_mutant.read_count == 2'd1);
      assert (!u_bank_original.sweep_counted);
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (i < u_bank_original.read_count) begin
          assert (u_bank_original.read_queue[i] == u_bank_mutant.read_queue[i]);
        end
      end
    end

    if (u_bank_original.u_sram.u_macro.read_register != u_bank_mutant.u_sram.u_macro.read_register) begin
      assert (!u_bank_original.sweep_counted || (u_bank_original.sram_read && u_bank_mutant.sram_read));
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  // A cover run must reach each of these, or the constraints leave out the
  // cases that matter
  always_comb begin
    cover (u_bank_original.take_capture);
    cover (u_bank_original.take_queue);
`ifdef SURVIVOR_108
    cover (rst_n && u_bank_original.sram_read != u_bank_mutant.sram_read);
    cover (u_bank_original.read_count != u_bank_mutant.read_count);
    cover (u_bank_original.sweep_counted
           && u_bank_original.u_sram.u_macro.read_register != u_bank_mutant.u_sram.u_macro.read_register);
`else
    cover (u_gate_mutant.enable_q && !u_gate_original.enable_q);
    cover (extra_enable && last_header_counted);
    cover (u_bank_original.capture_word != u_bank_mutant.capture_word);
`endif
  end

endmodule
