// =============================================================================
// candidate_reader.sv
// Candidate report word selected for the port side
// =============================================================================

module candidate_reader
  import psyllid_pkg::*;
(
  input  candidate_t [7:0] candidates,
  input  logic [4:0]       candidate_select,
  output logic [15:0]      candidate_word
);

  candidate_t entry;

  assign entry = candidates[candidate_select[4:2]];

  always_comb begin
    case (candidate_select[1:0])
      2'd0:    candidate_word = {entry.shift_index, entry.accel_index, entry.code_phase};
      2'd1:    candidate_word = entry.metric[15:0];
      default: candidate_word = {entry.freq_index, 6'd0, entry.metric[21:16]};
    endcase
  end

endmodule
