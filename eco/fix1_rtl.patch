# ---------------------------------------------------------------------------
# fix1_rtl.patch
# Record clear and holding read-back repairs of the RTL
# ---------------------------------------------------------------------------
--- a/rtl/cfe_ahb_regs.sv
+++ b/rtl/cfe_ahb_regs.sv
@@ -282,6 +282,12 @@
   // Read multiplexer
   // ---------------------------------------------------------------------------
 
+  // The holding register loads one edge after the CONTROL write commits, so a
+  // read in the transfer that follows sees the staging set that it takes.
+  logic [58:0] hold_view;
+
+  assign hold_view = copy_enable ? staging : hold_config;
+
   always_comb begin
     read_value = '0;
     case (haddr[7:2])
@@ -297,8 +303,8 @@
       ADDRESS_STATUS:    read_value[3:0] = {status_sequence_error, status_overflow,
                                             status_configured, pending};
       ADDRESS_DROPPED:   read_value[15:0] = status_dropped_lines;
-      ADDRESS_HOLD_LOW:  read_value = hold_config[31:0];
-      ADDRESS_HOLD_HIGH: read_value[26:0] = hold_config[58:32];
+      ADDRESS_HOLD_LOW:  read_value = hold_view[31:0];
+      ADDRESS_HOLD_HIGH: read_value[26:0] = hold_view[58:32];
       default:           ;
     endcase
   end
--- a/rtl/cfe_vote.sv
+++ b/rtl/cfe_vote.sv
@@ -20,6 +20,7 @@
   input  logic                      candidate_last_gate,
   input  logic [7:0]                candidate_line,
   input  logic                      candidate_generation,
+  input  logic                      activation,
 
   // Only the threshold, tolerance and weight fields are used here.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -139,7 +140,6 @@
   assign entry_line_far    = candidate_line - 8'd2;
 
   // Complete-line record
-  logic        record_generation;
   logic [1:0]  record_valid;
   logic [7:0]  record_newest;
   logic [7:0]  record_oldest;
@@ -147,13 +147,17 @@
   logic [7:0]  run_line;
   logic [8:0]  run_next_gate;
 
+  logic        activation_owed;
   logic        entry_new_generation;
   logic [1:0]  entry_record_valid;
   logic        entry_near_complete;
   logic        entry_far_complete;
   logic        entry_in_order;
 
-  assign entry_new_generation = candidate_generation != record_generation;
+  // An activation reaches the entry together with the first sample of its
+  // generation. One that meets no result is owed to the next, so that every
+  // activation clears the record however many pass with no result between.
+  assign entry_new_generation = activation | activation_owed;
   assign entry_record_valid   = entry_new_generation ? 2'b00 : record_valid;
   assign entry_near_complete  = (candidate_line != 8'd0) &
                                 ((entry_record_valid[0] & (record_newest == entry_line_near)) |
@@ -167,18 +171,26 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      record_generation <= 1'b0;
-      record_valid      <= 2'b00;
-      record_newest     <= '0;
-      record_oldest     <= '0;
-      run_active        <= 1'b0;
-      run_line          <= '0;
-      run_next_gate     <= '0;
+      activation_owed <= 1'b0;
     end else if (candidate_valid) begin
-      record_generation <= candidate_generation;
-      run_active        <= entry_in_order;
-      run_line          <= candidate_line;
-      run_next_gate     <= candidate_gate + 9'd1;
+      activation_owed <= 1'b0;
+    end else if (activation) begin
+      activation_owed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      record_valid  <= 2'b00;
+      record_newest <= '0;
+      record_oldest <= '0;
+      run_active    <= 1'b0;
+      run_line      <= '0;
+      run_next_gate <= '0;
+    end else if (candidate_valid) begin
+      run_active    <= entry_in_order;
+      run_line      <= candidate_line;
+      run_next_gate <= candidate_gate + 9'd1;
       if (candidate_last_gate & entry_in_order) begin
         record_valid  <= {entry_record_valid[0], 1'b1};
         record_newest <= candidate_line;
--- a/rtl/selenga_cfe.sv
+++ b/rtl/selenga_cfe.sv
@@ -418,6 +418,20 @@
   logic [7:0]  result_line;
   logic        result_sequence_error;
 
+  // Activation pulse, from the slot stage (cycle 2) to the vote entry
+  // (cycle 24), where it meets the first sample of the new generation
+  localparam int ACTIVATION_DELAY = 22;
+
+  logic [ACTIVATION_DELAY-1:0] activation_delay;
+
+  always_ff @(posedge clk_cf or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      activation_delay <= '0;
+    end else begin
+      activation_delay <= {activation_delay[ACTIVATION_DELAY-2:0], pending_taken};
+    end
+  end
+
   cfe_vote #(
     .CANDIDATES (CANDIDATES)
   ) u_vote (
@@ -434,6 +448,7 @@
     .candidate_last_gate      (candidate_last_gate),
     .candidate_line           (candidate_line),
     .candidate_generation     (candidate_generation),
+    .activation               (activation_delay[ACTIVATION_DELAY-1]),
     .bank0_config             (bank0_config),
     .bank1_config             (bank1_config),
     .neighbor_read_enable     (neighbor_read_enable),
