// =============================================================================
// slot_rules_tb.sv
// Bad request patterns for the slot rules bind
// =============================================================================

`timescale 1ns/1ps

module slot_rules_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  core_phase = 2'd1;
  logic        cmd_start = 1'b0;
  logic        cmd_abort = 1'b0;
  logic        clear_div_realigned = 1'b0;
  logic        clear_start_rejected = 1'b0;
  logic        clear_samples_dropped = 1'b0;
  logic        report_taken = 1'b0;
  logic        samples_dropped = 1'b0;
  string       case_name;

  always #5 clk = ~clk;

  // Only the request inputs move, so that the bind sees the real sequencer
  sequencer u_sequencer (
    .clk                   (clk),
    .rst                   (rst),
    .core_phase            (core_phase),
    .div_realign           (1'b0),
    .cfg_prn               ('0),
    .cfg_accel_count_m1    ('0),
    .cfg_freq_count_m1     ('0),
    .cfg_shift_start       ('0),
    .cfg_code_shift        ('0),
    .cfg_fwd_scale         ('0),
    .cfg_inv_scale         ('0),
    .cfg_code_scale        ('0),
    .cfg_freq_start        ('0),
    .cfg_freq_step         ('0),
    .cfg_accel_start       ('0),
    .cfg_accel_step        ('0),
    .cmd_start             (cmd_start),
    .cmd_abort             (cmd_abort),
    .clear_div_realigned   (clear_div_realigned),
    .clear_start_rejected  (clear_start_rejected),
    .clear_samples_dropped (clear_samples_dropped),
    .burst_done            (1'b0),
    .samples_dropped       (samples_dropped),
    .report_taken          (report_taken),
    .report_busy           (1'b0),
    .fold_done             (1'b0),
    .code_done             (1'b0),
    .pass_done             (1'b0),
    .search_idle           (1'b1),
    .scan_done             (1'b0)
  );

  // One clk_core cycle, with the values set here sampled at its ending edge
  task automatic core_cycle(input logic [1:0] phase);
    core_phase = phase;
    @(negedge clk);
  endtask

  // Requests of clk_io cycle io, set at its edge
  task automatic requests_at_edge(input int io);
    cmd_start             = io == 5  || (case_name == "start_abort" && io == 8)
                                     || (case_name == "start_clear" && io == 10);
    cmd_abort             = io == 8  && case_name != "late_abort";
    clear_div_realigned   = io == 10;
    clear_start_rejected  = io == 20 && case_name != "held_clear";
    clear_samples_dropped = io == 10;
    report_taken          = io == 20;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "clean";
    end
    $display("slot_rules_tb: case %s", case_name);
    @(negedge clk);

    for (int io = 0; io < 32; io++) begin
      rst = io < 3;
      requests_at_edge(io);
      core_cycle(2'd0);

      // Hold of 2 in phase 0
      if (io == 20) begin
        core_cycle(2'd0);
        if (case_name == "held_clear") begin
          clear_start_rejected = 1'b1;
        end
        core_cycle(2'd0);
      end

      if (case_name == "late_abort" && io == 8) begin
        cmd_abort = 1'b1;
      end
      core_cycle(2'd1);
      core_cycle(2'd2);

      samples_dropped = io == 12;
      core_cycle(2'd3);
      samples_dropped = case_name == "dropped_phase0" && io == 12;
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
