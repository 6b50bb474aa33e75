// =============================================================================
// port_unit.sv
// Packet ports, register file and reports
// =============================================================================

module port_unit
  import psyllid_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Input packet port
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [15:0]          in_data,
  input  logic                 in_last,

  // Output packet port
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [15:0]          out_data,
  output logic                 out_last,

  // Engine status, clk_core levels
  input  logic                 engine_ready,
  input  logic                 busy,
  input  logic                 snapshot_valid,
  input  logic                 list_valid,
  input  logic                 div_realigned_flag,
  input  logic                 start_rejected_flag,
  input  logic                 samples_dropped_flag,
  input  logic [31:0]          run_cycles,
  input  logic [15:0]          transform_cycles,
  input  logic [15:0]          hypothesis_cycles,
  input  logic [15:0]          run_hypotheses,

  // Engine flag clears, clk_io pulses
  output logic                 clear_div_realigned,
  output logic                 clear_start_rejected,
  output logic                 clear_samples_dropped,

  // Configuration registers
  output logic [5:0]           cfg_prn,
  output logic [2:0]           cfg_accel_count_m1,
  output logic [3:0]           cfg_freq_count_m1,
  output logic [9:0]           cfg_shift_start,
  output logic [3:0]           cfg_code_shift,
  output logic [9:0]           cfg_fwd_scale,
  output logic [9:0]           cfg_inv_scale,
  output logic [9:0]           cfg_code_scale,
  output logic [47:0]          cfg_freq_start,
  output logic [47:0]          cfg_freq_step,
  output logic [47:0]          cfg_accel_start,
  output logic [47:0]          cfg_accel_step,

  // Commands, clk_io pulses
  output logic                 cmd_start,
  output logic                 cmd_abort,

  // Sample words, held until acknowledged
  output logic                 sample_request,
  output logic [10:0]          sample_index,
  output logic [15:0]          sample_word,
  output logic                 sample_last,
  input  logic                 sample_ack,

  // Reports from the engine
  input  logic                 report_pending,
  input  logic [11:0]          report_code,
  input  logic [5:0]           report_prn,
  output logic [4:0]           candidate_select,
  input  logic [15:0]          candidate_word,
  output logic                 report_taken,
  output logic                 report_busy
);

  // ===========================================================================
  // Nets between the three units
  // ===========================================================================

  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        malformed_set;
  logic [7:0]  read_address;
  logic [15:0] read_data;
  logic        read_push;
  logic [11:0] read_header;
  logic        report_push;
  logic        read_waiting;
  logic        read_outstanding;
  logic        report_waiting;

  // ===========================================================================
  // Packet parser
  // ===========================================================================

  // Engine state seen from clk_io
  // engine_ready reaches clk_io through a boundary latch that opens at
  // mid-cycle, so it is registered once here before it fans out.
  logic engine_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_ready_q <= 1'b0;
    end else begin
      engine_ready_q <= engine_ready;
    end
  end

  packet_parser u_parser (
    .clk              (clk),
    .rst              (rst),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .engine_ready     (engine_ready_q),
    .cmd_start        (cmd_start),
    .cmd_abort        (cmd_abort),
    .sample_request   (sample_request),
    .sample_index     (sample_index),
    .sample_word      (sample_word),
    .sample_last      (sample_last),
    .sample_ack       (sample_ack),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .malformed_set    (malformed_set),
    .read_push        (read_push),
    .read_header      (read_header),
    .report_push      (report_push),
    .read_waiting     (read_waiting),
    .read_outstanding (read_outstanding),
    .report_waiting   (report_waiting)
  );

  // ===========================================================================
  // Register file
  // ===========================================================================

  register_file u_registers (
    .clk                   (clk),
    .rst                   (rst),
    .write_enable          (write_enable),
    .write_address         (write_address),
    .write_data            (write_data),
    .malformed_set         (malformed_set),
    .read_address          (read_address),
    .read_data             (read_data),
    .engine_ready          (engine_ready_q),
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
    .cfg_accel_step        (cfg_accel_step)
  );

  // ===========================================================================
  // Report formatter
  // ===========================================================================

  report_formatter u_formatter (
    .clk              (clk),
    .rst              (rst),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .read_push        (read_push),
    .read_header      (read_header),
    .report_push      (report_push),
    .read_waiting     (read_waiting),
    .read_outstanding (read_outstanding),
    .report_waiting   (report_waiting),
    .read_address     (read_address),
    .read_data        (read_data),
    .engine_ready     (engine_ready_q),
    .list_valid       (list_valid),
    .report_pending   (report_pending),
    .report_code      (report_code),
    .report_prn       (report_prn),
    .candidate_select (candidate_select),
    .candidate_word   (candidate_word),
    .report_taken     (report_taken),
    .report_busy      (report_busy)
  );

endmodule
