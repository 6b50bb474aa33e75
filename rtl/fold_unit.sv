// =============================================================================
// fold_unit.sv
// Lane start values, lanes and adder tree
// =============================================================================

module fold_unit
  import psyllid_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           core_phase,
  input  logic                 abort,
  input  logic                 scan_en,

  // Control
  input  logic                 fold_start,
  input  logic                 fold_second,
  input  logic [47:0]          fold_freq,
  input  logic [47:0]          fold_accel,
  output logic                 fold_done,

  // Snapshot reads
  output logic                 fold_read,
  output logic [9:0]           fold_read_index,
  input  logic [31:0]          fold_word0,
  input  logic [31:0]          fold_word1,

  // Fold stream
  output logic                 fold_valid,
  output logic [9:0]           fold_index,
  output logic [31:0]          fold_pair_word0,
  output logic [31:0]          fold_pair_word1
);

  logic                       lane_clk;
  logic                       lane_enable;
  logic                       load_clk;
  logic                       load_enable;
  logic                       shift;
  logic [47:0]                start_phase;
  logic [47:0]                start_freq;
  logic [47:0]                accel;
  logic [47:0]                common_phase;
  logic [47:0]                common_freq;
  logic                       second;
  logic                       take_word0;
  logic [31:0]                snapshot_word;
  logic [LANES-1:0][1:0]      lane_sample;
  logic [LANES:0][47:0]       chain_phase;
  logic [LANES:0][47:0]       chain_freq;
  logic [LANES-1:0][6:0]      rotated_i;
  logic [LANES-1:0][6:0]      rotated_q;
  logic [10:0]                sum_i;
  logic [10:0]                sum_q;
  logic [1:0][10:0]           pair_i;
  logic [1:0][10:0]           pair_q;

  // ===========================================================================
  // Control
  // ===========================================================================

  fold_control u_control (
    .clk             (clk),
    .rst             (rst),
    .odd_cycle       (core_phase[0]),
    .abort           (abort),
    .fold_start      (fold_start),
    .fold_second     (fold_second),
    .fold_freq       (fold_freq),
    .fold_accel      (fold_accel),
    .fold_done       (fold_done),
    .fold_read       (fold_read),
    .fold_read_index (fold_read_index),
    .shift           (shift),
    .start_phase     (start_phase),
    .start_freq      (start_freq),
    .accel           (accel),
    .second          (second),
    .take_word0      (take_word0),
    .lane_enable     (lane_enable),
    .load_enable     (load_enable),
    .fold_valid      (fold_valid),
    .fold_index      (fold_index)
  );

  clock_gate u_lane_gate (
    .clk_in      (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  clock_gate u_load_gate (
    .clk_in      (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .clk_out     (load_clk)
  );

  // ===========================================================================
  // Snapshot word fan-out
  // ===========================================================================

  assign snapshot_word = take_word0 ? fold_word0 : fold_word1;

  if (LANES == PERIODS) begin : all_periods
    always_ff @(posedge clk) begin
      lane_sample <= snapshot_word;
    end
  end else begin : half_periods
    always_ff @(posedge clk) begin
      lane_sample <= second ? snapshot_word[31:16] : snapshot_word[15:0];
    end
  end

  // ===========================================================================
  // Common phase
  // ===========================================================================

  // Part of the NCO shared by every lane. common_freq holds a j and
  // common_phase holds a j (j - 1) / 2. Both are cleared while the start
  // values shift in, and step with the lanes.
  always_ff @(posedge lane_clk) begin
    if (shift) begin
      common_phase <= 48'd0;
      common_freq  <= 48'd0;
    end else begin
      common_phase <= common_phase + common_freq;
      common_freq  <= common_freq + accel;
    end
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  // Start values enter at the top lane and shift down, so lane 0 ends with
  // the first period of the pass.
  assign chain_phase[LANES] = start_phase;
  assign chain_freq[LANES]  = start_freq;

  for (genvar index = 0; index < LANES; index++) begin : lanes
    lane u_lane (
      .clk          (lane_clk),
      .load_clk     (load_clk),
      .shift        (shift),
      .phase_in     (chain_phase[index+1]),
      .freq_in      (chain_freq[index+1]),
      .common_phase (common_phase),
      .sample       (lane_sample[index]),
      .phase        (chain_phase[index]),
      .freq         (chain_freq[index]),
      .rotated_i    (rotated_i[index]),
      .rotated_q    (rotated_q[index])
    );
  end

  adder_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk    (lane_clk),
    .lane_i (rotated_i),
    .lane_q (rotated_q),
    .sum_i  (sum_i),
    .sum_q  (sum_q)
  );

  // ===========================================================================
  // Fold stream words
  // ===========================================================================

  // Sums j and j + 1 of a pair
  always_ff @(posedge lane_clk) begin
    pair_i <= {sum_i, pair_i[1]};
    pair_q <= {sum_q, pair_q[1]};
  end

  assign fold_pair_word0 = {{5{pair_q[0][10]}}, pair_q[0], {5{pair_i[0][10]}}, pair_i[0]};
  assign fold_pair_word1 = {{5{pair_q[1][10]}}, pair_q[1], {5{pair_i[1][10]}}, pair_i[1]};

endmodule
