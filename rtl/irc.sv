// ============================================================================
// irc.sv
// Sweep correlator and interference rejector, top level
// ============================================================================

module irc #(
  parameter int NUM_BANKS = 6
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        vi_valid,
  output logic        vi_ready,
  input  logic        vi_header,
  input  logic [23:0] vi_data,

  output logic        vo_valid,
  input  logic        vo_ready,
  output logic        vo_header,
  output logic [31:0] vo_data,
  output logic [1:0]  vo_flag,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  input  logic [2:0]  axi_arprot,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp
);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Clocks and resets
  logic                             core_root;
  logic                             cfg_root;
  logic                             core_trunk;
  logic                             cfg_trunk;
  logic                             core_wake;
  logic                             cfg_wake;
  logic                             vin_wake;
  logic                             vout_wake;
  logic                             cfg_port_wake;
  logic                             core_rst;
  logic                             cfg_rst;
  logic                             core_port_open;
  logic                             core_port_open_next;
  logic                             cfg_port_open;
  logic                             cfg_clear;
  logic                             cfg_gate_force;
  logic                             vin_gclk;
  logic                             corr_gclk;
  logic                             integ_gclk;
  logic                             vout_gclk;
  logic                             cfg_gclk;
  logic                             vin_active_next;
  logic                             corr_active_next;
  logic                             integ_active_next;
  logic                             vout_active_next;
  logic                             cfg_active_next;

  // Committed settings
  logic [11:0]                      hit_threshold;
  logic [11:0]                      strong_threshold;
  logic [3:0]                       min_count;
  logic [23:0]                      window;
  logic [4:0]                       age_shift;
  logic [127:0]                     weights;

  // Status
  logic                             core_in_reset;
  logic [3:0]                       write_bank;
  logic [15:0]                      short_sweeps;
  logic [15:0]                      stray_beats;
  logic [31:0]                      sweeps;
  logic [NUM_BANKS-1:0]             bank_valid;
  logic [NUM_BANKS*3-1:0]           bank_offset;
  logic [NUM_BANKS*24-1:0]          bank_age;

  // Sweep settings
  logic                             set_load;
  logic                             set_load_next;
  logic [1:0]                       set_slot;
  logic [NUM_BANKS-1:0]             set_counted;
  logic [NUM_BANKS*24-1:0]          set_age;
  logic [3:0][2:0]                  slot_live_offset;
  logic [3:0][11:0]                 slot_hit_threshold;
  logic [3:0][11:0]                 slot_strong_threshold;
  logic [3:0][3:0]                  slot_min_count;
  logic [3:0][3:0]                  slot_write_bank;
  logic [3:0][NUM_BANKS-1:0][2:0]   slot_bank_offset;
  logic [3:0][NUM_BANKS-1:0]        slot_counted;

  // Beats from the video input
  logic                             beat_valid_next;
  logic                             beat_valid;
  logic                             beat_header;
  logic [23:0]                      beat_data;
  logic [1:0]                       beat_slot;
  logic                             beat_last;

  // Correlator and bank slices
  logic                             emit_next;
  logic                             emit_header_next;
  logic [NUM_BANKS-1:0]             bank_emit_valid;
  logic [NUM_BANKS-1:0]             bank_emit_header;
  logic [NUM_BANKS-1:0][2:0]        emit_bank_offset;
  logic [NUM_BANKS-1:0]             emit_bank_counted;
  logic [NUM_BANKS-1:0][23:0]       bank_amp;
  logic [NUM_BANKS-1:0][1:0]        bank_return;
  logic [NUM_BANKS-1:0]             bank_gclk;
  logic [NUM_BANKS-1:0]             copy_gclk;
  logic [NUM_BANKS-1:0]             bank_active_next;
  logic [NUM_BANKS-1:0]             write_next;
  logic                             write_valid;
  logic [NUM_BANKS-1:0]             write_select;
  logic [NUM_BANKS-1:0][8:0]        write_address;
  logic [63:0]                      write_data;

  // Integrator
  logic                             in_valid;
  logic                             in_valid_next;
  logic                             in_header;
  logic [22:0]                      in_header_data;
  logic [1:0]                       in_slot;
  logic [23:0]                      in_live;
  logic [1:0]                       in_flag;
  logic [NUM_BANKS*24-1:0]          in_bank;
  logic                             integ_busy;
  logic                             out_valid;
  logic                             out_header;
  logic [31:0]                      out_data;
  logic [1:0]                       out_flag;
  logic                             header_done;
  logic                             credit_return;

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------

  irc_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk      (core_root)
  );

  irc_clock_mux u_cfg_clock_mux (
    .clk_func (cfg_clk),
    .clk_scan (scan_clk),
    .select   (scan_mode),
    .clk      (cfg_root)
  );

  irc_reset_sync u_core_reset (
    .clk            (core_root),
    .rst_pin_n      (core_rst_n),
    .scan_mode      (scan_mode),
    .port_open      (core_port_open),
    .port_open_next (core_port_open_next),
    /* verilator lint_off PINCONNECTEMPTY */
    .clear          (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rst_n          (core_rst)
  );

  // The AXI outputs close through port_open itself. The settings that the
  // core reads reset on the synchronous clear, so that they change only at
  // a cfg_clk edge.
  irc_reset_sync u_cfg_reset (
    .clk            (cfg_root),
    .rst_pin_n      (cfg_rst_n),
    .scan_mode      (scan_mode),
    .port_open      (cfg_port_open),
    /* verilator lint_off PINCONNECTEMPTY */
    .port_open_next (),
    /* verilator lint_on PINCONNECTEMPTY */
    .clear          (cfg_clear),
    .rst_n          (cfg_rst)
  );

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  // Only the video input's port registers, the reset synchronisers and the
  // root gates' own enable registers stay on the roots. Every other register
  // of a domain changes only in a cycle whose wake term is high, so each
  // trunk stops between bursts without a cycle of difference at the ports.
  assign core_wake = vin_active_next
                   | vin_wake
                   | corr_active_next
                   | integ_active_next
                   | vout_active_next
                   | vout_wake
                   | (|bank_active_next);

  assign cfg_wake = cfg_active_next
                  | cfg_port_wake
                  | cfg_clear;

  irc_clock_gate u_root_gate_core (
    .clk         (core_root),
    .rst_n       (core_rst),
    .enable_next (core_wake),
    .enable_now  (core_wake),
    .test_en     (scan_en),
    .gclk        (core_trunk)
  );

  irc_clock_gate u_root_gate_cfg (
    .clk         (cfg_root),
    .rst_n       (cfg_rst),
    .enable_next (cfg_wake),
    .enable_now  (cfg_wake),
    .test_en     (scan_en),
    .gclk        (cfg_trunk)
  );

  // --------------------------------------------------------------------------
  // Regional clock gates
  // --------------------------------------------------------------------------

  irc_clock_gate u_gate_vin (
    .clk         (core_trunk),
    .rst_n       (core_rst),
    .enable_next (vin_active_next),
    .enable_now  (1'b0),
    .test_en     (scan_en),
    .gclk        (vin_gclk)
  );

  irc_clock_gate u_gate_corr (
    .clk         (core_trunk),
    .rst_n       (core_rst),
    .enable_next (corr_active_next),
    .enable_now  (1'b0),
    .test_en     (scan_en),
    .gclk        (corr_gclk)
  );

  irc_clock_gate u_gate_integ (
    .clk         (core_trunk),
    .rst_n       (core_rst),
    .enable_next (integ_active_next),
    .enable_now  (1'b0),
    .test_en     (scan_en),
    .gclk        (integ_gclk)
  );

  irc_clock_gate u_gate_vout (
    .clk         (core_trunk),
    .rst_n       (core_rst),
    .enable_next (vout_active_next),
    .enable_now  (1'b0),
    .test_en     (scan_en),
    .gclk        (vout_gclk)
  );

  // The register file also takes the synchronous clear at every edge of a
  // configuration reset. The clear opens the gate through its test enable,
  // so that the gate's enable pin stays on its enable register alone.
  assign cfg_gate_force = scan_en | cfg_clear;

  irc_clock_gate u_gate_cfg (
    .clk         (cfg_trunk),
    .rst_n       (cfg_rst),
    .enable_next (cfg_active_next),
    .enable_now  (1'b0),
    .test_en     (cfg_gate_force),
    .gclk        (cfg_gclk)
  );

  // --------------------------------------------------------------------------
  // Video input
  // --------------------------------------------------------------------------

  irc_vin #(
    .NUM_BANKS (NUM_BANKS)
  ) u_vin (
    .port_clk              (core_root),
    .clk                   (core_trunk),
    .gclk                  (vin_gclk),
    .rst_n                 (core_rst),
    .port_open             (core_port_open),
    .port_open_next        (core_port_open_next),
    .active_next           (vin_active_next),
    .wake                  (vin_wake),
    .vi_valid              (vi_valid),
    .vi_ready              (vi_ready),
    .vi_header             (vi_header),
    .vi_data               (vi_data),
    .hit_threshold         (hit_threshold),
    .strong_threshold      (strong_threshold),
    .min_count             (min_count),
    .window                (window),
    .credit_return         (credit_return),
    .header_done           (header_done),
    .set_load              (set_load),
    .set_load_next         (set_load_next),
    .set_slot              (set_slot),
    .set_counted           (set_counted),
    .set_age               (set_age),
    .slot_live_offset      (slot_live_offset),
    .slot_hit_threshold    (slot_hit_threshold),
    .slot_strong_threshold (slot_strong_threshold),
    .slot_min_count        (slot_min_count),
    .slot_write_bank       (slot_write_bank),
    .slot_bank_offset      (slot_bank_offset),
    .slot_counted          (slot_counted),
    .beat_valid_next       (beat_valid_next),
    .beat_valid            (beat_valid),
    .beat_header           (beat_header),
    .beat_data             (beat_data),
    .beat_slot             (beat_slot),
    .beat_last             (beat_last),
    .core_in_reset         (core_in_reset),
    .write_bank            (write_bank),
    .short_sweeps          (short_sweeps),
    .stray_beats           (stray_beats),
    .sweeps                (sweeps),
    .bank_valid            (bank_valid),
    .bank_offset           (bank_offset),
    .bank_age              (bank_age)
  );

  // --------------------------------------------------------------------------
  // Correlator
  // --------------------------------------------------------------------------

  irc_corr #(
    .NUM_BANKS (NUM_BANKS)
  ) u_corr (
    .gclk                  (corr_gclk),
    .copy_gclk             (copy_gclk),
    .rst_n                 (core_rst),
    .active_next           (corr_active_next),
    .beat_valid_next       (beat_valid_next),
    .beat_valid            (beat_valid),
    .beat_header           (beat_header),
    .beat_data             (beat_data),
    .beat_slot             (beat_slot),
    .beat_last             (beat_last),
    .slot_live_offset      (slot_live_offset),
    .slot_hit_threshold    (slot_hit_threshold),
    .slot_strong_threshold (slot_strong_threshold),
    .slot_min_count        (slot_min_count),
    .slot_write_bank       (slot_write_bank),
    .slot_bank_offset      (slot_bank_offset),
    .slot_counted          (slot_counted),
    .emit_next             (emit_next),
    .emit_header_next      (emit_header_next),
    .bank_emit_valid       (bank_emit_valid),
    .bank_emit_header      (bank_emit_header),
    .emit_bank_offset      (emit_bank_offset),
    .emit_bank_counted     (emit_bank_counted),
    .bank_amp              (bank_amp),
    .bank_return           (bank_return),
    .write_next            (write_next),
    .write_valid           (write_valid),
    .write_select          (write_select),
    .write_address         (write_address),
    .write_data            (write_data),
    .in_valid              (in_valid),
    .in_valid_next         (in_valid_next),
    .in_header             (in_header),
    .in_header_data        (in_header_data),
    .in_slot               (in_slot),
    .in_live               (in_live),
    .in_flag               (in_flag),
    .in_bank               (in_bank),
    .integ_busy            (integ_busy)
  );

  // --------------------------------------------------------------------------
  // Bank slices
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank

    irc_clock_gate u_gate_bank (
      .clk         (core_trunk),
      .rst_n       (core_rst),
      .enable_next (bank_active_next[b]),
      .enable_now  (1'b0),
      .test_en     (scan_en),
      .gclk        (bank_gclk[b])
    );

    // The correlator's registers that serve this slice alone (its copies
    // of the word address, the write select and the emit registers) sit
    // beside the slice, so they take the correlator's enable through a gate
    // of their own at the slice's tap instead of the correlator's leaf tree
    irc_clock_gate u_gate_copy (
      .clk         (core_trunk),
      .rst_n       (core_rst),
      .enable_next (corr_active_next),
      .enable_now  (1'b0),
      .test_en     (scan_en),
      .gclk        (copy_gclk[b])
    );

    irc_bank u_bank (
      .gclk             (bank_gclk[b]),
      .rst_n            (core_rst),
      .active_next      (bank_active_next[b]),
      .emit_next        (emit_next),
      .emit_header_next (emit_header_next),
      .emit_valid       (bank_emit_valid[b]),
      .emit_header      (bank_emit_header[b]),
      .emit_offset      (emit_bank_offset[b]),
      .emit_counted     (emit_bank_counted[b]),
      .write_next       (write_next[b]),
      .write_valid      (write_valid & write_select[b]),
      .write_address    (write_address[b]),
      .write_data       (write_data),
      .amp              (bank_amp[b]),
      .return_flag      (bank_return[b])
    );

  end

  // --------------------------------------------------------------------------
  // Integrator
  // --------------------------------------------------------------------------

  irc_integ #(
    .NUM_BANKS (NUM_BANKS)
  ) u_integ (
    .clk            (integ_gclk),
    .rst_n          (core_rst),
    .active_next    (integ_active_next),
    .set_load       (set_load),
    .set_load_next  (set_load_next),
    .set_slot       (set_slot),
    .set_counted    (set_counted),
    .set_age        (set_age),
    .set_age_shift  (age_shift),
    .set_weights    (weights),
    .in_valid       (in_valid),
    .in_valid_next  (in_valid_next),
    .in_header      (in_header),
    .in_header_data (in_header_data),
    .in_slot        (in_slot),
    .in_live        (in_live),
    .in_flag        (in_flag),
    .in_bank        (in_bank),
    .out_valid      (out_valid),
    .out_header     (out_header),
    .out_data       (out_data),
    .out_flag       (out_flag),
    .header_done    (header_done)
  );

  // --------------------------------------------------------------------------
  // Video output
  // --------------------------------------------------------------------------

  irc_vout u_vout (
    .clk            (core_trunk),
    .gclk           (vout_gclk),
    .rst_n          (core_rst),
    .port_open_next (core_port_open_next),
    .active_next    (vout_active_next),
    .wake           (vout_wake),
    .integ_busy     (integ_busy),
    .out_valid      (out_valid),
    .out_header     (out_header),
    .out_data       (out_data),
    .out_flag       (out_flag),
    .vo_valid       (vo_valid),
    .vo_ready       (vo_ready),
    .vo_header      (vo_header),
    .vo_data        (vo_data),
    .vo_flag        (vo_flag),
    .credit_return  (credit_return)
  );

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  irc_cfg #(
    .NUM_BANKS (NUM_BANKS)
  ) u_cfg (
    .cfg_clk          (cfg_trunk),
    .cfg_gclk         (cfg_gclk),
    .rst_n            (cfg_rst),
    .clear            (cfg_clear),
    .port_open        (cfg_port_open),
    .active_next      (cfg_active_next),
    .wake             (cfg_port_wake),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .hit_threshold    (hit_threshold),
    .strong_threshold (strong_threshold),
    .min_count        (min_count),
    .window           (window),
    .age_shift        (age_shift),
    .weights          (weights),
    .core_in_reset    (core_in_reset),
    .write_bank       (write_bank),
    .short_sweeps     (short_sweeps),
    .stray_beats      (stray_beats),
    .sweeps           (sweeps),
    .bank_valid       (bank_valid),
    .bank_offset      (bank_offset),
    .bank_age         (bank_age)
  );

endmodule
