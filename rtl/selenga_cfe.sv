// ---------------------------------------------------------------------------
// selenga_cfe.sv
// Color-flow velocity estimator hard macro top
// ---------------------------------------------------------------------------

module selenga_cfe #(
  parameter int CANDIDATES = 9
) (
  input  logic         clk_cf,
  input  logic         hclk,
  input  logic         rst_cf_n,
  input  logic         hresetn,

  input  logic [127:0] bm_in_data,
  input  logic         bm_in_valid,
  input  logic [7:0]   bm_in_tag,
  output logic [127:0] bm_out_data,
  output logic         bm_out_valid,
  output logic [7:0]   bm_out_tag,

  input  logic         iq_valid,
  input  logic [13:0]  iq_i,
  input  logic [13:0]  iq_q,
  input  logic [7:0]   iq_line,
  input  logic         iq_parity,
  input  logic         iq_last,

  output logic         res_valid,
  output logic [31:0]  res_data,
  input  logic         res_ready,

  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic power_on_rst_n;
  logic hold_rst_n;

  cfe_reset_sync u_core_reset_sync (
    .clk        (clk_cf),
    .rst_n      (rst_cf_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // The holding register is cleared only at power-up, when both resets are
  // low together, so that an applied configuration survives either reset.
  // Its release is synchronized to hclk, because rst_cf_n may end first.
  assign power_on_rst_n = hresetn | rst_cf_n;

  cfe_reset_sync u_hold_reset_sync (
    .clk        (hclk),
    .rst_n      (power_on_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (hold_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [58:0] hold_config;
  logic        transfer_start;
  logic        transfer_flush;
  logic        transfer_pending;
  logic        status_configured;
  logic        status_overflow;
  logic        status_sequence_error;
  logic [15:0] status_dropped_lines;

  logic        pending_valid;
  logic [58:0] pending_config;
  logic        pending_taken;
  logic        flush;
  logic        configured;
  logic        core_configured;
  logic [58:0] bank0_config;
  logic [58:0] bank1_config;

  logic        core_overflow;
  logic        core_sequence_error;
  logic [15:0] core_dropped_lines;

  cfe_ahb_regs #(
    .CANDIDATES (CANDIDATES)
  ) u_ahb_regs (
    .clk                   (hclk),
    .rst_n                 (hresetn),
    .hold_rst_n            (hold_rst_n),
    .hsel                  (ahb_hsel),
    .haddr                 (ahb_haddr),
    .htrans                (ahb_htrans),
    .hwrite                (ahb_hwrite),
    .hsize                 (ahb_hsize),
    .hwdata                (ahb_hwdata),
    .hready                (ahb_hready),
    .hreadyout             (ahb_hreadyout),
    .hresp                 (ahb_hresp),
    .hrdata                (ahb_hrdata),
    .hold_config           (hold_config),
    .transfer_start        (transfer_start),
    .transfer_flush        (transfer_flush),
    .transfer_pending      (transfer_pending),
    .status_configured     (status_configured),
    .status_overflow       (status_overflow),
    .status_sequence_error (status_sequence_error),
    .status_dropped_lines  (status_dropped_lines)
  );

  cfe_config_cdc u_config_cdc (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .hold_rst_n            (hold_rst_n),
    .clk_cf                (clk_cf),
    .rst_cf_n              (core_rst_n),
    .hold_config           (hold_config),
    .transfer_start        (transfer_start),
    .transfer_flush        (transfer_flush),
    .transfer_pending      (transfer_pending),
    .status_configured     (status_configured),
    .status_overflow       (status_overflow),
    .status_sequence_error (status_sequence_error),
    .status_dropped_lines  (status_dropped_lines),
    .pending_valid         (pending_valid),
    .pending_config        (pending_config),
    .flush                 (flush),
    .pending_taken         (pending_taken),
    .configured            (core_configured),
    .core_overflow         (core_overflow),
    .core_sequence_error   (core_sequence_error),
    .core_dropped_lines    (core_dropped_lines)
  );

  // A landed configuration counts at once, although it becomes active only
  // with the first sample that follows
  assign core_configured = configured | pending_valid;

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------

  cfe_passthrough u_passthrough (
    .clk          (clk_cf),
    .rst_n        (core_rst_n),
    .bm_in_data   (bm_in_data),
    .bm_in_valid  (bm_in_valid),
    .bm_in_tag    (bm_in_tag),
    .bm_out_data  (bm_out_data),
    .bm_out_valid (bm_out_valid),
    .bm_out_tag   (bm_out_tag)
  );

  // ---------------------------------------------------------------------------
  // IQ input
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [13:0] sample_i;
  logic [13:0] sample_q;
  logic        sample_parity;
  logic        sample_first;
  logic        sample_final;
  logic        sample_error;
  logic [9:0]  sample_address;
  logic [8:0]  sample_gate;
  logic        sample_last_gate;
  logic [7:0]  sample_line;
  logic        sample_generation;

  cfe_iq_input u_iq_input (
    .clk               (clk_cf),
    .rst_n             (core_rst_n),
    .iq_valid          (iq_valid),
    .iq_i              (iq_i),
    .iq_q              (iq_q),
    .iq_line           (iq_line),
    .iq_parity         (iq_parity),
    .iq_last           (iq_last),
    .pending_valid     (pending_valid),
    .pending_config    (pending_config),
    .flush             (flush),
    .pending_taken     (pending_taken),
    .bank0_config      (bank0_config),
    .bank1_config      (bank1_config),
    .configured        (configured),
    .sample_valid      (sample_valid),
    .sample_i          (sample_i),
    .sample_q          (sample_q),
    .sample_parity     (sample_parity),
    .sample_first      (sample_first),
    .sample_final      (sample_final),
    .sample_error      (sample_error),
    .sample_address    (sample_address),
    .sample_gate       (sample_gate),
    .sample_last_gate  (sample_last_gate),
    .sample_line       (sample_line),
    .sample_generation (sample_generation)
  );

  // ---------------------------------------------------------------------------
  // Correlator and state memory
  // ---------------------------------------------------------------------------

  logic         state_read_enable;
  logic [9:0]   state_read_address;
  logic [127:0] state_read_data;
  logic         state_write_enable;
  logic [9:0]   state_write_address;
  logic [127:0] state_write_data;

  logic        sums_valid;
  logic [19:0] sums_r1_re;
  logic [19:0] sums_r1_im;
  logic [19:0] sums_r2_re;
  logic [19:0] sums_r2_im;
  logic [19:0] sums_r0;
  logic        sums_invalid;
  logic        sums_error;
  logic [8:0]  sums_gate;
  logic        sums_last_gate;
  logic [7:0]  sums_line;
  logic        sums_generation;

  cfe_correlator u_correlator (
    .clk                 (clk_cf),
    .rst_n               (core_rst_n),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .sample_parity       (sample_parity),
    .sample_first        (sample_first),
    .sample_final        (sample_final),
    .sample_error        (sample_error),
    .sample_address      (sample_address),
    .sample_gate         (sample_gate),
    .sample_last_gate    (sample_last_gate),
    .sample_line         (sample_line),
    .sample_generation   (sample_generation),
    .state_read_enable   (state_read_enable),
    .state_read_address  (state_read_address),
    .state_read_data     (state_read_data),
    .state_write_enable  (state_write_enable),
    .state_write_address (state_write_address),
    .state_write_data    (state_write_data),
    .sums_valid          (sums_valid),
    .sums_r1_re          (sums_r1_re),
    .sums_r1_im          (sums_r1_im),
    .sums_r2_re          (sums_r2_re),
    .sums_r2_im          (sums_r2_im),
    .sums_r0             (sums_r0),
    .sums_invalid        (sums_invalid),
    .sums_error          (sums_error),
    .sums_gate           (sums_gate),
    .sums_last_gate      (sums_last_gate),
    .sums_line           (sums_line),
    .sums_generation     (sums_generation)
  );

  cfe_sram_2p_1024x32 u_state0 (
    .clk           (clk_cf),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data[31:0]),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (state_write_data[31:0])
  );

  cfe_sram_2p_1024x32 u_state1 (
    .clk           (clk_cf),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data[63:32]),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (state_write_data[63:32])
  );

  cfe_sram_2p_1024x32 u_state2 (
    .clk           (clk_cf),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data[95:64]),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (state_write_data[95:64])
  );

  cfe_sram_2p_1024x32 u_state3 (
    .clk           (clk_cf),
    .read_enable   (state_read_enable),
    .read_address  (state_read_address),
    .read_data     (state_read_data[127:96]),
    .write_enable  (state_write_enable),
    .write_address (state_write_address),
    .write_data    (state_write_data[127:96])
  );

  // ---------------------------------------------------------------------------
  // Phase extraction and unfolding
  // ---------------------------------------------------------------------------

  logic        angle_valid;
  logic [11:0] angle_a1;
  logic [11:0] angle_a2;
  logic [15:0] angle_power;
  logic        angle_invalid;
  logic        angle_error;
  logic [8:0]  angle_gate;
  logic        angle_last_gate;
  logic [7:0]  angle_line;
  logic        angle_generation;

  cfe_cordic u_cordic (
    .clk              (clk_cf),
    .rst_n            (core_rst_n),
    .sums_valid       (sums_valid),
    .sums_r1_re       (sums_r1_re),
    .sums_r1_im       (sums_r1_im),
    .sums_r2_re       (sums_r2_re),
    .sums_r2_im       (sums_r2_im),
    .sums_r0          (sums_r0),
    .sums_invalid     (sums_invalid),
    .sums_error       (sums_error),
    .sums_gate        (sums_gate),
    .sums_last_gate   (sums_last_gate),
    .sums_line        (sums_line),
    .sums_generation  (sums_generation),
    .angle_valid      (angle_valid),
    .angle_a1         (angle_a1),
    .angle_a2         (angle_a2),
    .angle_power      (angle_power),
    .angle_invalid    (angle_invalid),
    .angle_error      (angle_error),
    .angle_gate       (angle_gate),
    .angle_last_gate  (angle_last_gate),
    .angle_line       (angle_line),
    .angle_generation (angle_generation)
  );

  logic                     candidate_valid;
  logic [CANDIDATES*13-1:0] candidate_velocity;
  logic [CANDIDATES*10-1:0] candidate_error;
  logic [CANDIDATES-1:0]    candidate_enable;
  logic [15:0]              candidate_power;
  logic                     candidate_invalid;
  logic                     candidate_error_sequence;
  logic [8:0]               candidate_gate;
  logic                     candidate_last_gate;
  logic [7:0]               candidate_line;
  logic                     candidate_generation;

  cfe_unfold #(
    .CANDIDATES (CANDIDATES)
  ) u_unfold (
    .clk                      (clk_cf),
    .rst_n                    (core_rst_n),
    .angle_valid              (angle_valid),
    .angle_a1                 (angle_a1),
    .angle_a2                 (angle_a2),
    .angle_power              (angle_power),
    .angle_invalid            (angle_invalid),
    .angle_error              (angle_error),
    .angle_gate               (angle_gate),
    .angle_last_gate          (angle_last_gate),
    .angle_line               (angle_line),
    .angle_generation         (angle_generation),
    .bank0_config             (bank0_config),
    .bank1_config             (bank1_config),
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
    .candidate_generation     (candidate_generation)
  );

  // ---------------------------------------------------------------------------
  // Vote and neighbor memory
  // ---------------------------------------------------------------------------

  logic        neighbor_read_enable;
  logic [8:0]  neighbor_read_address;
  logic [31:0] neighbor_read_data;
  logic        neighbor_write_enable;
  logic [8:0]  neighbor_write_address;
  logic [31:0] neighbor_write_data;

  logic        result_valid;
  logic [31:0] result_data;
  logic        result_last_gate;
  logic [7:0]  result_line;
  logic        result_sequence_error;

  cfe_vote #(
    .CANDIDATES (CANDIDATES)
  ) u_vote (
    .clk                      (clk_cf),
    .rst_n                    (core_rst_n),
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
    .bank0_config             (bank0_config),
    .bank1_config             (bank1_config),
    .neighbor_read_enable     (neighbor_read_enable),
    .neighbor_read_address    (neighbor_read_address),
    .neighbor_read_data       (neighbor_read_data),
    .neighbor_write_enable    (neighbor_write_enable),
    .neighbor_write_address   (neighbor_write_address),
    .neighbor_write_data      (neighbor_write_data),
    .result_valid             (result_valid),
    .result_data              (result_data),
    .result_last_gate         (result_last_gate),
    .result_line              (result_line),
    .result_sequence_error    (result_sequence_error)
  );

  cfe_sram_2p_512x32 u_neighbor (
    .clk           (clk_cf),
    .read_enable   (neighbor_read_enable),
    .read_address  (neighbor_read_address),
    .read_data     (neighbor_read_data),
    .write_enable  (neighbor_write_enable),
    .write_address (neighbor_write_address),
    .write_data    (neighbor_write_data)
  );

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  logic        outbuf_read_enable;
  logic [8:0]  outbuf_read_address;
  logic [31:0] outbuf_read_data;
  logic        outbuf_write_enable;
  logic [8:0]  outbuf_write_address;
  logic [31:0] outbuf_write_data;

  cfe_output_buffer u_output_buffer (
    .clk                   (clk_cf),
    .rst_n                 (core_rst_n),
    .result_valid          (result_valid),
    .result_data           (result_data),
    .result_last_gate      (result_last_gate),
    .result_line           (result_line),
    .result_sequence_error (result_sequence_error),
    .outbuf_read_enable    (outbuf_read_enable),
    .outbuf_read_address   (outbuf_read_address),
    .outbuf_read_data      (outbuf_read_data),
    .outbuf_write_enable   (outbuf_write_enable),
    .outbuf_write_address  (outbuf_write_address),
    .outbuf_write_data     (outbuf_write_data),
    .res_valid             (res_valid),
    .res_data              (res_data),
    .res_ready             (res_ready),
    .status_overflow       (core_overflow),
    .status_sequence_error (core_sequence_error),
    .status_dropped_lines  (core_dropped_lines)
  );

  cfe_sram_2p_512x32 u_outbuf (
    .clk           (clk_cf),
    .read_enable   (outbuf_read_enable),
    .read_address  (outbuf_read_address),
    .read_data     (outbuf_read_data),
    .write_enable  (outbuf_write_enable),
    .write_address (outbuf_write_address),
    .write_data    (outbuf_write_data)
  );

endmodule
