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
  logic       in_reset_next;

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
  assign port_open_next = ~in_reset & request_history[0];
  assign in_reset_next  = in_reset ? ~sync_second : ~|request_history;

  always_ff @(posedge clk) begin
    request_history <= {request_history[1:0], sync_second};
    port_open       <= port_open_next;
    in_reset        <= in_reset_next;
  end

  // Scan shift must not be disturbed by a reset pin
  assign rst_n = ~in_reset | scan_mode;

  // Synchronous clear for registers that the other domain reads. It is high
  // before every edge after which rst_n is low, so such a register holds its
  // reset value at the same edges as one on rst_n, and it changes only at a
  // clock edge.
  assign clear = in_reset_next & ~scan_mode;

endmodule
