// ============================================================================
// sram_model.sv
// Bank macro function for formal proofs
// ============================================================================

// Function of RM_IHPSG13_1P_512x64_c2_bm_bist with BIST off. The output
// register changes only on a read, or on a write with read enable (write
// through), and holds at every other edge.
//
// The array is left out. A read returns a word that bank_miter chooses
// afresh in each cycle, the same in both slices for the same address, which
// is reached by name because the macro ports are fixed. That covers every
// content of an array that both slices write alike.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] stored_word;
  logic [63:0] read_register;

  assign stored_word = (A_ADDR == bank_miter.read_address) ? bank_miter.read_word : bank_miter.other_word;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      if (A_WEN) begin
        read_register <= (stored_word & ~A_BM) | (A_DIN & A_BM);
      end else begin
        read_register <= stored_word;
      end
    end
  end

  assign A_DOUT = read_register;

endmodule
