// ---------------------------------------------------------------------------
// cfe_ahb_regs.sv
// AHB-Lite configuration and status registers
// ---------------------------------------------------------------------------

module cfe_ahb_regs #(
  parameter int CANDIDATES = 9
) (
  input  logic        clk,
  // hresetn also enters the clear logic as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hold_rst_n,

  // Byte lanes, htrans[0] and the upper write data are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic [58:0] hold_config,
  output logic        transfer_start,
  output logic        transfer_flush,

  input  logic        transfer_pending,
  input  logic        status_configured,
  input  logic        status_overflow,
  input  logic        status_sequence_error,
  input  logic [15:0] status_dropped_lines
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0] ADDRESS_ID        = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL   = 6'h01;
  localparam logic [5:0] ADDRESS_RATIO     = 6'h02;
  localparam logic [5:0] ADDRESS_ENSEMBLE  = 6'h03;
  localparam logic [5:0] ADDRESS_GATES     = 6'h04;
  localparam logic [5:0] ADDRESS_LINES     = 6'h05;
  localparam logic [5:0] ADDRESS_THRESHOLD = 6'h06;
  localparam logic [5:0] ADDRESS_TOLERANCE = 6'h07;
  localparam logic [5:0] ADDRESS_WEIGHT    = 6'h08;
  localparam logic [5:0] ADDRESS_STATUS    = 6'h09;
  localparam logic [5:0] ADDRESS_DROPPED   = 6'h0A;
  localparam logic [5:0] ADDRESS_HOLD_LOW  = 6'h0B;
  localparam logic [5:0] ADDRESS_HOLD_HIGH = 6'h0C;

  // Default set: weight 16, tolerance 256, threshold 0, lines 4, gates 256,
  // ensemble 8, ratio 0
  localparam logic [58:0] DEFAULT_CONFIG = {8'd16, 12'd256, 16'd0, 5'd4, 10'd256, 5'd8, 3'd0};

  localparam logic [31:0] ID_VALUE = {16'h5CFE, 8'h01, 8'(CANDIDATES)};

  // ---------------------------------------------------------------------------
  // Bus reset clear
  // ---------------------------------------------------------------------------

  // The staging set and the request registers have no asynchronous reset, so
  // that a copy into the holding register that is under way when hresetn
  // falls still completes. They are cleared from the second edge after the
  // fall until hresetn rises.
  logic rst_n_delayed;
  logic clear;

  cfe_sync #(
    .WIDTH (1)
  ) u_reset_delay (
    .clk      (clk),
    .rst_n    (hold_rst_n),
    .data_in  (rst_n),
    .data_out (rst_n_delayed)
  );

  assign clear = !rst_n && !rst_n_delayed;

  // ---------------------------------------------------------------------------
  // Bus protocol
  // ---------------------------------------------------------------------------

  // hreadyout and hresp encode the data phase: 1/0 idle or OKAY, 0/0 wait
  // state, 0/1 first ERROR cycle, 1/1 second ERROR cycle.
  logic        ready_state;
  logic        response_state;
  logic [31:0] read_data;
  logic        phase_write;
  logic        phase_size_ok;
  logic [5:0]  phase_address;

  logic        accept;
  logic        size_ok;
  logic        wait_state;
  logic        error_first;
  logic        data_error;
  logic        commit;
  logic [31:0] read_value;

  assign accept      = hsel && htrans[1] && hready;
  assign size_ok     = (hsize == 3'b010);
  assign wait_state  = !ready_state && !response_state;
  assign error_first = !ready_state && response_state;
  assign commit      = wait_state && phase_write && !data_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_state    <= 1'b1;
      response_state <= 1'b0;
    end else if (wait_state) begin
      ready_state    <= !data_error;
      response_state <= data_error;
    end else if (error_first) begin
      ready_state    <= 1'b1;
      response_state <= 1'b1;
    end else begin
      ready_state    <= !(accept && (hwrite || !size_ok));
      response_state <= 1'b0;
    end
  end

  // Address phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_write   <= 1'b0;
      phase_size_ok <= 1'b0;
      phase_address <= '0;
    end else if (ready_state && accept) begin
      phase_write   <= hwrite;
      phase_size_ok <= size_ok;
      phase_address <= haddr[7:2];
    end
  end

  // Read data, registered at the end of the address phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (ready_state && accept && !hwrite && size_ok) begin
      read_data <= read_value;
    end
  end

  assign hreadyout = ready_state;
  assign hresp     = response_state;
  assign hrdata    = read_data;

  // ---------------------------------------------------------------------------
  // Staging set
  // ---------------------------------------------------------------------------

  logic [58:0] staging;
  logic [2:0]  staging_ratio;
  logic [4:0]  staging_ensemble;
  logic [9:0]  staging_gates;
  logic [4:0]  staging_lines;
  logic [15:0] staging_threshold;
  logic [11:0] staging_tolerance;
  logic [7:0]  staging_weight;

  assign staging_ratio     = staging[2:0];
  assign staging_ensemble  = staging[7:3];
  assign staging_gates     = staging[17:8];
  assign staging_lines     = staging[22:18];
  assign staging_threshold = staging[38:23];
  assign staging_tolerance = staging[50:39];
  assign staging_weight    = staging[58:51];

  always_ff @(posedge clk) begin
    if (clear) begin
      staging <= DEFAULT_CONFIG;
    end else if (commit) begin
      case (phase_address)
        ADDRESS_RATIO:     staging[2:0]   <= hwdata[2:0];
        ADDRESS_ENSEMBLE:  staging[7:3]   <= hwdata[4:0];
        ADDRESS_GATES:     staging[17:8]  <= hwdata[9:0];
        ADDRESS_LINES:     staging[22:18] <= hwdata[4:0];
        ADDRESS_THRESHOLD: staging[38:23] <= hwdata[15:0];
        ADDRESS_TOLERANCE: staging[50:39] <= hwdata[11:0];
        ADDRESS_WEIGHT:    staging[58:51] <= hwdata[7:0];
        default:           ;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write checks
  // ---------------------------------------------------------------------------

  // Candidate count of a ratio code, zero when the code is undefined
  function automatic int ratio_candidates(input logic [2:0] code);
    case (code)
      3'd0:    return 5;
      3'd1:    return 7;
      3'd2:    return 9;
      3'd3:    return 11;
      3'd4:    return 15;
      default: return 0;
    endcase
  endfunction

  logic        ratio_error;
  logic        control_error;
  logic        pending;
  logic        staging_legal;
  logic [14:0] staging_area;

  assign pending = transfer_start || transfer_pending;

  // RATIO writes with an unsupported code are refused, so the staged ratio is
  // always supported and the apply check leaves it out.
  assign ratio_error = (ratio_candidates(hwdata[2:0]) == 0)
                    || (ratio_candidates(hwdata[2:0]) > CANDIDATES);

  assign staging_area  = staging_lines * staging_gates;
  assign staging_legal = (staging_ensemble >= 5'd3) && (staging_ensemble <= 5'd16)
                      && (staging_gates >= 10'd16) && (staging_gates <= 10'd512)
                      && (staging_lines >= 5'd1) && (staging_lines <= 5'd16)
                      && (staging_area <= 15'd1024);

  assign control_error = ((hwdata[0] || hwdata[1]) && pending)
                      || (hwdata[0] && !staging_legal);

  always_comb begin
    data_error = !phase_size_ok;
    if (phase_write && phase_address == ADDRESS_RATIO && ratio_error) begin
      data_error = 1'b1;
    end
    if (phase_write && phase_address == ADDRESS_CONTROL && control_error) begin
      data_error = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Apply and flush requests
  // ---------------------------------------------------------------------------

  logic apply_request;
  logic copy_enable;
  logic flush_request;
  logic control_commit;

  assign control_commit = commit && (phase_address == ADDRESS_CONTROL);

  always_ff @(posedge clk) begin
    if (clear) begin
      apply_request <= 1'b0;
      copy_enable   <= 1'b0;
    end else begin
      apply_request <= control_commit && (hwdata[0] || hwdata[1]);
      copy_enable   <= control_commit && hwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (control_commit) begin
      flush_request <= hwdata[1];
    end
  end

  // Holding register, cleared only at power-up
  always_ff @(posedge clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      hold_config <= DEFAULT_CONFIG;
    end else if (copy_enable) begin
      hold_config <= staging;
    end
  end

  assign transfer_start = apply_request;
  assign transfer_flush = flush_request;

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    case (haddr[7:2])
      ADDRESS_ID:        read_value = ID_VALUE;
      ADDRESS_CONTROL:   read_value[0] = pending;
      ADDRESS_RATIO:     read_value[2:0] = staging_ratio;
      ADDRESS_ENSEMBLE:  read_value[4:0] = staging_ensemble;
      ADDRESS_GATES:     read_value[9:0] = staging_gates;
      ADDRESS_LINES:     read_value[4:0] = staging_lines;
      ADDRESS_THRESHOLD: read_value[15:0] = staging_threshold;
      ADDRESS_TOLERANCE: read_value[11:0] = staging_tolerance;
      ADDRESS_WEIGHT:    read_value[7:0] = staging_weight;
      ADDRESS_STATUS:    read_value[3:0] = {status_sequence_error, status_overflow,
                                            status_configured, pending};
      ADDRESS_DROPPED:   read_value[15:0] = status_dropped_lines;
      ADDRESS_HOLD_LOW:  read_value = hold_config[31:0];
      ADDRESS_HOLD_HIGH: read_value[26:0] = hold_config[58:32];
      default:           ;
    endcase
  end

endmodule
