// ============================================================================
// irc_tb_pkg.sv
// Testbench types, register map and stimulus
// ============================================================================

package irc_tb_pkg;

  import irc_model_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CONTROL          = 12'h004;
  localparam logic [11:0] REG_STATUS           = 12'h008;
  localparam logic [11:0] REG_HIT_THRESHOLD    = 12'h010;
  localparam logic [11:0] REG_STRONG_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_MIN_COUNT        = 12'h018;
  localparam logic [11:0] REG_WINDOW           = 12'h01C;
  localparam logic [11:0] REG_AGE_SHIFT        = 12'h020;
  localparam logic [11:0] REG_WEIGHT0          = 12'h030;
  localparam logic [11:0] REG_WEIGHT1          = 12'h034;
  localparam logic [11:0] REG_WEIGHT2          = 12'h038;
  localparam logic [11:0] REG_WEIGHT3          = 12'h03C;
  localparam logic [11:0] REG_SHORT_SWEEPS     = 12'h040;
  localparam logic [11:0] REG_STRAY_BEATS      = 12'h044;
  localparam logic [11:0] REG_SWEEPS           = 12'h048;
  localparam logic [11:0] REG_BANK_STATUS      = 12'h080;

  localparam logic [15:0] ID_CODE    = 16'h4952;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum int {
    KIND_ID,
    KIND_CONTROL,
    KIND_STATUS,
    KIND_STAGING,
    KIND_COUNTER,
    KIND_BANK,
    KIND_UNMAPPED
  } register_kind_t;

  // Staging registers by word address, 0x010 to 0x03C
  typedef logic [15:0][31:0] register_file_t;

  function automatic register_kind_t register_kind(logic [11:0] address, int num_banks);
    int word;
    word = int'(address[11:2]);
    if (word == 0) return KIND_ID;
    if (word == 1) return KIND_CONTROL;
    if (word == 2) return KIND_STATUS;
    if ((word >= 4 && word <= 8) || (word >= 12 && word <= 15)) return KIND_STAGING;
    if (word >= 16 && word <= 18) return KIND_COUNTER;
    if (word >= 32 && word < 32 + num_banks) return KIND_BANK;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] field_mask(int word);
    case (word)
      4, 5:           return 32'h0000_0FFF;
      6:              return 32'h0000_000F;
      7:              return 32'h00FF_FFFF;
      8:              return 32'h0000_001F;
      12, 13, 14, 15: return 32'hFFFF_FFFF;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  function automatic register_file_t staging_reset();
    register_file_t registers;
    registers     = '0;
    registers[4]  = 32'h0000_0400;
    registers[5]  = 32'h0000_0C00;
    registers[6]  = 32'h0000_0000;
    registers[7]  = 32'h0000_C350;
    registers[8]  = 32'h0000_000A;
    registers[12] = 32'h4040_4040;
    registers[13] = 32'h4040_4040;
    registers[14] = 32'h4040_4040;
    registers[15] = 32'h4040_4040;
    return registers;
  endfunction

  function automatic settings_t settings_of(register_file_t registers);
    settings_t settings;
    settings.hit_threshold    = registers[4][11:0];
    settings.strong_threshold = registers[5][11:0];
    settings.min_count        = registers[6][3:0];
    settings.window           = registers[7][23:0];
    settings.age_shift        = registers[8][4:0];
    settings.weights          = {registers[15], registers[14], registers[13], registers[12]};
    return settings;
  endfunction

  function automatic register_file_t registers_of(settings_t settings);
    register_file_t registers;
    registers     = '0;
    registers[4]  = {20'd0, settings.hit_threshold};
    registers[5]  = {20'd0, settings.strong_threshold};
    registers[6]  = {28'd0, settings.min_count};
    registers[7]  = {8'd0, settings.window};
    registers[8]  = {27'd0, settings.age_shift};
    registers[12] = settings.weights[31:0];
    registers[13] = settings.weights[63:32];
    registers[14] = settings.weights[95:64];
    registers[15] = settings.weights[127:96];
    return registers;
  endfunction

  function automatic logic [127:0] weight_table(int first, int last);
    logic [127:0] table_bits;
    for (int j = 0; j < 16; j++) begin
      table_bits[8*j +: 8] = 8'(first + ((last - first) * j) / 15);
    end
    return table_bits;
  endfunction

  function automatic logic [127:0] flat_table(int weight);
    return {16{8'(weight)}};
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same stimulus in every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      void'(word());
      void'(word());
    endfunction

    function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Scene
  // ==========================================================================

  typedef struct {
    int range;
    int half_width;
    int amplitude;
  } target_t;

  // Raw cells of one sweep: noise, targets in range cells, interference
  // spikes and transmit leakage before range zero
  class scene;
    random_source random;
    target_t      targets[$];
    int           noise_max;
    int           spikes;
    int           spike_low;
    int           spike_high;
    int           leak_percent;
    int           spike_range_low;
    int           spike_range_high;
    logic [11:0]  cells[2048];
    int           spike_at[$];

    function new(random_source source);
      random           = source;
      noise_max        = 'h2FF;
      spikes           = 0;
      spike_low        = 'hC00;
      spike_high       = 'hFFF;
      leak_percent     = 0;
      spike_range_low  = 0;
      spike_range_high = 2047;
    endfunction

    function void add_target(int range, int half_width, int amplitude);
      target_t target;
      target.range      = range;
      target.half_width = half_width;
      target.amplitude  = amplitude;
      targets.push_back(target);
    endfunction

    function void build(int offset);
      int center;
      int position;
      int width;
      int amplitude;

      for (int i = 0; i < 2048; i++) begin
        cells[i] = 12'(random.range(0, noise_max));
      end

      for (int i = 0; i < offset; i++) begin
        if (random.chance(leak_percent)) cells[i] = 12'hFFF;
      end

      foreach (targets[t]) begin
        center = targets[t].range + offset;
        for (int d = -targets[t].half_width; d <= targets[t].half_width; d++) begin
          position = center + d;
          if (position >= 0 && position < 2048 && int'(cells[position]) < targets[t].amplitude) begin
            cells[position] = 12'(targets[t].amplitude);
          end
        end
      end

      spike_at.delete();
      for (int s = 0; s < spikes; s++) begin
        position  = random.range(spike_range_low, spike_range_high) + offset;
        width     = random.range(1, 2);
        amplitude = random.range(spike_low, spike_high);
        spike_at.push_back(position - offset);
        for (int d = 0; d < width; d++) begin
          if (position + d < 2048) cells[position + d] = 12'(amplitude);
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Stimulus and records
  // ==========================================================================

  typedef struct {
    bit          header;
    logic [23:0] data;
    int          gap;
    longint      not_before;
  } source_beat_t;

  typedef struct {
    bit          header;
    logic [23:0] data;
    longint      at_edge;
  } accepted_beat_t;

  typedef struct {
    int          sweep;
    int          beat;
    longint      at_edge;
    bit          full_rate;
    bit          previous_complete;
  } flight_t;

  typedef struct {
    int          sweep;
    int          beat;
    bit          header;
    logic [31:0] data;
    logic [1:0]  flag;
    longint      at_edge;
    longint      accepted_at;
  } output_record_t;

  typedef struct {
    longint      at_edge;
    settings_t   settings;
  } commit_t;

  typedef struct {
    longint          earliest;
    longint          latest;
    logic [31:0]     status;
    logic [31:0]     short_sweeps;
    logic [31:0]     stray_beats;
    logic [31:0]     sweeps;
    logic [9:0][31:0] bank;
  } status_snapshot_t;

  typedef struct {
    longint      at_edge;
    logic [11:0] address;
    logic [31:0] data;
  } status_read_t;

  // One AXI4-Lite transfer with its timing, result and expectation
  class axi_transfer;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [2:0]  protection;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    longint      not_before;
    bit          align_to_write;
    int          align_edges;
    bit          check;

    bit          started;
    bit          done;
    bit          lost;
    logic [1:0]  response;
    logic [31:0] read_data;
    logic [1:0]  expect_response;
    logic [31:0] expect_data;
    bit          expect_known;
    longint      address_edge;
    longint      data_edge;
    longint      write_edge;
    longint      response_edge;

    function new();
      write          = 1'b0;
      address        = '0;
      data           = '0;
      strobe         = 4'hF;
      protection     = 3'd0;
      address_delay  = 0;
      data_delay     = 0;
      response_delay = 0;
      not_before     = 0;
      align_to_write = 1'b0;
      align_edges    = 0;
      check          = 1'b1;
      started        = 1'b0;
      done           = 1'b0;
      lost           = 1'b0;
      response       = '0;
      read_data      = '0;
      expect_response = RESP_OKAY;
      expect_data    = '0;
      expect_known   = 1'b0;
      address_edge   = -1;
      data_edge      = -1;
      write_edge     = -1;
      response_edge  = -1;
    endfunction
  endclass

endpackage
