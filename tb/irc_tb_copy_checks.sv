// ============================================================================
// irc_tb_copy_checks.sv
// The bank slices' copies of the correlator's broadcast registers
// ============================================================================

// Each bank slice reads its own copy of the look-ahead's emit_valid and
// emit_header and of the writer's word address, so that each copy sits
// beside its slice. The copies must equal the register that they copy in
// every cycle, reset included.
module irc_tb_copy_checks #(
  parameter int NUM_BANKS = 6
) (
  input  logic                          gclk,
  input  logic                          rst_n,
  input  logic                          emit_valid,
  input  logic                          emit_header,
  input  logic [NUM_BANKS-1:0]          bank_emit_valid,
  input  logic [NUM_BANKS-1:0]          bank_emit_header,
  input  logic [NUM_BANKS-1:0][8:0]     write_address
);

  always @(posedge gclk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      copies_equal: assert (bank_emit_valid[b] == emit_valid && bank_emit_header[b] == emit_header &&
                            write_address[b] == write_address[0])
      else $error("bank %0d copies: emit_valid %0b for %0b, emit_header %0b for %0b, word address %0d for %0d",
                  b, bank_emit_valid[b], emit_valid, bank_emit_header[b], emit_header,
                  write_address[b], write_address[0]);
    end
  end

endmodule

bind irc_corr irc_tb_copy_checks #(
  .NUM_BANKS (NUM_BANKS)
) copy_checks (
  .gclk             (gclk),
  .rst_n            (rst_n),
  .emit_valid       (u_lookahead.emit_valid),
  .emit_header      (u_lookahead.emit_header),
  .bank_emit_valid  (bank_emit_valid),
  .bank_emit_header (bank_emit_header),
  .write_address    (write_address)
);

// Each bank slice's copy gate has the correlator's enable, so that the
// copies above load in the same cycles as the registers that they copy.
// Its gated clock must pulse in exactly the cycles in which the
// correlator's does: both are read 1 ns after each rising edge of the
// root clock, when a gate that is open has its output high.
module irc_tb_copy_gate_checks #(
  parameter int NUM_BANKS = 6
) (
  input  logic                 clk,
  input  logic                 corr_gclk,
  input  logic [NUM_BANKS-1:0] copy_gclk
);

  always @(posedge clk) begin
    #1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      copy_gates_equal: assert (copy_gclk[b] == corr_gclk)
      else $error("bank %0d copy gate %0b, correlator gate %0b", b, copy_gclk[b], corr_gclk);
    end
  end

endmodule

bind irc irc_tb_copy_gate_checks #(
  .NUM_BANKS (NUM_BANKS)
) copy_gate_checks (
  .clk       (core_root),
  .corr_gclk (corr_gclk),
  .copy_gclk (copy_gclk)
);
