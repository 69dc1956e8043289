// ============================================================================
// irc_vin.sv
// Video input port, sequencer and credits
// ============================================================================

module irc_vin #(
  parameter int NUM_BANKS = 6
) (
  input  logic                                port_clk,
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,
  input  logic                                port_open,
  input  logic                                port_open_next,
  output logic                                active_next,
  output logic                                wake,

  input  logic                                vi_valid,
  output logic                                vi_ready,
  input  logic                                vi_header,
  input  logic [23:0]                         vi_data,

  input  logic [11:0]                         hit_threshold,
  input  logic [11:0]                         strong_threshold,
  input  logic [3:0]                          min_count,
  input  logic [23:0]                         window,

  input  logic                                credit_return,
  input  logic                                header_done,

  output logic                                set_load,
  output logic                                set_load_next,
  output logic [1:0]                          set_slot,
  output logic [NUM_BANKS-1:0]                set_counted,
  output logic [NUM_BANKS*24-1:0]             set_age,

  output logic [3:0][2:0]                     slot_live_offset,
  output logic [3:0][11:0]                    slot_hit_threshold,
  output logic [3:0][11:0]                    slot_strong_threshold,
  output logic [3:0][3:0]                     slot_min_count,
  output logic [3:0][3:0]                     slot_write_bank,
  output logic [3:0][NUM_BANKS-1:0][2:0]      slot_bank_offset,
  output logic [3:0][NUM_BANKS-1:0]           slot_counted,

  output logic                                beat_valid_next,
  output logic                                beat_valid,
  output logic                                beat_header,
  output logic [23:0]                         beat_data,
  output logic [1:0]                          beat_slot,
  output logic                                beat_last,

  output logic                                core_in_reset,
  output logic [3:0]                          write_bank,
  output logic [15:0]                         short_sweeps,
  output logic [15:0]                         stray_beats,
  output logic [31:0]                         sweeps,
  output logic [NUM_BANKS-1:0]                bank_valid,
  output logic [NUM_BANKS*3-1:0]              bank_offset,
  output logic [NUM_BANKS*24-1:0]             bank_age
);

  localparam int          CREDITS   = 24;
  localparam logic [9:0]  LAST_BEAT = 10'd1023;
  localparam logic [3:0]  LAST_BANK = 4'(NUM_BANKS - 1);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Port registers on the clock root, holding registers behind the root gate
  logic        port_offered;
  logic        port_ready;
  logic        port_header;
  logic [23:0] port_data;
  logic        port_valid;
  logic        hold_valid;
  logic        hold_header;
  logic [23:0] hold_data;

  // Credits and settings places, behind the root gate only
  logic [4:0]  credits;
  logic [4:0]  credits_next;
  logic        ready_q;
  logic        ready_next;
  logic        ready_d;
  logic        in_reset_d;
  logic        return_q;
  logic        refund_empty;
  logic        refund_drop;
  logic [3:0]  slot_in_use;
  logic [1:0]  slot_allocate;
  logic [1:0]  slot_retire;
  logic        slot_retired_any;
  logic [2:0]  slots_busy;
  logic [2:0]  slots_claimed;
  logic        slot_room;
  logic        in_reset_q;

  // Sequencer, gated
  logic                             sweep_open;
  logic [9:0]                       beat_count;
  logic [3:0]                       write_pointer;
  logic [NUM_BANKS-1:0]             valid_q;
  logic [NUM_BANKS-1:0][2:0]        offset_q;
  logic [NUM_BANKS-1:0][23:0]       age_q;
  logic [15:0]                      short_count;
  logic [15:0]                      stray_count;
  logic [31:0]                      sweep_count;
  logic                             seq_valid;
  logic                             seq_header;
  logic [23:0]                      seq_data;
  logic [1:0]                       seq_slot;
  logic                             seq_last;
  logic                             load_q;

  logic                             hold_takes_header;
  logic                             hold_takes_data;
  logic [19:0]                      interval;
  logic [NUM_BANKS-1:0][23:0]       age_added;
  logic [NUM_BANKS-1:0]             counted;

  // --------------------------------------------------------------------------
  // Port and holding registers
  // --------------------------------------------------------------------------

  // The inputs go straight into flops. Acceptance is formed one cycle later
  // from the captured vi_valid and the ready that was driven at that edge.
  // These flops stay on the clock root, since a beat can arrive in any cycle.
  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_offered <= 1'b0;
      port_ready   <= 1'b0;
      port_header  <= 1'b0;
      port_data    <= 24'd0;
    end else begin
      port_offered <= vi_valid;
      port_ready   <= vi_ready;
      port_header  <= vi_header;
      port_data    <= vi_data;
    end
  end

  assign port_valid = port_offered & port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_header <= 1'b0;
      hold_data   <= 24'd0;
    end else begin
      hold_valid <= port_valid;
      if (port_valid) begin
        hold_header <= port_header;
        hold_data   <= port_data;
      end
    end
  end

  assign hold_takes_header = hold_valid & hold_header;
  assign hold_takes_data   = hold_valid & ~hold_header;

  // --------------------------------------------------------------------------
  // Credits and ready
  // --------------------------------------------------------------------------

  // A credit is taken in every cycle that vi_ready is high. It comes back a
  // cycle later when no beat came, once a stray beat is dropped, or when the
  // beat's output leaves the block.
  assign refund_empty = port_ready & ~port_offered;
  assign refund_drop  = hold_takes_data & ~sweep_open;

  assign credits_next = credits
                      - {4'd0, vi_ready}
                      + {4'd0, refund_empty}
                      + {4'd0, refund_drop}
                      + {4'd0, return_q};

  // Settings places: a header may need one for every header that is held in
  // the port and holding registers, is accepted now, or is accepted next.
  assign slots_busy    = 3'(slot_in_use[0]) + 3'(slot_in_use[1]) + 3'(slot_in_use[2]) + 3'(slot_in_use[3]);
  assign slots_claimed = slots_busy
                       + 3'(port_valid & port_header)
                       + 3'(hold_takes_header)
                       + 3'(vi_ready);
  assign slot_room     = (slots_claimed <= 3'd3);

  assign ready_next = (credits_next != 5'd0) & slot_room;

  // vi_ready falls at the closing edge together with port_open
  assign ready_d    = ready_next & port_open_next;
  assign in_reset_d = ~port_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits    <= 5'(CREDITS);
      ready_q    <= 1'b0;
      return_q   <= 1'b0;
      in_reset_q <= 1'b1;
    end else begin
      credits    <= credits_next;
      ready_q    <= ready_d;
      return_q   <= credit_return;
      in_reset_q <= in_reset_d;
    end
  end

  assign vi_ready      = ready_q;
  assign core_in_reset = in_reset_q;

  // --------------------------------------------------------------------------
  // Settings place accounting
  // --------------------------------------------------------------------------

  // Places are taken in rotation. A place stays in use until the header of
  // the following sweep has left the integrator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_in_use      <= 4'd0;
      slot_allocate    <= 2'd0;
      slot_retire      <= 2'd0;
      slot_retired_any <= 1'b0;
    end else begin
      if (header_done) begin
        slot_retire      <= slot_retire + 2'd1;
        slot_retired_any <= 1'b1;
        if (slot_retired_any) begin
          slot_in_use[slot_retire - 2'd1] <= 1'b0;
        end
      end
      if (hold_takes_header) begin
        slot_allocate              <= slot_allocate + 2'd1;
        slot_in_use[slot_allocate] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  assign interval = hold_data[19:0];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      logic [24:0] sum;
      sum          = {1'b0, age_q[b]} + {5'd0, interval};
      age_added[b] = sum[24] ? 24'hFF_FFFF : sum[23:0];
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_open    <= 1'b0;
      beat_count    <= 10'd0;
      write_pointer <= 4'd0;
      valid_q       <= '0;
      offset_q      <= '0;
      age_q         <= '0;
      short_count   <= 16'd0;
      stray_count   <= 16'd0;
      sweep_count   <= 32'd0;
      seq_valid     <= 1'b0;
      seq_header    <= 1'b0;
      seq_data      <= 24'd0;
      seq_slot      <= 2'd0;
      seq_last      <= 1'b0;
      load_q        <= 1'b0;
    end else begin
      seq_valid <= 1'b0;
      load_q    <= 1'b0;

      // Header: close the running sweep, age every bank, claim the write bank
      if (hold_takes_header) begin
        if (sweep_open) begin
          short_count <= short_count + 16'd1;
        end
        sweep_open                <= 1'b1;
        beat_count                <= 10'd0;
        age_q                     <= age_added;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (write_pointer == 4'(b)) begin
            valid_q[b]  <= 1'b0;
            offset_q[b] <= hold_data[22:20];
          end
        end
        seq_valid                 <= 1'b1;
        seq_header                <= 1'b1;
        seq_data                  <= hold_data;
        seq_slot                  <= slot_allocate;
        seq_last                  <= 1'b0;
        load_q                    <= 1'b1;
      end

      // Data beat of an open sweep
      if (hold_takes_data && sweep_open) begin
        beat_count <= beat_count + 10'd1;
        seq_valid  <= 1'b1;
        seq_header <= 1'b0;
        seq_data   <= hold_data;
        seq_last   <= (beat_count == LAST_BEAT);
        if (beat_count == LAST_BEAT) begin
          sweep_open    <= 1'b0;
          write_pointer <= (write_pointer == LAST_BANK) ? 4'd0 : write_pointer + 4'd1;
          sweep_count   <= sweep_count + 32'd1;
          for (int b = 0; b < NUM_BANKS; b++) begin
            if (write_pointer == 4'(b)) begin
              valid_q[b] <= 1'b1;
              age_q[b]   <= 24'd0;
            end
          end
        end
      end

      // Data beat outside a sweep
      if (hold_takes_data && !sweep_open) begin
        stray_count <= stray_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sweep settings
  // --------------------------------------------------------------------------

  // Counted banks use the ages after this header's update and the committed
  // window as it stands in the sequencer's output cycle. The integrator and
  // the settings place both take them at the following edge, which is the
  // loading edge of the committed set.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      counted[b] = valid_q[b] & (age_q[b] <= window);
    end
  end

  assign set_load      = load_q;
  assign set_load_next = hold_takes_header;
  assign set_slot      = seq_slot;
  assign set_counted   = counted;
  assign set_age       = age_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot_live_offset      <= '0;
      slot_hit_threshold    <= '0;
      slot_strong_threshold <= '0;
      slot_min_count        <= '0;
      slot_write_bank       <= '0;
      slot_bank_offset      <= '0;
      slot_counted          <= '0;
    end else if (load_q) begin
      slot_live_offset[seq_slot]      <= seq_data[22:20];
      slot_hit_threshold[seq_slot]    <= hit_threshold;
      slot_strong_threshold[seq_slot] <= strong_threshold;
      slot_min_count[seq_slot]        <= min_count;
      slot_write_bank[seq_slot]       <= write_pointer;
      slot_bank_offset[seq_slot]      <= offset_q;
      slot_counted[seq_slot]          <= counted;
    end
  end

  // --------------------------------------------------------------------------
  // Transport east
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_header <= 1'b0;
      beat_data   <= 24'd0;
      beat_slot   <= 2'd0;
      beat_last   <= 1'b0;
    end else begin
      beat_valid <= seq_valid;
      if (seq_valid) begin
        beat_header <= seq_header;
        beat_data   <= seq_data;
        beat_slot   <= seq_slot;
        beat_last   <= seq_last;
      end
    end
  end

  assign beat_valid_next = seq_valid;

  // --------------------------------------------------------------------------
  // Gate enable and status
  // --------------------------------------------------------------------------

  assign active_next = port_valid | hold_valid | seq_valid;

  // Root gate: the holding, credit and place registers change only in a
  // cycle in which one of these terms is high
  assign wake = port_valid
              | hold_valid
              | header_done
              | (credits_next != credits)
              | (ready_d != ready_q)
              | (credit_return != return_q)
              | (in_reset_d != in_reset_q);

  assign write_bank   = write_pointer;
  assign short_sweeps = short_count;
  assign stray_beats  = stray_count;
  assign sweeps       = sweep_count;
  assign bank_valid   = valid_q;
  assign bank_offset  = offset_q;
  assign bank_age     = age_q;

endmodule
