// ============================================================================
// irc_reset_sync.sv
// Reset synchroniser with port close sequence
// ============================================================================

module irc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic port_open,
  output logic port_open_next,
  output logic clear,
  output logic rst_n
);

  logic       sync_first;
  logic       sync_second;
  logic [2:0] request_history;
  logic       in_reset;

  // These flops have no reset of their own. With the pin held low every one
  // of them settles within six edges. The reset state is held active high,
  // so that a simulator that starts every flop at zero still sees rst_n fall
  // and resets the registers behind closed clock gates.

  // Pin synchroniser
  always_ff @(posedge clk) begin
    sync_first  <= rst_pin_n;
    sync_second <= sync_first;
  end

  // Close and reset sequence
  // The request is seen at edge 0 (request_history[0] low), the port closes
  // at edge 1 and the domain enters reset at edge 3, once the request has been
  // seen at three successive edges. Release follows the second stage at once.
  // The port registers of the domain load port_open_next, so that they close
  // at the same edge as port_open with no gate after their flops.
  //
  // in_reset stays high only while the history holds the request, so its
  // next state needs no term that holds it high by itself: it is the history
  // with the second stage still low. This equals the choice on in_reset
  // (~sync_second in reset, ~|request_history outside it) except one edge
  // after a request seen at exactly three edges, a pulse shorter than the
  // minimum, which then leaves reset even if the pin falls again, and
  // enters it anew three edges later. Written so, the next state depends on
  // in_reset only where the second stage is high, and a simulation that
  // starts in_reset unknown sees it settle with the pin held low.
  assign port_open_next = ~in_reset & request_history[0];

  always_ff @(posedge clk) begin
    request_history <= {request_history[1:0], sync_second};
    port_open       <= port_open_next;
    in_reset        <= ~|request_history & ~(in_reset & sync_second);
  end

  // Scan shift must not be disturbed by a reset pin
  assign rst_n = ~in_reset | scan_mode;

  // Synchronous clear for registers that the other domain reads: high while
  // the history holds the request, which is before the edge at which
  // in_reset rises (the reset edge), before every edge in reset, and before
  // the release edge, at which such a register already holds its reset
  // value. A register on it thus holds its reset value from the same edge as
  // one on rst_n, and changes only at a clock edge.
  assign clear = ~|request_history & ~scan_mode;

endmodule
