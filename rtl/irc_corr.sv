// ============================================================================
// irc_corr.sv
// Correlator, look-ahead, gating decision and sweep writer
// ============================================================================

module irc_corr #(
  parameter int NUM_BANKS = 6
) (
  input  logic                                gclk,
  input  logic [NUM_BANKS-1:0]                copy_gclk,
  input  logic                                rst_n,
  output logic                                active_next,

  input  logic                                beat_valid_next,
  input  logic                                beat_valid,
  input  logic                                beat_header,
  input  logic [23:0]                         beat_data,
  input  logic [1:0]                          beat_slot,
  input  logic                                beat_last,

  input  logic [3:0][2:0]                     slot_live_offset,
  input  logic [3:0][11:0]                    slot_hit_threshold,
  input  logic [3:0][11:0]                    slot_strong_threshold,
  input  logic [3:0][3:0]                     slot_min_count,
  input  logic [3:0][3:0]                     slot_write_bank,
  input  logic [3:0][NUM_BANKS-1:0][2:0]      slot_bank_offset,
  input  logic [3:0][NUM_BANKS-1:0]           slot_counted,

  output logic                                emit_next,
  output logic                                emit_header_next,
  output logic [NUM_BANKS-1:0]                bank_emit_valid,
  output logic [NUM_BANKS-1:0]                bank_emit_header,
  output logic [NUM_BANKS-1:0][2:0]           emit_bank_offset,
  output logic [NUM_BANKS-1:0]                emit_bank_counted,

  input  logic [NUM_BANKS-1:0][23:0]          bank_amp,
  input  logic [NUM_BANKS-1:0][1:0]           bank_return,

  output logic [NUM_BANKS-1:0]                write_next,
  output logic                                write_valid,
  output logic [NUM_BANKS-1:0]                write_select,
  output logic [NUM_BANKS-1:0][8:0]           write_address,
  output logic [63:0]                         write_data,

  output logic                                in_valid,
  output logic                                in_valid_next,
  output logic                                in_header,
  output logic [22:0]                         in_header_data,
  output logic [1:0]                          in_slot,
  output logic [23:0]                         in_live,
  output logic [1:0]                          in_flag,
  output logic [NUM_BANKS*24-1:0]             in_bank,

  output logic                                integ_busy
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  logic                             lookahead_busy;
  logic                             align_valid;
  logic                             align_header;
  logic [23:0]                      align_data;
  logic [23:0]                      align_live;
  logic [1:0]                       align_slot;

  // Transport from the channel mouths
  logic                             mouth_valid;
  logic                             mouth_header;
  logic [23:0]                      mouth_data;
  logic [23:0]                      mouth_live;
  logic [1:0]                       mouth_slot;
  logic [1:0]                       mouth_hit;
  logic [NUM_BANKS-1:0][23:0]       mouth_amp;
  logic [NUM_BANKS-1:0][1:0]        mouth_return;
  logic [1:0]                       align_hit;

  // Gating stage
  logic [11:0]                      strong_limit;
  logic [3:0]                       minimum_count;
  logic [1:0][3:0]                  quiet_count;
  logic [1:0]                       gate;
  logic [23:0]                      gate_raw;
  logic [1:0]                       gate_hit;

  // Integrator occupancy, cycles 13 to 15
  logic [3:0]                       integ_line;

  // --------------------------------------------------------------------------
  // Look-ahead and live realignment, cycles 5 to 10
  // --------------------------------------------------------------------------

  irc_lookahead #(
    .NUM_BANKS (NUM_BANKS)
  ) u_lookahead (
    .gclk              (gclk),
    .copy_gclk         (copy_gclk),
    .rst_n             (rst_n),
    .beat_valid        (beat_valid),
    .beat_header       (beat_header),
    .beat_data         (beat_data),
    .beat_slot         (beat_slot),
    .beat_last         (beat_last),
    .slot_live_offset  (slot_live_offset),
    .slot_bank_offset  (slot_bank_offset),
    .slot_counted      (slot_counted),
    .busy              (lookahead_busy),
    .emit_next         (emit_next),
    .emit_header_next  (emit_header_next),
    .bank_emit_valid   (bank_emit_valid),
    .bank_emit_header  (bank_emit_header),
    .emit_bank_offset  (emit_bank_offset),
    .emit_bank_counted (emit_bank_counted),
    .align_valid       (align_valid),
    .align_header      (align_header),
    .align_data        (align_data),
    .align_live        (align_live),
    .align_slot        (align_slot)
  );

  // --------------------------------------------------------------------------
  // Transport to the hub, cycle 11
  // --------------------------------------------------------------------------

  // Hit flags of the raw cells for the sweep writer
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      align_hit[c] = (align_data[12*c +: 12] >= slot_hit_threshold[align_slot]);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_valid  <= 1'b0;
      mouth_header <= 1'b0;
      mouth_data   <= 24'd0;
      mouth_live   <= 24'd0;
      mouth_slot   <= 2'd0;
      mouth_hit    <= 2'd0;
      mouth_amp    <= '0;
      mouth_return <= '0;
    end else begin
      mouth_valid <= align_valid;
      if (align_valid) begin
        mouth_header <= align_header;
        mouth_data   <= align_data;
        mouth_live   <= align_live;
        mouth_slot   <= align_slot;
        mouth_hit    <= align_hit;
        mouth_amp    <= bank_amp;
        mouth_return <= bank_return;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gating decision, cycle 12
  // --------------------------------------------------------------------------

  // Banks that are not counted, or whose span leaves the sweep, arrive with
  // their return flags set, so the count is of clear flags alone.
  assign strong_limit  = slot_strong_threshold[mouth_slot];
  assign minimum_count = slot_min_count[mouth_slot];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      quiet_count[c] = 4'd0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        quiet_count[c] = quiet_count[c] + {3'd0, ~mouth_return[b][c]};
      end
      gate[c] = ~mouth_header
              & (minimum_count != 4'd0)
              & (mouth_live[12*c +: 12] >= strong_limit)
              & (quiet_count[c] >= minimum_count);
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b0;
      in_header      <= 1'b0;
      in_slot        <= 2'd0;
      in_live        <= 24'd0;
      in_flag        <= 2'd0;
      in_bank        <= '0;
      gate_raw       <= 24'd0;
      gate_hit       <= 2'd0;
    end else begin
      in_valid <= mouth_valid;
      if (mouth_valid) begin
        in_header      <= mouth_header;
        in_slot        <= mouth_slot;
        in_live[11:0]  <= gate[0] ? 12'd0 : mouth_live[11:0];
        in_live[23:12] <= gate[1] ? 12'd0 : mouth_live[23:12];
        in_flag        <= gate;
        in_bank        <= mouth_amp;
        gate_raw       <= mouth_data;
        gate_hit       <= mouth_hit;
      end
    end
  end

  assign in_valid_next  = mouth_valid;
  assign in_header_data = gate_raw[22:0];

  // --------------------------------------------------------------------------
  // Sweep writer, cycle 13
  // --------------------------------------------------------------------------

  irc_writer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_writer (
    .gclk             (gclk),
    .copy_gclk        (copy_gclk),
    .rst_n            (rst_n),
    .beat_valid       (in_valid),
    .beat_header      (in_header),
    .beat_raw         (gate_raw),
    .beat_hit         (gate_hit),
    .beat_flag        (in_flag),
    .beat_slot        (in_slot),
    .slot_live_offset (slot_live_offset),
    .slot_write_bank  (slot_write_bank),
    .write_next       (write_next),
    .write_valid      (write_valid),
    .write_select     (write_select),
    .write_address    (write_address),
    .write_data       (write_data)
  );

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      integ_line <= 4'd0;
    end else begin
      integ_line <= {integ_line[2:0], in_valid};
    end
  end

  // The video output gate opens on a beat in the integrator's fourth stage,
  // one cycle before it reaches the output register of the integrator.
  assign integ_busy = integ_line[3];

  assign active_next = beat_valid_next
                     | lookahead_busy
                     | mouth_valid
                     | in_valid
                     | write_valid
                     | (|integ_line);

endmodule
