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

  logic [42:0]       low_sum;
  logic              low_carry;
  logic [5:0]        common_top;
  logic [5:0]        phase_top;
  logic [1:0]        sample_delay;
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

  // The table needs only the top six bits of the sum, so the low 42 bits
  // are added one cycle ahead and only their carry goes on, to keep the
  // 48-bit carry chain out of one clk_core cycle
  assign low_sum = {1'b0, common_phase[41:0]} + {1'b0, phase[41:0]};

  always_ff @(posedge clk) begin
    low_carry    <= low_sum[42];
    common_top   <= common_phase[47:42];
    phase_top    <= phase[47:42];
    sample_delay <= sample;
  end

  always_ff @(posedge clk) begin
    table_phase <= common_top + phase_top + {5'd0, low_carry};
  end

  assign quadrant    = {sample_delay[1], sample_delay[1] ^ sample_delay[0]};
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
