// ============================================================================
// writer_miter.sv
// Original and mutant sweep writer side by side
// ============================================================================

// Both writers run on one gated clock whose enable is free, and every input
// is free. The mutant may only add gate look-aheads for bank 2, and only
// while the slot of the beat at the writer names bank 2 as its write bank.
module writer_miter #(
  parameter int NUM_BANKS = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable_next,
  input  logic             test_en,

  input  logic             beat_valid,
  input  logic             beat_header,
  input  logic [23:0]      beat_raw,
  input  logic [1:0]       beat_hit,
  input  logic [1:0]       beat_flag,
  input  logic [1:0]       beat_slot,
  input  logic [3:0][2:0]  slot_live_offset,
  input  logic [3:0][3:0]  slot_write_bank
);

  logic                 gclk;

  logic [NUM_BANKS-1:0] original_write_next;
  logic                 original_write_valid;
  logic [NUM_BANKS-1:0] original_write_select;
  logic [NUM_BANKS-1:0][8:0] original_write_address;
  logic [63:0]          original_write_data;

  logic [NUM_BANKS-1:0] mutant_write_next;
  logic                 mutant_write_valid;
  logic [NUM_BANKS-1:0] mutant_write_select;
  logic [NUM_BANKS-1:0][8:0] mutant_write_address;
  logic [63:0]          mutant_write_data;

  // --------------------------------------------------------------------------
  // Writers
  // --------------------------------------------------------------------------

  irc_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (enable_next),
    .enable_now  (1'b0),
    .test_en     (test_en),
    .gclk        (gclk)
  );

  irc_writer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_writer_original (
    .gclk             (gclk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_header      (beat_header),
    .beat_raw         (beat_raw),
    .beat_hit         (beat_hit),
    .beat_flag        (beat_flag),
    .beat_slot        (beat_slot),
    .slot_live_offset (slot_live_offset),
    .slot_write_bank  (slot_write_bank),
    .write_next       (original_write_next),
    .write_valid      (original_write_valid),
    .write_select     (original_write_select),
    .write_address    (original_write_address),
    .write_data       (original_write_data)
  );

  irc_writer_mutant #(
    .NUM_BANKS (NUM_BANKS)
  ) u_writer_mutant (
    .gclk             (gclk),
    .rst_n            (rst_n),
    .beat_valid       (beat_valid),
    .beat_header      (beat_header),
    .beat_raw         (beat_raw),
    .beat_hit         (beat_hit),
    .beat_flag        (beat_flag),
    .beat_slot        (beat_slot),
    .slot_live_offset (slot_live_offset),
    .slot_write_bank  (slot_write_bank),
    .write_next       (mutant_write_next),
    .write_valid      (mutant_write_valid),
    .write_select     (mutant_write_select),
    .write_address    (mutant_write_address),
    .write_data       (mutant_write_data)
  );

  // --------------------------------------------------------------------------
  // Start in reset
  // --------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Differences allowed
  // --------------------------------------------------------------------------

  always_comb begin
    assert (original_write_valid   == mutant_write_valid);
    assert (original_write_select  == mutant_write_select);
    assert (original_write_address == mutant_write_address);
    assert (original_write_data    == mutant_write_data);
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (b != 2) begin
        assert (original_write_next[b] == mutant_write_next[b]);
      end
    end
    if (original_write_next[2]) begin
      assert (mutant_write_next[2]);
    end
    if (mutant_write_next[2]) begin
      assert (slot_write_bank[beat_slot] == 4'd2);
    end

    // Invariant
    assert (u_writer_original.beat_index   == u_writer_mutant.beat_index);
    assert (u_writer_original.flag_history == u_writer_mutant.flag_history);
    assert (u_writer_original.half_word    == u_writer_mutant.half_word);
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  always_comb begin
    cover (mutant_write_next[2] && !original_write_next[2]);
    cover (original_write_next[2]);
  end

endmodule
