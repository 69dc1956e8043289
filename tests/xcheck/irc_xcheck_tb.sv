// ============================================================================
// irc_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module irc_xcheck_tb;

  localparam real PERIOD_NS   = 8.47;
  localparam int  CORE_RESET  = 8;
  localparam int  CFG_RESET   = 16;
  localparam int  CYCLES      = 400;

  logic        core_clk;
  logic        cfg_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [7:0]  scan_out;

  logic        vi_valid;
  logic        vi_ready;
  logic        vi_header;
  logic [23:0] vi_data;
  logic        vo_valid;
  logic        vo_ready;
  logic        vo_header;
  logic [31:0] vo_data;
  logic [1:0]  vo_flag;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  irc dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .scan_clk    (scan_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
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
    .axi_awprot  (3'd0),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (4'hF),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (3'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Both resets are low before the first clock edge
  initial begin
    core_clk   = 1'b0;
    cfg_clk    = 1'b0;
    scan_clk   = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  cycle;
  int  failures;
  bit  core_checked;
  bit  cfg_checked;

  task automatic check(input string name, input logic [1:0] value, input int width, input bit enabled);
    if (enabled && $isunknown(value)) begin
      failures++;
      if (failures <= 10) begin
        if (width == 1) $display("XCHECK: %s is %b at %0.2f ns, core cycle %0d", name, value[0], $realtime, cycle);
        else $display("XCHECK: %s is %b at %0.2f ns, core cycle %0d", name, value, $realtime, cycle);
      end
    end
  endtask

  // Sampled mid-cycle, so each value is the one seen at the next rising edge
  always @(negedge core_clk) begin
    check("vi_ready", {1'b0, vi_ready}, 1, core_checked);
    check("vo_valid", {1'b0, vo_valid}, 1, core_checked);
    check("vo_header", {1'b0, vo_header}, 1, core_checked);
    check("vo_flag", vo_flag, 2, core_checked);
    check("axi_awready", {1'b0, axi_awready}, 1, cfg_checked);
    check("axi_wready", {1'b0, axi_wready}, 1, cfg_checked);
    check("axi_arready", {1'b0, axi_arready}, 1, cfg_checked);
    check("axi_bvalid", {1'b0, axi_bvalid}, 1, cfg_checked);
    check("axi_rvalid", {1'b0, axi_rvalid}, 1, cfg_checked);
    check("axi_bresp", axi_bresp, 2, cfg_checked);
    check("axi_rresp", axi_rresp, 2, cfg_checked);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic next_cycle();
    @(negedge core_clk);
    cycle++;
  endtask

  // Video beats and AXI requests are offered once the ports are known, and
  // held until taken
  int beats_taken;
  bit taken;

  always @(negedge core_clk) begin
    if (vi_valid === 1'b1 && vi_ready === 1'b1) beats_taken++;
  end

  initial begin
    cycle        = 0;
    failures     = 0;
    core_checked = 1'b0;
    cfg_checked  = 1'b0;
    beats_taken  = 0;
    vi_valid     = 1'b0;
    vi_header    = 1'b0;
    vi_data      = 24'd0;
    vo_ready     = 1'b1;
    axi_awvalid  = 1'b0;
    axi_awaddr   = 12'd0;
    axi_wvalid   = 1'b0;
    axi_wdata    = 32'd0;
    axi_bready   = 1'b1;
    axi_arvalid  = 1'b0;
    axi_araddr   = 12'd0;
    axi_rready   = 1'b1;

    repeat (CORE_RESET) next_cycle();
    core_rst_n   = 1'b1;
    core_checked = 1'b1;
    repeat (CFG_RESET - CORE_RESET) next_cycle();
    cfg_rst_n   = 1'b1;
    cfg_checked = 1'b1;
    repeat (8) next_cycle();

    // A short burst: a sweep header, 40 data beats, a second header
    fork
      begin
        for (int k = 0; k < 42 && cycle < CYCLES; k++) begin
          vi_valid  = 1'b1;
          vi_header = (k == 0 || k == 41);
          vi_data   = (k == 0) ? 24'h30_2710 : 24'(k * 24'h00A_00B);
          do begin
            taken = (vi_ready === 1'b1);
            next_cycle();
          end while (!taken && cycle < CYCLES);
        end
        vi_valid = 1'b0;
      end
      begin
        repeat (20) next_cycle();
        vo_ready = 1'b0;
        repeat (15) next_cycle();
        vo_ready = 1'b1;
      end
      begin
        axi_awvalid = 1'b1;
        axi_awaddr  = 12'h010;
        axi_wvalid  = 1'b1;
        axi_wdata   = 32'h0000_0300;
        repeat (6) next_cycle();
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        repeat (6) next_cycle();
        axi_arvalid = 1'b1;
        axi_araddr  = 12'h008;
        repeat (6) next_cycle();
        axi_arvalid = 1'b0;
        repeat (6) next_cycle();
        axi_arvalid = 1'b1;
        axi_araddr  = 12'h0C0;
        repeat (6) next_cycle();
        axi_arvalid = 1'b0;
      end
    join

    while (cycle < CYCLES) next_cycle();

    if (failures == 0 && beats_taken > 0) begin
      $display("XCHECK PASS: no control output unknown over %0d cycles after reset, %0d beats taken", CYCLES, beats_taken);
      $finish;
    end
    $display("XCHECK FAIL: %0d unknown samples, %0d beats taken", failures, beats_taken);
    $fatal(1);
  end

endmodule
