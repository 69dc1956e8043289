// ============================================================================
// irc_tb_idle_checks.sv
// Root and regional clock gate checks
// ============================================================================

// Between bursts no core gate may open. The configuration gate opens for
// one cycle after the write edge of a write to a staging register or of a
// commit, since the register file is clocked one edge after the write edge,
// and for nothing else: reads are served by the slave's channel registers.
//
// A root gate passes the two edges after each cycle of its wake term, so the
// core root gate stays closed between bursts. While the block idles the
// configuration root gate must pass every edge at which a channel register
// of the slave or the configuration gate's enable register changes, and
// every edge that the configuration gate passes. It may also pass the edge
// after one of these, and no other. In every cycle a root gate is open
// while any gate on its trunk is open.
module irc_tb_idle_checks #(
  parameter int NUM_BANKS = 6
) (
  input  logic                 core_clk,
  input  logic                 cfg_clk,
  input  logic                 cfg_rst_n,

  input  logic                 vin_gclk,
  input  logic                 corr_gclk,
  input  logic                 integ_gclk,
  input  logic                 vout_gclk,
  input  logic [NUM_BANKS-1:0] bank_gclk,
  input  logic [NUM_BANKS-1:0] copy_gclk,
  input  logic                 cfg_gclk,

  input  logic                 vin_enable,
  input  logic                 corr_enable,
  input  logic                 integ_enable,
  input  logic                 vout_enable,
  input  logic [NUM_BANKS-1:0] bank_enable,
  input  logic                 cfg_enable,

  input  logic                 core_root_open,
  input  logic                 cfg_root_open,
  input  logic                 vin_open,
  input  logic                 corr_open,
  input  logic                 integ_open,
  input  logic                 vout_open,
  input  logic                 cfg_open,
  input  logic [9:0]           channel_now,
  input  logic [9:0]           channel_next,

  input  logic                 axi_awvalid,
  input  logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  input  logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_bvalid,
  input  logic                 axi_arvalid,
  input  logic                 axi_arready
);

  // Write held by the slave, as seen at the ports
  logic        address_taken;
  logic        data_taken;
  logic [11:0] taken_address;
  logic [31:0] taken_data;
  logic [3:0]  taken_strobe;
  logic        address_seen = 1'b0;
  logic        data_seen    = 1'b0;
  logic [9:0]  write_word   = '0;
  logic [31:0] write_data   = '0;
  logic [3:0]  write_strobe = '0;
  logic        write_opens;
  logic [1:0]  opens_before = '0;

  // Root gates as latched for the edge, and the edges that the
  // configuration root gate must pass
  logic        core_root_passed;
  logic        cfg_root_passed;
  logic        read_taken;
  logic        channel_changes;
  logic        cfg_root_needed;
  logic        cfg_needed_before = 1'b0;

  // Bank gates sit in a generate loop, which a bind connection can't index
  logic [NUM_BANKS-1:0] bank_open;
  logic [NUM_BANKS-1:0] copy_open;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_open
    assign bank_open[b] = irc.g_bank[b].u_gate_bank.gate_open;
    assign copy_open[b] = irc.g_bank[b].u_gate_copy.gate_open;
  end

  function automatic bit register_file_write(logic [9:0] word, logic [31:0] data, logic [3:0] strobe);
    if ((word >= 10'd4 && word <= 10'd8) || (word >= 10'd12 && word <= 10'd15)) return 1'b1;
    return word == 10'd1 && strobe[0] && data[0];
  endfunction

  function automatic string gate_list(string kind, logic vin, logic corr, logic integ, logic vout,
                                      logic [NUM_BANKS-1:0] bank, logic [NUM_BANKS-1:0] copy);
    string list;
    list = "";
    if (vin)   list = {list, " vin ", kind};
    if (corr)  list = {list, " corr ", kind};
    if (integ) list = {list, " integ ", kind};
    if (vout)  list = {list, " vout ", kind};
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank[b]) list = {list, $sformatf(" bank %0d %s", b, kind)};
      if (copy[b]) list = {list, $sformatf(" bank %0d copy %s", b, kind)};
    end
    return list;
  endfunction

  function automatic string core_open_list();
    return {gate_list("gate", vin_gclk, corr_gclk, integ_gclk, vout_gclk, bank_gclk, copy_gclk),
            gate_list("enable", vin_enable, corr_enable, integ_enable, vout_enable, bank_enable, '0)};
  endfunction

  // ==========================================================================
  // Core gates
  // ==========================================================================

  // Gate inputs are read at each rising edge of the root, before it, as the
  // gates' latches hold them. Gated clocks are read 1 ns after the edge,
  // when a gate that is open has its output high, and the enables at the
  // same time, when they hold the value for the next edge.
  always @(posedge core_clk) begin
    core_root_passed = core_root_open;
    root_open_below: assert (core_root_open || {vin_open, corr_open, integ_open, vout_open, bank_open, copy_open} == '0)
    else $error("root gates: core root gate closed while gates on its trunk are open:%s",
                gate_list("gate", vin_open, corr_open, integ_open, vout_open, bank_open, copy_open));

    #1;
    if (irc_tb.bus.idle_window) begin
      idle_gates_closed: assert (!vin_gclk && !corr_gclk && !integ_gclk && !vout_gclk && bank_gclk == '0 &&
                                 copy_gclk == '0 && !vin_enable && !corr_enable && !integ_enable && !vout_enable &&
                                 bank_enable == '0)
      else $error("idle gates: open while the block idles:%s", core_open_list());
      idle_root_closed: assert (!core_root_passed)
      else $error("idle gates: core root gate open while the block idles");
      irc_tb.bus.idle_cycles_checked <= irc_tb.bus.idle_cycles_checked + 1;
    end
    irc_tb.bus.idle_checks_bound <= 1'b1;
  end

  // ==========================================================================
  // Configuration gates
  // ==========================================================================

  // Handshakes are taken from the values before the edge, as the slave
  // takes them. The write edge follows the edge after which the slave holds
  // both address and data, and the gate opens one edge after that.
  always @(posedge cfg_clk) begin
    address_taken   = axi_awvalid && axi_awready;
    data_taken      = axi_wvalid && axi_wready;
    read_taken      = axi_arvalid && axi_arready;
    taken_address   = axi_awaddr;
    taken_data      = axi_wdata;
    taken_strobe    = axi_wstrb;
    channel_changes = channel_next != channel_now;
    cfg_root_passed = cfg_root_open;
    root_cfg_open_below: assert (cfg_root_open || !cfg_open)
    else $error("root gates: configuration root gate closed while the configuration gate is open");

    #1;
    if (!cfg_rst_n || axi_bvalid) begin
      address_seen = 1'b0;
      data_seen    = 1'b0;
    end
    if (address_taken) begin
      address_seen = 1'b1;
      write_word   = taken_address[11:2];
    end
    if (data_taken) begin
      data_seen    = 1'b1;
      write_data   = taken_data;
      write_strobe = taken_strobe;
    end
    write_opens = address_seen && data_seen && !axi_bvalid && register_file_write(write_word, write_data, write_strobe);

    // The configuration gate's enable register loads at the edge after a
    // register write, and the gate passes the edge after that
    cfg_root_needed = address_taken || data_taken || read_taken || channel_changes || opens_before != '0;

    if (irc_tb.bus.idle_window) begin
      idle_cfg_gate: assert ((!cfg_enable || write_opens) && (!cfg_gclk || opens_before[1]))
      else $error("idle gates: configuration gate %0b, enable %0b while the block idles, register write %0b",
                  cfg_gclk, cfg_enable, opens_before[1] || write_opens);
      idle_root_cfg: assert (cfg_root_passed ? (cfg_root_needed || cfg_needed_before) : !cfg_root_needed)
      else $error("idle gates: configuration root gate %0b while the block idles, handshake %0b, change %0b, register write %0b, one edge before %0b",
                  cfg_root_passed, address_taken || data_taken || read_taken, channel_changes, opens_before != '0,
                  cfg_needed_before);
      if (cfg_gclk) irc_tb.bus.idle_cfg_openings <= irc_tb.bus.idle_cfg_openings + 1;
    end
    opens_before      = {opens_before[0], write_opens};
    cfg_needed_before = cfg_root_needed;
  end

endmodule

bind irc irc_tb_idle_checks #(
  .NUM_BANKS (NUM_BANKS)
) idle_checks (
  .core_clk       (core_root),
  .cfg_clk        (cfg_root),
  .cfg_rst_n      (cfg_rst),
  .vin_gclk       (vin_gclk),
  .corr_gclk      (corr_gclk),
  .integ_gclk     (integ_gclk),
  .vout_gclk      (vout_gclk),
  .bank_gclk      (bank_gclk),
  .copy_gclk      (copy_gclk),
  .cfg_gclk       (cfg_gclk),
  .vin_enable     (vin_active_next),
  .corr_enable    (corr_active_next),
  .integ_enable   (integ_active_next),
  .vout_enable    (vout_active_next),
  .bank_enable    (bank_active_next),
  .cfg_enable     (cfg_active_next),
  .core_root_open (u_root_gate_core.gate_open),
  .cfg_root_open  (u_root_gate_cfg.gate_open),
  .vin_open       (u_gate_vin.gate_open),
  .corr_open      (u_gate_corr.gate_open),
  .integ_open     (u_gate_integ.gate_open),
  .vout_open      (u_gate_vout.gate_open),
  .cfg_open       (u_gate_cfg.gate_open),
  .channel_now    ({u_cfg.awready_q, u_cfg.wready_q, u_cfg.bvalid_q, u_cfg.arready_q, u_cfg.rvalid_q,
                    u_cfg.address_held, u_cfg.data_held, u_cfg.write_done, u_cfg.stage_pending,
                    u_cfg.commit_pending}),
  .channel_next   ({u_cfg.awready_next, u_cfg.wready_next, u_cfg.bvalid_next, u_cfg.arready_next,
                    u_cfg.rvalid_next, u_cfg.address_held_next, u_cfg.data_held_next, u_cfg.write_now,
                    u_cfg.stage_next, u_cfg.commit_next}),
  .axi_awvalid    (axi_awvalid),
  .axi_awready    (axi_awready),
  .axi_awaddr     (axi_awaddr),
  .axi_wvalid     (axi_wvalid),
  .axi_wready     (axi_wready),
  .axi_wdata      (axi_wdata),
  .axi_wstrb      (axi_wstrb),
  .axi_bvalid     (axi_bvalid),
  .axi_arvalid    (axi_arvalid),
  .axi_arready    (axi_arready)
);
