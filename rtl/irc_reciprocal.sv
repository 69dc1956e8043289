// ============================================================================
// irc_reciprocal.sv
// Pipelined reciprocal of the sweep weight sum
// ============================================================================

module irc_reciprocal #(
  parameter int PLACES = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              load,
  input  logic [$clog2(PLACES)-1:0]         slot,
  input  logic [11:0]                       divisor,

  output logic [PLACES-1:0][24:0]           place_reciprocal,
  output logic                              busy
);

  // Restoring division of 2^24, three quotient bits a stage. Bit 24 of the
  // quotient is set only by a divisor of one, so the first stage starts from
  // the remainder one and the stages give bits 23 to 0. Divisors zero and
  // one are forced to their results (0 and 2^24) instead.

  localparam int SLOT_BITS = $clog2(PLACES);
  localparam int STAGES    = 8;

  // Registers between stages
  logic [STAGES-1:1]                    stage_valid;
  logic [STAGES-1:1][SLOT_BITS-1:0]     stage_slot;
  logic [STAGES-1:1][11:0]              stage_divisor;
  logic [STAGES-1:1][11:0]              stage_remainder;

  // Inputs of each stage
  logic [STAGES-1:0]                    from_valid;
  logic [STAGES-1:0][SLOT_BITS-1:0]     from_slot;
  logic [STAGES-1:0][11:0]              from_divisor;
  logic [STAGES-1:0][11:0]              from_remainder;

  logic [STAGES-1:0][11:0]              next_remainder;
  logic [STAGES-1:0][2:0]               quotient_bits;

  // --------------------------------------------------------------------------
  // Division stages
  // --------------------------------------------------------------------------

  // Stage 0 takes the registered weight sum
  always_comb begin
    from_valid[0]     = load;
    from_slot[0]      = slot;
    from_divisor[0]   = divisor;
    from_remainder[0] = 12'd1;
    for (int k = 1; k < STAGES; k++) begin
      from_valid[k]     = stage_valid[k];
      from_slot[k]      = stage_slot[k];
      from_divisor[k]   = stage_divisor[k];
      from_remainder[k] = stage_remainder[k];
    end
  end

  // The upper two bits of a stage come from one radix-4 step, whose three
  // trial differences are formed side by side, so a stage holds two
  // subtractions in series. 4r - 3d is one carry-save level over 4r + 2, ~d
  // and ~2d ahead of its adder.
  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      logic [14:0] scaled;
      logic [14:0] single;
      logic [14:0] double;
      logic [14:0] triple_sum;
      logic [14:0] triple_carry;
      logic [14:0] less_one;
      logic [14:0] less_two;
      logic [14:0] less_three;
      logic [11:0] remainder;
      logic [12:0] trial;

      // Radix-4 step, bits 2 and 1
      scaled       = {1'b0, from_remainder[k], 2'b00};
      single       = 15'(from_divisor[k]);
      double       = 15'({from_divisor[k], 1'b0});
      triple_sum   = (scaled | 15'd2) ^ ~single ^ ~double;
      triple_carry = ((scaled | 15'd2) & ~single | (scaled | 15'd2) & ~double | ~single & ~double) << 1;
      less_one     = scaled - single;
      less_two     = scaled - double;
      less_three   = triple_sum + triple_carry;

      if (!less_three[14]) begin
        quotient_bits[k][2:1] = 2'd3;
        remainder             = less_three[11:0];
      end else if (!less_two[14]) begin
        quotient_bits[k][2:1] = 2'd2;
        remainder             = less_two[11:0];
      end else if (!less_one[14]) begin
        quotient_bits[k][2:1] = 2'd1;
        remainder             = less_one[11:0];
      end else begin
        quotient_bits[k][2:1] = 2'd0;
        remainder             = scaled[11:0];
      end

      // Radix-2 step, bit 0
      trial               = {remainder, 1'b0};
      quotient_bits[k][0] = (trial >= {1'b0, from_divisor[k]});
      if (quotient_bits[k][0]) begin
        remainder = 12'(trial - {1'b0, from_divisor[k]});
      end else begin
        remainder = trial[11:0];
      end
      next_remainder[k] = remainder;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid     <= '0;
      stage_slot      <= '0;
      stage_divisor   <= '0;
      stage_remainder <= '0;
    end else begin
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k]     <= from_valid[k-1];
        stage_slot[k]      <= from_slot[k-1];
        stage_divisor[k]   <= from_divisor[k-1];
        stage_remainder[k] <= next_remainder[k-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reciprocal of each place
  // --------------------------------------------------------------------------

  // Each stage writes its own quotient bits into the place, so no partial
  // quotient travels down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_reciprocal <= '0;
    end else begin
      for (int k = 0; k < STAGES; k++) begin
        if (from_valid[k]) begin
          place_reciprocal[from_slot[k]][23-3*k -: 3] <= quotient_bits[k] & {3{|from_divisor[k][11:1]}};
        end
      end
      if (from_valid[0]) begin
        place_reciprocal[from_slot[0]][24] <= (from_divisor[0] == 12'd1);
      end
    end
  end

  assign busy = |stage_valid;

endmodule
