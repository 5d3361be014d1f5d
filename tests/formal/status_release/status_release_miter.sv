// ---------------------------------------------------------------------------
// status_release_miter.sv
// Configuration CDC against its status-release mutant, two clocks
// ---------------------------------------------------------------------------

// One step of formal_clock stands for 2.5 ns. clk_cf has a period of exactly
// 4 steps (10 ns). Every half period of hclk lasts 3 to 5 steps, so that its
// period lies between 15 and 25 ns around the nominal 20 ns and its phase
// against clk_cf drifts freely.
module status_release_miter (
  input logic        formal_clock,
  input logic        hclk_toggle,
  input logic        rst_cf_n,
  input logic        hresetn,

  input logic [58:0] hold_config,
  input logic        transfer_start,
  input logic        transfer_flush,
  input logic        pending_taken,
  input logic        configured,
  input logic        core_overflow,
  input logic        core_sequence_error,
  input logic [15:0] core_dropped_lines
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic       clk_cf;
  logic       clk_cf_phase;
  logic       hclk;
  logic [2:0] hclk_steps;

  always_ff @(posedge formal_clock) begin
    clk_cf_phase <= !clk_cf_phase;
    if (clk_cf_phase) begin
      clk_cf <= !clk_cf;
    end
  end

  always_ff @(posedge formal_clock) begin
    if ((hclk_steps >= 3'd3 && hclk_toggle) || hclk_steps >= 3'd5) begin
      hclk       <= !hclk;
      hclk_steps <= 3'd1;
    end else begin
      hclk_steps <= hclk_steps + 3'd1;
    end
  end

  always_comb begin
    assume (hclk_steps >= 3'd1 && hclk_steps <= 3'd5);
  end

  logic clk_cf_q;
  logic hclk_q;
  logic clk_cf_rise;
  logic hclk_rise;

  always_ff @(posedge formal_clock) begin
    clk_cf_q <= clk_cf;
    hclk_q   <= hclk;
  end

  assign clk_cf_rise = clk_cf && !clk_cf_q;
  assign hclk_rise   = hclk && !hclk_q;

  // ---------------------------------------------------------------------------
  // Resets as the top connects them
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic hold_rst_n;

  cfe_reset_sync u_core_reset_sync (
    .clk        (clk_cf),
    .rst_n      (rst_cf_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  cfe_reset_sync u_hold_reset_sync (
    .clk        (hclk),
    .rst_n      (hresetn | rst_cf_n),
    .scan_mode  (1'b0),
    .rst_sync_n (hold_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Input rule
  // ---------------------------------------------------------------------------

  logic       started = 1'b0;
  logic       powered = 1'b0;
  logic [2:0] powerup_edges = 3'd0;
  logic       rst_cf_n_q;
  logic       hresetn_q;
  logic [4:0] core_reset_steps;
  logic [2:0] bus_reset_edges;

  always_ff @(posedge formal_clock) begin
    started    <= 1'b1;
    rst_cf_n_q <= rst_cf_n;
    hresetn_q  <= hresetn;

    if (!powered && hclk_rise) begin
      powerup_edges <= powerup_edges + 3'd1;
    end
    if (powerup_edges >= 3'd4) begin
      powered <= 1'b1;
    end

    if (rst_cf_n) begin
      core_reset_steps <= 5'd0;
    end else if (core_reset_steps != 5'd31) begin
      core_reset_steps <= core_reset_steps + 5'd1;
    end

    if (hresetn) begin
      bus_reset_edges <= 3'd0;
    end else if (hclk_rise && bus_reset_edges != 3'd7) begin
      bus_reset_edges <= bus_reset_edges + 3'd1;
    end
  end

  always_comb begin
    // Selenga-CFE Specification, section 9.3: at power-up both resets are
    // low together for at least 4 hclk periods
    if (!powered) begin
      assume (!rst_cf_n && !hresetn);
    end

`ifndef DROP_INPUT_RULE
    // Section 9.2: rst_cf_n is low for at least 4 clk_cf periods (16 steps)
    if (started && !rst_cf_n_q && rst_cf_n) begin
      assume (core_reset_steps >= 5'd16);
    end
`endif

    // Section 9.3: hresetn is low for at least 4 hclk periods and is
    // released in step with hclk, in the high phase after a rising edge
    if (started && !hresetn_q && hresetn) begin
      assume (bus_reset_edges >= 3'd4);
      assume (hclk && hclk_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference and mutant
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        transfer_pending;
    logic        status_configured;
    logic        status_overflow;
    logic        status_sequence_error;
    logic [15:0] status_dropped_lines;
    logic        pending_valid;
    logic [58:0] pending_config;
    logic        flush;
  } cdc_outputs_t;

  cdc_outputs_t reference;
  cdc_outputs_t mutant;

  cfe_config_cdc u_reference (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hold_rst_n            (hold_rst_n),
    .clk_cf                (clk_cf),
    .rst_cf_n              (core_rst_n),
    .hold_config           (hold_config),
    .transfer_start        (transfer_start),
    .transfer_flush        (transfer_flush),
    .transfer_pending      (reference.transfer_pending),
    .status_configured     (reference.status_configured),
    .status_overflow       (reference.status_overflow),
    .status_sequence_error (reference.status_sequence_error),
    .status_dropped_lines  (reference.status_dropped_lines),
    .pending_valid         (reference.pending_valid),
    .pending_config        (reference.pending_config),
    .flush                 (reference.flush),
    .pending_taken         (pending_taken),
    .configured            (configured),
    .core_overflow         (core_overflow),
    .core_sequence_error   (core_sequence_error),
    .core_dropped_lines    (core_dropped_lines)
  );

  cfe_config_cdc_mutant u_mutant (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hold_rst_n            (hold_rst_n),
    .clk_cf                (clk_cf),
    .rst_cf_n              (core_rst_n),
    .hold_config           (hold_config),
    .transfer_start        (transfer_start),
    .transfer_flush        (transfer_flush),
    .transfer_pending      (mutant.transfer_pending),
    .status_configured     (mutant.status_configured),
    .status_overflow       (mutant.status_overflow),
    .status_sequence_error (mutant.status_sequence_error),
    .status_dropped_lines  (mutant.status_dropped_lines),
    .pending_valid         (mutant.pending_valid),
    .pending_config        (mutant.pending_config),
    .flush                 (mutant.flush),
    .pending_taken         (pending_taken),
    .configured            (configured),
    .core_overflow         (core_overflow),
    .core_sequence_error   (core_sequence_error),
    .core_dropped_lines    (core_dropped_lines)
  );

  // The registers without reset power up alike in both copies
  always_comb begin
    if (!started) begin
      assume (u_reference.config_flush   == u_mutant.config_flush);
      assume (u_reference.pending_config == u_mutant.pending_config);
      assume (u_reference.status_word    == u_mutant.status_word);
    end
  end

  // ---------------------------------------------------------------------------
  // Every output equal in every step
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (reference == mutant);
  end

endmodule
