// ============================================================================
// irc_tb_idle_checks.sv
// Regional clock gates closed while the block idles
// ============================================================================

// Between bursts no core gate may open. The configuration gate opens for
// one cycle after the write edge of a write to a staging register or of a
// commit, since the register file is clocked one edge after the write edge,
// and for nothing else: reads are served by ungated registers.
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

  input  logic                 axi_awvalid,
  input  logic                 axi_awready,
  input  logic [11:0]          axi_awaddr,
  input  logic                 axi_wvalid,
  input  logic                 axi_wready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_bvalid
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

  function automatic bit register_file_write(logic [9:0] word, logic [31:0] data, logic [3:0] strobe);
    if ((word >= 10'd4 && word <= 10'd8) || (word >= 10'd12 && word <= 10'd15)) return 1'b1;
    return word == 10'd1 && strobe[0] && data[0];
  endfunction

  function automatic string core_open_list();
    string list;
    list = "";
    if (vin_gclk)   list = {list, " vin gate"};
    if (corr_gclk)  list = {list, " corr gate"};
    if (integ_gclk) list = {list, " integ gate"};
    if (vout_gclk)  list = {list, " vout gate"};
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_gclk[b]) list = {list, $sformatf(" bank %0d gate", b)};
      if (copy_gclk[b]) list = {list, $sformatf(" bank %0d copy gate", b)};
    end
    if (vin_enable)   list = {list, " vin enable"};
    if (corr_enable)  list = {list, " corr enable"};
    if (integ_enable) list = {list, " integ enable"};
    if (vout_enable)  list = {list, " vout enable"};
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (bank_enable[b]) list = {list, $sformatf(" bank %0d enable", b)};
    end
    return list;
  endfunction

  // ==========================================================================
  // Core gates
  // ==========================================================================

  // Gated clocks are read 1 ns after each rising edge of their root, when a
  // gate that is open has its output high, and the enables at the same
  // time, when they hold the value for the next edge
  always @(posedge core_clk) begin
    #1;
    if (irc_tb.bus.idle_window) begin
      idle_gates_closed: assert (!vin_gclk && !corr_gclk && !integ_gclk && !vout_gclk && bank_gclk == '0 &&
                                 copy_gclk == '0 && !vin_enable && !corr_enable && !integ_enable && !vout_enable &&
                                 bank_enable == '0)
      else $error("idle gates: open while the block idles:%s", core_open_list());
      irc_tb.bus.idle_cycles_checked <= irc_tb.bus.idle_cycles_checked + 1;
    end
    irc_tb.bus.idle_checks_bound <= 1'b1;
  end

  // ==========================================================================
  // Configuration gate
  // ==========================================================================

  // Handshakes are taken from the values before the edge, as the slave
  // takes them. The write edge follows the edge after which the slave holds
  // both address and data, and the gate opens one edge after that.
  always @(posedge cfg_clk) begin
    address_taken = axi_awvalid && axi_awready;
    data_taken    = axi_wvalid && axi_wready;
    taken_address = axi_awaddr;
    taken_data    = axi_wdata;
    taken_strobe  = axi_wstrb;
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

    if (irc_tb.bus.idle_window) begin
      idle_cfg_gate: assert ((!cfg_enable || write_opens) && (!cfg_gclk || opens_before[1]))
      else $error("idle gates: configuration gate %0b, enable %0b while the block idles, register write %0b",
                  cfg_gclk, cfg_enable, opens_before[1] || write_opens);
      if (cfg_gclk) irc_tb.bus.idle_cfg_openings <= irc_tb.bus.idle_cfg_openings + 1;
    end
    opens_before = {opens_before[0], write_opens};
  end

endmodule

bind irc irc_tb_idle_checks #(
  .NUM_BANKS (NUM_BANKS)
) idle_checks (
  .core_clk     (core_root),
  .cfg_clk      (cfg_root),
  .cfg_rst_n    (cfg_rst),
  .vin_gclk     (vin_gclk),
  .corr_gclk    (corr_gclk),
  .integ_gclk   (integ_gclk),
  .vout_gclk    (vout_gclk),
  .bank_gclk    (bank_gclk),
  .copy_gclk    (copy_gclk),
  .cfg_gclk     (cfg_gclk),
  .vin_enable   (vin_active_next),
  .corr_enable  (corr_active_next),
  .integ_enable (integ_active_next),
  .vout_enable  (vout_active_next),
  .bank_enable  (bank_active_next),
  .cfg_enable   (cfg_active_next),
  .axi_awvalid  (axi_awvalid),
  .axi_awready  (axi_awready),
  .axi_awaddr   (axi_awaddr),
  .axi_wvalid   (axi_wvalid),
  .axi_wready   (axi_wready),
  .axi_wdata    (axi_wdata),
  .axi_wstrb    (axi_wstrb),
  .axi_bvalid   (axi_bvalid)
);
