// ============================================================================
// irc_cfg.sv
// AXI4-Lite slave, register file and status read-back
// ============================================================================

module irc_cfg #(
  parameter int NUM_BANKS = 6
) (
  input  logic                      cfg_clk,
  input  logic                      cfg_gclk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      port_open,
  output logic                      active_next,
  output logic                      wake,

  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               axi_awaddr,
  input  logic [2:0]                axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [31:0]               axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               axi_araddr,
  input  logic [2:0]                axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [31:0]               axi_rdata,
  output logic [1:0]                axi_rresp,

  output logic [11:0]               hit_threshold,
  output logic [11:0]               strong_threshold,
  output logic [3:0]                min_count,
  output logic [23:0]               window,
  output logic [4:0]                age_shift,
  output logic [127:0]              weights,

  input  logic                      core_in_reset,
  input  logic [3:0]                write_bank,
  input  logic [15:0]               short_sweeps,
  input  logic [15:0]               stray_beats,
  input  logic [31:0]               sweeps,
  input  logic [NUM_BANKS-1:0]      bank_valid,
  input  logic [NUM_BANKS*3-1:0]    bank_offset,
  input  logic [NUM_BANKS*24-1:0]   bank_age
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  // Word addresses, byte offset divided by four
  localparam logic [9:0] WORD_ID               = 10'h000;
  localparam logic [9:0] WORD_CONTROL          = 10'h001;
  localparam logic [9:0] WORD_STATUS           = 10'h002;
  localparam logic [9:0] WORD_HIT_THRESHOLD    = 10'h004;
  localparam logic [9:0] WORD_STRONG_THRESHOLD = 10'h005;
  localparam logic [9:0] WORD_MIN_COUNT        = 10'h006;
  localparam logic [9:0] WORD_WINDOW           = 10'h007;
  localparam logic [9:0] WORD_AGE_SHIFT        = 10'h008;
  localparam logic [9:0] WORD_WEIGHT0          = 10'h00C;
  localparam logic [9:0] WORD_WEIGHT1          = 10'h00D;
  localparam logic [9:0] WORD_WEIGHT2          = 10'h00E;
  localparam logic [9:0] WORD_WEIGHT3          = 10'h00F;
  localparam logic [9:0] WORD_SHORT_SWEEPS     = 10'h010;
  localparam logic [9:0] WORD_STRAY_BEATS      = 10'h011;
  localparam logic [9:0] WORD_SWEEPS           = 10'h012;
  localparam logic [9:0] WORD_BANK_STATUS      = 10'h020;

  localparam logic [31:0] ID_VALUE = {16'h4952, 8'h01, 8'(NUM_BANKS)};

  // Reset values
  localparam logic [11:0]  RESET_HIT_THRESHOLD    = 12'h400;
  localparam logic [11:0]  RESET_STRONG_THRESHOLD = 12'hC00;
  localparam logic [3:0]   RESET_MIN_COUNT        = 4'd0;
  localparam logic [23:0]  RESET_WINDOW           = 24'h00C350;
  localparam logic [4:0]   RESET_AGE_SHIFT        = 5'd10;
  localparam logic [127:0] RESET_WEIGHTS          = {16{8'h40}};

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Channel registers, behind the root gate only
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        address_held;
  logic [9:0]  address_word;
  logic        data_held;
  logic [31:0] data_word;
  logic [3:0]  data_strobe;
  logic        write_done;
  logic        stage_pending;
  logic        commit_pending;

  // Register file, gated
  logic [11:0]  staged_hit_threshold;
  logic [11:0]  staged_strong_threshold;
  logic [3:0]   staged_min_count;
  logic [23:0]  staged_window;
  logic [4:0]   staged_age_shift;
  logic [127:0] staged_weights;
  logic [11:0]  committed_hit_threshold;
  logic [11:0]  committed_strong_threshold;
  logic [3:0]   committed_min_count;
  logic [23:0]  committed_window;
  logic [4:0]   committed_age_shift;
  logic [127:0] committed_weights;

  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        ar_handshake;
  logic        r_handshake;
  logic        write_now;
  logic        held_is_staging;
  logic        held_is_commit;
  logic        held_is_control;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        awready_next;
  logic        wready_next;
  logic        arready_next;
  logic        stage_next;
  logic        commit_next;
  logic [31:0] held_staged_value;
  logic [31:0] held_field_mask;
  logic [31:0] staged_write_value;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  // --------------------------------------------------------------------------
  // Decode helpers
  // --------------------------------------------------------------------------

  function automatic logic is_staging(input logic [9:0] word);
    is_staging = (word == WORD_HIT_THRESHOLD)
               | (word == WORD_STRONG_THRESHOLD)
               | (word == WORD_MIN_COUNT)
               | (word == WORD_WINDOW)
               | (word == WORD_AGE_SHIFT)
               | (word == WORD_WEIGHT0)
               | (word == WORD_WEIGHT1)
               | (word == WORD_WEIGHT2)
               | (word == WORD_WEIGHT3);
  endfunction

  function automatic logic is_readable(input logic [9:0] word);
    is_readable = is_staging(word)
                | (word == WORD_ID)
                | (word == WORD_CONTROL)
                | (word == WORD_STATUS)
                | (word == WORD_SHORT_SWEEPS)
                | (word == WORD_STRAY_BEATS)
                | (word == WORD_SWEEPS)
                | ((word >= WORD_BANK_STATUS) & (word < WORD_BANK_STATUS + 10'(NUM_BANKS)));
  endfunction

  function automatic logic [31:0] field_mask(input logic [9:0] word);
    case (word)
      WORD_HIT_THRESHOLD:    field_mask = 32'h0000_0FFF;
      WORD_STRONG_THRESHOLD: field_mask = 32'h0000_0FFF;
      WORD_MIN_COUNT:        field_mask = 32'h0000_000F;
      WORD_WINDOW:           field_mask = 32'h00FF_FFFF;
      WORD_AGE_SHIFT:        field_mask = 32'h0000_001F;
      WORD_WEIGHT0:          field_mask = 32'hFFFF_FFFF;
      WORD_WEIGHT1:          field_mask = 32'hFFFF_FFFF;
      WORD_WEIGHT2:          field_mask = 32'hFFFF_FFFF;
      WORD_WEIGHT3:          field_mask = 32'hFFFF_FFFF;
      default:               field_mask = 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] staged_value(input logic [9:0] word);
    case (word)
      WORD_HIT_THRESHOLD:    staged_value = {20'd0, staged_hit_threshold};
      WORD_STRONG_THRESHOLD: staged_value = {20'd0, staged_strong_threshold};
      WORD_MIN_COUNT:        staged_value = {28'd0, staged_min_count};
      WORD_WINDOW:           staged_value = {8'd0, staged_window};
      WORD_AGE_SHIFT:        staged_value = {27'd0, staged_age_shift};
      WORD_WEIGHT0:          staged_value = staged_weights[31:0];
      WORD_WEIGHT1:          staged_value = staged_weights[63:32];
      WORD_WEIGHT2:          staged_value = staged_weights[95:64];
      WORD_WEIGHT3:          staged_value = staged_weights[127:96];
      default:               staged_value = 32'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // AXI handshakes
  // --------------------------------------------------------------------------

  // Outputs close together with the reset synchroniser's port register, so
  // nothing is exchanged from the closing edge on.
  assign axi_awready = awready_q & port_open;
  assign axi_wready  = wready_q & port_open;
  assign axi_bvalid  = bvalid_q & port_open;
  assign axi_bresp   = bresp_q;
  assign axi_arready = arready_q & port_open;
  assign axi_rvalid  = rvalid_q & port_open;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = rresp_q;

  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake  = axi_wvalid & axi_wready;
  assign b_handshake  = axi_bvalid & axi_bready;
  assign ar_handshake = axi_arvalid & axi_arready;
  assign r_handshake  = axi_rvalid & axi_rready;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // The write edge ends the first cycle that holds both address and data.
  // The register file is clocked one edge later, because its gate enable can
  // only be formed from the held request. Until then stage_pending and
  // commit_pending forward the written values to reads and to the core.
  // A write still held when the port closes is dropped.
  assign write_now       = address_held & data_held & ~write_done & port_open;
  assign held_is_staging = is_staging(address_word);
  assign held_is_control = (address_word == WORD_CONTROL);
  assign held_is_commit  = held_is_control & data_strobe[0] & data_word[0];

  assign address_held_next = write_done ? 1'b0 : (address_held | aw_handshake);
  assign data_held_next    = write_done ? 1'b0 : (data_held | w_handshake);
  assign bvalid_next       = write_now | (bvalid_q & ~b_handshake);
  assign awready_next      = ~address_held_next & ~bvalid_next;
  assign wready_next       = ~data_held_next & ~bvalid_next;
  assign stage_next        = write_now & held_is_staging;
  assign commit_next       = write_now & held_is_commit;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      address_held   <= 1'b0;
      address_word   <= 10'd0;
      data_held      <= 1'b0;
      data_word      <= 32'd0;
      data_strobe    <= 4'd0;
      write_done     <= 1'b0;
      stage_pending  <= 1'b0;
      bvalid_q       <= 1'b0;
      bresp_q        <= RESP_OKAY;
    end else begin
      awready_q      <= awready_next;
      wready_q       <= wready_next;
      address_held   <= address_held_next;
      data_held      <= data_held_next;
      write_done     <= write_now;
      stage_pending  <= stage_next;
      bvalid_q       <= bvalid_next;

      if (aw_handshake) begin
        address_word <= axi_awaddr[11:2];
      end

      if (w_handshake) begin
        data_word   <= axi_wdata;
        data_strobe <= axi_wstrb;
      end

      if (write_now) begin
        bresp_q <= (held_is_staging | held_is_control) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // Byte merge of the held write into its staging register
  assign held_staged_value = staged_value(address_word);
  assign held_field_mask   = field_mask(address_word);

  always_comb begin
    staged_write_value = held_staged_value;
    for (int i = 0; i < 4; i++) begin
      if (data_strobe[i]) begin
        staged_write_value[8*i +: 8] = data_word[8*i +: 8];
      end
    end
    staged_write_value = staged_write_value & held_field_mask;
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  // The registers that reach the core (the staged and committed sets and
  // the forwarding select) reset on the synchronous clear, which holds them
  // at their reset values at the same edges as rst_n would. The core then
  // sees them change only at a cfg_clk edge, on paths timed between the two
  // clocks, and never through an asynchronous clear.
  assign active_next = write_now & (held_is_staging | held_is_commit);

  always_ff @(posedge cfg_clk) begin
    if (clear) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_next;
    end
  end

  always_ff @(posedge cfg_gclk) begin
    if (clear) begin
      staged_hit_threshold    <= RESET_HIT_THRESHOLD;
      staged_strong_threshold <= RESET_STRONG_THRESHOLD;
      staged_min_count        <= RESET_MIN_COUNT;
      staged_window           <= RESET_WINDOW;
      staged_age_shift        <= RESET_AGE_SHIFT;
      staged_weights          <= RESET_WEIGHTS;
    end else if (stage_pending) begin
      case (address_word)
        WORD_HIT_THRESHOLD:    staged_hit_threshold    <= staged_write_value[11:0];
        WORD_STRONG_THRESHOLD: staged_strong_threshold <= staged_write_value[11:0];
        WORD_MIN_COUNT:        staged_min_count        <= staged_write_value[3:0];
        WORD_WINDOW:           staged_window           <= staged_write_value[23:0];
        WORD_AGE_SHIFT:        staged_age_shift        <= staged_write_value[4:0];
        WORD_WEIGHT0:          staged_weights[31:0]    <= staged_write_value;
        WORD_WEIGHT1:          staged_weights[63:32]   <= staged_write_value;
        WORD_WEIGHT2:          staged_weights[95:64]   <= staged_write_value;
        WORD_WEIGHT3:          staged_weights[127:96]  <= staged_write_value;
        default:               ;
      endcase
    end
  end

  always_ff @(posedge cfg_gclk) begin
    if (clear) begin
      committed_hit_threshold    <= RESET_HIT_THRESHOLD;
      committed_strong_threshold <= RESET_STRONG_THRESHOLD;
      committed_min_count        <= RESET_MIN_COUNT;
      committed_window           <= RESET_WINDOW;
      committed_age_shift        <= RESET_AGE_SHIFT;
      committed_weights          <= RESET_WEIGHTS;
    end else if (commit_pending) begin
      committed_hit_threshold    <= staged_hit_threshold;
      committed_strong_threshold <= staged_strong_threshold;
      committed_min_count        <= staged_min_count;
      committed_window           <= staged_window;
      committed_age_shift        <= staged_age_shift;
      committed_weights          <= staged_weights;
    end
  end

  // Committed set to the core, forwarded from staging in the cycle after a
  // commit's write edge
  assign hit_threshold    = commit_pending ? staged_hit_threshold    : committed_hit_threshold;
  assign strong_threshold = commit_pending ? staged_strong_threshold : committed_strong_threshold;
  assign min_count        = commit_pending ? staged_min_count        : committed_min_count;
  assign window           = commit_pending ? staged_window           : committed_window;
  assign age_shift        = commit_pending ? staged_age_shift        : committed_age_shift;
  assign weights          = commit_pending ? staged_weights          : committed_weights;

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  // Status inputs are core registers on a related clock, sampled directly
  assign read_word = axi_araddr[11:2];

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID:               read_value = ID_VALUE;
      WORD_CONTROL:          read_value = 32'd0;
      WORD_STATUS:           read_value = {20'd0, core_in_reset ? 4'd0 : write_bank, 7'd0, core_in_reset};
      WORD_HIT_THRESHOLD:    read_value = staged_value(read_word);
      WORD_STRONG_THRESHOLD: read_value = staged_value(read_word);
      WORD_MIN_COUNT:        read_value = staged_value(read_word);
      WORD_WINDOW:           read_value = staged_value(read_word);
      WORD_AGE_SHIFT:        read_value = staged_value(read_word);
      WORD_WEIGHT0:          read_value = staged_value(read_word);
      WORD_WEIGHT1:          read_value = staged_value(read_word);
      WORD_WEIGHT2:          read_value = staged_value(read_word);
      WORD_WEIGHT3:          read_value = staged_value(read_word);
      WORD_SHORT_SWEEPS:     read_value = core_in_reset ? 32'd0 : {16'd0, short_sweeps};
      WORD_STRAY_BEATS:      read_value = core_in_reset ? 32'd0 : {16'd0, stray_beats};
      WORD_SWEEPS:           read_value = core_in_reset ? 32'd0 : sweeps;
      default:               read_value = 32'd0;
    endcase

    for (int b = 0; b < NUM_BANKS; b++) begin
      if (read_word == WORD_BANK_STATUS + 10'(b)) begin
        if (!core_in_reset) begin
          read_value = {bank_valid[b], 4'd0, bank_offset[3*b +: 3], bank_age[24*b +: 24]};
        end
      end
    end

    // A staging write past its write edge but not yet clocked in
    if (stage_pending && (read_word == address_word)) begin
      read_value = staged_write_value;
    end
  end

  assign rvalid_next  = ar_handshake | (rvalid_q & ~r_handshake);
  assign arready_next = ~rvalid_next;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      rdata_q   <= 32'd0;
      rresp_q   <= RESP_OKAY;
    end else begin
      arready_q <= arready_next;
      rvalid_q  <= rvalid_next;
      if (ar_handshake) begin
        rdata_q <= read_value;
        rresp_q <= is_readable(read_word) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Root gate
  // --------------------------------------------------------------------------

  // The channel registers run behind the root gate only. They change in a
  // cycle with a handshake or with a control register about to change.
  // Handshakes at the response channels change bvalid or rvalid.
  assign wake = aw_handshake
              | w_handshake
              | ar_handshake
              | (awready_next != awready_q)
              | (wready_next != wready_q)
              | (address_held_next != address_held)
              | (data_held_next != data_held)
              | (write_now != write_done)
              | (stage_next != stage_pending)
              | (commit_next != commit_pending)
              | (bvalid_next != bvalid_q)
              | (arready_next != arready_q)
              | (rvalid_next != rvalid_q);

endmodule
