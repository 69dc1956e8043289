// ============================================================================
// weights_miter.sv
// Original and mutant sweep settings of the integrator
// ============================================================================

// Each side is irc_sweep_weights and irc_reciprocal, wired as in irc_integ.
// The rest of irc_integ sees the two only through place_weights,
// place_reciprocal and the two busy bits, so these are compared. Both sides
// run on one gated clock whose enable is free, so every pattern of
// integrator edges is covered. Every input is free.
module weights_miter #(
  parameter int NUM_BANKS = 6,
  parameter int PLACES    = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable_next,
  input  logic                    test_en,

  input  logic                    set_load,
  input  logic [1:0]              set_slot,
  input  logic [NUM_BANKS-1:0]    set_counted,
  input  logic [NUM_BANKS*24-1:0] set_age,
  input  logic [4:0]              set_age_shift,
  input  logic [127:0]            set_weights
);

  logic                                gclk;

  logic [PLACES-1:0][NUM_BANKS:0][7:0] original_place_weights;
  logic [PLACES-1:0][24:0]             original_place_reciprocal;
  logic                                original_total_valid;
  logic [1:0]                          original_total_slot;
  logic [11:0]                         original_weight_sum;
  logic                                original_weights_busy;
  logic                                original_reciprocal_busy;

  logic [PLACES-1:0][NUM_BANKS:0][7:0] mutant_place_weights;
  logic [PLACES-1:0][24:0]             mutant_place_reciprocal;
  logic                                mutant_total_valid;
  logic [1:0]                          mutant_total_slot;
  logic [11:0]                         mutant_weight_sum;
  logic                                mutant_weights_busy;
  logic                                mutant_reciprocal_busy;

  // --------------------------------------------------------------------------
  // Settings logic
  // --------------------------------------------------------------------------

  irc_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (enable_next),
    .enable_now  (1'b0),
    .test_en     (test_en),
    .gclk        (gclk)
  );

  irc_sweep_weights #(
    .NUM_BANKS (NUM_BANKS),
    .PLACES    (PLACES)
  ) u_weights_original (
    .clk           (gclk),
    .rst_n         (rst_n),
    .set_load      (set_load),
    .set_slot      (set_slot),
    .set_counted   (set_counted),
    .set_age       (set_age),
    .set_age_shift (set_age_shift),
    .set_weights   (set_weights),
    .place_weights (original_place_weights),
    .total_valid   (original_total_valid),
    .total_slot    (original_total_slot),
    .weight_sum    (original_weight_sum),
    .busy          (original_weights_busy)
  );

  irc_reciprocal #(
    .PLACES (PLACES)
  ) u_reciprocal_original (
    .clk              (gclk),
    .rst_n            (rst_n),
    .load             (original_total_valid),
    .slot             (original_total_slot),
    .divisor          (original_weight_sum),
    .place_reciprocal (original_place_reciprocal),
    .busy             (original_reciprocal_busy)
  );

  irc_sweep_weights_mutant #(
    .NUM_BANKS (NUM_BANKS),
    .PLACES    (PLACES)
  ) u_weights_mutant (
    .clk           (gclk),
    .rst_n         (rst_n),
    .set_load      (set_load),
    .set_slot      (set_slot),
    .set_counted   (set_counted),
    .set_age       (set_age),
    .set_age_shift (set_age_shift),
    .set_weights   (set_weights),
    .place_weights (mutant_place_weights),
    .total_valid   (mutant_total_valid),
    .total_slot    (mutant_total_slot),
    .weight_sum    (mutant_weight_sum),
    .busy          (mutant_weights_busy)
  );

  irc_reciprocal #(
    .PLACES (PLACES)
  ) u_reciprocal_mutant (
    .clk              (gclk),
    .rst_n            (rst_n),
    .load             (mutant_total_valid),
    .slot             (mutant_total_slot),
    .divisor          (mutant_weight_sum),
    .place_reciprocal (mutant_place_reciprocal),
    .busy             (mutant_reciprocal_busy)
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
  // Equivalence
  // --------------------------------------------------------------------------

  always_comb begin
    assert (original_place_weights    == mutant_place_weights);
    assert (original_place_reciprocal == mutant_place_reciprocal);
    assert (original_weights_busy     == mutant_weights_busy);
    assert (original_reciprocal_busy  == mutant_reciprocal_busy);
  end

  // --------------------------------------------------------------------------
  // Invariant
  // --------------------------------------------------------------------------

  // Every register agrees, except the slot numbers, which agree wherever
  // the valid bit that travels with them is set
  always_comb begin
    assert (u_weights_original.capture_valid   == u_weights_mutant.capture_valid);
    assert (u_weights_original.capture_counted == u_weights_mutant.capture_counted);
    assert (u_weights_original.capture_index   == u_weights_mutant.capture_index);
    assert (u_weights_original.capture_table   == u_weights_mutant.capture_table);
    assert (original_total_valid == mutant_total_valid);
    assert (original_weight_sum  == mutant_weight_sum);
    if (u_weights_original.capture_valid) begin
      assert (u_weights_original.capture_slot == u_weights_mutant.capture_slot);
    end
    if (original_total_valid) begin
      assert (original_total_slot == mutant_total_slot);
    end

    assert (u_reciprocal_original.stage_valid     == u_reciprocal_mutant.stage_valid);
    assert (u_reciprocal_original.stage_divisor   == u_reciprocal_mutant.stage_divisor);
    assert (u_reciprocal_original.stage_remainder == u_reciprocal_mutant.stage_remainder);
    for (int k = 1; k < 8; k++) begin
      if (u_reciprocal_original.stage_valid[k]) begin
        assert (u_reciprocal_original.stage_slot[k] == u_reciprocal_mutant.stage_slot[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  always_comb begin
    cover (started && rst_n && !u_weights_original.capture_valid
           && u_weights_original.capture_slot != u_weights_mutant.capture_slot);
    cover (original_total_slot != mutant_total_slot);
    cover (u_reciprocal_original.stage_slot[7] != u_reciprocal_mutant.stage_slot[7]);
    cover (original_place_reciprocal[3] != 25'd0);
  end

endmodule
