// ============================================================================
// irc_integ.sv
// Weighted integrator with per-sweep normalisation
// ============================================================================

module irc_integ #(
  parameter int NUM_BANKS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  output logic                       active_next,

  input  logic                       set_load,
  input  logic                       set_load_next,
  input  logic [1:0]                 set_slot,
  input  logic [NUM_BANKS-1:0]       set_counted,
  input  logic [NUM_BANKS*24-1:0]    set_age,
  input  logic [4:0]                 set_age_shift,
  input  logic [127:0]               set_weights,

  input  logic                       in_valid,
  input  logic                       in_valid_next,
  input  logic                       in_header,
  input  logic [22:0]                in_header_data,
  input  logic [1:0]                 in_slot,
  input  logic [23:0]                in_live,
  input  logic [1:0]                 in_flag,
  input  logic [NUM_BANKS*24-1:0]    in_bank,

  output logic                       out_valid,
  output logic                       out_header,
  output logic [31:0]                out_data,
  output logic [1:0]                 out_flag,
  output logic                       header_done
);

  // --------------------------------------------------------------------------
  // Carry-save reduction
  // --------------------------------------------------------------------------

  // Term 0 is the live cell, term 1 + b is bank b. Every weight bit gives one
  // partial product row, and the rows are reduced by levels of full adders.
  // Written out like this the stages map about 1.5 ns faster at the slow
  // corner than with the synthesis tool's own multiply and sum mapping.
  localparam int PLACES       = 4;
  localparam int TERMS        = NUM_BANKS + 1;
  localparam int PRODUCT_ROWS = 8 * TERMS;
  localparam int SCALE_ROWS   = 24;
  localparam int MAX_ROWS     = PRODUCT_ROWS;
  localparam int MAX_LEVELS   = 12;

  // S is below 4095 * 2805 < 2^24 and S * R below 4095 * 2^24 < 2^36, so
  // both sums are formed modulo those powers of two without error. Every row
  // is a share of its sum and never negative, so no row reaches 2^24 and the
  // two rows of S add up to S itself, without a carry out of bit 23.
  localparam logic [35:0] SUM_MASK   = 36'h0_00FF_FFFF;
  localparam logic [35:0] SCALE_MASK = 36'hF_FFFF_FFFF;

  typedef logic [35:0] row_t;
  typedef logic [MAX_ROWS-1:0][35:0] row_set_t;

  function automatic int rows_after_level(input int rows);
    if (rows > 2) begin
      return 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int levels_to(input int rows, input int target);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      if (count > target) begin
        count  = rows_after_level(count);
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      if (level < levels) begin
        count = rows_after_level(count);
      end
    end
    return count;
  endfunction

  function automatic row_set_t compress(input row_set_t rows, input int count, input row_t mask);
    row_set_t result;
    int       groups;
    groups = count / 3;
    for (int i = 0; i < MAX_ROWS; i++) begin
      result[i] = '0;
    end
    for (int g = 0; g < MAX_ROWS / 3; g++) begin
      if (g < groups) begin
        result[2*g]   = (rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2]) & mask;
        result[2*g+1] = ((rows[3*g] & rows[3*g+1] | rows[3*g+2] & (rows[3*g] ^ rows[3*g+1])) << 1) & mask;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (k < count % 3) begin
        result[2*groups+k] = rows[3*groups+k];
      end
    end
    return result;
  endfunction

  function automatic row_set_t reduce(input row_set_t rows, input int count, input int levels, input row_t mask);
    row_set_t current;
    int       remaining;
    current   = rows;
    remaining = count;
    for (int level = 0; level < MAX_LEVELS; level++) begin
      if (level < levels) begin
        current   = compress(current, remaining, mask);
        remaining = rows_after_level(remaining);
      end
    end
    return current;
  endfunction

  // Rows kept at each register, chosen to balance the four stages
  localparam int PRODUCT_LEVELS = levels_to(PRODUCT_ROWS, 4);
  localparam int PRODUCT_KEPT   = rows_after(PRODUCT_ROWS, PRODUCT_LEVELS);
  localparam int SUM_LEVELS     = levels_to(PRODUCT_KEPT, 2);
  localparam int SCALE_LEVELS   = levels_to(SCALE_ROWS, 3);
  localparam int SCALE_KEPT     = rows_after(SCALE_ROWS, SCALE_LEVELS);
  localparam int RESULT_LEVELS  = levels_to(SCALE_KEPT, 2);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic [PLACES-1:0][TERMS-1:0][7:0] place_weights;
  logic [PLACES-1:0][24:0]           place_reciprocal;
  logic                              total_valid;
  logic [1:0]                        total_slot;
  logic [11:0]                       weight_sum;
  logic                              weights_busy;
  logic                              reciprocal_busy;

  // Weights of the place at in_slot
  logic [TERMS-1:0][7:0]             slot_weights;

  // Stage 1, partial products in carry-save form
  logic                              product_valid;
  logic                              product_header;
  logic [22:0]                       product_header_data;
  logic [1:0]                        product_slot;
  logic [1:0]                        product_flag;
  logic [1:0][PRODUCT_KEPT-1:0][23:0] product_rows;

  // Stage 2, weighted sum S in two rows, and R of its place
  logic                              sum_stage_valid;
  logic                              sum_stage_header;
  logic [22:0]                       sum_stage_header_data;
  logic [1:0]                        sum_stage_flag;
  logic [1:0][1:0][23:0]             weighted_sum;
  logic [24:0]                       sum_stage_reciprocal;

  // Stage 3, S * R in carry-save form
  logic                              scale_valid;
  logic                              scale_header;
  logic [22:0]                       scale_header_data;
  logic [1:0]                        scale_flag;
  logic [1:0][SCALE_KEPT-1:0][35:0]  scale_rows;

  // Stage 4, result in two rows, upper bits and the carry out of the rest
  logic                              final_valid;
  logic                              final_header;
  logic [22:0]                       final_header_data;
  logic [1:0]                        final_flag;
  logic [1:0][1:0][15:0]             final_high;
  logic [1:0]                        final_carry;
  logic [1:0][1:0][15:0]             high_next;
  logic [1:0]                        carry_next;

  row_set_t                          product_next [2];
  row_set_t                          sum_next [2];
  row_set_t                          scale_next [2];
  row_set_t                          result_next [2];
  logic [1:0][15:0]                  cell_value;

  // --------------------------------------------------------------------------
  // Sweep settings
  // --------------------------------------------------------------------------

  irc_sweep_weights #(
    .NUM_BANKS (NUM_BANKS),
    .PLACES    (PLACES)
  ) u_weights (
    .clk           (clk),
    .rst_n         (rst_n),
    .set_load      (set_load),
    .set_slot      (set_slot),
    .set_counted   (set_counted),
    .set_age       (set_age),
    .set_age_shift (set_age_shift),
    .set_weights   (set_weights),
    .place_weights (place_weights),
    .total_valid   (total_valid),
    .total_slot    (total_slot),
    .weight_sum    (weight_sum),
    .busy          (weights_busy)
  );

  irc_reciprocal #(
    .PLACES (PLACES)
  ) u_reciprocal (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (total_valid),
    .slot             (total_slot),
    .divisor          (weight_sum),
    .place_reciprocal (place_reciprocal),
    .busy             (reciprocal_busy)
  );

  // --------------------------------------------------------------------------
  // Stage 1, products
  // --------------------------------------------------------------------------

  // The weights follow in_slot one cycle late, which keeps the slot
  // multiplexer out of the products. The slot changes only with a header
  // beat, whose products are never output, so every data beat meets the
  // weights of its own place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_weights <= '0;
    end else begin
      slot_weights <= place_weights[in_slot];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      row_set_t rows;
      for (int i = 0; i < MAX_ROWS; i++) begin
        rows[i] = '0;
      end
      for (int t = 0; t < TERMS; t++) begin
        logic [11:0] amplitude;
        logic [7:0]  weight;
        if (t == 0) begin
          amplitude = in_live[12*lane +: 12];
        end else begin
          amplitude = in_bank[24*(t-1) + 12*lane +: 12];
        end
        weight = slot_weights[t];
        for (int j = 0; j < 8; j++) begin
          if (weight[j]) begin
            rows[8*t+j] = 36'(amplitude) << j;
          end
        end
      end
      product_next[lane] = reduce(rows, PRODUCT_ROWS, PRODUCT_LEVELS, SUM_MASK);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid       <= 1'b0;
      product_header      <= 1'b0;
      product_header_data <= '0;
      product_slot        <= '0;
      product_flag        <= '0;
      product_rows        <= '0;
    end else begin
      product_valid       <= in_valid;
      product_header      <= in_valid & in_header;
      product_header_data <= in_header_data;
      product_slot        <= in_slot;
      product_flag        <= in_flag;
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < PRODUCT_KEPT; i++) begin
          product_rows[lane][i] <= product_next[lane][i][23:0];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2, weighted sum
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      row_set_t rows;
      for (int i = 0; i < MAX_ROWS; i++) begin
        rows[i] = '0;
      end
      for (int i = 0; i < PRODUCT_KEPT; i++) begin
        rows[i] = 36'(product_rows[lane][i]);
      end
      sum_next[lane] = reduce(rows, PRODUCT_KEPT, SUM_LEVELS, SUM_MASK);
    end
  end

  // R is taken from its place on the edge into this stage, which keeps the
  // place multiplexer out of stage 3. At full rate R is complete one cycle
  // before data beat 0 of its sweep is read here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_stage_valid       <= 1'b0;
      sum_stage_header      <= 1'b0;
      sum_stage_header_data <= '0;
      sum_stage_flag        <= '0;
      weighted_sum          <= '0;
      sum_stage_reciprocal  <= '0;
    end else begin
      sum_stage_valid       <= product_valid;
      sum_stage_header      <= product_header;
      sum_stage_header_data <= product_header_data;
      sum_stage_flag        <= product_flag;
      for (int lane = 0; lane < 2; lane++) begin
        weighted_sum[lane][0] <= sum_next[lane][0][23:0];
        weighted_sum[lane][1] <= sum_next[lane][1][23:0];
      end
      sum_stage_reciprocal  <= place_reciprocal[product_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3, scaling by the reciprocal
  // --------------------------------------------------------------------------

  // S stays in two rows A and B. Bit j of both gives the digit A[j] + B[j]
  // of 0, 1 or 2, so row j is 0, R << j or R << (j + 1), and S * R needs no
  // more rows than a binary S would.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      row_set_t rows;
      for (int i = 0; i < MAX_ROWS; i++) begin
        rows[i] = '0;
      end
      for (int j = 0; j < SCALE_ROWS; j++) begin
        logic [1:0] digit;
        digit = {1'b0, weighted_sum[lane][0][j]} + {1'b0, weighted_sum[lane][1][j]};
        if (digit[1]) begin
          rows[j] = 36'(sum_stage_reciprocal) << (j + 1);
        end else if (digit[0]) begin
          rows[j] = 36'(sum_stage_reciprocal) << j;
        end
      end
      scale_next[lane] = reduce(rows, SCALE_ROWS, SCALE_LEVELS, SCALE_MASK);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid       <= 1'b0;
      scale_header      <= 1'b0;
      scale_header_data <= '0;
      scale_flag        <= '0;
      scale_rows        <= '0;
    end else begin
      scale_valid       <= sum_stage_valid;
      scale_header      <= sum_stage_header;
      scale_header_data <= sum_stage_header_data;
      scale_flag        <= sum_stage_flag;
      for (int lane = 0; lane < 2; lane++) begin
        for (int i = 0; i < SCALE_KEPT; i++) begin
          scale_rows[lane][i] <= scale_next[lane][i];
        end
      end
    end
  end

  // A header leaving stage 3 frees the place of the sweep before it, one
  // cycle after that place was last read
  assign header_done = scale_header;

  // --------------------------------------------------------------------------
  // Stage 4, two rows and the carry into bit 20
  // --------------------------------------------------------------------------

  // The normalised value is bits 35:20 of the sum of the two rows. The low 20
  // bits are added here for their carry only, and the upper 16 bits in the
  // next stage, so that no cycle holds a full 36-bit addition behind the
  // carry-save level (run C2 missed setup by 0.29 ns on that path).
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      row_set_t    rows;
      logic [20:0] low_sum;
      for (int i = 0; i < MAX_ROWS; i++) begin
        rows[i] = '0;
      end
      for (int i = 0; i < SCALE_KEPT; i++) begin
        rows[i] = scale_rows[lane][i];
      end
      result_next[lane]  = reduce(rows, SCALE_KEPT, RESULT_LEVELS, SCALE_MASK);
      low_sum            = {1'b0, result_next[lane][0][19:0]} + {1'b0, result_next[lane][1][19:0]};
      carry_next[lane]   = low_sum[20];
      high_next[lane][0] = result_next[lane][0][35:20];
      high_next[lane][1] = result_next[lane][1][35:20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid       <= 1'b0;
      final_header      <= 1'b0;
      final_header_data <= '0;
      final_flag        <= '0;
      final_high        <= '0;
      final_carry       <= '0;
    end else begin
      final_valid       <= scale_valid;
      final_header      <= scale_header;
      final_header_data <= scale_header_data;
      final_flag        <= scale_flag;
      final_high        <= high_next;
      final_carry       <= carry_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5, normalised output
  // --------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      cell_value[lane] = final_high[lane][0] + final_high[lane][1] + 16'(final_carry[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_header <= 1'b0;
      out_data   <= '0;
      out_flag   <= '0;
    end else begin
      out_valid  <= final_valid;
      out_header <= final_header;
      if (final_header) begin
        out_data <= {9'd0, final_header_data};
        out_flag <= 2'b00;
      end else begin
        out_data <= {cell_value[1], cell_value[0]};
        out_flag <= final_flag;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate enable
  // --------------------------------------------------------------------------

  assign active_next = set_load_next
                     | set_load
                     | weights_busy
                     | reciprocal_busy
                     | in_valid_next
                     | in_valid
                     | product_valid
                     | sum_stage_valid
                     | scale_valid
                     | final_valid;

endmodule
