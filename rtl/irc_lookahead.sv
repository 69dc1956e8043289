// ============================================================================
// irc_lookahead.sv
// Four-beat look-ahead, flush and live realignment
// ============================================================================

module irc_lookahead #(
  parameter int NUM_BANKS = 6
) (
  input  logic                                gclk,
  input  logic [NUM_BANKS-1:0]                copy_gclk,
  input  logic                                rst_n,

  input  logic                                beat_valid,
  input  logic                                beat_header,
  input  logic [23:0]                         beat_data,
  input  logic [1:0]                          beat_slot,
  input  logic                                beat_last,

  input  logic [3:0][2:0]                     slot_live_offset,
  input  logic [3:0][NUM_BANKS-1:0][2:0]      slot_bank_offset,
  input  logic [3:0][NUM_BANKS-1:0]           slot_counted,

  output logic                                busy,

  output logic                                emit_next,
  output logic                                emit_header_next,
  output logic [NUM_BANKS-1:0]                bank_emit_valid,
  output logic [NUM_BANKS-1:0]                bank_emit_header,
  output logic [NUM_BANKS-1:0][2:0]           emit_bank_offset,
  output logic [NUM_BANKS-1:0]                emit_bank_counted,

  output logic                                align_valid,
  output logic                                align_header,
  output logic [23:0]                         align_data,
  output logic [23:0]                         align_live,
  output logic [1:0]                          align_slot
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Positions 1 to 4 wait behind the output position, position 4 is the entry
  logic [4:1]        position_occupied;
  logic [4:1]        position_header;
  logic [4:1]        position_ended;
  logic [4:1][23:0]  position_data;
  logic [4:1][1:0]   position_slot;

  logic [4:1]        next_occupied;
  logic [4:1]        next_header;
  logic [4:1]        next_ended;
  logic [4:1][23:0]  next_data;
  logic [4:1][1:0]   next_slot;

  // Output position
  logic              emit_valid;
  logic              emit_header;
  logic              emit_load;
  logic [23:0]       emit_data;
  logic [1:0]        emit_slot;

  logic              entry;
  logic              entry_ends;
  logic [4:1]        moving;
  logic [4:0]        same_sweep;
  logic [9:0][11:0]  ahead_cells;
  logic [2:0]        live_offset;
  logic [3:0]        live_select_low;
  logic [3:0]        live_select_high;

  // --------------------------------------------------------------------------
  // Advance and flush
  // --------------------------------------------------------------------------

  // An entering beat advances every position. Without one, only beats of an
  // ended sweep advance, and the next sweep's beats keep their places so that
  // no empty slot enters a sweep. Ended beats are always older than the
  // others, so a waiting beat never has an ended beat behind it.
  assign entry      = beat_valid;
  assign entry_ends = beat_header | beat_last;
  assign moving     = position_occupied & position_ended;

  always_comb begin
    next_occupied = position_occupied;
    next_header   = position_header;
    next_ended    = position_ended;
    next_data     = position_data;
    next_slot     = position_slot;

    if (entry) begin
      for (int p = 1; p < 4; p++) begin
        next_occupied[p] = position_occupied[p+1];
        next_header[p]   = position_header[p+1];
        next_ended[p]    = position_ended[p+1] | (position_occupied[p+1] & entry_ends);
        next_data[p]     = position_data[p+1];
        next_slot[p]     = position_slot[p+1];
      end
      next_occupied[4] = 1'b1;
      next_header[4]   = beat_header;
      next_ended[4]    = beat_last;
      next_data[4]     = beat_data;
      next_slot[4]     = beat_slot;
      emit_load        = position_occupied[1];
    end else begin
      for (int p = 1; p < 4; p++) begin
        if (moving[p+1]) begin
          next_occupied[p] = 1'b1;
          next_header[p]   = position_header[p+1];
          next_ended[p]    = 1'b1;
          next_data[p]     = position_data[p+1];
          next_slot[p]     = position_slot[p+1];
        end else if (moving[p]) begin
          next_occupied[p] = 1'b0;
          next_ended[p]    = 1'b0;
        end
      end
      if (moving[4]) begin
        next_occupied[4] = 1'b0;
        next_ended[4]    = 1'b0;
      end
      emit_load = moving[1];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      position_occupied <= '0;
      position_header   <= '0;
      position_ended    <= '0;
      position_data     <= '0;
      position_slot     <= '0;
    end else begin
      position_occupied <= next_occupied;
      position_header   <= next_header;
      position_ended    <= next_ended;
      position_data     <= next_data;
      position_slot     <= next_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Output position
  // --------------------------------------------------------------------------

  // A beat is emitted in the cycle after it reaches the output position. A
  // header also carries its sweep's bank offsets and counted banks to the
  // bank slices.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid        <= 1'b0;
      emit_header       <= 1'b0;
      emit_data         <= 24'd0;
      emit_slot         <= 2'd0;
    end else begin
      emit_valid <= emit_load;
      if (emit_load) begin
        emit_header <= position_header[1];
        emit_data   <= position_data[1];
        emit_slot   <= position_slot[1];
      end
    end
  end

  // Each bank slice reads its own copy of emit_valid and emit_header, which
  // the placer puts beside the slice. One pair of registers served all six
  // slices across the die, through a tree of up to eleven buffers: -1.125 ns
  // at the slow corner on the extracted layout of run D4 (runs, integrator
  // run, section 9). The copies are kept, since synthesis would merge
  // registers with the same inputs back into one. They, and the slice's
  // bank offset and counted flag, are clocked by the slice's copy gate,
  // which has the correlator's enable.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_emit
    (* keep *)
    always_ff @(posedge copy_gclk[b] or negedge rst_n) begin
      if (!rst_n) begin
        bank_emit_valid[b]   <= 1'b0;
        bank_emit_header[b]  <= 1'b0;
        emit_bank_offset[b]  <= 3'd0;
        emit_bank_counted[b] <= 1'b0;
      end else begin
        bank_emit_valid[b] <= emit_load;
        if (emit_load) begin
          bank_emit_header[b] <= position_header[1];
        end
        if (emit_load && position_header[1]) begin
          emit_bank_offset[b]  <= slot_bank_offset[position_slot[1]][b];
          emit_bank_counted[b] <= slot_counted[position_slot[1]][b];
        end
      end
    end
  end

  assign emit_next        = emit_load;
  assign emit_header_next = emit_load & position_header[1];

  // --------------------------------------------------------------------------
  // Live realignment
  // --------------------------------------------------------------------------

  // Range cell 2k+j is raw cell 2k+j+offset, found in the output position or
  // up to four positions behind it. A position that does not hold a data beat
  // of the same sweep reads as zero, which also covers raw cells past 2,047.
  always_comb begin
    logic chain;
    chain         = emit_valid & ~emit_header;
    same_sweep[0] = chain;
    for (int p = 1; p < 5; p++) begin
      chain         = chain & position_occupied[p] & ~position_header[p];
      same_sweep[p] = chain;
    end
  end

  always_comb begin
    ahead_cells[0] = same_sweep[0] ? emit_data[11:0]  : 12'd0;
    ahead_cells[1] = same_sweep[0] ? emit_data[23:12] : 12'd0;
    for (int p = 1; p < 5; p++) begin
      ahead_cells[2*p]   = same_sweep[p] ? position_data[p][11:0]  : 12'd0;
      ahead_cells[2*p+1] = same_sweep[p] ? position_data[p][23:12] : 12'd0;
    end
  end

  assign live_offset      = slot_live_offset[emit_slot];
  assign live_select_low  = {1'b0, live_offset};
  assign live_select_high = {1'b0, live_offset} + 4'd1;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid  <= 1'b0;
      align_header <= 1'b0;
      align_data   <= 24'd0;
      align_live   <= 24'd0;
      align_slot   <= 2'd0;
    end else begin
      align_valid <= emit_valid;
      if (emit_valid) begin
        align_header <= emit_header;
        align_data   <= emit_data;
        align_live   <= {ahead_cells[live_select_high], ahead_cells[live_select_low]};
        align_slot   <= emit_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------------

  assign busy = entry | (|moving) | emit_valid | align_valid;

endmodule
