// ---------------------------------------------------------------------------
// vote_in_order_fix1_miter.sv
// Repaired vote against its in-order mutant
// ---------------------------------------------------------------------------

module vote_in_order_fix1_miter #(
  parameter int CANDIDATES = 9
) (
  input logic                     clk,
  input logic                     rst_n,

  input logic                     candidate_valid,
  input logic [CANDIDATES*13-1:0] candidate_velocity,
  input logic [CANDIDATES*10-1:0] candidate_error,
  input logic [CANDIDATES-1:0]    candidate_enable,
  input logic [15:0]              candidate_power,
  input logic                     candidate_invalid,
  input logic                     candidate_error_sequence,
  input logic [8:0]               candidate_gate,
  input logic                     candidate_last_gate,
  input logic [7:0]               candidate_line,
  input logic                     candidate_generation,
  input logic                     activation,
  input logic [58:0]              bank0_config,
  input logic [58:0]              bank1_config,
  input logic [31:0]              neighbor_read_data
);

  // ---------------------------------------------------------------------------
  // Reference and mutant
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        neighbor_read_enable;
    logic [8:0]  neighbor_read_address;
    logic        neighbor_write_enable;
    logic [8:0]  neighbor_write_address;
    logic [31:0] neighbor_write_data;
    logic        result_valid;
    logic [31:0] result_data;
    logic        result_last_gate;
    logic [7:0]  result_line;
    logic        result_sequence_error;
  } vote_outputs_t;

  vote_outputs_t reference;
  vote_outputs_t mutant;

  cfe_vote #(
    .CANDIDATES (CANDIDATES)
  ) u_reference (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .candidate_valid          (candidate_valid),
    .candidate_velocity       (candidate_velocity),
    .candidate_error          (candidate_error),
    .candidate_enable         (candidate_enable),
    .candidate_power          (candidate_power),
    .candidate_invalid        (candidate_invalid),
    .candidate_error_sequence (candidate_error_sequence),
    .candidate_gate           (candidate_gate),
    .candidate_last_gate      (candidate_last_gate),
    .candidate_line           (candidate_line),
    .candidate_generation     (candidate_generation),
    .activation               (activation),
    .bank0_config             (bank0_config),
    .bank1_config             (bank1_config),
    .neighbor_read_enable     (reference.neighbor_read_enable),
    .neighbor_read_address    (reference.neighbor_read_address),
    .neighbor_read_data       (neighbor_read_data),
    .neighbor_write_enable    (reference.neighbor_write_enable),
    .neighbor_write_address   (reference.neighbor_write_address),
    .neighbor_write_data      (reference.neighbor_write_data),
    .result_valid             (reference.result_valid),
    .result_data              (reference.result_data),
    .result_last_gate         (reference.result_last_gate),
    .result_line              (reference.result_line),
    .result_sequence_error    (reference.result_sequence_error)
  );

  cfe_vote_mutant #(
    .CANDIDATES (CANDIDATES)
  ) u_mutant (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .candidate_valid          (candidate_valid),
    .candidate_velocity       (candidate_velocity),
    .candidate_error          (candidate_error),
    .candidate_enable         (candidate_enable),
    .candidate_power          (candidate_power),
    .candidate_invalid        (candidate_invalid),
    .candidate_error_sequence (candidate_error_sequence),
    .candidate_gate           (candidate_gate),
    .candidate_last_gate      (candidate_last_gate),
    .candidate_line           (candidate_line),
    .candidate_generation     (candidate_generation),
    .activation               (activation),
    .bank0_config             (bank0_config),
    .bank1_config             (bank1_config),
    .neighbor_read_enable     (mutant.neighbor_read_enable),
    .neighbor_read_address    (mutant.neighbor_read_address),
    .neighbor_read_data       (neighbor_read_data),
    .neighbor_write_enable    (mutant.neighbor_write_enable),
    .neighbor_write_address   (mutant.neighbor_write_address),
    .neighbor_write_data      (mutant.neighbor_write_data),
    .result_valid             (mutant.result_valid),
    .result_data              (mutant.result_data),
    .result_last_gate         (mutant.result_last_gate),
    .result_line              (mutant.result_line),
    .result_sequence_error    (mutant.result_sequence_error)
  );

  // ---------------------------------------------------------------------------
  // Input rule
  // ---------------------------------------------------------------------------

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Power-up starts in the core reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Selenga-CFE Specification, sections 3.2, 3.3, 7 and 8.2: the gate index is
  // the position in the firing from 0, a final firing gives one result per
  // gate in pipeline order, and an activation happens only at the first
  // sample of a firing and reaches the vote entry in that sample's cycle. A
  // result with gate g > 0 therefore follows gate g - 1 of the same line and
  // generation, with no other result and no activation in between, and the
  // firing ends at its last gate.
  logic       firing_open;
  logic [8:0] firing_gate;
  logic [7:0] firing_line;
  logic       firing_generation;
  logic       activation_since;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      firing_open      <= 1'b0;
      activation_since <= 1'b0;
    end else if (candidate_valid) begin
      firing_open       <= !candidate_last_gate;
      firing_gate       <= candidate_gate;
      firing_line       <= candidate_line;
      firing_generation <= candidate_generation;
      activation_since  <= 1'b0;
    end else if (activation) begin
      activation_since <= 1'b1;
    end
  end

`ifndef DROP_INPUT_RULE
  always_comb begin
    if (rst_n && candidate_valid && candidate_gate != 9'd0) begin
      assume (firing_open);
      assume (candidate_gate == firing_gate + 9'd1);
      assume (candidate_line == firing_line);
      assume (candidate_generation == firing_generation);
      assume (!activation && !activation_since);
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Every output equal in every cycle
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (reference == mutant);
  end

  // ---------------------------------------------------------------------------
  // Induction strengthening
  // ---------------------------------------------------------------------------

  // Both copies hold the same state, and an open firing matches the run
  // registers of the vote, so that one step of induction closes. The
  // selftest leaves these out and is judged on the outputs alone.
`ifndef DROP_INPUT_RULE
  always_comb begin
    assert (u_reference.activation_owed        == u_mutant.activation_owed);
    assert (u_reference.record_valid           == u_mutant.record_valid);
    assert (u_reference.record_newest          == u_mutant.record_newest);
    assert (u_reference.record_oldest          == u_mutant.record_oldest);
    assert (u_reference.run_active             == u_mutant.run_active);
    assert (u_reference.run_line               == u_mutant.run_line);
    assert (u_reference.run_next_gate          == u_mutant.run_next_gate);
    assert (u_reference.history                == u_mutant.history);
    assert (u_reference.read_pending           == u_mutant.read_pending);
    assert (u_reference.entry_previous         == u_mutant.entry_previous);
    assert (u_reference.held_word              == u_mutant.held_word);
    assert (u_reference.window_near            == u_mutant.window_near);
    assert (u_reference.window_far             == u_mutant.window_far);
    assert (u_reference.window_middle_newer    == u_mutant.window_middle_newer);
    assert (u_reference.window_right_newer     == u_mutant.window_right_newer);
    assert (u_reference.compare_valid          == u_mutant.compare_valid);
    assert (u_reference.compare_velocity       == u_mutant.compare_velocity);
    assert (u_reference.compare_error          == u_mutant.compare_error);
    assert (u_reference.compare_enable         == u_mutant.compare_enable);
    assert (u_reference.compare_power          == u_mutant.compare_power);
    assert (u_reference.compare_below          == u_mutant.compare_below);
    assert (u_reference.compare_invalid        == u_mutant.compare_invalid);
    assert (u_reference.compare_sequence_error == u_mutant.compare_sequence_error);
    assert (u_reference.compare_gate           == u_mutant.compare_gate);
    assert (u_reference.compare_last_gate      == u_mutant.compare_last_gate);
    assert (u_reference.compare_line           == u_mutant.compare_line);
    assert (u_reference.compare_generation     == u_mutant.compare_generation);
    assert (u_reference.compare_near_complete  == u_mutant.compare_near_complete);
    assert (u_reference.compare_far_complete   == u_mutant.compare_far_complete);
    assert (u_reference.compare_current2       == u_mutant.compare_current2);
    assert (u_reference.compare_current3       == u_mutant.compare_current3);
    assert (u_reference.score_valid            == u_mutant.score_valid);
    assert (u_reference.score_velocity         == u_mutant.score_velocity);
    assert (u_reference.score_error            == u_mutant.score_error);
    assert (u_reference.score_enable           == u_mutant.score_enable);
    assert (u_reference.score_power            == u_mutant.score_power);
    assert (u_reference.score_below            == u_mutant.score_below);
    assert (u_reference.score_invalid          == u_mutant.score_invalid);
    assert (u_reference.score_sequence_error   == u_mutant.score_sequence_error);
    assert (u_reference.score_gate             == u_mutant.score_gate);
    assert (u_reference.score_last_gate        == u_mutant.score_last_gate);
    assert (u_reference.score_line             == u_mutant.score_line);
    assert (u_reference.score_generation       == u_mutant.score_generation);
    assert (u_reference.score_current2         == u_mutant.score_current2);
    assert (u_reference.score_current3         == u_mutant.score_current3);
    assert (u_reference.score_newer            == u_mutant.score_newer);
    assert (u_reference.loop_bound2            == u_mutant.loop_bound2);
    assert (u_reference.loop_bound3            == u_mutant.loop_bound3);
    assert (u_reference.last_bound             == u_mutant.last_bound);
    assert (u_reference.select_valid           == u_mutant.select_valid);
    assert (u_reference.select_velocity        == u_mutant.select_velocity);
    assert (u_reference.select_enable          == u_mutant.select_enable);
    assert (u_reference.select_power           == u_mutant.select_power);
    assert (u_reference.select_below           == u_mutant.select_below);
    assert (u_reference.select_invalid         == u_mutant.select_invalid);
    assert (u_reference.select_sequence_error  == u_mutant.select_sequence_error);
    assert (u_reference.select_gate            == u_mutant.select_gate);
    assert (u_reference.select_last_gate       == u_mutant.select_last_gate);
    assert (u_reference.select_line            == u_mutant.select_line);
    assert (u_reference.select_generation      == u_mutant.select_generation);
    assert (u_reference.select_newer           == u_mutant.select_newer);
    for (int w = 0; w < 3; w++) begin
      assert (u_reference.shadow[w] == u_mutant.shadow[w]);
    end
    for (int j = 0; j < CANDIDATES; j++) begin
      assert (u_reference.score_count[j]  == u_mutant.score_count[j]);
      assert (u_reference.select_score[j] == u_mutant.select_score[j]);
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (u_reference.activation_owed == activation_since);
    end
    if (rst_n && firing_open) begin
      assert (u_reference.run_active);
      assert (u_reference.run_line          == firing_line);
      assert (u_reference.run_next_gate     == firing_gate + 9'd1);
    end
  end
`endif

endmodule
