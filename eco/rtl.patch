diff --git a/rtl/port_unit.sv b/rtl/port_unit.sv
index 39fcab4..ec66160 100644
--- a/rtl/port_unit.sv
+++ b/rtl/port_unit.sv
@@ -33,6 +33,7 @@ module port_unit
   input  logic [15:0]          transform_cycles,
   input  logic [15:0]          hypothesis_cycles,
   input  logic [15:0]          run_hypotheses,
+  input  logic [31:0]          surface_sum,
 
   // Engine flag clears, clk_io pulses
   output logic                 clear_div_realigned,
@@ -84,6 +85,8 @@ module port_unit
   logic        malformed_set;
   logic [7:0]  read_address;
   logic [15:0] read_data;
+  logic        read_fetch;
+  logic        read_final;
   logic        read_push;
   logic [11:0] read_header;
   logic        report_push;
@@ -148,6 +151,8 @@ module port_unit
     .malformed_set         (malformed_set),
     .read_address          (read_address),
     .read_data             (read_data),
+    .read_fetch            (read_fetch),
+    .read_final            (read_final),
     .engine_ready          (engine_ready_q),
     .busy                  (busy),
     .snapshot_valid        (snapshot_valid),
@@ -159,6 +164,7 @@ module port_unit
     .transform_cycles      (transform_cycles),
     .hypothesis_cycles     (hypothesis_cycles),
     .run_hypotheses        (run_hypotheses),
+    .surface_sum           (surface_sum),
     .clear_div_realigned   (clear_div_realigned),
     .clear_start_rejected  (clear_start_rejected),
     .clear_samples_dropped (clear_samples_dropped),
@@ -195,6 +201,8 @@ module port_unit
     .report_waiting   (report_waiting),
     .read_address     (read_address),
     .read_data        (read_data),
+    .read_fetch       (read_fetch),
+    .read_final       (read_final),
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
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 8ef9279..a2e2199 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -16,6 +16,8 @@ module register_file (
   // Readback for the report formatter
   input  logic [7:0]  read_address,
   output logic [15:0] read_data,
+  input  logic        read_fetch,
+  input  logic        read_final,
 
   // Engine status, clk_core levels
   input  logic        engine_ready,
@@ -29,6 +31,7 @@ module register_file (
   input  logic [15:0] transform_cycles,
   input  logic [15:0] hypothesis_cycles,
   input  logic [15:0] run_hypotheses,
+  input  logic [31:0] surface_sum,
 
   // Engine flag clears
   output logic        clear_div_realigned,
@@ -71,8 +74,9 @@ module register_file (
   localparam logic [7:0] ADDR_TRANSFORM_CYCLES  = 8'h22;
   localparam logic [7:0] ADDR_HYPOTHESIS_CYCLES = 8'h23;
   localparam logic [7:0] ADDR_RUN_HYPOTHESES    = 8'h24;
+  localparam logic [7:0] ADDR_SURFACE_SUM       = 8'h26;
 
-  localparam logic [15:0] BLOCK_ID = 16'hAC01;
+  localparam logic [15:0] BLOCK_ID = 16'hAC02;
 
   // STATUS bits
   localparam int BIT_DIV_REALIGNED   = 8;
@@ -208,6 +212,30 @@ module register_file (
     end
   end
 
+  // ===========================================================================
+  // Surface sum upper half
+  // ===========================================================================
+
+  // A reply that fetches SURFACE_SUM_0 and goes on to SURFACE_SUM_1 returns
+  // the upper half of the same sum, since a list can complete between the
+  // two fetches while the port holds the first word
+  logic [15:0] sum_upper_q;
+  logic        sum_upper_held_q;
+
+  always_ff @(posedge clk) begin
+    if (read_fetch && read_address == ADDR_SURFACE_SUM) begin
+      sum_upper_q <= surface_sum[31:16];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sum_upper_held_q <= 1'b0;
+    end else if (read_fetch) begin
+      sum_upper_held_q <= read_address == ADDR_SURFACE_SUM && !read_final;
+    end
+  end
+
   // ===========================================================================
   // Readback
   // ===========================================================================
@@ -253,6 +281,8 @@ module register_file (
       ADDR_TRANSFORM_CYCLES:    read_data = transform_cycles;
       ADDR_HYPOTHESIS_CYCLES:   read_data = hypothesis_cycles;
       ADDR_RUN_HYPOTHESES:      read_data = run_hypotheses;
+      ADDR_SURFACE_SUM:         read_data = surface_sum[15:0];
+      ADDR_SURFACE_SUM + 8'd1:  read_data = sum_upper_held_q ? sum_upper_q : surface_sum[31:16];
       default:                  read_data = 16'd0;
     endcase
   end
diff --git a/rtl/report_formatter.sv b/rtl/report_formatter.sv
index 3a6b133..01cc1de 100644
--- a/rtl/report_formatter.sv
+++ b/rtl/report_formatter.sv
@@ -26,6 +26,8 @@ module report_formatter
   // Register file readback
   output logic [7:0]       read_address,
   input  logic [15:0]      read_data,
+  output logic             read_fetch,
+  output logic             read_final,
 
   // Engine
   input  logic             engine_ready,
@@ -266,6 +268,8 @@ module report_formatter
   assign read_outstanding = read_waiting_q || packet_q == PACKET_READ_REPLY;
   assign report_waiting   = report_waiting_q;
   assign read_address     = address_q;
+  assign read_fetch       = out_free && packet_q == PACKET_READ_REPLY;
+  assign read_final       = remaining_q == 4'd0;
   assign report_taken     = report_taken_q;
   assign report_busy      = report_busy_q;
 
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
