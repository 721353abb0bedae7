//------------------------------------------------------------------------------
// mg_evb_model.sv : reference model of the event builder
//------------------------------------------------------------------------------

package mg_evb_model_pkg;

  //----------------------------------------------------------------------------
  // Sizes and codes
  //----------------------------------------------------------------------------

  localparam int MODULE_COUNT  = 4;
  localparam int STREAM_WIRE   = 0;
  localparam int STREAM_GRID   = 1;
  localparam int TIME_MODULUS  = 1 << 27;
  localparam int TOF_LIMIT     = 1 << 23;
  localparam int IGNORED_EDGES = 4;

  localparam logic [1:0] CODE_KEPT     = 2'd0;
  localparam logic [1:0] CODE_LATE     = 2'd1;
  localparam logic [1:0] CODE_NO_PULSE = 2'd2;

  //----------------------------------------------------------------------------
  // Register map
  //----------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID               = 8'h00;
  localparam logic [7:0]  ADDR_DEPTH            = 8'h01;
  localparam logic [7:0]  ADDR_WINDOW_LENGTH    = 8'h04;
  localparam logic [7:0]  ADDR_EMPTY_WAIT       = 8'h05;
  localparam logic [7:0]  ADDR_SHARE_RATIO      = 8'h06;
  localparam logic [7:0]  ADDR_GRID_COUNT       = 8'h07;
  localparam logic [7:0]  ADDR_MODULE_BASE0     = 8'h08;
  localparam logic [7:0]  ADDR_COUNTER_FIRST    = 8'h10;

  localparam logic [31:0] ID_VALUE              = 32'h4D47_0100;
  localparam int          DEPTH_VALUE           = 6;
  localparam int          DEFAULT_LENGTH        = 16;
  localparam int          DEFAULT_EMPTY_WAIT    = 64;
  localparam int          DEFAULT_SHARE_RATIO   = 8;
  localparam int          DEFAULT_GRID_COUNT    = 16;

  // Counter order follows the register map from 0x10
  localparam int          COUNT_LATE_WIRE       = 0;
  localparam int          COUNT_LATE_GRID       = 1;
  localparam int          COUNT_NO_PULSE_WIRE   = 2;
  localparam int          COUNT_NO_PULSE_GRID   = 3;
  localparam int          COUNT_WINDOW_LATE     = 4;
  localparam int          COUNT_WINDOW_OVERFLOW = 5;
  localparam int          COUNT_REJECTED        = 6;
  localparam int          COUNT_UNPAIRED        = 7;
  localparam int          COUNT_EVENTS          = 8;
  localparam int          COUNTER_COUNT         = 9;

  typedef logic [31:0] counts_t [COUNTER_COUNT];

  function automatic string counter_name(int index);
    case (index)
      COUNT_LATE_WIRE:       return "LATE_WIRE";
      COUNT_LATE_GRID:       return "LATE_GRID";
      COUNT_NO_PULSE_WIRE:   return "NO_PULSE_WIRE";
      COUNT_NO_PULSE_GRID:   return "NO_PULSE_GRID";
      COUNT_WINDOW_LATE:     return "WINDOW_LATE";
      COUNT_WINDOW_OVERFLOW: return "WINDOW_OVERFLOW";
      COUNT_REJECTED:        return "REJECTED";
      COUNT_UNPAIRED:        return "UNPAIRED";
      COUNT_EVENTS:          return "EVENTS";
      default:               return "UNKNOWN";
    endcase
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return address >= ADDR_COUNTER_FIRST && address < ADDR_COUNTER_FIRST + COUNTER_COUNT;
  endfunction

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      ADDR_ID:            return ID_VALUE;
      ADDR_DEPTH:         return DEPTH_VALUE;
      ADDR_WINDOW_LENGTH: return DEFAULT_LENGTH;
      ADDR_EMPTY_WAIT:    return DEFAULT_EMPTY_WAIT;
      ADDR_SHARE_RATIO:   return DEFAULT_SHARE_RATIO;
      ADDR_GRID_COUNT:    return DEFAULT_GRID_COUNT;
      default:            return 32'd0;
    endcase
  endfunction

  // Bits that a write changes, none for read-only, counter and unlisted addresses
  function automatic logic [31:0] write_mask(logic [7:0] address);
    case (address)
      ADDR_WINDOW_LENGTH: return 32'h0000_0fff;
      ADDR_EMPTY_WAIT:    return 32'h0000_03ff;
      ADDR_SHARE_RATIO:   return 32'h0000_001f;
      ADDR_GRID_COUNT:    return 32'h0000_00ff;
      8'h08, 8'h09,
      8'h0a, 8'h0b:       return 32'h001f_ffff;
      default:            return 32'h0000_0000;
    endcase
  endfunction

  function automatic bit is_mapped(logic [7:0] address);
    return address == ADDR_ID || address == ADDR_DEPTH || write_mask(address) != 0 || is_counter(address);
  endfunction

  //----------------------------------------------------------------------------
  // Configuration
  //----------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0]      window_length;
    logic [9:0]       empty_wait;
    logic [4:0]       share_ratio;
    logic [7:0]       grid_count;
    logic [3:0][20:0] module_base;
  } config_t;

  function automatic config_t default_config();
    config_t settings;
    settings.window_length = DEFAULT_LENGTH;
    settings.empty_wait    = DEFAULT_EMPTY_WAIT;
    settings.share_ratio   = DEFAULT_SHARE_RATIO;
    settings.grid_count    = DEFAULT_GRID_COUNT;
    settings.module_base   = '0;
    return settings;
  endfunction

  function automatic config_t config_after_write(config_t settings, logic [7:0] address, logic [31:0] data);
    case (address)
      ADDR_WINDOW_LENGTH: settings.window_length  = data[11:0];
      ADDR_EMPTY_WAIT:    settings.empty_wait     = data[9:0];
      ADDR_SHARE_RATIO:   settings.share_ratio    = data[4:0];
      ADDR_GRID_COUNT:    settings.grid_count     = data[7:0];
      8'h08:              settings.module_base[0] = data[20:0];
      8'h09:              settings.module_base[1] = data[20:0];
      8'h0a:              settings.module_base[2] = data[20:0];
      8'h0b:              settings.module_base[3] = data[20:0];
      default:            ;
    endcase
    return settings;
  endfunction

  //----------------------------------------------------------------------------
  // Hit and event words
  //----------------------------------------------------------------------------

  function automatic logic [47:0] hit_word(int module_index, int channel, int amplitude, logic [26:0] timestamp);
    return {2'(module_index), 7'(channel), 12'(amplitude), timestamp};
  endfunction

  function automatic logic [63:0] event_word(logic [7:0] pulse, int wire_hits, int grid_hits, bit wire_shared, bit grid_shared,
                                             int module_index, logic [22:0] tof, logic [20:0] voxel);
    return {pulse, 4'(wire_hits), 4'(grid_hits), wire_shared, grid_shared, 2'(module_index), tof, voxel};
  endfunction

  function automatic string describe_event(logic [63:0] word);
    return $sformatf("pulse %0d wires %0d grids %0d shared %0d/%0d module %0d tof %0d voxel %0d",
                     word[63:56], word[55:52], word[51:48], word[47], word[46], word[45:44], word[43:21], word[20:0]);
  endfunction

  function automatic logic [20:0] voxel_number(config_t settings, int module_index, logic [6:0] wire_channel, logic [6:0] grid_channel);
    logic [31:0] sum;
    sum = 32'(settings.module_base[module_index]) + 32'(wire_channel) * 32'(settings.grid_count) + 32'(grid_channel);
    return sum[20:0];
  endfunction

  //----------------------------------------------------------------------------
  // Keys
  //----------------------------------------------------------------------------

  // Pulse numbers compare by their 8-bit difference taken as signed
  function automatic int compare_keys(logic [7:0] pulse_a, logic [22:0] tof_a, logic [7:0] pulse_b, logic [22:0] tof_b);
    logic [7:0] difference;
    difference = pulse_a - pulse_b;
    if (difference != 8'd0) return difference[7] ? -1 : 1;
    if (tof_a < tof_b) return -1;
    if (tof_a > tof_b) return 1;
    return 0;
  endfunction

  //----------------------------------------------------------------------------
  // Ingest
  //----------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  code;
    logic [7:0]  pulse;
    logic [22:0] tof;
  } ingest_result_t;

  class ingest_model;
    logic [26:0] current_time   = '0;
    logic [26:0] previous_time  = '0;
    bit          current_valid  = 0;
    bit          previous_valid = 0;
    logic [7:0]  pulse_number   = '0;
    int          running_edges  = IGNORED_EDGES + 1;

    // A reset of clk_evt alone keeps the pulse number, so that the next pulse ranks newer than the
    // hits still waiting in the engines. Only a reset of both domains starts the numbers again.
    function void reset(bit both_domains);
      current_valid  = 0;
      previous_valid = 0;
      if (both_domains) pulse_number = '0;
    endfunction

    function void pulse_start(logic [26:0] pulse_time);
      previous_time  = current_time;
      previous_valid = current_valid;
      current_time   = pulse_time;
      current_valid  = 1;
      pulse_number   = pulse_number + 8'd1;
    endfunction

    // A strobe counts from the fifth clk_evt edge after the evt reset pin rises, whatever the core
    // reset does. One on the first two edges after the pin falls may still count, so the runs
    // drive none there.
    function void clock_edge(bit reset_pin_high, bit t0_strobe, logic [26:0] pulse_time);
      if (!reset_pin_high)                     running_edges = 0;
      else if (running_edges <= IGNORED_EDGES) running_edges++;
      if (t0_strobe && running_edges > IGNORED_EDGES) pulse_start(pulse_time);
    endfunction

    function ingest_result_t refer(logic [26:0] timestamp);
      ingest_result_t result;
      logic [26:0]    since_current;
      logic [26:0]    since_previous;
      bit             known;

      since_current  = timestamp - current_time;
      since_previous = timestamp - previous_time;
      if (since_current < 27'(TIME_MODULUS / 2)) begin
        result.pulse = pulse_number;
        result.tof   = since_current[22:0];
        known        = current_valid;
        result.code  = since_current >= 27'(TOF_LIMIT) ? CODE_LATE : CODE_KEPT;
      end else begin
        result.pulse = pulse_number - 8'd1;
        result.tof   = since_previous[22:0];
        known        = previous_valid;
        result.code  = since_previous >= 27'(TOF_LIMIT) ? CODE_LATE : CODE_KEPT;
      end
      if (!known) result.code = CODE_NO_PULSE;
      return result;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Engines
  //----------------------------------------------------------------------------

  typedef struct packed {
    logic [6:0]  channel;
    logic [11:0] amplitude;
    logic [7:0]  pulse;
    logic [22:0] tof;
    logic [31:0] id;
  } engine_hit_t;

  typedef struct packed {
    logic [63:0] word;
    logic [31:0] first_id;
  } expected_event_t;

  typedef struct packed {
    bit          present;
    bit          shared;
    bit          rejected;
    logic [6:0]  winner_channel;
    logic [22:0] winner_tof;
  } stream_class_t;

  class engine_model;
    config_t         settings;
    int              depth;
    engine_hit_t     wire_hits [MODULE_COUNT][$];
    engine_hit_t     grid_hits [MODULE_COUNT][$];
    expected_event_t events    [MODULE_COUNT][$];
    bit              outcomes  [MODULE_COUNT][$];
    engine_hit_t     loaded    [2][$];
    counts_t         counts;

    function new(config_t settings, int depth);
      this.settings = settings;
      this.depth    = depth;
      foreach (counts[index]) counts[index] = '0;
    endfunction

    function void add_hit(int module_index, int stream, engine_hit_t hit);
      if (stream == STREAM_WIRE) wire_hits[module_index].push_back(hit);
      else                       grid_hits[module_index].push_back(hit);
    endfunction

    // Ranking: highest amplitude, and the earlier load between equal ones
    function stream_class_t classify(int stream);
      stream_class_t result;
      int            winner = 0;
      int            runner = -1;
      logic [16:0]   runner_weighted;
      logic [16:0]   winner_weighted;
      int            step;

      result = '0;
      if (loaded[stream].size() == 0) return result;
      result.present = 1;
      foreach (loaded[stream][index])
        if (loaded[stream][index].amplitude > loaded[stream][winner].amplitude) winner = index;
      result.winner_channel = loaded[stream][winner].channel;
      result.winner_tof     = loaded[stream][winner].tof;
      if (loaded[stream].size() == 1) return result;

      foreach (loaded[stream][index])
        if (index != winner && (runner < 0 || loaded[stream][index].amplitude > loaded[stream][runner].amplitude)) runner = index;
      runner_weighted = 17'(loaded[stream][runner].amplitude) * 17'd16;
      winner_weighted = 17'(loaded[stream][winner].amplitude) * 17'(settings.share_ratio);
      step            = int'(loaded[stream][runner].channel) - int'(loaded[stream][winner].channel);
      result.shared   = (step == 1 || step == -1) && runner_weighted >= winner_weighted;
      result.rejected = !result.shared;
      return result;
    endfunction

    // One stream's part of the window, taken in arrival order
    function void load_stream(int module_index, int stream, logic [7:0] pulse, logic [22:0] start);
      logic [23:0] last;
      last = 24'(start) + 24'(settings.window_length);
      forever begin
        engine_hit_t head;
        if (stream == STREAM_WIRE) begin
          if (wire_hits[module_index].size() == 0) break;
          head = wire_hits[module_index][0];
        end else begin
          if (grid_hits[module_index].size() == 0) break;
          head = grid_hits[module_index][0];
        end

        if (compare_keys(head.pulse, head.tof, pulse, start) < 0) begin
          counts[COUNT_WINDOW_LATE]++;
        end else if (head.pulse == pulse && 24'(head.tof) <= last) begin
          if (loaded[stream].size() < depth) loaded[stream].push_back(head);
          else                               counts[COUNT_WINDOW_OVERFLOW]++;
        end else begin
          break;
        end

        if (stream == STREAM_WIRE) void'(wire_hits[module_index].pop_front());
        else                       void'(grid_hits[module_index].pop_front());
      end
    endfunction

    function void build_module(int module_index);
      while (wire_hits[module_index].size() > 0 || grid_hits[module_index].size() > 0) begin
        engine_hit_t     opening;
        stream_class_t   wire_class;
        stream_class_t   grid_class;
        expected_event_t built;
        logic [31:0]     first_id;

        // Opening key
        if (wire_hits[module_index].size() == 0) opening = grid_hits[module_index][0];
        else if (grid_hits[module_index].size() == 0) opening = wire_hits[module_index][0];
        else if (compare_keys(grid_hits[module_index][0].pulse, grid_hits[module_index][0].tof,
                              wire_hits[module_index][0].pulse, wire_hits[module_index][0].tof) < 0)
          opening = grid_hits[module_index][0];
        else
          opening = wire_hits[module_index][0];

        loaded[STREAM_WIRE].delete();
        loaded[STREAM_GRID].delete();
        load_stream(module_index, STREAM_WIRE, opening.pulse, opening.tof);
        load_stream(module_index, STREAM_GRID, opening.pulse, opening.tof);

        // Classification
        wire_class = classify(STREAM_WIRE);
        grid_class = classify(STREAM_GRID);
        if (wire_class.rejected || grid_class.rejected) begin
          counts[COUNT_REJECTED]++;
          outcomes[module_index].push_back(0);
        end else if (!wire_class.present || !grid_class.present) begin
          counts[COUNT_UNPAIRED]++;
          outcomes[module_index].push_back(0);
        end else begin
          outcomes[module_index].push_back(1);
          first_id = '1;
          for (int stream = 0; stream < 2; stream++)
            foreach (loaded[stream][index]) if (loaded[stream][index].id < first_id) first_id = loaded[stream][index].id;
          built.first_id = first_id;
          built.word     = event_word(opening.pulse, loaded[STREAM_WIRE].size(), loaded[STREAM_GRID].size(),
                                      wire_class.shared, grid_class.shared, module_index, wire_class.winner_tof,
                                      voxel_number(settings, module_index, wire_class.winner_channel, grid_class.winner_channel));
          events[module_index].push_back(built);
          counts[COUNT_EVENTS]++;
        end
      end
    endfunction

    function void build();
      for (int module_index = 0; module_index < MODULE_COUNT; module_index++) build_module(module_index);
    endfunction

    // Windows of one module that close after the given number of events
    function int windows_after(int module_index, int events_seen);
      int seen;
      seen = 0;
      foreach (outcomes[module_index][index]) begin
        if (seen == events_seen) return outcomes[module_index].size() - index;
        seen += outcomes[module_index][index];
      end
      return 0;
    endfunction
  endclass

endpackage
