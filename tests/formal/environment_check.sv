// ============================================================================
// environment_check.sv
// Input constraints of bank_miter, proved on irc
// ============================================================================

// irc in functional mode with every other port free. The register block is
// cut out in the run, so its settings take any value in any cycle, and the
// macros return any data. Checks start once the core has been in reset.
//
// The run with the places task proves the place lemmas below together with
// the slice constraints. The window task then assumes the place lemmas and
// proves the constraint on the extra write look-ahead of survivor 109.
module environment_check #(
  parameter int NUM_BANKS = 6
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,

  input  logic        vi_valid,
  input  logic        vi_header,
  input  logic [23:0] vi_data,
  input  logic        vo_ready,

  input  logic        axi_awvalid,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_rready
);

  logic [7:0]  scan_out;
  logic        vi_ready;
  logic        vo_valid;
  logic        vo_header;
  logic [31:0] vo_data;
  logic [1:0]  vo_flag;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  irc #(
    .NUM_BANKS (NUM_BANKS)
  ) u_irc (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_mode   (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .vi_valid    (vi_valid),
    .vi_ready    (vi_ready),
    .vi_header   (vi_header),
    .vi_data     (vi_data),
    .vo_valid    (vo_valid),
    .vo_ready    (vo_ready),
    .vo_header   (vo_header),
    .vo_data     (vo_data),
    .vo_flag     (vo_flag),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Bank slice inputs
  // --------------------------------------------------------------------------

  logic                 rst_n;
  logic [NUM_BANKS-1:0] write_valid;
  logic [NUM_BANKS-1:0] extra_enable;

  assign rst_n = u_irc.core_rst;

  // The mutant of survivor 109 adds write look-aheads for bank b only where
  // the slot at the writer names b as write bank
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_valid[b]  = u_irc.write_valid & u_irc.write_select[b];
      extra_enable[b] = (u_irc.slot_write_bank[u_irc.in_slot] == 4'(b));
    end
  end

  // --------------------------------------------------------------------------
  // Monitors, as in bank_miter
  // --------------------------------------------------------------------------

  logic                 reset_seen = 1'b0;
  logic                 emit_next_before;
  logic                 emit_header_next_before;
  logic [NUM_BANKS-1:0] write_next_before;
  logic [NUM_BANKS-1:0] last_header_counted;
  logic [1:0]           since_header;
  logic                 header_now;

  // The look-ahead's own emit registers; each bank slice reads a copy of
  // them, which the copies' assertion below holds equal
  logic                 emit_valid;
  logic                 emit_header;

  assign emit_valid  = u_irc.u_corr.u_lookahead.emit_valid;
  assign emit_header = u_irc.u_corr.u_lookahead.emit_header;
  assign header_now  = emit_valid & emit_header;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    emit_next_before        <= u_irc.emit_next;
    emit_header_next_before <= u_irc.emit_header_next;
    write_next_before       <= u_irc.write_next;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_header_counted <= '0;
      since_header        <= 2'd3;
    end else if (header_now) begin
      last_header_counted <= u_irc.emit_bank_counted;
      since_header        <= 2'd1;
    end else if (since_header != 2'd3) begin
      since_header        <= since_header + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Each slice's copies of the broadcast registers
  // --------------------------------------------------------------------------

  // The constraints below are stated on the look-ahead's registers and the
  // writer's bank 0 word address; every slice reads copies that equal them
  always_comb begin
    if (reset_seen) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (u_irc.bank_emit_valid[b] == emit_valid && u_irc.bank_emit_header[b] == emit_header);
        assert (u_irc.write_address[b] == u_irc.write_address[0]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Constraints of bank_miter, for every slice
  // --------------------------------------------------------------------------

  always_comb begin
    if (!rst_n) begin
      assert (!u_irc.emit_next && !u_irc.emit_header_next && !emit_valid);
      assert (u_irc.write_next == '0 && write_valid == '0);
    end

    if (reset_seen && rst_n) begin
      if (emit_valid) begin
        assert (emit_next_before);
      end
      if (header_now) begin
        assert (emit_header_next_before);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (write_valid[b]) begin
          assert (write_next_before[b]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Settings places
  // --------------------------------------------------------------------------

  // Headers that got a place, were emitted to the slices and were retired,
  // counted modulo eight. Places are handed out in rotation, and header n
  // holds place n modulo four until header n + 1 has been retired.
  logic [2:0]      allocated;
  logic [2:0]      emitted;
  logic [2:0]      retired;
  logic            emitted_any;
  logic            retired_any;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated   <= 3'd0;
      emitted     <= 3'd0;
      retired     <= 3'd0;
      emitted_any <= 1'b0;
      retired_any <= 1'b0;
    end else begin
      if (u_irc.u_vin.hold_takes_header) begin
        allocated <= allocated + 3'd1;
      end
      if (header_now) begin
        emitted     <= emitted + 3'd1;
        emitted_any <= 1'b1;
      end
      if (u_irc.header_done) begin
        retired     <= retired + 3'd1;
        retired_any <= 1'b1;
      end
    end
  end

  // Headers between allocation and emission, and between emission and
  // retirement, and the place each waiting header must carry
  logic [2:0]      front_headers;
  logic [2:0]      back_headers;
  logic [2:0]      oldest_place;
  logic [2:0]      places_held;
  logic [3:0]      held_mask;
  logic [4:1][1:0] position_expected;
  logic [1:0]      beat_expected;

  always_comb begin
    front_headers = 3'(u_irc.u_vin.seq_valid & u_irc.u_vin.seq_header)
                  + 3'(u_irc.beat_valid & u_irc.beat_header)
                  + 3'(header_now);
    for (int p = 1; p <= 4; p++) begin
      front_headers = front_headers
                    + 3'(u_irc.u_corr.u_lookahead.position_occupied[p] & u_irc.u_corr.u_lookahead.position_header[p]);
    end
    back_headers = 3'(u_irc.u_corr.u_lookahead.align_valid & u_irc.u_corr.u_lookahead.align_header)
                 + 3'(u_irc.u_corr.mouth_valid & u_irc.u_corr.mouth_header)
                 + 3'(u_irc.in_valid & u_irc.in_header)
                 + 3'(u_irc.u_integ.product_header)
                 + 3'(u_irc.u_integ.sum_stage_header)
                 + 3'(u_irc.u_integ.scale_header);

    oldest_place = retired_any ? retired - 3'd1 : 3'd0;
    places_held  = allocated - oldest_place;
    for (int p = 0; p < 4; p++) begin
      logic [1:0] distance;
      distance     = 2'(p) - oldest_place[1:0];
      held_mask[p] = ({1'b0, distance} < places_held);
    end

    position_expected[1] = emitted[1:0] + 2'(header_now);
    for (int p = 2; p <= 4; p++) begin
      position_expected[p] = position_expected[p-1]
                           + 2'(u_irc.u_corr.u_lookahead.position_occupied[p-1] & u_irc.u_corr.u_lookahead.position_header[p-1]);
    end
    beat_expected = position_expected[4]
                  + 2'(u_irc.u_corr.u_lookahead.position_occupied[4] & u_irc.u_corr.u_lookahead.position_header[4]);
  end

`ifdef ASSUME_PLACES
  `define PLACE_CHECK assume
`else
  `define PLACE_CHECK assert
`endif

  always_comb begin
    if (reset_seen && rst_n) begin
      `PLACE_CHECK (u_irc.u_vin.slot_allocate == allocated[1:0]);
      `PLACE_CHECK (u_irc.u_vin.slot_retire == retired[1:0]);
      `PLACE_CHECK (u_irc.u_vin.slot_retired_any == retired_any);
      `PLACE_CHECK (allocated - emitted == front_headers);
      `PLACE_CHECK (emitted - retired == back_headers);
      `PLACE_CHECK (places_held <= 3'd4);
      `PLACE_CHECK (u_irc.u_vin.slot_in_use == held_mask);
      if (u_irc.u_vin.seq_valid) begin
        `PLACE_CHECK (u_irc.u_vin.seq_slot == allocated[1:0] - 2'd1);
      end
      if (u_irc.beat_valid && u_irc.beat_header) begin
        `PLACE_CHECK (u_irc.beat_slot == beat_expected);
      end
      if (u_irc.beat_valid && !u_irc.beat_header) begin
        `PLACE_CHECK (u_irc.beat_slot == beat_expected - 2'd1);
      end
      for (int p = 1; p <= 4; p++) begin
        if (u_irc.u_corr.u_lookahead.position_occupied[p] && u_irc.u_corr.u_lookahead.position_header[p]) begin
          `PLACE_CHECK (u_irc.u_corr.u_lookahead.position_slot[p] == position_expected[p]);
        end
        if (u_irc.u_corr.u_lookahead.position_occupied[p] && !u_irc.u_corr.u_lookahead.position_header[p]) begin
          `PLACE_CHECK (u_irc.u_corr.u_lookahead.position_slot[p] == position_expected[p] - 2'd1);
        end
      end
      if (header_now) begin
        `PLACE_CHECK (u_irc.u_corr.u_lookahead.emit_slot == emitted[1:0]);
      end else if (emitted_any) begin
        `PLACE_CHECK (u_irc.u_corr.u_lookahead.emit_slot == emitted[1:0] - 2'd1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write look-ahead window
  // --------------------------------------------------------------------------

  // A sweep never counts its own write bank. The writer's slot is the slot
  // emitted last, unless a header was emitted in the last two cycles, and
  // the place of the emitted sweep keeps its contents. So where the slot at
  // the writer names bank b, bank b was not counted at the last header, or
  // that header is at most two cycles old.
  always_comb begin
    if (reset_seen && rst_n) begin
      for (int s = 0; s < 4; s++) begin
        assert (u_irc.slot_write_bank[s] < 4'(NUM_BANKS));
        assert (!u_irc.slot_counted[s][u_irc.slot_write_bank[s]]);
      end
      if (since_header == 2'd3 && !header_now) begin
        assert (u_irc.in_slot == u_irc.u_corr.u_lookahead.emit_slot);
      end
      if (!header_now) begin
        assert (last_header_counted == u_irc.emit_bank_counted);
      end
`ifdef CHECK_WINDOW
      if (emitted_any) begin
        assert (u_irc.emit_bank_counted == u_irc.slot_counted[u_irc.u_corr.u_lookahead.emit_slot]);
      end
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (extra_enable[b]) begin
          assert (!last_header_counted[b] || header_now || since_header <= 2'd2);
        end
      end
`endif
    end
  end

  // --------------------------------------------------------------------------
  // Reachability
  // --------------------------------------------------------------------------

  always_comb begin
    cover (reset_seen && rst_n && extra_enable[0] && since_header == 2'd2);
    cover (reset_seen && rst_n && u_irc.header_done && emitted_any);
  end

endmodule
