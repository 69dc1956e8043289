// ============================================================================
// irc_model_pkg.sv    Behavioural reference model of irc
// ============================================================================

package irc_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int MAX_BANKS   = 10;
  localparam int SWEEP_CELLS = 2048;
  localparam int SWEEP_BEATS = 1024;
  localparam int LAST_CELL   = SWEEP_CELLS - 1;
  localparam int AGE_MAX     = 2**24 - 1;

  // ==========================================================================
  // Settings and output beats
  // ==========================================================================

  typedef struct packed {
    logic [11:0]  hit_threshold;
    logic [11:0]  strong_threshold;
    logic [3:0]   min_count;
    logic [23:0]  window;
    logic [4:0]   age_shift;
    logic [127:0] weights;
  } settings_t;

  typedef struct packed {
    logic        header;
    logic [31:0] data;
    logic [1:0]  flag;
  } out_beat_t;

  function automatic settings_t reset_settings();
    settings_t settings;
    settings.hit_threshold    = 12'h400;
    settings.strong_threshold = 12'hC00;
    settings.min_count        = 4'd0;
    settings.window           = 24'h00_C350;
    settings.age_shift        = 5'd10;
    settings.weights          = {16{8'h40}};
    return settings;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  /* verilator lint_off DECLFILENAME */
  class irc_model;
  /* verilator lint_on DECLFILENAME */

    // Status
    int unsigned short_sweeps;
    int unsigned stray_beats;
    int unsigned sweeps;
    int unsigned write_bank;

    // Banks
    local int          bank_count;
    local logic [15:0] bank_cell [MAX_BANKS][SWEEP_CELLS];
    local bit          valid  [MAX_BANKS];
    local logic [2:0]  offset [MAX_BANKS];
    local logic [23:0] age    [MAX_BANKS];

    // Open sweep
    local bit          open;
    local bit          flushed;
    local int          beats;
    local logic [22:0] header_data;
    local logic [11:0] live [SWEEP_CELLS];

    // Sweep settings from the header
    local settings_t   settings;
    local int          live_offset;
    local bit          counted     [MAX_BANKS];
    local int          bank_offset [MAX_BANKS];
    local int          bank_weight [MAX_BANKS];
    local int          live_weight;
    local int          reciprocal;

    local bit          gated [SWEEP_CELLS];
    local out_beat_t   expected [$];

    function new(int num_banks);
      if (num_banks < 6 || num_banks > MAX_BANKS)
        $fatal(1, "irc_model: NUM_BANKS %0d outside 6 to 10", num_banks);
      bank_count = num_banks;
      core_reset();
    endfunction

    function void core_reset();
      for (int b = 0; b < MAX_BANKS; b++) begin
        valid[b]  = 1'b0;
        offset[b] = 3'd0;
        age[b]    = 24'd0;
        for (int j = 0; j < SWEEP_CELLS; j++)
          bank_cell[b][j] = 16'd0;
      end
      write_bank   = 0;
      short_sweeps = 0;
      stray_beats  = 0;
      sweeps       = 0;
      open         = 1'b0;
      flushed      = 1'b0;
      beats        = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Input beats
    // ------------------------------------------------------------------------

    function void push(logic header, logic [23:0] data, settings_t s);
      if (header)
        take_header(data[22:0], s);
      else
        take_data(data);
    endfunction

    local function void take_header(logic [22:0] fields, settings_t s);
      int weight_sum;

      // End a short sweep
      if (open) begin
        short_sweeps = (short_sweeps + 1) & 32'hFFFF;
        end_sweep();
      end

      // Ages grow before the window test, so the newest stored sweep is as old
      // as this header's interval.
      for (int b = 0; b < bank_count; b++) begin
        if (int'(age[b]) + int'(fields[19:0]) > AGE_MAX)
          age[b] = AGE_MAX[23:0];
        else
          age[b] = age[b] + 24'(fields[19:0]);
      end

      // Bank to write
      valid[write_bank]  = 1'b0;
      offset[write_bank] = fields[22:20];

      // Sweep settings
      settings    = s;
      header_data = fields;
      live_offset = int'(fields[22:20]);
      live_weight = int'(s.weights[7:0]);
      weight_sum  = live_weight;
      for (int b = 0; b < MAX_BANKS; b++) begin
        counted[b]     = b < bank_count && valid[b] && b != write_bank && age[b] <= settings.window;
        bank_offset[b] = int'(offset[b]);
        bank_weight[b] = counted[b] ? table_weight(age[b]) : 0;
        weight_sum    += bank_weight[b];
      end
      reciprocal = weight_sum == 0 ? 0 : (1 << 24) / weight_sum;

      // Open the sweep
      for (int j = 0; j < SWEEP_CELLS; j++)
        live[j] = 12'd0;
      beats   = 0;
      open    = 1'b1;
      flushed = 1'b0;
    endfunction

    local function void take_data(logic [23:0] data);
      if (!open) begin
        stray_beats = (stray_beats + 1) & 32'hFFFF;
        return;
      end

      live[2 * beats]     = data[11:0];
      live[2 * beats + 1] = data[23:12];
      beats++;

      // Full sweep
      if (beats == SWEEP_BEATS) begin
        end_sweep();
        valid[write_bank] = 1'b1;
        age[write_bank]   = 24'd0;
        write_bank        = (write_bank + 1) % bank_count;
        sweeps++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Sweep processing
    // ------------------------------------------------------------------------

    // Counted banks are never written while the sweep is open, so their cells
    // still hold the state of the sweep's header when it ends.
    local function void end_sweep();
      test_cells();
      if (!flushed)
        emit_outputs();
      store_sweep();
      open = 1'b0;
    endfunction

    // Outputs of the open sweep as if a header ended it. Bank state and status
    // are left alone, and the sweep yields no further outputs.
    function void flush_open_sweep();
      if (!open || flushed)
        return;
      test_cells();
      emit_outputs();
      flushed = 1'b1;
    endfunction

    local function void test_cells();
      for (int i = 0; i < SWEEP_CELLS; i++)
        gated[i] = interference(i);
    endfunction

    local function void emit_outputs();
      out_beat_t beat;

      beat.header = 1'b1;
      beat.data   = {9'd0, header_data};
      beat.flag   = 2'b00;
      expected.push_back(beat);

      for (int k = 0; k < beats; k++) begin
        beat.header = 1'b0;
        beat.data   = {integrate(2 * k + 1, gated[2 * k + 1]), integrate(2 * k, gated[2 * k])};
        beat.flag   = {gated[2 * k + 1], gated[2 * k]};
        expected.push_back(beat);
      end
    endfunction

    // Only received cells are written. A short sweep leaves its bank invalid.
    local function void store_sweep();
      logic [11:0] amplitude;
      logic        hit;
      bit          cell_gated;
      for (int j = 0; j < 2 * beats; j++) begin
        amplitude  = live[j];
        hit        = amplitude >= settings.hit_threshold;
        if (j < live_offset)
          cell_gated = 1'b0;
        else
          cell_gated = gated[j - live_offset];
        bank_cell[write_bank][j] = {2'b00, cell_gated, hit, cell_gated ? 12'd0 : amplitude};
      end
    endfunction

    // ------------------------------------------------------------------------
    // Cell functions
    // ------------------------------------------------------------------------

    local function int table_weight(logic [23:0] bank_age);
      logic [23:0] index;
      index = bank_age >> settings.age_shift;
      if (index > 24'd15)
        index = 24'd15;
      return int'(settings.weights[8 * index[3:0] +: 8]);
    endfunction

    local function logic [11:0] live_cell(int raw);
      if (raw > LAST_CELL)
        return 12'd0;
      return live[raw];
    endfunction

    local function bit interference(int range);
      logic [11:0] amplitude;
      int          count;
      int          low;
      int          high;
      bit          found;

      amplitude = live_cell(range + live_offset);
      if (settings.min_count == 4'd0 || amplitude < settings.strong_threshold)
        return 1'b0;

      count = 0;
      for (int b = 0; b < bank_count; b++) begin
        if (!counted[b])
          continue;
        low  = range + bank_offset[b] - 2;
        high = range + bank_offset[b] + 2;
        if (low < 0 || high > LAST_CELL)
          continue;
        found = 1'b0;
        for (int j = low; j <= high; j++)
          found |= bank_cell[b][j][12];
        if (!found)
          count++;
      end
      return count >= int'(settings.min_count);
    endfunction

    local function logic [15:0] integrate(int range, bit cell_gated);
      longint sum;
      int     raw;
      sum = cell_gated ? 0 : longint'(live_weight) * longint'(live_cell(range + live_offset));
      for (int b = 0; b < bank_count; b++) begin
        raw = range + bank_offset[b];
        if (counted[b] && raw <= LAST_CELL)
          sum += longint'(bank_weight[b]) * longint'(bank_cell[b][raw][11:0]);
      end
      return 16'((sum * longint'(reciprocal)) >> 20);
    endfunction

    // ------------------------------------------------------------------------
    // Expected outputs and status
    // ------------------------------------------------------------------------

    function int expected_count();
      return expected.size();
    endfunction

    function out_beat_t pop_expected();
      if (expected.size() == 0)
        $fatal(1, "irc_model: no expected beat to pop");
      return expected.pop_front();
    endfunction

    function logic [31:0] bank_status(int b);
      if (b < 0 || b >= bank_count)
        return 32'd0;
      return {valid[b], 4'd0, offset[b], age[b]};
    endfunction

  endclass

endpackage
