// ============================================================================
// irc_bank.sv
// Bank slice with memory, queues and realignment window
// ============================================================================

module irc_bank (
  input  logic        gclk,
  input  logic        rst_n,
  output logic        active_next,

  input  logic        emit_next,
  input  logic        emit_header_next,
  input  logic        emit_valid,
  input  logic        emit_header,
  input  logic [2:0]  emit_offset,
  input  logic        emit_counted,

  input  logic        write_next,
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,

  output logic [23:0] amp,
  output logic [1:0]  return_flag
);

  // A word as kept in the slice: amplitude and hit flag of four cells,
  // cell c in [13c+12:13c] with the hit flag on top
  localparam int          WORD_BITS  = 52;
  localparam int          READ_DEPTH = 3;
  localparam logic [9:0]  PAST_END   = 10'd512;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------

  // Sweep being served
  logic                       sweep_counted;
  logic                       sweep_offset_odd;

  // Window of three words, word 0 the lowest
  logic [2:0][WORD_BITS-1:0]  window_word;
  logic [2:0]                 window_inside;
  logic                       window_phase;
  logic                       window_first;
  logic [9:0]                 next_word;

  // Memory port registers
  logic                       sram_read;
  logic                       sram_write;
  logic [8:0]                 sram_address;
  logic [63:0]                sram_read_data;
  logic                       read_pending;
  logic                       capture_valid;
  logic [WORD_BITS-1:0]       capture_word;

  // Queues, entry 0 at the head
  logic [READ_DEPTH-1:0][WORD_BITS-1:0] read_queue;
  logic [1:0]                 read_count;
  logic [9:0]                 read_address;
  logic [1:0][72:0]           write_queue;
  logic [1:0]                 write_count;
  logic [3:0][WORD_BITS-1:0]  head_word;

  logic                       header_now;
  logic                       data_now;
  logic                       shift;
  logic [WORD_BITS-1:0]       incoming_word;
  logic                       incoming_inside;
  logic                       take_queue;
  logic                       take_capture;
  logic [2:0][WORD_BITS-1:0]  shifted_word;
  logic [2:0]                 shifted_inside;
  logic [11:0][12:0]          window_cell;
  logic [11:0]                cell_inside;
  logic [1:0]                 cell_start;
  logic [5:0][12:0]           span_cell;
  logic [5:0]                 span_outside;
  logic [1:0]                 span_return;

  logic                       issue_counted;
  logic [9:0]                 issue_address;
  logic [2:0]                 reads_held;
  logic                       issue_read;
  logic                       issue_write;
  logic                       write_waiting;
  logic [8:0]                 issue_write_address;
  logic [READ_DEPTH-1:0][WORD_BITS-1:0] read_queue_next;
  logic [1:0]                 read_count_next;
  logic                       read_push;
  logic [1:0][72:0]           write_queue_next;
  logic [1:0]                 write_count_next;

  function automatic logic [WORD_BITS-1:0] packed_cells(input logic [63:0] word);
    for (int c = 0; c < 4; c++) begin
      packed_cells[13*c +: 13] = word[16*c +: 13];
    end
  endfunction

  assign header_now = emit_valid & emit_header;
  assign data_now   = emit_valid & ~emit_header & sweep_counted;

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  irc_sram u_sram (
    .clk        (gclk),
    .address    (sram_address),
    .read       (sram_read),
    .write      (sram_write),
    .write_data (write_queue[0][63:0]),
    .read_data  (sram_read_data)
  );

  // Read data goes straight into the capture register, with no load enable
  // in front of it, because the macro's access time leaves under a
  // nanosecond for that path. The macro holds its output between reads.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
      capture_word  <= '0;
    end else begin
      read_pending  <= sram_read & ~header_now;
      capture_valid <= read_pending & ~header_now;
      capture_word  <= packed_cells(sram_read_data);
    end
  end

  // --------------------------------------------------------------------------
  // Window advance
  // --------------------------------------------------------------------------

  // The window moves one word every two beats. Words 0 to 3 come from the
  // head registers and later words from the read queue, or straight from the
  // capture register when the queue is empty. That bypass is what lets
  // offset 7 meet full rate right after a header: word 4 is read in the
  // header's cycle and is needed three cycles later.
  assign shift = data_now & ~window_first & ~window_phase;

  always_comb begin
    incoming_word   = '0;
    incoming_inside = 1'b0;
    take_queue      = 1'b0;
    take_capture    = 1'b0;
    if (next_word < 10'd4) begin
      incoming_word   = head_word[next_word[1:0]];
      incoming_inside = 1'b1;
    end else if (next_word < PAST_END) begin
      incoming_inside = 1'b1;
      if (read_count != 2'd0) begin
        incoming_word = read_queue[0];
        take_queue    = shift;
      end else begin
        incoming_word = capture_word;
        take_capture  = shift;
      end
    end
  end

  always_comb begin
    if (shift) begin
      shifted_word   = {incoming_word, window_word[2], window_word[1]};
      shifted_inside = {incoming_inside, window_inside[2], window_inside[1]};
    end else begin
      shifted_word   = window_word;
      shifted_inside = window_inside;
    end
  end

  // --------------------------------------------------------------------------
  // Stored cells and return flags
  // --------------------------------------------------------------------------

  // The six cells from raw 2k+offset-2 start at cell_start in the window.
  // A cell outside the stored sweep counts as a return and reads as zero.
  always_comb begin
    for (int t = 0; t < 12; t++) begin
      window_cell[t] = shifted_word[t/4][13*(t%4) +: 13];
      cell_inside[t] = shifted_inside[t/4];
    end
  end

  assign cell_start = {window_phase, sweep_offset_odd};

  always_comb begin
    for (int t = 0; t < 6; t++) begin
      span_cell[t]    = window_cell[4'(cell_start) + 4'(t)];
      span_outside[t] = ~cell_inside[4'(cell_start) + 4'(t)];
    end
    span_return[0] = 1'b0;
    span_return[1] = 1'b0;
    for (int t = 0; t < 5; t++) begin
      span_return[0] = span_return[0] | span_outside[t]   | span_cell[t][12];
      span_return[1] = span_return[1] | span_outside[t+1] | span_cell[t+1][12];
    end
  end

  // A bank that is not counted keeps its return flags set for the sweep. Its
  // amplitudes are left as they are, because its weight is zero.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      amp         <= 24'd0;
      return_flag <= 2'b11;
    end else begin
      if (header_now) begin
        return_flag <= 2'b11;
      end
      if (data_now) begin
        amp[11:0]   <= span_outside[2] ? 12'd0 : span_cell[2][11:0];
        amp[23:12]  <= span_outside[3] ? 12'd0 : span_cell[3][11:0];
        return_flag <= span_return;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  // At a header the window is loaded from the head registers with word
  // floor((offset-2)/4) lowest, word -1 being outside the sweep.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_counted    <= 1'b0;
      sweep_offset_odd <= 1'b0;
      window_word      <= '0;
      window_inside    <= 3'd0;
      window_phase     <= 1'b0;
      window_first     <= 1'b0;
      next_word        <= PAST_END;
    end else if (header_now) begin
      sweep_counted    <= emit_counted;
      sweep_offset_odd <= emit_offset[0];
      window_phase     <= ~emit_offset[1];
      window_first     <= 1'b1;
      case (emit_offset[2:1])
        2'd0: begin
          window_word   <= {head_word[1], head_word[0], {WORD_BITS{1'b0}}};
          window_inside <= 3'b110;
          next_word     <= 10'd2;
        end
        2'd3: begin
          window_word   <= {head_word[3], head_word[2], head_word[1]};
          window_inside <= 3'b111;
          next_word     <= 10'd4;
        end
        default: begin
          window_word   <= {head_word[2], head_word[1], head_word[0]};
          window_inside <= 3'b111;
          next_word     <= 10'd3;
        end
      endcase
    end else if (data_now) begin
      window_word   <= shifted_word;
      window_inside <= shifted_inside;
      window_phase  <= ~window_phase;
      window_first  <= 1'b0;
      if (shift && next_word != PAST_END) begin
        next_word <= next_word + 10'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access arbitration
  // --------------------------------------------------------------------------

  // One access a cycle. At a header the read of word 4 goes first, because
  // offset 7 needs that word three cycles later. Other reads keep the read
  // queue full, but never in the cycle after a read, so that a waiting write
  // gets at least every other cycle.
  //
  // Two write entries are then enough. The bank being written is never
  // counted in its own sweep, so only the bank written by the last complete
  // sweep is read while it has writes waiting. Its reads start at the next
  // header, and the sweep's last word is queued at most three cycles after
  // that header arrives here. Words come at most every other cycle and stay
  // until the macro has taken them, so a third entry needs a word that waits
  // through reads in three successive cycles from that header on. All three
  // would be header reads, and three headers never arrive in successive
  // cycles: input stops for a cycle after three headers in a row (settings
  // places), so the third one waits in the look-ahead.
  assign issue_counted = header_now ? emit_counted : sweep_counted;
  assign issue_address = header_now ? 10'd4 : read_address;
  assign reads_held    = header_now ? 3'd0
                                    : 3'(read_count) + 3'(sram_read) + 3'(read_pending) + 3'(capture_valid);
  assign issue_read    = issue_counted
                       & (issue_address < PAST_END)
                       & (reads_held < 3'(READ_DEPTH))
                       & (header_now | ~sram_read);

  // The macro takes the queue head at the end of a write cycle, so a write
  // issued in that cycle is for the second entry.
  assign write_waiting       = (write_count > {1'b0, sram_write});
  assign issue_write         = ~issue_read & write_waiting;
  assign issue_write_address = sram_write ? write_queue[1][72:64] : write_queue[0][72:64];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read    <= 1'b0;
      sram_write   <= 1'b0;
      sram_address <= 9'd0;
      read_address <= PAST_END;
    end else begin
      sram_read  <= issue_read;
      sram_write <= issue_write;
      if (issue_read) begin
        sram_address <= issue_address[8:0];
        read_address <= issue_address + 10'd1;
      end else if (header_now) begin
        read_address <= issue_address;
      end
      if (issue_write) begin
        sram_address <= issue_write_address;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read queue
  // --------------------------------------------------------------------------

  assign read_push = capture_valid & ~take_capture;

  always_comb begin
    read_queue_next = read_queue;
    read_count_next = read_count;
    if (take_queue) begin
      read_queue_next[0] = read_queue[1];
      read_queue_next[1] = read_queue[2];
      read_count_next    = read_count - 2'd1;
    end
    if (read_push) begin
      read_queue_next[read_count_next] = capture_word;
      read_count_next                  = read_count_next + 2'd1;
    end
    if (header_now) begin
      read_count_next = 2'd0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_queue <= '0;
      read_count <= 2'd0;
    end else begin
      read_queue <= read_queue_next;
      read_count <= read_count_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write queue and head registers
  // --------------------------------------------------------------------------

  // Entry 0 drives the macro's data pins straight from its flops
  always_comb begin
    write_queue_next = write_queue;
    write_count_next = write_count;
    if (sram_write) begin
      write_queue_next[0] = write_queue[1];
      write_count_next    = write_count - 2'd1;
    end
    if (write_valid) begin
      write_queue_next[write_count_next[0]] = {write_address, write_data};
      write_count_next                      = write_count_next + 2'd1;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_queue <= '0;
      write_count <= 2'd0;
      head_word   <= '0;
    end else begin
      write_queue <= write_queue_next;
      write_count <= write_count_next;
      if (write_valid && write_address < 9'd4) begin
        head_word[write_address[1:0]] <= packed_cells(write_data);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gate enable
  // --------------------------------------------------------------------------

  assign active_next = emit_header_next
                     | (emit_next & sweep_counted)
                     | header_now
                     | write_next
                     | write_valid
                     | (write_count != 2'd0)
                     | sram_read
                     | sram_write
                     | read_pending
                     | capture_valid
                     | issue_read;

endmodule
