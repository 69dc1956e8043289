// ============================================================================
// irc_tb_bus.sv
// Testbench side of the ports of irc
// ============================================================================

interface irc_tb_bus;

  logic        core_clk;
  logic        cfg_clk;
  logic        scan_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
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
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // Raised after the bench has stepped at a falling edge of core_clk
  event        stepped;

  // Scan clocking, asked for by the bench. The clock generator raises
  // clocks_stopped in the pause before and after scan_clk runs, and
  // scan_stepped at each falling edge of scan_clk.
  bit          scan_clocks;
  event        clocks_stopped;
  event        scan_stepped;

  // Counts of the integrator checks, which only the bench target of bench.mk
  // builds into the design
  bit          integ_checks_bound       = 1'b0;
  longint      weight_beats_checked     = 0;
  longint      reciprocal_beats_checked = 0;

  // Idle stretches of the interval run, set by the run from the drain to
  // the next header and read by the idle gate checks, which only the bench
  // target builds in
  bit          idle_window              = 1'b0;
  bit          idle_checks_bound        = 1'b0;
  longint      idle_cycles_checked      = 0;
  longint      idle_cfg_openings        = 0;

endinterface
