// ============================================================================
// irc_writer.sv
// Sweep writer, raw-order words to the write bank
// ============================================================================

module irc_writer #(
  parameter int NUM_BANKS = 6
) (
  input  logic                                gclk,
  input  logic [NUM_BANKS-1:0]                copy_gclk,
  input  logic                                rst_n,

  input  logic                                beat_valid,
  input  logic                                beat_header,
  input  logic [23:0]                         beat_raw,
  input  logic [1:0]                          beat_hit,
  input  logic [1:0]                          beat_flag,
  input  logic [1:0]                          beat_slot,

  input  logic [3:0][2:0]                     slot_live_offset,
  input  logic [3:0][3:0]                     slot_write_bank,

  output logic [NUM_BANKS-1:0]                write_next,
  output logic                                write_valid,
  output logic [NUM_BANKS-1:0]                write_select,
  output logic [NUM_BANKS-1:0][8:0]           write_address,
  output logic [63:0]                         write_data
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Index of the data beat at the input, counted here from the header
  logic [9:0]        beat_index;
  logic [7:0]        flag_history;
  logic [31:0]       half_word;
  logic [9:0]        flags_around;
  logic [2:0]        offset;
  logic [3:0]        bank;
  logic [1:0][15:0]  stored_cell;
  logic              beat_data;

  assign beat_data = beat_valid & ~beat_header;
  assign offset    = slot_live_offset[beat_slot];
  assign bank      = slot_write_bank[beat_slot];

  // --------------------------------------------------------------------------
  // Back to raw order
  // --------------------------------------------------------------------------

  // Raw cell 2k+c was range cell 2k+c-offset, whose gating flag came with
  // this beat or with one of the four before it. Raw cells before range zero
  // are stored ungated.
  assign flags_around = {beat_flag, flag_history};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [10:0] raw_cell;
      logic [3:0]  flag_position;
      logic        gated;
      raw_cell       = {beat_index, 1'(c)};
      flag_position  = 4'd8 + 4'(c) - {1'b0, offset};
      gated          = (raw_cell >= {8'd0, offset}) & flags_around[flag_position];
      stored_cell[c] = {2'b00, gated, beat_hit[c], gated ? 12'd0 : beat_raw[12*c +: 12]};
    end
  end

  // --------------------------------------------------------------------------
  // Word assembly
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index    <= 10'd0;
      flag_history  <= 8'd0;
      half_word     <= 32'd0;
      write_valid   <= 1'b0;
      write_data    <= 64'd0;
    end else begin
      write_valid <= beat_data & beat_index[0];
      if (beat_valid && beat_header) begin
        beat_index   <= 10'd0;
        flag_history <= 8'd0;
      end
      if (beat_data) begin
        beat_index   <= beat_index + 10'd1;
        flag_history <= {beat_flag, flag_history[7:2]};
      end
      if (beat_data && !beat_index[0]) begin
        half_word <= stored_cell;
      end
      if (beat_data && beat_index[0]) begin
        write_data <= {stored_cell, half_word};
      end
    end
  end

  // Each bank slice reads its own copy of the word address, which the
  // placer puts beside the slice. One register served all six slices across
  // the die and set 865 of the 1,461 failing setup endpoints at the slow
  // corner on the extracted layout of run D4 (runs, integrator run, section
  // 9). The copies are kept, since synthesis would merge registers with the
  // same inputs back into one. The copy and the slice's write select are
  // clocked by the slice's copy gate, which has the correlator's enable.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_address
    (* keep *)
    always_ff @(posedge copy_gclk[b] or negedge rst_n) begin
      if (!rst_n) begin
        write_address[b] <= 9'd0;
        write_select[b]  <= 1'b0;
      end else if (beat_data && beat_index[0]) begin
        write_address[b] <= beat_index[9:1];
        write_select[b]  <= (bank == 4'(b));
      end
    end
  end

  // One cycle ahead for the bank gates
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_next[b] = beat_data & beat_index[0] & (bank == 4'(b));
    end
  end

endmodule
