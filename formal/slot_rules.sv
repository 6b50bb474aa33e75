// =============================================================================
// slot_rules.sv
// Port-side request rules at the revision C sequencer
// =============================================================================

// The slot proofs assume these rules and every sweep of revision C checks
// them, through the bind below. A broken rule stops the run with $fatal, so
// that the log never reaches BENCH PASS.
module slot_rules (
  input logic       clk,
  input logic       rst,
  input logic [1:0] core_phase,
  input logic       cmd_start,
  input logic       cmd_abort,
  input logic       clear_div_realigned,
  input logic       clear_start_rejected,
  input logic       clear_samples_dropped,
  input logic       report_taken,
  input logic       samples_dropped
);

  logic       armed;
  logic [2:0] reset_count;
  logic [1:0] phase_q;
  logic [5:0] requests;
  logic [5:0] requests_q;
  logic       first_phase0;
  logic       requests_held;
  logic       start_alone;
  logic       dropped_in_phase3;

  always_ff @(posedge clk) begin
    reset_count <= rst ? reset_count + {2'd0, ~&reset_count} : 3'd0;
    armed       <= armed | (&reset_count);
    phase_q     <= core_phase;
    requests_q  <= requests;
  end

  assign requests = {cmd_start, cmd_abort, clear_div_realigned, clear_start_rejected,
                     clear_samples_dropped, report_taken};

  // A request changes only at a clk_io edge, which starts the first cycle of
  // phase 0
  assign first_phase0  = (core_phase == 2'd0) && (phase_q != 2'd0);
  assign requests_held = first_phase0 || (requests == requests_q);

  // START shares no clk_io cycle with ABORT or an engine flag clear
  assign start_alone = rst || !(cmd_start && (cmd_abort || clear_div_realigned || clear_start_rejected
                                              || clear_samples_dropped));

  assign dropped_in_phase3 = !samples_dropped || (core_phase == 2'd3);

`ifdef FORMAL
  // The proofs start from any state after the first engine reset
  always @* begin
    assume (armed);
    assume (requests_held);
    assume (start_alone);
    assume (dropped_in_phase3);
  end
`else
  // Checks start after seven cycles of engine reset in a row, because the
  // power-up values of the port registers, of the divider's hold count and of
  // the reset itself break them before that
  initial begin
    armed       = 1'b0;
    reset_count = 3'd0;
  end

  always_ff @(posedge clk) begin
    if (armed && !requests_held) begin
      $display("ERROR: slot rules: requests changed from %b to %b in a cycle of phase %0d after phase %0d",
               requests_q, requests, core_phase, phase_q);
      $fatal(1, "slot rules: request changed outside its clk_io edge");
    end

    if (armed && !start_alone) begin
      $display("ERROR: slot rules: START with ABORT or a flag clear, requests %b", requests);
      $fatal(1, "slot rules: START shares a clk_io cycle");
    end

    if (armed && !dropped_in_phase3) begin
      $display("ERROR: slot rules: samples_dropped in a cycle of phase %0d", core_phase);
      $fatal(1, "slot rules: samples_dropped outside phase 3");
    end
  end
`endif

endmodule

`ifndef FORMAL
bind sequencer slot_rules u_slot_rules (
  .clk                   (clk),
  .rst                   (rst),
  .core_phase            (core_phase),
  .cmd_start             (cmd_start),
  .cmd_abort             (cmd_abort),
  .clear_div_realigned   (clear_div_realigned),
  .clear_start_rejected  (clear_start_rejected),
  .clear_samples_dropped (clear_samples_dropped),
  .report_taken          (report_taken),
  .samples_dropped       (samples_dropped)
);
`endif
