// ---------------------------------------------------------------------------
// cfe_vote.sv
// Neighbor vote and candidate select
// ---------------------------------------------------------------------------

module cfe_vote #(
  parameter int CANDIDATES = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      candidate_valid,
  input  logic [CANDIDATES*13-1:0]  candidate_velocity,
  input  logic [CANDIDATES*10-1:0]  candidate_error,
  input  logic [CANDIDATES-1:0]     candidate_enable,
  input  logic [15:0]               candidate_power,
  input  logic                      candidate_invalid,
  input  logic                      candidate_error_sequence,
  input  logic [8:0]                candidate_gate,
  input  logic                      candidate_last_gate,
  input  logic [7:0]                candidate_line,
  input  logic                      candidate_generation,

  // Only the threshold, tolerance and weight fields are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [58:0]               bank0_config,
  input  logic [58:0]               bank1_config,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      neighbor_read_enable,
  output logic [8:0]                neighbor_read_address,
  input  logic [31:0]               neighbor_read_data,
  output logic                      neighbor_write_enable,
  output logic [8:0]                neighbor_write_address,
  output logic [31:0]               neighbor_write_data,

  output logic                      result_valid,
  output logic [31:0]               result_data,
  output logic                      result_last_gate,
  output logic [7:0]                result_line,
  output logic                      result_sequence_error
);

  // -------------------------------------------------------------------------
  // Velocity intervals
  // -------------------------------------------------------------------------

  // Velocities within the tolerance of u form the circular interval [low, high]
  typedef struct packed {
    logic        wrap;
    logic [12:0] low;
    logic [12:0] high;
  } bound_t;

  typedef struct packed {
    logic        vote;
    bound_t      bound;
  } neighbor_t;

  function automatic bound_t velocity_bound(input logic [12:0] velocity, input logic [11:0] tolerance);
    logic [13:0] low;
    logic [13:0] high;
    low  = {1'b0, velocity} - {2'b00, tolerance};
    high = {1'b0, velocity} + {2'b00, tolerance};
    return {low[13] | high[13], low[12:0], high[12:0]};
  endfunction

  // Newer field first, then older, for the field tagged with the line
  function automatic neighbor_t field_neighbor(input logic [31:0] word, input logic [1:0] tag,
                                               input logic [11:0] tolerance);
    logic        newer_match;
    logic        older_match;
    logic [13:0] field;
    newer_match = word[15:14] == tag;
    older_match = word[31:30] == tag;
    field       = newer_match ? word[13:0] : word[29:16];
    return {(newer_match | older_match) & field[13], velocity_bound(field[12:0], tolerance)};
  endfunction

  // Comparators and lane adders are written as carry chains. Synthesis maps
  // them to about a fifth fewer cells than the generic operators, and the
  // loop stages still close.
  function automatic logic agrees(input logic [12:0] velocity, input bound_t bound);
    logic above_low;
    logic below_high;
    above_low  = 1'b1;
    below_high = 1'b1;
    for (int i = 0; i < 13; i++) begin
      above_low  = (velocity[i] & ~bound.low[i]) | (~(velocity[i] ^ bound.low[i]) & above_low);
      below_high = (bound.high[i] & ~velocity[i]) | (~(bound.high[i] ^ velocity[i]) & below_high);
    end
    return bound.wrap ? (above_low | below_high) : (above_low & below_high);
  endfunction

  function automatic logic no_less(input logic [11:0] left, input logic [11:0] right);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 12; i++) begin
      result = (left[i] & ~right[i]) | (~(left[i] ^ right[i]) & result);
    end
    return result;
  endfunction

  function automatic logic [11:0] sum12(input logic [11:0] left, input logic [11:0] right);
    logic [11:0] result;
    logic        carry;
    carry = 1'b0;
    for (int i = 0; i < 12; i++) begin
      result[i] = left[i] ^ right[i] ^ carry;
      carry     = (left[i] & right[i]) | (carry & (left[i] ^ right[i]));
    end
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Entry: configuration, flags, line record
  // -------------------------------------------------------------------------

  logic [15:0] entry_threshold;
  logic [11:0] entry_tolerance;
  logic [15:0] entry_power;
  logic        entry_below;
  logic        entry_invalid;
  logic        entry_vote;
  logic        entry_first_gate;
  logic        entry_second_gate;
  logic [7:0]  entry_line_near;
  logic [7:0]  entry_line_far;

  assign entry_threshold   = candidate_generation ? bank1_config[38:23] : bank0_config[38:23];
  assign entry_tolerance   = candidate_generation ? bank1_config[50:39] : bank0_config[50:39];
  assign entry_power       = candidate_error_sequence ? 16'd0 : candidate_power;
  assign entry_below       = entry_power < entry_threshold;
  assign entry_invalid     = candidate_invalid | candidate_error_sequence;
  assign entry_vote        = ~entry_invalid & ~entry_below;
  assign entry_first_gate  = candidate_gate == 9'd0;
  assign entry_second_gate = candidate_gate == 9'd1;
  assign entry_line_near   = candidate_line - 8'd1;
  assign entry_line_far    = candidate_line - 8'd2;

  // Complete-line record
  logic        record_generation;
  logic [1:0]  record_valid;
  logic [7:0]  record_newest;
  logic [7:0]  record_oldest;
  logic        run_active;
  logic [7:0]  run_line;
  logic [8:0]  run_next_gate;

  logic        entry_new_generation;
  logic [1:0]  entry_record_valid;
  logic        entry_near_complete;
  logic        entry_far_complete;
  logic        entry_in_order;

  assign entry_new_generation = candidate_generation != record_generation;
  assign entry_record_valid   = entry_new_generation ? 2'b00 : record_valid;
  assign entry_near_complete  = (candidate_line != 8'd0) &
                                ((entry_record_valid[0] & (record_newest == entry_line_near)) |
                                 (entry_record_valid[1] & (record_oldest == entry_line_near)));
  assign entry_far_complete   = (candidate_line > 8'd1) &
                                ((entry_record_valid[0] & (record_newest == entry_line_far)) |
                                 (entry_record_valid[1] & (record_oldest == entry_line_far)));
  assign entry_in_order       = entry_first_gate |
                                (run_active & ~entry_new_generation & (candidate_line == run_line) &
                                 (candidate_gate == run_next_gate));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_generation <= 1'b0;
      record_valid      <= 2'b00;
      record_newest     <= '0;
      record_oldest     <= '0;
      run_active        <= 1'b0;
      run_line          <= '0;
      run_next_gate     <= '0;
    end else if (candidate_valid) begin
      record_generation <= candidate_generation;
      run_active        <= entry_in_order;
      run_line          <= candidate_line;
      run_next_gate     <= candidate_gate + 9'd1;
      if (candidate_last_gate & entry_in_order) begin
        record_valid  <= {entry_record_valid[0], 1'b1};
        record_newest <= candidate_line;
        record_oldest <= record_newest;
      end else begin
        record_valid  <= entry_record_valid;
      end
    end
  end

  // Results one, two and three places earlier
  typedef struct packed {
    logic        vote;
    logic [7:0]  line;
    logic [8:0]  gate;
  } history_t;

  history_t [2:0] history;
  logic        entry_current2;
  logic        entry_current3;

  assign entry_current2 = (candidate_gate >= 9'd2) & history[1].vote & (history[1].line == candidate_line) &
                          (history[1].gate == candidate_gate - 9'd2);
  assign entry_current3 = (candidate_gate >= 9'd3) & history[2].vote & (history[2].line == candidate_line) &
                          (history[2].gate == candidate_gate - 9'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (candidate_valid) begin
      history[0] <= {entry_vote, candidate_line, candidate_gate};
      history[1] <= history[0];
      history[2] <= history[1];
    end
  end

  // -------------------------------------------------------------------------
  // Neighbor memory window
  // -------------------------------------------------------------------------

  // Gate g reads word g + 3, which becomes word g' + 1 of gate g' = g + 2 and
  // is on the read data or in the held word by then. Words 0 to 2 are needed
  // before any read of the line, so their last writes are kept in shadows.
  assign neighbor_read_enable  = candidate_valid & ~candidate_last_gate;
  assign neighbor_read_address = candidate_gate + 9'd3;

  logic        read_pending;
  logic        entry_previous;
  logic [31:0] held_word;
  logic [31:0] shadow [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending   <= 1'b0;
      entry_previous <= 1'b0;
    end else begin
      read_pending   <= neighbor_read_enable;
      entry_previous <= candidate_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word <= '0;
    end else if (read_pending) begin
      held_word <= neighbor_read_data;
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_shadow
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow[w] <= '0;
      end else if (neighbor_write_enable && neighbor_write_address == 9'(w)) begin
        shadow[w] <= neighbor_write_data;
      end
    end
  end

  logic [31:0] entry_fresh_word;
  neighbor_t   entry_fresh_near;
  neighbor_t   entry_fresh_far;
  neighbor_t   entry_first_near;
  neighbor_t   entry_first_far;

  assign entry_fresh_word = entry_first_gate  ? shadow[1] :
                            entry_second_gate ? shadow[2] :
                            entry_previous    ? neighbor_read_data : held_word;
  assign entry_fresh_near = field_neighbor(entry_fresh_word, entry_line_near[1:0], entry_tolerance);
  assign entry_fresh_far  = field_neighbor(entry_fresh_word, entry_line_far[1:0], entry_tolerance);
  assign entry_first_near = field_neighbor(shadow[0], entry_line_near[1:0], entry_tolerance);
  assign entry_first_far  = field_neighbor(shadow[0], entry_line_far[1:0], entry_tolerance);

  // Words g - 1, g and g + 1 for lines l - 1 (near) and l - 2 (far)
  neighbor_t [2:0] window_near;
  neighbor_t [2:0] window_far;
  logic [15:0] window_middle_newer;
  logic [15:0] window_right_newer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_near         <= '0;
      window_far          <= '0;
      window_middle_newer <= '0;
      window_right_newer  <= '0;
    end else if (candidate_valid) begin
      window_near[0]      <= window_near[1];
      window_far[0]       <= window_far[1];
      window_near[1]      <= entry_first_gate ? entry_first_near : window_near[2];
      window_far[1]       <= entry_first_gate ? entry_first_far  : window_far[2];
      window_near[2]      <= entry_fresh_near;
      window_far[2]       <= entry_fresh_far;
      window_middle_newer <= entry_first_gate ? shadow[0][15:0] : window_right_newer;
      window_right_newer  <= entry_fresh_word[15:0];
    end
  end

  // -------------------------------------------------------------------------
  // Compare stage: disagreements with the previous lines
  // -------------------------------------------------------------------------

  logic                     compare_valid;
  logic [CANDIDATES*13-1:0] compare_velocity;
  logic [CANDIDATES*10-1:0] compare_error;
  logic [CANDIDATES-1:0]    compare_enable;
  logic [15:0]              compare_power;
  logic                     compare_below;
  logic                     compare_invalid;
  logic                     compare_sequence_error;
  logic [8:0]               compare_gate;
  logic                     compare_last_gate;
  logic [7:0]               compare_line;
  logic                     compare_generation;
  logic                     compare_near_complete;
  logic                     compare_far_complete;
  logic                     compare_current2;
  logic                     compare_current3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_velocity       <= '0;
      compare_error          <= '0;
      compare_enable         <= '0;
      compare_power          <= '0;
      compare_below          <= 1'b0;
      compare_invalid        <= 1'b0;
      compare_sequence_error <= 1'b0;
      compare_gate           <= '0;
      compare_last_gate      <= 1'b0;
      compare_line           <= '0;
      compare_generation     <= 1'b0;
      compare_near_complete  <= 1'b0;
      compare_far_complete   <= 1'b0;
      compare_current2       <= 1'b0;
      compare_current3       <= 1'b0;
    end else if (candidate_valid) begin
      compare_velocity       <= candidate_velocity;
      compare_error          <= candidate_error;
      compare_enable         <= candidate_enable;
      compare_power          <= entry_power;
      compare_below          <= entry_below;
      compare_invalid        <= entry_invalid;
      compare_sequence_error <= candidate_error_sequence;
      compare_gate           <= candidate_gate;
      compare_last_gate      <= candidate_last_gate;
      compare_line           <= candidate_line;
      compare_generation     <= candidate_generation;
      compare_near_complete  <= entry_near_complete;
      compare_far_complete   <= entry_far_complete;
      compare_current2       <= entry_current2;
      compare_current3       <= entry_current3;
    end
  end

  logic [5:0]   neighbor_vote;
  bound_t [5:0] neighbor_bound;
  logic [2:0]   compare_count [CANDIDATES];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      neighbor_vote[2*i]      = compare_near_complete & window_near[i].vote;
      neighbor_vote[2*i + 1]  = compare_far_complete  & window_far[i].vote;
      neighbor_bound[2*i]     = window_near[i].bound;
      neighbor_bound[2*i + 1] = window_far[i].bound;
    end
    // Gate g - 1 exists from gate 1 on, gate g + 1 up to gate G - 2
    if (compare_gate == 9'd0) begin
      neighbor_vote[1:0] = 2'b00;
    end
    if (compare_last_gate) begin
      neighbor_vote[5:4] = 2'b00;
    end
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      compare_count[j] = '0;
      for (int k = 0; k < 6; k++) begin
        logic disagree;
        disagree         = neighbor_vote[k] & ~agrees(compare_velocity[13*j +: 13], neighbor_bound[k]);
        compare_count[j] = compare_count[j] + {2'b00, disagree};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Score stage (loop, first cycle): gates g - 2 and g - 3, then the score
  // -------------------------------------------------------------------------

  logic                     score_valid;
  logic [CANDIDATES*13-1:0] score_velocity;
  logic [CANDIDATES*10-1:0] score_error;
  logic [CANDIDATES-1:0]    score_enable;
  logic [2:0]               score_count [CANDIDATES];
  logic [15:0]              score_power;
  logic                     score_below;
  logic                     score_invalid;
  logic                     score_sequence_error;
  logic [8:0]               score_gate;
  logic                     score_last_gate;
  logic [7:0]               score_line;
  logic                     score_generation;
  logic                     score_current2;
  logic                     score_current3;
  logic [15:0]              score_newer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_velocity       <= '0;
      score_error          <= '0;
      score_enable         <= '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        score_count[j]     <= '0;
      end
      score_power          <= '0;
      score_below          <= 1'b0;
      score_invalid        <= 1'b0;
      score_sequence_error <= 1'b0;
      score_gate           <= '0;
      score_last_gate      <= 1'b0;
      score_line           <= '0;
      score_generation     <= 1'b0;
      score_current2       <= 1'b0;
      score_current3       <= 1'b0;
      score_newer          <= '0;
    end else if (compare_valid) begin
      score_velocity       <= compare_velocity;
      score_error          <= compare_error;
      score_enable         <= compare_enable;
      for (int j = 0; j < CANDIDATES; j++) begin
        score_count[j]     <= compare_count[j];
      end
      score_power          <= compare_power;
      score_below          <= compare_below;
      score_invalid        <= compare_invalid;
      score_sequence_error <= compare_sequence_error;
      score_gate           <= compare_gate;
      score_last_gate      <= compare_last_gate;
      score_line           <= compare_line;
      score_generation     <= compare_generation;
      score_current2       <= compare_current2;
      score_current3       <= compare_current3;
      score_newer          <= window_middle_newer;
    end
  end

  // Intervals of the decided velocities of gates g - 2 and g - 3
  bound_t      loop_bound2;
  bound_t      loop_bound3;

  // Weight times 0 to 8 disagreements
  logic [7:0]  score_weight;
  logic [10:0] score_multiple [9];
  logic [11:0] score_sum [CANDIDATES];

  assign score_weight = score_generation ? bank1_config[58:51] : bank0_config[58:51];

  always_comb begin
    score_multiple[0] = '0;
    score_multiple[1] = {3'b000, score_weight};
    score_multiple[2] = {2'b00, score_weight, 1'b0};
    score_multiple[3] = {3'b000, score_weight} + {2'b00, score_weight, 1'b0};
    score_multiple[4] = {1'b0, score_weight, 2'b00};
    score_multiple[5] = {3'b000, score_weight} + {1'b0, score_weight, 2'b00};
    score_multiple[6] = {score_multiple[3][9:0], 1'b0};
    score_multiple[7] = {score_weight, 3'b000} - {3'b000, score_weight};
    score_multiple[8] = {score_weight, 3'b000};
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      logic       disagree2;
      logic       disagree3;
      logic [3:0] count;
      disagree2    = score_current2 & ~agrees(score_velocity[13*j +: 13], loop_bound2);
      disagree3    = score_current3 & ~agrees(score_velocity[13*j +: 13], loop_bound3);
      count        = {1'b0, score_count[j]} + {3'b000, disagree2} + {3'b000, disagree3};
      score_sum[j] = sum12(12'(score_error[10*j +: 10]), 12'(score_multiple[count]));
    end
  end

  // -------------------------------------------------------------------------
  // Select stage (loop, second cycle): lowest score, lowest lane on a tie
  // -------------------------------------------------------------------------

  logic                     select_valid;
  logic [CANDIDATES*13-1:0] select_velocity;
  logic [CANDIDATES-1:0]    select_enable;
  logic [11:0]              select_score [CANDIDATES];
  logic [15:0]              select_power;
  logic                     select_below;
  logic                     select_invalid;
  logic                     select_sequence_error;
  logic [8:0]               select_gate;
  logic                     select_last_gate;
  logic [7:0]               select_line;
  logic                     select_generation;
  logic [15:0]              select_newer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= score_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_velocity       <= '0;
      select_enable         <= '0;
      for (int j = 0; j < CANDIDATES; j++) begin
        select_score[j]     <= '0;
      end
      select_power          <= '0;
      select_below          <= 1'b0;
      select_invalid        <= 1'b0;
      select_sequence_error <= 1'b0;
      select_gate           <= '0;
      select_last_gate      <= 1'b0;
      select_line           <= '0;
      select_generation     <= 1'b0;
      select_newer          <= '0;
    end else if (score_valid) begin
      select_velocity       <= score_velocity;
      select_enable         <= score_enable;
      for (int j = 0; j < CANDIDATES; j++) begin
        select_score[j]     <= score_sum[j];
      end
      select_power          <= score_power;
      select_below          <= score_below;
      select_invalid        <= score_invalid;
      select_sequence_error <= score_sequence_error;
      select_gate           <= score_gate;
      select_last_gate      <= score_last_gate;
      select_line           <= score_line;
      select_generation     <= score_generation;
      select_newer          <= score_newer;
    end
  end

  // Every lane is compared with every other at once. The interval of each
  // lane is formed beside the comparison and selected with the velocity, so
  // that the next compare needs no adder.
  logic [11:0]           select_tolerance;
  logic [CANDIDATES-1:0] select_lower [CANDIDATES];
  logic [CANDIDATES-1:0] select_winner;
  logic [12:0]           select_decision;
  bound_t                select_bound;

  assign select_tolerance = select_generation ? bank1_config[50:39] : bank0_config[50:39];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        select_lower[i][j] = (i < j) && no_less(select_score[j], select_score[i]);
      end
    end
    for (int j = 0; j < CANDIDATES; j++) begin
      select_winner[j] = select_enable[j];
      for (int i = 0; i < CANDIDATES; i++) begin
        if (i < j) begin
          select_winner[j] = select_winner[j] & (~select_enable[i] | ~select_lower[i][j]);
        end else if (i > j) begin
          select_winner[j] = select_winner[j] & (~select_enable[i] | select_lower[j][i]);
        end
      end
    end
    // With no lane enabled the decision is velocity 0. The enables are tested
    // rather than the winners to keep the test off the loop path.
    select_decision = '0;
    select_bound    = (select_enable == '0) ? velocity_bound(13'd0, select_tolerance) : '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      select_decision = select_decision | ({13{select_winner[j]}} & select_velocity[13*j +: 13]);
      select_bound    = select_bound | ({27{select_winner[j]}} &
                                         velocity_bound(select_velocity[13*j +: 13], select_tolerance));
    end
  end

  // Gate g - 2 is the result in the select stage, or the last one decided
  // when the select stage is empty.
  bound_t last_bound;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bound <= '0;
    end else if (select_valid) begin
      last_bound <= select_bound;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_bound2 <= '0;
      loop_bound3 <= '0;
    end else if (score_valid) begin
      loop_bound2 <= select_valid ? select_bound : last_bound;
      loop_bound3 <= loop_bound2;
    end
  end

  // -------------------------------------------------------------------------
  // Result and neighbor write
  // -------------------------------------------------------------------------

  logic select_vote;

  assign select_vote = ~select_invalid & ~select_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid          <= 1'b0;
      neighbor_write_enable <= 1'b0;
    end else begin
      result_valid          <= select_valid;
      neighbor_write_enable <= select_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_data            <= '0;
      result_last_gate       <= 1'b0;
      result_line            <= '0;
      result_sequence_error  <= 1'b0;
      neighbor_write_address <= '0;
      neighbor_write_data    <= '0;
    end else if (select_valid) begin
      result_data[12:0]      <= (select_below | select_sequence_error) ? 13'd0 : select_decision;
      result_data[28:13]     <= select_power;
      result_data[29]        <= select_gate == 9'd0;
      result_data[30]        <= select_below;
      result_data[31]        <= select_invalid;
      result_last_gate       <= select_last_gate;
      result_line            <= select_line;
      result_sequence_error  <= select_sequence_error;
      neighbor_write_address <= select_gate;
      neighbor_write_data    <= {select_newer, select_line[1:0], select_vote, select_decision};
    end
  end

endmodule
