//------------------------------------------------------------------------------
// evb_compare_tree.sv : winner and runner-up amplitude of one stream
//------------------------------------------------------------------------------

module evb_compare_tree #(
  parameter  int DEPTH        = 8,
  parameter  int WINNER_WIDTH = 7,
  parameter  int RUNNER_WIDTH = 7,
  localparam int LEVELS       = $clog2(DEPTH)
) (
  input  logic [LEVELS-1:0]             level_clock,
  input  logic [3:0]                    count,
  input  logic [DEPTH*12-1:0]           entry_amplitude,
  input  logic [DEPTH*WINNER_WIDTH-1:0] entry_data,
  output logic [11:0]                   winner_amplitude,
  output logic [WINNER_WIDTH-1:0]       winner_data,
  output logic [11:0]                   runner_amplitude,
  output logic [RUNNER_WIDTH-1:0]       runner_data
);

  //----------------------------------------------------------------------------
  // Entry masking
  //----------------------------------------------------------------------------

  // Entries at or above the count are forced to amplitude 0 instead of being
  // flagged. They follow every loaded hit, so they lose each tie as well.
  logic [11:0] masked_amplitude [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (4'(i) < count) begin
        masked_amplitude[i] = entry_amplitude[i*12 +: 12];
      end else begin
        masked_amplitude[i] = 12'd0;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Merge levels
  //----------------------------------------------------------------------------

  // Each list holds the first and second of a run of consecutive entries.
  // The lower list always covers the lower indices, so every tie goes to it.
  // The runner-up keeps only the low RUNNER_WIDTH bits of an entry.
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int LISTS  = ((DEPTH - 1) >> level) + 1;
    localparam int INPUTS = ((DEPTH - 1) >> (level - 1)) + 1;

    logic [11:0]             first_amplitude       [LISTS];
    logic [WINNER_WIDTH-1:0] first_data            [LISTS];
    logic [11:0]             second_amplitude      [LISTS];
    logic [RUNNER_WIDTH-1:0] second_data           [LISTS];
    logic [11:0]             next_first_amplitude  [LISTS];
    logic [WINNER_WIDTH-1:0] next_first_data       [LISTS];
    logic [11:0]             next_second_amplitude [LISTS];
    logic [RUNNER_WIDTH-1:0] next_second_data      [LISTS];

    for (genvar list = 0; list < LISTS; list++) begin : g_list
      localparam int LOWER = 2 * list;
      localparam int UPPER = 2 * list + 1;

      if (UPPER >= INPUTS) begin : g_carry

        // A lone last entry gets an empty second of amplitude 0. It ranks
        // after every other entry, so it never outranks a loaded hit.
        if (level == 1) begin : g_entry
          assign next_first_amplitude[list]  = masked_amplitude[LOWER];
          assign next_first_data[list]       = entry_data[LOWER*WINNER_WIDTH +: WINNER_WIDTH];
          assign next_second_amplitude[list] = 12'd0;
          assign next_second_data[list]      = '0;
        end else begin : g_list_copy
          assign next_first_amplitude[list]  = g_level[level-1].first_amplitude[LOWER];
          assign next_first_data[list]       = g_level[level-1].first_data[LOWER];
          assign next_second_amplitude[list] = g_level[level-1].second_amplitude[LOWER];
          assign next_second_data[list]      = g_level[level-1].second_data[LOWER];
        end

      end else if (level == 1) begin : g_pair
        logic upper_wins;

        assign upper_wins = masked_amplitude[UPPER] > masked_amplitude[LOWER];

        always_comb begin
          if (upper_wins) begin
            next_first_amplitude[list]  = masked_amplitude[UPPER];
            next_first_data[list]       = entry_data[UPPER*WINNER_WIDTH +: WINNER_WIDTH];
            next_second_amplitude[list] = masked_amplitude[LOWER];
            next_second_data[list]      = entry_data[LOWER*WINNER_WIDTH +: RUNNER_WIDTH];
          end else begin
            next_first_amplitude[list]  = masked_amplitude[LOWER];
            next_first_data[list]       = entry_data[LOWER*WINNER_WIDTH +: WINNER_WIDTH];
            next_second_amplitude[list] = masked_amplitude[UPPER];
            next_second_data[list]      = entry_data[UPPER*WINNER_WIDTH +: RUNNER_WIDTH];
          end
        end

      end else begin : g_merge
        logic [11:0]             lower_first_amplitude;
        logic [WINNER_WIDTH-1:0] lower_first_data;
        logic [11:0]             lower_second_amplitude;
        logic [RUNNER_WIDTH-1:0] lower_second_data;
        logic [11:0]             upper_first_amplitude;
        logic [WINNER_WIDTH-1:0] upper_first_data;
        logic [11:0]             upper_second_amplitude;
        logic [RUNNER_WIDTH-1:0] upper_second_data;
        logic                    upper_wins;
        logic                    upper_second_beats_lower;
        logic                    upper_first_beats_second;

        assign lower_first_amplitude  = g_level[level-1].first_amplitude[LOWER];
        assign lower_first_data       = g_level[level-1].first_data[LOWER];
        assign lower_second_amplitude = g_level[level-1].second_amplitude[LOWER];
        assign lower_second_data      = g_level[level-1].second_data[LOWER];
        assign upper_first_amplitude  = g_level[level-1].first_amplitude[UPPER];
        assign upper_first_data       = g_level[level-1].first_data[UPPER];
        assign upper_second_amplitude = g_level[level-1].second_amplitude[UPPER];
        assign upper_second_data      = g_level[level-1].second_data[UPPER];

        // Three comparisons in parallel
        assign upper_wins               = upper_first_amplitude > lower_first_amplitude;
        assign upper_second_beats_lower = upper_second_amplitude > lower_first_amplitude;
        assign upper_first_beats_second = upper_first_amplitude > lower_second_amplitude;

        always_comb begin
          if (upper_wins) begin
            next_first_amplitude[list] = upper_first_amplitude;
            next_first_data[list]      = upper_first_data;
          end else begin
            next_first_amplitude[list] = lower_first_amplitude;
            next_first_data[list]      = lower_first_data;
          end
        end

        always_comb begin
          if (upper_wins && upper_second_beats_lower) begin
            next_second_amplitude[list] = upper_second_amplitude;
            next_second_data[list]      = upper_second_data;
          end else if (upper_wins) begin
            next_second_amplitude[list] = lower_first_amplitude;
            next_second_data[list]      = lower_first_data[RUNNER_WIDTH-1:0];
          end else if (upper_first_beats_second) begin
            next_second_amplitude[list] = upper_first_amplitude;
            next_second_data[list]      = upper_first_data[RUNNER_WIDTH-1:0];
          end else begin
            next_second_amplitude[list] = lower_second_amplitude;
            next_second_data[list]      = lower_second_data;
          end
        end

      end
    end

    // Level registers
    always_ff @(posedge level_clock[level-1]) begin
      for (int index = 0; index < LISTS; index++) begin
        first_amplitude[index]  <= next_first_amplitude[index];
        first_data[index]       <= next_first_data[index];
        second_amplitude[index] <= next_second_amplitude[index];
        second_data[index]      <= next_second_data[index];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Result
  //----------------------------------------------------------------------------

  assign winner_amplitude = g_level[LEVELS].first_amplitude[0];
  assign winner_data      = g_level[LEVELS].first_data[0];
  assign runner_amplitude = g_level[LEVELS].second_amplitude[0];
  assign runner_data      = g_level[LEVELS].second_data[0];

endmodule
