// ============================================================================
// irc_tb.sv
// Self-checking top-level testbench of irc
// ============================================================================

`timescale 1ns/1ps

module irc_tb;

  import irc_tb_runs_pkg::*;

  irc_tb_bus bus ();
  irc_runs   bench;

  irc dut (
    .core_clk    (bus.core_clk),
    .cfg_clk     (bus.cfg_clk),
    .scan_clk    (bus.scan_clk),
    .core_rst_n  (bus.core_rst_n),
    .cfg_rst_n   (bus.cfg_rst_n),
    .scan_mode   (bus.scan_mode),
    .scan_en     (bus.scan_en),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out),
    .vi_valid    (bus.vi_valid),
    .vi_ready    (bus.vi_ready),
    .vi_header   (bus.vi_header),
    .vi_data     (bus.vi_data),
    .vo_valid    (bus.vo_valid),
    .vo_ready    (bus.vo_ready),
    .vo_header   (bus.vo_header),
    .vo_data     (bus.vo_data),
    .vo_flag     (bus.vo_flag),
    .axi_awvalid (bus.axi_awvalid),
    .axi_awready (bus.axi_awready),
    .axi_awaddr  (bus.axi_awaddr),
    .axi_awprot  (bus.axi_awprot),
    .axi_wvalid  (bus.axi_wvalid),
    .axi_wready  (bus.axi_wready),
    .axi_wdata   (bus.axi_wdata),
    .axi_wstrb   (bus.axi_wstrb),
    .axi_bvalid  (bus.axi_bvalid),
    .axi_bready  (bus.axi_bready),
    .axi_bresp   (bus.axi_bresp),
    .axi_arvalid (bus.axi_arvalid),
    .axi_arready (bus.axi_arready),
    .axi_araddr  (bus.axi_araddr),
    .axi_arprot  (bus.axi_arprot),
    .axi_rvalid  (bus.axi_rvalid),
    .axi_rready  (bus.axi_rready),
    .axi_rdata   (bus.axi_rdata),
    .axi_rresp   (bus.axi_rresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles at every rising edge of core_clk, so both rise together
  real period_ns;

  initial begin
    period_ns = 8.47;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.core_clk = 1'b0;
    bus.cfg_clk  = 1'b0;
    bus.scan_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      bus.core_clk = 1'b1;
      bus.cfg_clk  = ~bus.cfg_clk;
      #(period_ns / 2.0);
      bus.core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Bench
  // ==========================================================================

  // Inputs change and outputs are sampled mid-cycle, in one step per cycle,
  // so the handshakes of each rising edge are known in every simulator
  always @(negedge bus.core_clk) begin
    if (bench != null) bench.step_and_judge();
    -> bus.stepped;
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
