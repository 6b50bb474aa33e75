// =============================================================================
// slot_miter.sv
// Revision C sequencer against one slot mutant
// =============================================================================

// The miter module is built in the proof script from the two sequencers, with
// every register exposed. registers.svh, written from the same netlist, names
// the register comparisons and their count.
`include "registers.svh"

module slot_miter (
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

  logic                        trigger;
  logic [`REGISTER_COUNT-1:0] registers_equal;

  // Inputs left open here become free inputs of every cycle
  miter u_miter (
    .in_clk                   (clk),
    .in_rst                   (rst),
    .in_core_phase            (core_phase),
    .in_cmd_start             (cmd_start),
    .in_cmd_abort             (cmd_abort),
    .in_clear_div_realigned   (clear_div_realigned),
    .in_clear_start_rejected  (clear_start_rejected),
    .in_clear_samples_dropped (clear_samples_dropped),
    .in_report_taken          (report_taken),
    .in_samples_dropped       (samples_dropped),
    .trigger                  (trigger),
    `REGISTER_PORTS
  );

  slot_rules u_rules (.*);

  // Both copies start in one state, in a cycle of another phase than 0, so
  // that the first cycle cannot be a held one
  always @* begin
    if ($initstate) begin
      assume (&registers_equal);
      assume (core_phase != 2'd0);
    end
  end

endmodule
