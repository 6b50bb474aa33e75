// =============================================================================
// lane.sv
// NCO and sample rotation of one code period
// =============================================================================

module lane (
  input  logic        clk,
  input  logic        load_clk,
  input  logic        shift,
  input  logic [47:0] phase_in,
  input  logic [47:0] freq_in,
  input  logic [47:0] common_phase,
  input  logic [1:0]  sample,
  output logic [47:0] phase,
  output logic [47:0] freq,
  output logic [6:0]  rotated_i,
  output logic [6:0]  rotated_q
);

  logic [47:0]       total_phase;
  logic [5:0]        table_phase;
  logic [1:0]        quadrant;
  logic [5:0]        table_index;
  logic signed [5:0] cosine;
  logic signed [5:0] sine;

  // ===========================================================================
  // NCO
  // ===========================================================================

  // The lane keeps phase0(p) + freq0(p) j, and the part a j (j - 1) / 2 that
  // every lane shares is added from common_phase. Only the table bits of the
  // sum are kept, so the low bits reduce to a carry.
  always_ff @(posedge load_clk) begin
    freq <= freq_in;
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      phase <= phase_in;
    end else begin
      phase <= phase + freq;
    end
  end

  assign total_phase = common_phase + phase;

  always_ff @(posedge clk) begin
    table_phase <= total_phase[47:42];
  end

  // ===========================================================================
  // Sample rotation
  // ===========================================================================

  // A sample (sI, sQ) is (1 + j) turned by a whole number of quarter turns,
  // and the table is exact under quarter turns, because its angles sit at
  // half steps and rounding is symmetric. The quarter turns are therefore
  // taken off the table index, and the product reduces to C + S and C - S.
  assign quadrant    = {sample[1], sample[1] ^ sample[0]};
  assign table_index = table_phase - {quadrant, 4'd0};

  sine_table u_table (
    .index  (table_index),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    rotated_i <= {cosine[5], cosine} + {sine[5], sine};
    rotated_q <= {cosine[5], cosine} - {sine[5], sine};
  end

endmodule
