// =============================================================================
// psyllid_pkg.sv
// Shared sizes, pass codes and bank mapping
// =============================================================================

package psyllid_pkg;

  // Sizing
  localparam int LANES     = 16;
  localparam int PERIODS   = 16;
  localparam int BLOCK     = 1024;
  localparam int CODE_AMP  = 1024;

  // Pass kinds
  typedef enum logic [2:0] {
    PASS_CODE_WRITE = 3'd0,
    PASS_FORWARD    = 3'd1,
    PASS_CODE_STORE = 3'd2,
    PASS_FOLD_WRITE = 3'd3,
    PASS_FOLD_ADD   = 3'd4,
    PASS_MULTIPLY   = 3'd5,
    PASS_INVERSE    = 3'd6,
    PASS_SEARCH     = 3'd7
  } pass_kind_t;

  // Error codes of the ERROR report
  localparam logic [11:0] ERROR_ABORTED      = 12'd1;
  localparam logic [11:0] ERROR_REALIGNED    = 12'd2;
  localparam logic [11:0] ERROR_ENGINE_RESET = 12'hfc3;
  localparam logic [11:0] ERROR_NO_LIST      = 12'd4;

  // Candidate entry: code phase, metric, acceleration, frequency, shift
  typedef struct packed {
    logic [9:0]  code_phase;
    logic [21:0] metric;
    logic [2:0]  accel_index;
    logic [3:0]  freq_index;
    logic [2:0]  shift_index;
  } candidate_t;

  // Bank of element i of block X
  function automatic logic [1:0] bank_of(input logic [9:0] index);
    bank_of = index[1:0] + index[3:2] + index[5:4] + index[7:6] + index[9:8];
  endfunction

  function automatic logic [9:0] bitrev10(input logic [9:0] index);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      bitrev10[bit_index] = index[9 - bit_index];
    end
  endfunction

endpackage
