// ============================================================================
// irc_vout.sv
// Video output buffer, port registers and credit return
// ============================================================================

module irc_vout (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst_n,
  input  logic        port_open_next,
  output logic        active_next,
  output logic        wake,

  input  logic        integ_busy,
  input  logic        out_valid,
  input  logic        out_header,
  input  logic [31:0] out_data,
  input  logic [1:0]  out_flag,

  output logic        vo_valid,
  input  logic        vo_ready,
  output logic        vo_header,
  output logic [31:0] vo_data,
  output logic [1:0]  vo_flag,

  output logic        credit_return
);

  localparam int          DEPTH     = 24;
  localparam logic [4:0]  LAST_SLOT = 5'(DEPTH - 1);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Transport register, cycle 17
  logic                     transport_valid;
  logic [34:0]              transport_beat;

  // Output buffer
  logic [DEPTH-1:0][34:0]   buffer;
  logic [4:0]               buffer_head;
  logic [4:0]               buffer_tail;
  logic [4:0]               buffer_count;

  // Output register, cycle 18
  logic                     output_valid;
  logic [34:0]              output_beat;

  logic                     taken;
  logic                     output_free;
  logic                     buffer_pop;
  logic                     buffer_push;
  logic                     bypass;
  logic                     return_q;

  // --------------------------------------------------------------------------
  // Transport east
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      transport_beat  <= 35'd0;
    end else begin
      transport_valid <= out_valid;
      if (out_valid) begin
        transport_beat <= {out_header, out_flag, out_data};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer and output register
  // --------------------------------------------------------------------------

  // The output register is refilled from the buffer head, or straight from
  // the transport register when the buffer is empty.
  assign taken       = output_valid & vo_ready;
  assign output_free = ~output_valid | taken;
  assign buffer_pop  = output_free & (buffer_count != 5'd0);
  assign bypass      = output_free & (buffer_count == 5'd0) & transport_valid;
  assign buffer_push = transport_valid & ~bypass;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      buffer       <= '0;
      buffer_head  <= 5'd0;
      buffer_tail  <= 5'd0;
      buffer_count <= 5'd0;
    end else begin
      if (buffer_push) begin
        buffer[buffer_tail] <= transport_beat;
        buffer_tail         <= (buffer_tail == LAST_SLOT) ? 5'd0 : buffer_tail + 5'd1;
      end
      if (buffer_pop) begin
        buffer_head <= (buffer_head == LAST_SLOT) ? 5'd0 : buffer_head + 5'd1;
      end
      buffer_count <= buffer_count + 5'(buffer_push) - 5'(buffer_pop);
    end
  end

  // output_valid is vo_valid and falls at the closing edge. The gate is open
  // in every cycle in which it is high, so that edge always reaches it.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_beat  <= 35'd0;
    end else begin
      if (buffer_pop) begin
        output_beat <= buffer[buffer_head];
      end else if (bypass) begin
        output_beat <= transport_beat;
      end
      output_valid <= (buffer_pop | bypass | (output_valid & ~taken)) & port_open_next;
    end
  end

  assign vo_valid  = output_valid;
  assign vo_header = output_beat[34];
  assign vo_flag   = output_beat[33:32];
  assign vo_data   = output_beat[31:0];

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_q <= 1'b0;
    end else begin
      return_q <= taken;
    end
  end

  assign credit_return = return_q;

  // --------------------------------------------------------------------------
  // Gate enables
  // --------------------------------------------------------------------------

  // The credit return register runs behind the root gate only. It loads a
  // taken beat while output_valid holds this gate, and so the root gate,
  // open, so only its fall needs a wake term. A term from vo_ready itself
  // missed the root gate's setup by 1.7 ns.
  assign wake = return_q;

  assign active_next = integ_busy
                     | out_valid
                     | transport_valid
                     | (buffer_count != 5'd0)
                     | output_valid;

endmodule
