// =============================================================================
// psyllid_acq.sv
// Psyllid-ACQ acquisition engine, top level
// =============================================================================

module psyllid_acq
  import psyllid_pkg::*;
(
  // Input packet port
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  input  logic        in_last,

  // Output packet port
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic        out_last,

  // Resets
  input  logic        rst_core_n,
  input  logic        rst_io_n,

  // Clock and divider alignment
  input  logic        clk_core,
  input  logic        div_sync,

  // Scan
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic       clk_root;
  logic       clk_mem;
  logic       clk_io;
  logic       core_rst;
  logic       core_rst_early;
  logic       io_rst;
  logic [1:0] core_phase;
  logic       div_realign;

  clock_reset_unit u_clocks (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .div_sync       (div_sync),
    .rst_core_n     (rst_core_n),
    .rst_io_n       (rst_io_n),
    .clk_root       (clk_root),
    .clk_mem        (clk_mem),
    .clk_io         (clk_io),
    .core_rst       (core_rst),
    .core_rst_early (core_rst_early),
    .io_rst         (io_rst),
    .core_phase     (core_phase),
    .div_realign    (div_realign)
  );

  // Scan chains are stitched in the layout; the outputs are tied until then
  assign scan_out = 8'd0;

  // ===========================================================================
  // Nets between units
  // ===========================================================================

  // Status and counters
  logic             engine_ready;
  logic             busy;
  logic             snapshot_valid;
  logic             list_valid;
  logic             div_realigned_flag;
  logic             start_rejected_flag;
  logic             samples_dropped_flag;
  logic [31:0]      run_cycles;
  logic [15:0]      transform_cycles;
  logic [15:0]      hypothesis_cycles;
  logic [15:0]      run_hypotheses;
  logic             clear_div_realigned;
  logic             clear_start_rejected;
  logic             clear_samples_dropped;

  // Configuration
  logic [5:0]       cfg_prn;
  logic [2:0]       cfg_accel_count_m1;
  logic [3:0]       cfg_freq_count_m1;
  logic [9:0]       cfg_shift_start;
  logic [3:0]       cfg_code_shift;
  logic [9:0]       cfg_fwd_scale;
  logic [9:0]       cfg_inv_scale;
  logic [9:0]       cfg_code_scale;
  logic [47:0]      cfg_freq_start;
  logic [47:0]      cfg_freq_step;
  logic [47:0]      cfg_accel_start;
  logic [47:0]      cfg_accel_step;

  // Commands and sample words
  logic             cmd_start;
  logic             cmd_abort;
  logic             sample_request;
  logic [10:0]      sample_index;
  logic [15:0]      sample_word;
  logic             sample_last;
  logic             sample_ack;
  logic             burst_done;
  logic             samples_dropped;

  // Reports
  logic             report_pending;
  logic [11:0]      report_code;
  logic [5:0]       report_prn;
  logic             report_taken;
  logic             report_busy;
  candidate_t [7:0] candidates;

  // Engine control
  logic             abort;
  logic             fold_start;
  logic             fold_second;
  logic [47:0]      fold_freq;
  logic [47:0]      fold_accel;
  logic             fold_done;
  logic             code_start;
  logic [5:0]       prn;
  logic             code_done;
  logic             pass_start;
  pass_kind_t       pass_kind;
  logic [9:0]       pass_scale;
  logic [9:0]       pass_shift;
  logic             pass_search;
  logic [3:0]       code_shift;
  logic             pass_done;
  logic             search_first;
  logic [2:0]       tag_accel;
  logic [3:0]       tag_freq;
  logic [2:0]       tag_shift;
  logic             search_idle;
  logic             scan_start;
  logic             scan_done;

  // Streams
  logic             code_valid;
  logic [9:0]       code_index;
  logic [1:0]       code_chips;
  logic             fold_read;
  logic [9:0]       fold_read_index;
  logic [31:0]      fold_word0;
  logic [31:0]      fold_word1;
  logic             fold_valid;
  logic [9:0]       fold_index;
  logic [31:0]      fold_pair_word0;
  logic [31:0]      fold_pair_word1;
  logic             search_valid;
  logic [9:0]       search_index;
  logic [31:0]      search_word0;
  logic [31:0]      search_word1;

  // Macro ports: S0 S1, T0 to T3, C0, U0 U1
  logic [8:0]       mem_csb0;
  logic [8:0][3:0]  mem_wmask0;
  logic [8:0][8:0]  mem_addr0;
  logic [8:0][31:0] mem_din0;
  logic [8:0]       mem_csb1;
  logic [8:0][8:0]  mem_addr1;
  logic [8:0][31:0] mem_rdata1;

  localparam int MEM_S = 0;
  localparam int MEM_T = 2;
  localparam int MEM_C = 6;
  localparam int MEM_U = 7;

  // ===========================================================================
  // Engine outputs to the port side
  // ===========================================================================

  // clk_io rises with clk_core, so the port side would see engine registers
  // change on the very edge that samples them. These latches close on that
  // edge and hold the values of the cycle before it, as the crossing rules
  // of the specification assume.
  logic             engine_ready_held;
  logic             busy_held;
  logic             snapshot_valid_held;
  logic             list_valid_held;
  logic             div_realigned_flag_held;
  logic             start_rejected_flag_held;
  logic             samples_dropped_flag_held;
  logic [31:0]      run_cycles_held;
  logic [15:0]      transform_cycles_held;
  logic [15:0]      hypothesis_cycles_held;
  logic [15:0]      run_hypotheses_held;
  logic             sample_ack_held;
  logic             report_pending_held;
  logic [11:0]      report_code_held;
  logic [5:0]       report_prn_held;
  logic [4:0]       candidate_select;
  logic [15:0]      candidate_word;
  logic [15:0]      candidate_word_held;

  // Candidate word for the formatter, selected on the engine side
  candidate_reader u_candidate_reader (
    .candidates       (candidates),
    .candidate_select (candidate_select),
    .candidate_word   (candidate_word)
  );

  boundary_latch #(
    .WIDTH (123)
  ) u_port_boundary (
    .clk      (clk_root),
    .data_in  ({engine_ready, busy, snapshot_valid, list_valid, div_realigned_flag, start_rejected_flag, samples_dropped_flag, run_cycles, transform_cycles, hypothesis_cycles, run_hypotheses, sample_ack, report_pending, report_code, report_prn, candidate_word}),
    .data_out ({engine_ready_held, busy_held, snapshot_valid_held, list_valid_held, div_realigned_flag_held, start_rejected_flag_held, samples_dropped_flag_held, run_cycles_held, transform_cycles_held, hypothesis_cycles_held, run_hypotheses_held, sample_ack_held, report_pending_held, report_code_held, report_prn_held, candidate_word_held})
  );

  // ===========================================================================
  // Port side on clk_io
  // ===========================================================================

  port_unit u_ports (
    .clk                   (clk_io),
    .rst                   (io_rst),
    .in_valid              (in_valid),
    .in_ready              (in_ready),
    .in_data               (in_data),
    .in_last               (in_last),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_data              (out_data),
    .out_last              (out_last),
    .engine_ready          (engine_ready_held),
    .busy                  (busy_held),
    .snapshot_valid        (snapshot_valid_held),
    .list_valid            (list_valid_held),
    .div_realigned_flag    (div_realigned_flag_held),
    .start_rejected_flag   (start_rejected_flag_held),
    .samples_dropped_flag  (samples_dropped_flag_held),
    .run_cycles            (run_cycles_held),
    .transform_cycles      (transform_cycles_held),
    .hypothesis_cycles     (hypothesis_cycles_held),
    .run_hypotheses        (run_hypotheses_held),
    .clear_div_realigned   (clear_div_realigned),
    .clear_start_rejected  (clear_start_rejected),
    .clear_samples_dropped (clear_samples_dropped),
    .cfg_prn               (cfg_prn),
    .cfg_accel_count_m1    (cfg_accel_count_m1),
    .cfg_freq_count_m1     (cfg_freq_count_m1),
    .cfg_shift_start       (cfg_shift_start),
    .cfg_code_shift        (cfg_code_shift),
    .cfg_fwd_scale         (cfg_fwd_scale),
    .cfg_inv_scale         (cfg_inv_scale),
    .cfg_code_scale        (cfg_code_scale),
    .cfg_freq_start        (cfg_freq_start),
    .cfg_freq_step         (cfg_freq_step),
    .cfg_accel_start       (cfg_accel_start),
    .cfg_accel_step        (cfg_accel_step),
    .cmd_start             (cmd_start),
    .cmd_abort             (cmd_abort),
    .sample_request        (sample_request),
    .sample_index          (sample_index),
    .sample_word           (sample_word),
    .sample_last           (sample_last),
    .sample_ack            (sample_ack_held),
    .report_pending        (report_pending_held),
    .report_code           (report_code_held),
    .report_prn            (report_prn_held),
    .candidate_select      (candidate_select),
    .candidate_word        (candidate_word_held),
    .report_taken          (report_taken),
    .report_busy           (report_busy)
  );

  // ===========================================================================
  // Engine on clk_core
  // ===========================================================================

  sequencer u_sequencer (
    .clk                   (clk_root),
    .rst                   (core_rst),
    .core_phase            (core_phase),
    .div_realign           (div_realign),
    .cfg_prn               (cfg_prn),
    .cfg_accel_count_m1    (cfg_accel_count_m1),
    .cfg_freq_count_m1     (cfg_freq_count_m1),
    .cfg_shift_start       (cfg_shift_start),
    .cfg_code_shift        (cfg_code_shift),
    .cfg_fwd_scale         (cfg_fwd_scale),
    .cfg_inv_scale         (cfg_inv_scale),
    .cfg_code_scale        (cfg_code_scale),
    .cfg_freq_start        (cfg_freq_start),
    .cfg_freq_step         (cfg_freq_step),
    .cfg_accel_start       (cfg_accel_start),
    .cfg_accel_step        (cfg_accel_step),
    .cmd_start             (cmd_start),
    .cmd_abort             (cmd_abort),
    .clear_div_realigned   (clear_div_realigned),
    .clear_start_rejected  (clear_start_rejected),
    .clear_samples_dropped (clear_samples_dropped),
    .engine_ready          (engine_ready),
    .busy                  (busy),
    .snapshot_valid        (snapshot_valid),
    .list_valid            (list_valid),
    .div_realigned_flag    (div_realigned_flag),
    .start_rejected_flag   (start_rejected_flag),
    .samples_dropped_flag  (samples_dropped_flag),
    .run_cycles            (run_cycles),
    .transform_cycles      (transform_cycles),
    .hypothesis_cycles     (hypothesis_cycles),
    .run_hypotheses        (run_hypotheses),
    .burst_done            (burst_done),
    .samples_dropped       (samples_dropped),
    .report_pending        (report_pending),
    .report_code           (report_code),
    .report_prn            (report_prn),
    .report_taken          (report_taken),
    .report_busy           (report_busy),
    .abort                 (abort),
    .fold_start            (fold_start),
    .fold_second           (fold_second),
    .fold_freq             (fold_freq),
    .fold_accel            (fold_accel),
    .fold_done             (fold_done),
    .code_start            (code_start),
    .prn                   (prn),
    .code_done             (code_done),
    .pass_start            (pass_start),
    .pass_kind             (pass_kind),
    .pass_scale            (pass_scale),
    .pass_shift            (pass_shift),
    .pass_search           (pass_search),
    .code_shift            (code_shift),
    .pass_done             (pass_done),
    .search_first          (search_first),
    .tag_accel             (tag_accel),
    .tag_freq              (tag_freq),
    .tag_shift             (tag_shift),
    .search_idle           (search_idle),
    .scan_start            (scan_start),
    .scan_done             (scan_done)
  );

  snapshot_interface u_snapshot (
    .clk             (clk_root),
    .rst             (core_rst),
    .core_phase      (core_phase),
    .busy            (busy),
    .div_realign     (div_realign),
    .sample_request  (sample_request),
    .sample_index    (sample_index),
    .sample_word     (sample_word),
    .sample_last     (sample_last),
    .sample_ack      (sample_ack),
    .burst_done      (burst_done),
    .samples_dropped (samples_dropped),
    .fold_read       (fold_read),
    .fold_read_index (fold_read_index),
    .fold_word0      (fold_word0),
    .fold_word1      (fold_word1),
    .s_csb0          (mem_csb0[MEM_S +: 2]),
    .s_wmask0        (mem_wmask0[MEM_S +: 2]),
    .s_addr0         (mem_addr0[MEM_S +: 2]),
    .s_din0          (mem_din0[MEM_S +: 2]),
    .s_csb1          (mem_csb1[MEM_S +: 2]),
    .s_addr1         (mem_addr1[MEM_S +: 2]),
    .s_rdata1        (mem_rdata1[MEM_S +: 2])
  );

  fold_unit u_fold (
    .clk             (clk_root),
    .rst             (core_rst),
    .core_phase      (core_phase),
    .abort           (abort),
    .scan_en         (scan_en),
    .fold_start      (fold_start),
    .fold_second     (fold_second),
    .fold_freq       (fold_freq),
    .fold_accel      (fold_accel),
    .fold_done       (fold_done),
    .fold_read       (fold_read),
    .fold_read_index (fold_read_index),
    .fold_word0      (fold_word0),
    .fold_word1      (fold_word1),
    .fold_valid      (fold_valid),
    .fold_index      (fold_index),
    .fold_pair_word0 (fold_pair_word0),
    .fold_pair_word1 (fold_pair_word1)
  );

  code_generator u_code (
    .clk        (clk_root),
    .rst        (core_rst),
    .core_phase (core_phase),
    .abort      (abort),
    .scan_en    (scan_en),
    .code_start (code_start),
    .prn        (prn),
    .code_done  (code_done),
    .code_valid (code_valid),
    .code_index (code_index),
    .code_chips (code_chips)
  );

  xform_unit u_xform (
    .clk          (clk_root),
    .rst          (core_rst),
    .core_phase   (core_phase),
    .abort        (abort),
    .scan_en      (scan_en),
    .pass_start   (pass_start),
    .pass_kind    (pass_kind),
    .pass_scale   (pass_scale),
    .pass_shift   (pass_shift),
    .pass_search  (pass_search),
    .code_shift   (code_shift),
    .pass_done    (pass_done),
    .code_valid   (code_valid),
    .code_index   (code_index),
    .code_chips   (code_chips),
    .fold_valid   (fold_valid),
    .fold_index   (fold_index),
    .fold_word0   (fold_pair_word0),
    .fold_word1   (fold_pair_word1),
    .search_valid (search_valid),
    .search_index (search_index),
    .search_word0 (search_word0),
    .search_word1 (search_word1),
    .t_csb0       (mem_csb0[MEM_T +: 4]),
    .t_wmask0     (mem_wmask0[MEM_T +: 4]),
    .t_addr0      (mem_addr0[MEM_T +: 4]),
    .t_din0       (mem_din0[MEM_T +: 4]),
    .t_csb1       (mem_csb1[MEM_T +: 4]),
    .t_addr1      (mem_addr1[MEM_T +: 4]),
    .t_rdata1     (mem_rdata1[MEM_T +: 4]),
    .c_csb0       (mem_csb0[MEM_C]),
    .c_wmask0     (mem_wmask0[MEM_C]),
    .c_addr0      (mem_addr0[MEM_C]),
    .c_din0       (mem_din0[MEM_C]),
    .c_csb1       (mem_csb1[MEM_C]),
    .c_addr1      (mem_addr1[MEM_C]),
    .c_rdata1     (mem_rdata1[MEM_C])
  );

  search_unit u_search (
    .clk          (clk_root),
    .rst          (core_rst),
    .core_phase   (core_phase),
    .abort        (abort),
    .scan_en      (scan_en),
    .search_valid (search_valid),
    .search_index (search_index),
    .search_word0 (search_word0),
    .search_word1 (search_word1),
    .search_first (search_first),
    .tag_accel    (tag_accel),
    .tag_freq     (tag_freq),
    .tag_shift    (tag_shift),
    .search_idle  (search_idle),
    .scan_start   (scan_start),
    .scan_done    (scan_done),
    .candidates   (candidates),
    .u_csb0       (mem_csb0[MEM_U +: 2]),
    .u_wmask0     (mem_wmask0[MEM_U +: 2]),
    .u_addr0      (mem_addr0[MEM_U +: 2]),
    .u_din0       (mem_din0[MEM_U +: 2]),
    .u_csb1       (mem_csb1[MEM_U +: 2]),
    .u_addr1      (mem_addr1[MEM_U +: 2]),
    .u_rdata1     (mem_rdata1[MEM_U +: 2])
  );

  // ===========================================================================
  // Memory interfaces
  // ===========================================================================

  memory_interface #(.MASKED (1'b1)) u_mem_s0 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[0]), .wmask0 (mem_wmask0[0]), .addr0 (mem_addr0[0]), .din0 (mem_din0[0]),
    .csb1 (mem_csb1[0]), .addr1 (mem_addr1[0]), .rdata1 (mem_rdata1[0])
  );

  memory_interface #(.MASKED (1'b1)) u_mem_s1 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[1]), .wmask0 (mem_wmask0[1]), .addr0 (mem_addr0[1]), .din0 (mem_din0[1]),
    .csb1 (mem_csb1[1]), .addr1 (mem_addr1[1]), .rdata1 (mem_rdata1[1])
  );

  memory_interface u_mem_t0 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[2]), .wmask0 (mem_wmask0[2]), .addr0 (mem_addr0[2]), .din0 (mem_din0[2]),
    .csb1 (mem_csb1[2]), .addr1 (mem_addr1[2]), .rdata1 (mem_rdata1[2])
  );

  memory_interface u_mem_t1 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[3]), .wmask0 (mem_wmask0[3]), .addr0 (mem_addr0[3]), .din0 (mem_din0[3]),
    .csb1 (mem_csb1[3]), .addr1 (mem_addr1[3]), .rdata1 (mem_rdata1[3])
  );

  memory_interface u_mem_t2 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[4]), .wmask0 (mem_wmask0[4]), .addr0 (mem_addr0[4]), .din0 (mem_din0[4]),
    .csb1 (mem_csb1[4]), .addr1 (mem_addr1[4]), .rdata1 (mem_rdata1[4])
  );

  memory_interface u_mem_t3 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[5]), .wmask0 (mem_wmask0[5]), .addr0 (mem_addr0[5]), .din0 (mem_din0[5]),
    .csb1 (mem_csb1[5]), .addr1 (mem_addr1[5]), .rdata1 (mem_rdata1[5])
  );

  memory_interface u_mem_c0 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[6]), .wmask0 (mem_wmask0[6]), .addr0 (mem_addr0[6]), .din0 (mem_din0[6]),
    .csb1 (mem_csb1[6]), .addr1 (mem_addr1[6]), .rdata1 (mem_rdata1[6])
  );

  memory_interface u_mem_u0 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[7]), .wmask0 (mem_wmask0[7]), .addr0 (mem_addr0[7]), .din0 (mem_din0[7]),
    .csb1 (mem_csb1[7]), .addr1 (mem_addr1[7]), .rdata1 (mem_rdata1[7])
  );

  memory_interface u_mem_u1 (
    .clk_core (clk_root), .clk_mem (clk_mem), .scan_mode (scan_mode),
    .core_rst_early (core_rst_early), .core_phase (core_phase),
    .csb0 (mem_csb0[8]), .wmask0 (mem_wmask0[8]), .addr0 (mem_addr0[8]), .din0 (mem_din0[8]),
    .csb1 (mem_csb1[8]), .addr1 (mem_addr1[8]), .rdata1 (mem_rdata1[8])
  );

endmodule
