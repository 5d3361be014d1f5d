// ---------------------------------------------------------------------------
// cfe_unfold.sv
// Remainder-table candidate velocities and errors
// ---------------------------------------------------------------------------

module cfe_unfold #(
  parameter int CANDIDATES = 9
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      angle_valid,
  input  logic [11:0]               angle_a1,
  input  logic [11:0]               angle_a2,
  input  logic [15:0]               angle_power,
  input  logic                      angle_invalid,
  input  logic                      angle_error,
  input  logic [8:0]                angle_gate,
  input  logic                      angle_last_gate,
  input  logic [7:0]                angle_line,
  input  logic                      angle_generation,

  // Only the ratio field of each bank is used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [58:0]               bank0_config,
  input  logic [58:0]               bank1_config,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      candidate_valid,
  output logic [CANDIDATES*13-1:0]  candidate_velocity,
  output logic [CANDIDATES*10-1:0]  candidate_error,
  output logic [CANDIDATES-1:0]     candidate_enable,
  output logic [15:0]               candidate_power,
  output logic                      candidate_invalid,
  output logic                      candidate_error_sequence,
  output logic [8:0]                candidate_gate,
  output logic                      candidate_last_gate,
  output logic [7:0]                candidate_line,
  output logic                      candidate_generation
);

  // -------------------------------------------------------------------------
  // Remainder table and ratio constants
  // -------------------------------------------------------------------------

  localparam int TABLE_LANES = 15;

  // Wrap counts (k1, k2) of candidate j
  function automatic int wrap_first(input logic [3:0] lane);
    case (lane)
      4'd3, 4'd5:   return 1;
      4'd4, 4'd6:   return -1;
      4'd7, 4'd9:   return 2;
      4'd8, 4'd10:  return -2;
      4'd11, 4'd13: return 3;
      4'd12, 4'd14: return -3;
      default:      return 0;
    endcase
  endfunction

  function automatic int wrap_second(input logic [3:0] lane);
    case (lane)
      4'd1, 4'd3:   return 1;
      4'd2, 4'd4:   return -1;
      4'd5, 4'd7:   return 2;
      4'd6, 4'd8:   return -2;
      4'd9, 4'd11:  return 3;
      4'd10, 4'd12: return -3;
      4'd13:        return 4;
      4'd14:        return -4;
      default:      return 0;
    endcase
  endfunction

  // Ratio m:n, candidate count and velocity scale c of each ratio code
  function automatic int interval_first(input logic [2:0] ratio);
    case (ratio)
      3'd0:    return 2;
      3'd1:    return 3;
      3'd2:    return 4;
      3'd3:    return 5;
      3'd4:    return 7;
      default: return 0;
    endcase
  endfunction

  function automatic int interval_second(input logic [2:0] ratio);
    case (ratio)
      3'd0:    return 3;
      3'd1:    return 4;
      3'd2:    return 5;
      3'd3:    return 7;
      3'd4:    return 9;
      default: return 0;
    endcase
  endfunction

  function automatic int candidate_count(input logic [2:0] ratio);
    case (ratio)
      3'd0:    return 5;
      3'd1:    return 7;
      3'd2:    return 9;
      3'd3:    return 11;
      3'd4:    return 15;
      default: return 0;
    endcase
  endfunction

  function automatic int scale(input logic [2:0] ratio);
    case (ratio)
      3'd0:    return 26214;
      3'd1:    return 18725;
      3'd2:    return 14564;
      3'd3:    return 10923;
      3'd4:    return 8192;
      default: return 0;
    endcase
  endfunction

  // Rounding constant 32768 lands on bit 3 once the product is taken from bit 12
  function automatic logic [16:0] velocity_offset(input logic [2:0] ratio, input logic [3:0] lane);
    return 17'((wrap_first(lane) + wrap_second(lane)) * scale(ratio) + 8);
  endfunction

  function automatic logic [4:0] error_offset(input logic [2:0] ratio, input logic [3:0] lane);
    return 5'(interval_second(ratio) * wrap_first(lane) - interval_first(ratio) * wrap_second(lane));
  endfunction

  // -------------------------------------------------------------------------
  // Stage 1: angle sum and scaled angles
  // -------------------------------------------------------------------------

  logic [2:0]         entry_ratio;
  logic [3:0]         entry_interval_first;
  logic [3:0]         entry_interval_second;

  assign entry_ratio = angle_generation ? bank1_config[2:0] : bank0_config[2:0];

  assign entry_interval_first  = 4'(interval_first(entry_ratio));
  assign entry_interval_second = 4'(interval_second(entry_ratio));

  logic               sum_valid;
  logic [2:0]         sum_ratio;
  logic signed [12:0] sum_angle;
  logic signed [15:0] sum_scaled_first;
  logic signed [15:0] sum_scaled_second;
  logic [15:0]        sum_power;
  logic               sum_invalid;
  logic               sum_error;
  logic [8:0]         sum_gate;
  logic               sum_last_gate;
  logic [7:0]         sum_line;
  logic               sum_generation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= angle_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_ratio         <= '0;
      sum_angle         <= '0;
      sum_scaled_first  <= '0;
      sum_scaled_second <= '0;
      sum_power         <= '0;
      sum_invalid       <= 1'b0;
      sum_error         <= 1'b0;
      sum_gate          <= '0;
      sum_last_gate     <= 1'b0;
      sum_line          <= '0;
      sum_generation    <= 1'b0;
    end else if (angle_valid) begin
      sum_ratio         <= entry_ratio;
      sum_angle         <= 13'(signed'(angle_a1)) + 13'(signed'(angle_a2));
      sum_scaled_first  <= 16'(signed'(angle_a1)) * signed'({12'd0, entry_interval_second});
      sum_scaled_second <= 16'(signed'(angle_a2)) * signed'({12'd0, entry_interval_first});
      sum_power         <= angle_power;
      sum_invalid       <= angle_invalid;
      sum_error         <= angle_error;
      sum_gate          <= angle_gate;
      sum_last_gate     <= angle_last_gate;
      sum_line          <= angle_line;
      sum_generation    <= angle_generation;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: split product A*c and difference D = n*a1 - m*a2
  // -------------------------------------------------------------------------

  logic [14:0]        sum_scale;

  assign sum_scale = 15'(scale(sum_ratio));

  logic               product_valid;
  logic [2:0]         product_ratio;
  logic signed [12:0] product_low;
  logic signed [19:0] product_high;
  logic signed [16:0] product_difference;
  logic [15:0]        product_power;
  logic               product_invalid;
  logic               product_error;
  logic [8:0]         product_gate;
  logic               product_last_gate;
  logic [7:0]         product_line;
  logic               product_generation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  // The scale is split at bit 8 so that each half-product fits one period. The
  // low eight bits of the lower product cannot reach bit 12 of the sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ratio      <= '0;
      product_low        <= '0;
      product_high       <= '0;
      product_difference <= '0;
      product_power      <= '0;
      product_invalid    <= 1'b0;
      product_error      <= 1'b0;
      product_gate       <= '0;
      product_last_gate  <= 1'b0;
      product_line       <= '0;
      product_generation <= 1'b0;
    end else if (sum_valid) begin
      product_ratio      <= sum_ratio;
      product_low        <= 13'((21'(sum_angle) * signed'({13'd0, sum_scale[7:0]})) >>> 8);
      product_high       <= 20'(sum_angle) * signed'({13'd0, sum_scale[14:8]});
      product_difference <= 17'(sum_scaled_first) - 17'(sum_scaled_second);
      product_power      <= sum_power;
      product_invalid    <= sum_invalid;
      product_error      <= sum_error;
      product_gate       <= sum_gate;
      product_last_gate  <= sum_last_gate;
      product_line       <= sum_line;
      product_generation <= sum_generation;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 3: product bits 28..12, error terms shared by every lane
  // -------------------------------------------------------------------------

  logic               offset_valid;
  logic [2:0]         offset_ratio;
  logic [16:0]        offset_velocity;
  logic [4:0]         offset_wraps;
  logic [9:0]         offset_error_exact;
  logic [9:0]         offset_error_below;
  logic [15:0]        offset_power;
  logic               offset_invalid;
  logic               offset_error;
  logic [8:0]         offset_gate;
  logic               offset_last_gate;
  logic [7:0]         offset_line;
  logic               offset_generation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= product_valid;
    end
  end

  // A lane whose D + 4096*q lies in [0, 4095] takes D[11:2], one in [-4096, -1]
  // takes (4096 - D[11:0]) >> 2, and every other lane saturates.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_ratio       <= '0;
      offset_velocity    <= '0;
      offset_wraps       <= '0;
      offset_error_exact <= '0;
      offset_error_below <= '0;
      offset_power       <= '0;
      offset_invalid     <= 1'b0;
      offset_error       <= 1'b0;
      offset_gate        <= '0;
      offset_last_gate   <= 1'b0;
      offset_line        <= '0;
      offset_generation  <= 1'b0;
    end else if (product_valid) begin
      offset_ratio       <= product_ratio;
      offset_velocity    <= 17'((21'(product_high) + 21'(product_low)) >>> 4);
      offset_wraps       <= product_difference[16:12];
      offset_error_exact <= product_difference[11:2];
      offset_error_below <= (product_difference[11:0] == 12'd0) ? 10'd1023 :
                            ~10'((product_difference[11:0] - 12'd1) >> 2);
      offset_power       <= product_power;
      offset_invalid     <= product_invalid;
      offset_error       <= product_error;
      offset_gate        <= product_gate;
      offset_last_gate   <= product_last_gate;
      offset_line        <= product_line;
      offset_generation  <= product_generation;
    end
  end

  // -------------------------------------------------------------------------
  // Stage 4: per-lane velocity, error and enable
  // -------------------------------------------------------------------------

  logic [CANDIDATES*13-1:0] lane_velocity;
  logic [CANDIDATES*10-1:0] lane_error;
  logic [CANDIDATES-1:0]    lane_enable;
  logic [4:0]               offset_count;

  assign offset_count = 5'(candidate_count(offset_ratio));

  for (genvar lane = 0; lane < CANDIDATES; lane++) begin : g_lane
    if (lane < TABLE_LANES) begin : g_table
      logic [16:0] constant_velocity;
      logic [4:0]  constant_wraps;
      logic [4:0]  wraps;

      always_comb begin
        constant_velocity = '0;
        constant_wraps    = '0;
        for (int ratio = 0; ratio < 5; ratio++) begin
          if (offset_ratio == 3'(ratio)) begin
            constant_velocity = velocity_offset(3'(ratio), 4'(lane));
            constant_wraps    = error_offset(3'(ratio), 4'(lane));
          end
        end
      end

      assign wraps = offset_wraps + constant_wraps;

      assign lane_velocity[13*lane +: 13] = 13'((offset_velocity + constant_velocity) >> 4);
      assign lane_error[10*lane +: 10]    = (wraps == 5'd0)  ? offset_error_exact :
                                            (wraps == 5'h1f) ? offset_error_below : 10'd1023;
      assign lane_enable[lane]            = 5'(lane) < offset_count;
    end else begin : g_spare
      assign lane_velocity[13*lane +: 13] = '0;
      assign lane_error[10*lane +: 10]    = 10'd1023;
      assign lane_enable[lane]            = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_velocity       <= '0;
      candidate_error          <= '0;
      candidate_enable         <= '0;
      candidate_power          <= '0;
      candidate_invalid        <= 1'b0;
      candidate_error_sequence <= 1'b0;
      candidate_gate           <= '0;
      candidate_last_gate      <= 1'b0;
      candidate_line           <= '0;
      candidate_generation     <= 1'b0;
    end else if (offset_valid) begin
      candidate_velocity       <= lane_velocity;
      candidate_error          <= lane_error;
      candidate_enable         <= lane_enable;
      candidate_power          <= offset_power;
      candidate_invalid        <= offset_invalid;
      candidate_error_sequence <= offset_error;
      candidate_gate           <= offset_gate;
      candidate_last_gate      <= offset_last_gate;
      candidate_line           <= offset_line;
      candidate_generation     <= offset_generation;
    end
  end

endmodule
