// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS  = 40.0;
  localparam int  MAX_CYCLES = 65536;

  logic        scan_clk;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [7:0]  pattern [0:MAX_CYCLES-1];

  // Shift mode with both resets inactive. The functional clocks and inputs
  // are held low, as a tester holds them during shift.
  irc dut (
    .core_clk    (1'b0),
    .cfg_clk     (1'b0),
    .scan_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .vi_valid    (1'b0),
    .vi_ready    (),
    .vi_header   (1'b0),
    .vi_data     (24'd0),
    .vo_valid    (),
    .vo_ready    (1'b0),
    .vo_header   (),
    .vo_data     (),
    .vo_flag     (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (12'd0),
    .axi_awprot  (3'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (12'd0),
    .axi_arprot  (3'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   ()
  );

  // ==========================================================================
  // Shift
  // ==========================================================================

  string pattern_file;
  string output_file;
  int    cycles;
  int    output_handle;

  // scan_in changes at the falling edge, and scan_out is recorded a quarter
  // period after each rising edge, once every flop has taken its new value.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("output=%s", output_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN TB ERROR: +pattern, +output and +cycles are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN TB ERROR: %0d cycles is out of range", cycles);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    output_handle = $fopen(output_file, "w");
    if (output_handle == 0) begin
      $display("SCAN TB ERROR: cannot write %s", output_file);
      $finish;
    end

    scan_clk = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(PERIOD_NS / 4.0);
      $fdisplay(output_handle, "%b", scan_out);
      #(PERIOD_NS / 4.0);
      scan_clk = 1'b0;
    end

    $fclose(output_handle);
    $display("SCAN TB DONE %0d", cycles);
    $finish;
  end

endmodule
