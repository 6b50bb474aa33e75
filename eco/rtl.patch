diff --git a/rtl/port_unit.sv b/rtl/port_unit.sv
index 39fcab4..794f57a 100644
--- a/rtl/port_unit.sv
+++ b/rtl/port_unit.sv
@@ -33,6 +33,7 @@ module port_unit
   input  logic [15:0]          transform_cycles,
   input  logic [15:0]          hypothesis_cycles,
   input  logic [15:0]          run_hypotheses,
+  input  logic [31:0]          surface_sum,
 
   // Engine flag clears, clk_io pulses
   output logic                 clear_div_realigned,
@@ -195,6 +196,7 @@ module port_unit
     .report_waiting   (report_waiting),
     .read_address     (read_address),
     .read_data        (read_data),
+    .surface_sum      (surface_sum),
     .engine_ready     (engine_ready_q),
     .list_valid       (list_valid),
     .report_pending   (report_pending),
diff --git a/rtl/psyllid_acq.sv b/rtl/psyllid_acq.sv
index f1da4d8..46f0b6c 100644
--- a/rtl/psyllid_acq.sv
+++ b/rtl/psyllid_acq.sv
@@ -144,6 +144,8 @@ module psyllid_acq
   logic             search_idle;
   logic             scan_start;
   logic             scan_done;
+  logic             list_complete;
+  logic [31:0]      surface_sum;
 
   // Streams
   logic             code_valid;
@@ -202,6 +204,7 @@ module psyllid_acq
   logic [4:0]       candidate_select;
   logic [15:0]      candidate_word;
   logic [15:0]      candidate_word_held;
+  logic [31:0]      surface_sum_held;
 
   // Candidate word for the formatter, selected on the engine side
   candidate_reader u_candidate_reader (
@@ -210,12 +213,14 @@ module psyllid_acq
     .candidate_word   (candidate_word)
   );
 
+  // The surface sum takes the upper bits, so that the earlier bits keep
+  // their latches
   boundary_latch #(
-    .WIDTH (123)
+    .WIDTH (155)
   ) u_port_boundary (
     .clk      (clk_root),
-    .data_in  ({engine_ready, busy, snapshot_valid, list_valid, div_realigned_flag, start_rejected_flag, samples_dropped_flag, run_cycles, transform_cycles, hypothesis_cycles, run_hypotheses, sample_ack, report_pending, report_code, report_prn, candidate_word}),
-    .data_out ({engine_ready_held, busy_held, snapshot_valid_held, list_valid_held, div_realigned_flag_held, start_rejected_flag_held, samples_dropped_flag_held, run_cycles_held, transform_cycles_held, hypothesis_cycles_held, run_hypotheses_held, sample_ack_held, report_pending_held, report_code_held, report_prn_held, candidate_word_held})
+    .data_in  ({surface_sum, engine_ready, busy, snapshot_valid, list_valid, div_realigned_flag, start_rejected_flag, samples_dropped_flag, run_cycles, transform_cycles, hypothesis_cycles, run_hypotheses, sample_ack, report_pending, report_code, report_prn, candidate_word}),
+    .data_out ({surface_sum_held, engine_ready_held, busy_held, snapshot_valid_held, list_valid_held, div_realigned_flag_held, start_rejected_flag_held, samples_dropped_flag_held, run_cycles_held, transform_cycles_held, hypothesis_cycles_held, run_hypotheses_held, sample_ack_held, report_pending_held, report_code_held, report_prn_held, candidate_word_held})
   );
 
   // ===========================================================================
@@ -244,6 +249,7 @@ module psyllid_acq
     .transform_cycles      (transform_cycles_held),
     .hypothesis_cycles     (hypothesis_cycles_held),
     .run_hypotheses        (run_hypotheses_held),
+    .surface_sum           (surface_sum_held),
     .clear_div_realigned   (clear_div_realigned),
     .clear_start_rejected  (clear_start_rejected),
     .clear_samples_dropped (clear_samples_dropped),
@@ -341,7 +347,8 @@ module psyllid_acq
     .tag_shift             (tag_shift),
     .search_idle           (search_idle),
     .scan_start            (scan_start),
-    .scan_done             (scan_done)
+    .scan_done             (scan_done),
+    .list_complete         (list_complete)
   );
 
   snapshot_interface u_snapshot (
@@ -446,30 +453,32 @@ module psyllid_acq
   );
 
   search_unit u_search (
-    .clk          (clk_root),
-    .rst          (core_rst),
-    .core_phase   (core_phase),
-    .abort        (abort),
-    .scan_en      (scan_en),
-    .search_valid (search_valid),
-    .search_index (search_index),
-    .search_word0 (search_word0),
-    .search_word1 (search_word1),
-    .search_first (search_first),
-    .tag_accel    (tag_accel),
-    .tag_freq     (tag_freq),
-    .tag_shift    (tag_shift),
-    .search_idle  (search_idle),
-    .scan_start   (scan_start),
-    .scan_done    (scan_done),
-    .candidates   (candidates),
-    .u_csb0       (mem_csb0[MEM_U +: 2]),
-    .u_wmask0     (mem_wmask0[MEM_U +: 2]),
-    .u_addr0      (mem_addr0[MEM_U +: 2]),
-    .u_din0       (mem_din0[MEM_U +: 2]),
-    .u_csb1       (mem_csb1[MEM_U +: 2]),
-    .u_addr1      (mem_addr1[MEM_U +: 2]),
-    .u_rdata1     (mem_rdata1[MEM_U +: 2])
+    .clk            (clk_root),
+    .rst            (core_rst),
+    .core_phase     (core_phase),
+    .abort          (abort),
+    .scan_en        (scan_en),
+    .search_valid   (search_valid),
+    .search_index   (search_index),
+    .search_word0   (search_word0),
+    .search_word1   (search_word1),
+    .search_first   (search_first),
+    .tag_accel      (tag_accel),
+    .tag_freq       (tag_freq),
+    .tag_shift      (tag_shift),
+    .search_idle    (search_idle),
+    .scan_start     (scan_start),
+    .scan_done      (scan_done),
+    .candidates     (candidates),
+    .list_complete  (list_complete),
+    .surface_sum    (surface_sum),
+    .u_csb0         (mem_csb0[MEM_U +: 2]),
+    .u_wmask0       (mem_wmask0[MEM_U +: 2]),
+    .u_addr0        (mem_addr0[MEM_U +: 2]),
+    .u_din0         (mem_din0[MEM_U +: 2]),
+    .u_csb1         (mem_csb1[MEM_U +: 2]),
+    .u_addr1        (mem_addr1[MEM_U +: 2]),
+    .u_rdata1       (mem_rdata1[MEM_U +: 2])
   );
 
   // ===========================================================================
diff --git a/rtl/report_formatter.sv b/rtl/report_formatter.sv
index 3a6b133..aa7f86b 100644
--- a/rtl/report_formatter.sv
+++ b/rtl/report_formatter.sv
@@ -26,6 +26,7 @@ module report_formatter
   // Register file readback
   output logic [7:0]       read_address,
   input  logic [15:0]      read_data,
+  input  logic [31:0]      surface_sum,
 
   // Engine
   input  logic             engine_ready,
@@ -255,12 +256,70 @@ module report_formatter
     end
   end
 
+  // ===========================================================================
+  // Late word
+  // ===========================================================================
+
+  // The register file still returns the first revision's words at these
+  // addresses to out_data_q, so that its read cone is unchanged. The words
+  // of this revision go through a register of their own that loads on
+  // out_free alone, because the load condition of out_data_q carries
+  // report_pending, and the held upper half feeds only this register.
+  localparam logic [7:0]  ADDR_BLOCK_ID      = 8'h00;
+  localparam logic [7:0]  ADDR_SURFACE_SUM_0 = 8'h26;
+  localparam logic [7:0]  ADDR_SURFACE_SUM_1 = 8'h27;
+  localparam logic [15:0] BLOCK_ID           = 16'hAC02;
+
+  logic        read_fetch;
+  logic [15:0] sum_upper_q;
+  logic        sum_upper_held_q;
+  logic [15:0] late_word_q;
+  logic        late_select_q;
+
+  assign read_fetch = out_free && packet_q == PACKET_READ_REPLY;
+
+  // Upper half of the sum fetched with SURFACE_SUM_0
+  always_ff @(posedge clk) begin
+    if (read_fetch && address_q == ADDR_SURFACE_SUM_0) begin
+      sum_upper_q <= surface_sum[31:16];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sum_upper_held_q <= 1'b0;
+    end else if (read_fetch) begin
+      sum_upper_held_q <= address_q == ADDR_SURFACE_SUM_0 && remaining_q != 4'd0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late_select_q <= 1'b0;
+    end else if (out_free) begin
+      late_select_q <= packet_q == PACKET_READ_REPLY
+                    && (address_q == ADDR_BLOCK_ID
+                     || address_q == ADDR_SURFACE_SUM_0
+                     || address_q == ADDR_SURFACE_SUM_1);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (out_free) begin
+      case (address_q)
+        ADDR_BLOCK_ID:      late_word_q <= BLOCK_ID;
+        ADDR_SURFACE_SUM_0: late_word_q <= surface_sum[15:0];
+        default:            late_word_q <= sum_upper_held_q ? sum_upper_q : surface_sum[31:16];
+      endcase
+    end
+  end
+
   // ===========================================================================
   // Outputs
   // ===========================================================================
 
   assign out_valid        = out_valid_q;
-  assign out_data         = out_data_q;
+  assign out_data         = late_select_q ? late_word_q : out_data_q;
   assign out_last         = out_last_q;
   assign read_waiting     = read_waiting_q;
   assign read_outstanding = read_waiting_q || packet_q == PACKET_READ_REPLY;
@@ -285,7 +344,7 @@ module report_formatter
 
   property out_word_held;
     @(posedge clk) disable iff (rst || !checks_armed)
-      (out_valid_q && !out_ready) |=> (out_valid_q && $stable(out_data_q) && $stable(out_last_q));
+      (out_valid_q && !out_ready) |=> (out_valid_q && $stable(out_data_q) && $stable(out_data) && $stable(out_last_q));
   endproperty
 
   property single_read_request;
diff --git a/rtl/search_unit.sv b/rtl/search_unit.sv
index 31ac232..8c93035 100644
--- a/rtl/search_unit.sv
+++ b/rtl/search_unit.sv
@@ -28,6 +28,10 @@ module search_unit
   output logic                 scan_done,
   output candidate_t [7:0]     candidates,
 
+  // Surface sum
+  input  logic                 list_complete,
+  output logic [31:0]          surface_sum,
+
   // Macros U0 and U1
   output logic [1:0]           u_csb0,
   output logic [1:0][3:0]      u_wmask0,
@@ -77,6 +81,7 @@ module search_unit
   logic [9:0]  scan_phase;
   logic        entry_valid;
   candidate_t  entry;
+  logic [31:0] scan_sum;
 
   // ===========================================================================
   // Clock gate
@@ -250,4 +255,27 @@ module search_unit
     .candidates  (candidates)
   );
 
+  // ===========================================================================
+  // Surface sum
+  // ===========================================================================
+
+  // Each entry of the scan adds its metric
+  always_ff @(posedge clk_gated) begin
+    if (scan_start) begin
+      scan_sum <= 32'd0;
+    end else if (entry_valid) begin
+      scan_sum <= scan_sum + {10'd0, entry.metric};
+    end
+  end
+
+  // The gate is closed in the cycle in which the list completes, so the sum
+  // is held on the free-running clock
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      surface_sum <= 32'd0;
+    end else if (list_complete) begin
+      surface_sum <= scan_sum;
+    end
+  end
+
 endmodule
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 41b6930..62d8729 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -87,7 +87,8 @@ module sequencer
   output logic [2:0]           tag_shift,
   input  logic                 search_idle,
   output logic                 scan_start,
-  input  logic                 scan_done
+  input  logic                 scan_done,
+  output logic                 list_complete
 );
 
   // ===========================================================================
@@ -201,6 +202,9 @@ module sequencer
 
   assign raise_error = (state == STATE_ABORT) && (abort_count == ABORT_LAST_COUNT);
 
+  // The list completes unless an abort is taken in the same cycle
+  assign list_complete = (state == STATE_SCAN) & scan_done & ~abort_accepted;
+
   assign carry_in                  = carry & ~advance_step[0];
   assign {freq_carry, freq_sum}    = {1'b0, fold_freq[15:0]} + {1'b0, freq_step[15:0]} + {16'd0, carry_in};
   assign {accel_carry, accel_sum}  = {1'b0, fold_accel[15:0]} + {1'b0, accel_step[15:0]} + {16'd0, carry_in};
