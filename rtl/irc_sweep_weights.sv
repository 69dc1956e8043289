// ============================================================================
// irc_sweep_weights.sv
// Sweep weight lookup, settings places and weight sum
// ============================================================================

module irc_sweep_weights #(
  parameter int NUM_BANKS = 6,
  parameter int PLACES    = 4
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      set_load,
  input  logic [$clog2(PLACES)-1:0]                 set_slot,
  input  logic [NUM_BANKS-1:0]                      set_counted,
  input  logic [NUM_BANKS*24-1:0]                   set_age,
  input  logic [4:0]                                set_age_shift,
  input  logic [127:0]                              set_weights,

  output logic [PLACES-1:0][NUM_BANKS:0][7:0]       place_weights,
  output logic                                      total_valid,
  output logic [$clog2(PLACES)-1:0]                 total_slot,
  output logic [11:0]                               weight_sum,
  output logic                                      busy
);

  localparam int SLOT_BITS = $clog2(PLACES);

  logic                           capture_valid;
  logic [SLOT_BITS-1:0]           capture_slot;
  logic [NUM_BANKS-1:0]           capture_counted;
  logic [NUM_BANKS-1:0][3:0]      capture_index;
  logic [15:0][7:0]               capture_table;

  logic [NUM_BANKS-1:0][3:0]      age_index;
  logic [NUM_BANKS:0][7:0]        sweep_weights;
  logic [11:0]                    sweep_sum;

  // --------------------------------------------------------------------------
  // Table index of each bank
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [23:0] shifted_age;
      shifted_age = set_age[24*b +: 24] >> set_age_shift;
      if (|shifted_age[23:4]) begin
        age_index[b] = 4'd15;
      end else begin
        age_index[b] = shifted_age[3:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid   <= 1'b0;
      capture_slot    <= '0;
      capture_counted <= '0;
      capture_index   <= '0;
      capture_table   <= '0;
    end else begin
      capture_valid   <= set_load;
      capture_slot    <= set_slot;
      capture_counted <= set_counted;
      capture_index   <= age_index;
      capture_table   <= set_weights;
    end
  end

  // --------------------------------------------------------------------------
  // Weight lookup and sum
  // --------------------------------------------------------------------------

  // Term 0 is the live sweep, term 1 + b is bank b
  always_comb begin
    sweep_weights[0] = capture_table[0];
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (capture_counted[b]) begin
        sweep_weights[b+1] = capture_table[capture_index[b]];
      end else begin
        sweep_weights[b+1] = 8'd0;
      end
    end
  end

  always_comb begin
    sweep_sum = 12'd0;
    for (int t = 0; t <= NUM_BANKS; t++) begin
      sweep_sum = sweep_sum + 12'(sweep_weights[t]);
    end
  end

  // A place is loaded only once the sweep that used it before has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_weights <= '0;
    end else if (capture_valid) begin
      place_weights[capture_slot] <= sweep_weights;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid  <= 1'b0;
      total_slot   <= '0;
      weight_sum <= 12'd0;
    end else begin
      total_valid  <= capture_valid;
      total_slot   <= capture_slot;
      weight_sum <= sweep_sum;
    end
  end

  assign busy = capture_valid | total_valid;

endmodule
