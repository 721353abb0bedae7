//------------------------------------------------------------------------------
// mg_evb_scoreboard.sv : expected events and counters per segment
//------------------------------------------------------------------------------

package mg_evb_scoreboard_pkg;

  import mg_evb_model_pkg::*;

  localparam int MOST_UNCERTAIN = 10;
  localparam int MOST_REPORTED  = 12;

  typedef struct packed {
    logic           stream;
    logic [47:0]    word;
    ingest_result_t result;
    bit             uncertain;
    logic [63:0]    accept_ps;
  } accepted_hit_t;

  class mg_evb_scoreboard;
    ingest_model   ingest;
    ingest_model   ingest_before_reset;
    config_t       settings;
    config_t       settings_next;
    bit            settings_pending  = 0;
    realtime       settings_deadline = 0;
    int            depth             = DEPTH_VALUE;
    bit            pulse_free        = 0;

    accepted_hit_t hits              [$];
    logic [63:0]   observed          [MODULE_COUNT][$];
    counts_t       candidates        [$];

    int            errors            = 0;
    int            reported          = 0;
    longint        accepted_total    = 0;
    longint        matched_hits      = 0;
    longint        events_total      = 0;

    function new();
      ingest   = new();
      ingest_before_reset = new();
      settings = default_config();
      candidates.push_back(zero_counts());
    endfunction

    function counts_t zero_counts();
      counts_t counts;
      foreach (counts[index]) counts[index] = '0;
      return counts;
    endfunction

    function bit same_counts(counts_t first, counts_t second);
      foreach (first[index]) if (first[index] != second[index]) return 0;
      return 1;
    endfunction

    function void fail(string text);
      errors++;
      if (reported < MOST_REPORTED) $display("MISMATCH %s", text);
      reported++;
    endfunction

    //--------------------------------------------------------------------------
    // Inputs seen at the ports
    //--------------------------------------------------------------------------

    function void evt_edge(bit reset_pin_high, bit t0_strobe, logic [26:0] pulse_time);
      ingest.clock_edge(reset_pin_high, t0_strobe, pulse_time);
    endfunction

    // A hit taken at the instant of an evt reset may be lost, or kept with the pulses before it
    function void add_hit(int stream, logic [47:0] word, realtime accept_time, bit at_evt_reset = 0);
      accepted_hit_t hit;
      hit.stream    = stream[0];
      hit.word      = word;
      hit.result    = at_evt_reset ? ingest_before_reset.refer(word[26:0]) : ingest.refer(word[26:0]);
      hit.uncertain = at_evt_reset;
      hit.accept_ps = 64'($rtoi(accept_time * 1000.0));
      hits.push_back(hit);
      accepted_total++;
    endfunction

    function void add_event(logic [63:0] word);
      observed[word[45:44]].push_back(word);
      events_total++;
    endfunction

    // Only the hits taken at the last edge before an evt reset may be lost
    function void evt_reset(realtime uncertain_from, bit both_domains);
      foreach (hits[index])
        if (real'(hits[index].accept_ps) >= uncertain_from * 1000.0 - 0.5) hits[index].uncertain = 1;
      ingest_before_reset = new ingest;
      ingest.reset(both_domains);
    endfunction

    // Events already out must be the first ones of each module
    function void core_reset(string label);
      check_segment({label, " before core reset"}, 1);
      candidates.delete();
      candidates.push_back(zero_counts());
      settings         = default_config();
      settings_pending = 0;
    endfunction

    // A write in flight may reach the windows open around it, so both settings stay possible
    function void config_write(logic [7:0] address, logic [31:0] data, bit in_flight, realtime deadline);
      if (in_flight) begin
        settings_next     = config_after_write(settings_pending ? settings_next : settings, address, data);
        settings_pending  = 1;
        settings_deadline = deadline;
      end else begin
        settings = config_after_write(settings, address, data);
      end
    endfunction

    //--------------------------------------------------------------------------
    // Model runs
    //--------------------------------------------------------------------------

    function engine_model build_model(config_t model_settings, int dropped, int uncertain_index[$]);
      engine_model model;
      engine_hit_t hit;
      int          position;
      model = new(model_settings, depth);
      foreach (hits[index]) begin
        if (hits[index].uncertain) begin
          position = 0;
          foreach (uncertain_index[slot]) if (uncertain_index[slot] == index) position = slot;
          if (dropped[position]) continue;
        end
        case (hits[index].result.code)
          CODE_LATE:     model.counts[hits[index].stream ? COUNT_LATE_GRID : COUNT_LATE_WIRE]++;
          CODE_NO_PULSE: model.counts[hits[index].stream ? COUNT_NO_PULSE_GRID : COUNT_NO_PULSE_WIRE]++;
          default: begin
            hit.channel   = hits[index].word[45:39];
            hit.amplitude = hits[index].word[38:27];
            hit.pulse     = hits[index].result.pulse;
            hit.tof       = hits[index].result.tof;
            hit.id        = index;
            model.add_hit(hits[index].word[47:46], hits[index].stream, hit);
          end
        endcase
      end
      model.build();
      return model;
    endfunction

    // Without pulse numbers, events compare on every other field
    function bit same_event(logic [63:0] seen, logic [63:0] expected);
      return pulse_free ? seen[55:0] == expected[55:0] : seen == expected;
    endfunction

    // Observed events against one model run, module by module
    function bit compare(engine_model primary, engine_model alternative, bit prefix, bit verbose, string label);
      bit matched;
      matched = 1;
      for (int module_index = 0; module_index < MODULE_COUNT; module_index++) begin
        int expected_count;
        int observed_count;
        bit switched;
        expected_count = primary.events[module_index].size();
        observed_count = observed[module_index].size();
        switched       = 0;
        for (int index = 0; index < observed_count || (!prefix && index < expected_count); index++) begin
          logic [63:0] first_choice;
          logic [63:0] second_choice;
          bit          must_switch;
          bit          is_first;
          bit          is_second;
          bit          differ;
          if (index >= expected_count) begin
            if (verbose) fail($sformatf("%s: module %0d event %0d not expected: %s", label, module_index, index,
                                        describe_event(observed[module_index][index])));
            matched = 0;
            break;
          end
          first_choice = primary.events[module_index][index].word;
          if (index >= observed_count) begin
            if (verbose) fail($sformatf("%s: module %0d event %0d missing: %s", label, module_index, index,
                                        describe_event(first_choice)));
            matched = 0;
            break;
          end
          second_choice = first_choice;
          must_switch   = 0;
          if (alternative != null) begin
            second_choice = alternative.events[module_index][index].word;
            must_switch   = real'(hits[primary.events[module_index][index].first_id].accept_ps) > settings_deadline * 1000.0;
          end
          is_first  = same_event(observed[module_index][index], first_choice);
          is_second = same_event(observed[module_index][index], second_choice);
          differ    = first_choice != second_choice;
          if (is_second && differ) begin
            switched = 1;
          end else if (!is_first || (differ && (switched || must_switch))) begin
            if (verbose) fail($sformatf("%s: module %0d event %0d is %s, expected %s", label, module_index, index,
                                        describe_event(observed[module_index][index]), describe_event(first_choice)));
            matched = 0;
            break;
          end
        end
      end
      return matched;
    endfunction

    // Lost uncertain hits are tried in every combination
    function void check_segment(string label, bit prefix = 0);
      int          uncertain_index [$];
      counts_t     segment_counts  [$];
      counts_t     combined        [$];
      engine_model primary;
      engine_model alternative;
      int          combinations;
      bit          found;

      foreach (hits[index]) if (hits[index].uncertain) uncertain_index.push_back(index);
      if (uncertain_index.size() > MOST_UNCERTAIN) begin
        fail($sformatf("%s: %0d hits with an uncertain fate", label, uncertain_index.size()));
        uncertain_index = uncertain_index[0:MOST_UNCERTAIN-1];
      end

      combinations = 1 << uncertain_index.size();
      found        = 0;
      for (int dropped = 0; dropped < combinations; dropped++) begin
        primary     = build_model(settings, dropped, uncertain_index);
        alternative = settings_pending ? build_model(settings_next, dropped, uncertain_index) : null;
        if (compare(primary, alternative, prefix, 0, label)) begin
          if (!found) begin
            for (int module_index = 0; module_index < MODULE_COUNT; module_index++)
              foreach (observed[module_index][index])
                matched_hits += observed[module_index][index][55:52] + observed[module_index][index][51:48];
          end
          found = 1;
          segment_counts.push_back(primary.counts);
        end
      end

      if (!found) begin
        primary     = build_model(settings, 0, uncertain_index);
        alternative = settings_pending ? build_model(settings_next, 0, uncertain_index) : null;
        void'(compare(primary, alternative, prefix, 1, label));
        segment_counts.push_back(primary.counts);
      end

      // Counter candidates
      if (!prefix) begin
        foreach (candidates[earlier])
          foreach (segment_counts[later]) begin
            counts_t sum;
            bit      known;
            foreach (sum[index]) sum[index] = candidates[earlier][index] + segment_counts[later][index];
            known = 0;
            foreach (combined[seen]) if (same_counts(combined[seen], sum)) known = 1;
            if (!known && combined.size() < 64) combined.push_back(sum);
          end
        candidates = combined;
      end

      if (settings_pending) settings = settings_next;
      settings_pending = 0;
      hits.delete();
      foreach (observed[module_index]) observed[module_index].delete();
    endfunction

    // Windows still to close after the events seen, at most over the uncertain hits
    function int pending_windows();
      int uncertain_index [$];
      int most;
      most = 0;
      foreach (hits[index]) if (hits[index].uncertain && uncertain_index.size() < MOST_UNCERTAIN) uncertain_index.push_back(index);
      for (int dropped = 0; dropped < (1 << uncertain_index.size()); dropped++) begin
        engine_model model;
        model = build_model(settings, dropped, uncertain_index);
        for (int module_index = 0; module_index < MODULE_COUNT; module_index++)
          if (model.windows_after(module_index, observed[module_index].size()) > most)
            most = model.windows_after(module_index, observed[module_index].size());
      end
      return most;
    endfunction

    //--------------------------------------------------------------------------
    // Counters
    //--------------------------------------------------------------------------

    function bit counters_match(counts_t counts);
      foreach (candidates[index]) begin
        if (same_counts(candidates[index], counts)) begin
          candidates.delete();
          candidates.push_back(counts);
          return 1;
        end
      end
      return 0;
    endfunction

    // Later checks continue from the values read, so one fault is reported once
    function void report_counters(string label, counts_t counts);
      foreach (counts[index])
        if (counts[index] != candidates[0][index])
          fail($sformatf("%s: counter %s reads %0d, expected %0d", label, counter_name(index), counts[index], candidates[0][index]));
      candidates.delete();
      candidates.push_back(counts);
    endfunction

    function void set_counter(int index, logic [31:0] value);
      foreach (candidates[slot]) begin
        counts_t counts;
        counts           = candidates[slot];
        counts[index]    = value;
        candidates[slot] = counts;
      end
    endfunction

    function logic [31:0] expected_counter(int index);
      return candidates[0][index];
    endfunction
  endclass

endpackage
