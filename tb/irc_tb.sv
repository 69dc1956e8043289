// ============================================================================
// irc_tb.sv
// Self-checking top-level testbench of irc
// ============================================================================

`timescale 1ns/1ps

module irc_tb;

  import irc_tb_runs_pkg::*;

  irc_tb_bus bus ();
  irc_runs   bench;

  // Design inputs, copied from the bus after each step by module code, so
  // that every simulator sees them change as ordinary module variables
  logic        drive_core_rst_n;
  logic        drive_cfg_rst_n;
  logic        drive_scan_mode;
  logic        drive_scan_en;
  logic [7:0]  drive_scan_in;
  logic        drive_vi_valid;
  logic        drive_vi_header;
  logic [23:0] drive_vi_data;
  logic        drive_vo_ready;
  logic        drive_axi_awvalid;
  logic [11:0] drive_axi_awaddr;
  logic [2:0]  drive_axi_awprot;
  logic        drive_axi_wvalid;
  logic [31:0] drive_axi_wdata;
  logic [3:0]  drive_axi_wstrb;
  logic        drive_axi_bready;
  logic        drive_axi_arvalid;
  logic [11:0] drive_axi_araddr;
  logic [2:0]  drive_axi_arprot;
  logic        drive_axi_rready;

  irc dut (
    .core_clk    (bus.core_clk),
    .cfg_clk     (bus.cfg_clk),
    .scan_clk    (bus.scan_clk),
    .core_rst_n  (drive_core_rst_n),
    .cfg_rst_n   (drive_cfg_rst_n),
    .scan_mode   (drive_scan_mode),
    .scan_en     (drive_scan_en),
    .scan_in     (drive_scan_in),
    .scan_out    (bus.scan_out),
    .vi_valid    (drive_vi_valid),
    .vi_ready    (bus.vi_ready),
    .vi_header   (drive_vi_header),
    .vi_data     (drive_vi_data),
    .vo_valid    (bus.vo_valid),
    .vo_ready    (drive_vo_ready),
    .vo_header   (bus.vo_header),
    .vo_data     (bus.vo_data),
    .vo_flag     (bus.vo_flag),
    .axi_awvalid (drive_axi_awvalid),
    .axi_awready (bus.axi_awready),
    .axi_awaddr  (drive_axi_awaddr),
    .axi_awprot  (drive_axi_awprot),
    .axi_wvalid  (drive_axi_wvalid),
    .axi_wready  (bus.axi_wready),
    .axi_wdata   (drive_axi_wdata),
    .axi_wstrb   (drive_axi_wstrb),
    .axi_bvalid  (bus.axi_bvalid),
    .axi_bready  (drive_axi_bready),
    .axi_bresp   (bus.axi_bresp),
    .axi_arvalid (drive_axi_arvalid),
    .axi_arready (bus.axi_arready),
    .axi_araddr  (drive_axi_araddr),
    .axi_arprot  (drive_axi_arprot),
    .axi_rvalid  (bus.axi_rvalid),
    .axi_rready  (drive_axi_rready),
    .axi_rdata   (bus.axi_rdata),
    .axi_rresp   (bus.axi_rresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk toggles at every rising edge of core_clk, so both rise together.
  // When the bench asks for scan clocks, core_clk and cfg_clk stop low before
  // an edge at which both would rise, and scan_clk runs instead.
  localparam real SCAN_PERIOD_NS = 40.0;

  real period_ns;

  initial begin
    period_ns = 8.47;
    void'($value$plusargs("period_ns=%f", period_ns));
    bus.core_clk    = 1'b0;
    bus.cfg_clk     = 1'b0;
    bus.scan_clk    = 1'b0;
    bus.scan_clocks = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (bus.scan_clocks && !bus.cfg_clk) begin
        run_scan_clock();
      end else begin
        bus.core_clk = 1'b1;
        bus.cfg_clk  = ~bus.cfg_clk;
        #(period_ns / 2.0);
        bus.core_clk = 1'b0;
      end
    end
  end

  // scan_mode is changed by the bench in the pauses, with every clock low
  task automatic run_scan_clock();
    pause_clocks();
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      if (!bus.scan_clocks) break;
      bus.scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      bus.scan_clk = 1'b0;
    end
    pause_clocks();
  endtask

  task automatic pause_clocks();
    #(SCAN_PERIOD_NS);
    -> bus.clocks_stopped;
    #(SCAN_PERIOD_NS / 4.0);
    copy_inputs();
    #(SCAN_PERIOD_NS);
  endtask

  // ==========================================================================
  // Bench
  // ==========================================================================

  // Inputs change and outputs are sampled mid-cycle, in one step per cycle,
  // so the handshakes of each rising edge are known in every simulator. The
  // runs may still drive the bus when they wake on the step's event, so the
  // design sees the bus a quarter period later.
  always @(negedge bus.core_clk) begin
    if (bench != null) bench.step_and_judge();
    -> bus.stepped;
    #(period_ns / 4.0);
    copy_inputs();
  end

  always @(negedge bus.scan_clk) begin
    -> bus.scan_stepped;
    #(SCAN_PERIOD_NS / 4.0);
    copy_inputs();
  end

  initial begin
    bench = new(bus);
    bench.drive_idle();
    copy_inputs();
    bench.run();
  end

  function automatic void copy_inputs();
    drive_core_rst_n  = bus.core_rst_n;
    drive_cfg_rst_n   = bus.cfg_rst_n;
    drive_scan_mode   = bus.scan_mode;
    drive_scan_en     = bus.scan_en;
    drive_scan_in     = bus.scan_in;
    drive_vi_valid    = bus.vi_valid;
    drive_vi_header   = bus.vi_header;
    drive_vi_data     = bus.vi_data;
    drive_vo_ready    = bus.vo_ready;
    drive_axi_awvalid = bus.axi_awvalid;
    drive_axi_awaddr  = bus.axi_awaddr;
    drive_axi_awprot  = bus.axi_awprot;
    drive_axi_wvalid  = bus.axi_wvalid;
    drive_axi_wdata   = bus.axi_wdata;
    drive_axi_wstrb   = bus.axi_wstrb;
    drive_axi_bready  = bus.axi_bready;
    drive_axi_arvalid = bus.axi_arvalid;
    drive_axi_araddr  = bus.axi_araddr;
    drive_axi_arprot  = bus.axi_arprot;
    drive_axi_rready  = bus.axi_rready;
  endfunction

endmodule
