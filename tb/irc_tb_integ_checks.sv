// ============================================================================
// irc_tb_integ_checks.sv
// Settings place hazards of the integrator
// ============================================================================

module irc_tb_integ_checks #(
  parameter int PLACES = 4,
  parameter int TERMS  = 7,
  parameter int STAGES = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              in_valid,
  input  logic                              in_header,
  input  logic [1:0]                        in_slot,
  input  logic [PLACES-1:0][TERMS-1:0][7:0] place_weights,
  input  logic                              weights_load,
  input  logic [1:0]                        weights_load_slot,

  input  logic                              product_valid,
  input  logic                              product_header,
  input  logic [1:0]                        product_slot,
  input  logic [PLACES-1:0][24:0]           place_reciprocal,
  input  logic [STAGES-1:0]                 reciprocal_write,
  input  logic [STAGES-1:0][1:0]            reciprocal_write_slot
);

  // Stage 1 input in the cycle before
  logic                  weights_started;
  logic                  weights_open;
  logic [1:0]            weights_slot;
  logic [TERMS-1:0][7:0] weights_value;
  logic                  weights_loading;

  // Last header at the reciprocal read
  logic                  read_open;
  logic [1:0]            read_slot;
  logic                  read_writing;

  // Reciprocal read in the cycle before
  logic                  reciprocal_open;
  logic [1:0]            reciprocal_slot;
  logic [24:0]           reciprocal_value;
  logic                  reciprocal_writing;
  logic                  reciprocal_valid;
  logic                  reciprocal_header;

  function automatic string beat_text(input logic valid, input logic header);
    if (!valid) return "no beat";
    return header ? "a header" : "a data beat";
  endfunction

  // A run may let the core run from its power-up state before its first
  // reset, so nothing is judged until this instance has been reset once.
  bit                    reset_seen = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    irc_tb.bus.integ_checks_bound <= 1'b1;
  end

  // ==========================================================================
  // Weights
  // ==========================================================================

  // slot_weights holds place_weights[in_slot] of the cycle before, so a data
  // beat meets its own weights only if neither the slot nor that place
  // changed at the edge into its cycle. The slot may change only with a
  // header beat, and a place is held from its header to the next header.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights_started <= 1'b0;
      weights_open    <= 1'b0;
      weights_slot    <= '0;
      weights_value   <= '0;
      weights_loading <= 1'b0;
    end else begin
      if (reset_seen && weights_started) begin
        weights_settled: assert ((in_slot == weights_slot || in_valid && in_header)
                                 && !(weights_open && weights_loading)
                                 && !(weights_open && place_weights[weights_slot] != weights_value))
        else $error("integrator weights at %s: slot %0d after %0d, place %0d loaded %0b, weights changed %0b",
                    beat_text(in_valid, in_header), in_slot, weights_slot,
                    weights_slot, weights_open && weights_loading,
                    weights_open && place_weights[weights_slot] != weights_value);
        if (weights_open && in_valid && !in_header) begin
          irc_tb.bus.weight_beats_checked <= irc_tb.bus.weight_beats_checked + 1;
        end
      end

      weights_started <= 1'b1;
      weights_open    <= weights_open || in_valid && in_header;
      weights_slot    <= in_slot;
      weights_value   <= place_weights[in_slot];
      weights_loading <= weights_load && weights_load_slot == in_slot;
    end
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================

  always_comb begin
    read_writing = 1'b0;
    for (int k = 0; k < STAGES; k++) begin
      if (reciprocal_write[k] && reciprocal_write_slot[k] == read_slot) begin
        read_writing = 1'b1;
      end
    end
  end

  // R is taken from its place at the end of the cycle in which a beat is at
  // the read, so no stage may write the place at that edge. A place is held
  // from the cycle after its header is at the read to the cycle in which the
  // next header is there. The header's own edge may still carry a write.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open          <= 1'b0;
      read_slot          <= '0;
      reciprocal_open    <= 1'b0;
      reciprocal_slot    <= '0;
      reciprocal_value   <= '0;
      reciprocal_writing <= 1'b0;
      reciprocal_valid   <= 1'b0;
      reciprocal_header  <= 1'b0;
    end else begin
      if (reset_seen && reciprocal_open) begin
        reciprocal_settled: assert (!reciprocal_writing && place_reciprocal[reciprocal_slot] == reciprocal_value)
        else $error("integrator reciprocal at %s: place %0d written %0b, R 0x%07h before the edge and 0x%07h after",
                    beat_text(reciprocal_valid, reciprocal_header), reciprocal_slot, reciprocal_writing,
                    reciprocal_value, place_reciprocal[reciprocal_slot]);
        if (reciprocal_valid && !reciprocal_header) begin
          irc_tb.bus.reciprocal_beats_checked <= irc_tb.bus.reciprocal_beats_checked + 1;
        end
      end

      reciprocal_open    <= read_open;
      reciprocal_slot    <= read_slot;
      reciprocal_value   <= place_reciprocal[read_slot];
      reciprocal_writing <= read_writing;
      reciprocal_valid   <= product_valid;
      reciprocal_header  <= product_header;

      if (product_valid && product_header) begin
        read_open <= 1'b1;
        read_slot <= product_slot;
      end
    end
  end

endmodule

bind irc_integ irc_tb_integ_checks #(
  .PLACES (PLACES),
  .TERMS  (TERMS)
) integ_checks (
  .clk                   (clk),
  .rst_n                 (rst_n),
  .in_valid              (in_valid),
  .in_header             (in_header),
  .in_slot               (in_slot),
  .place_weights         (place_weights),
  .weights_load          (u_weights.capture_valid),
  .weights_load_slot     (u_weights.capture_slot),
  .product_valid         (product_valid),
  .product_header        (product_header),
  .product_slot          (product_slot),
  .place_reciprocal      (place_reciprocal),
  .reciprocal_write      (u_reciprocal.from_valid),
  .reciprocal_write_slot (u_reciprocal.from_slot)
);
