// =============================================================================
// code_generator.sv
// C/A code samples of one PRN
// =============================================================================

module code_generator (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           core_phase,
  input  logic                 abort,
  input  logic                 scan_en,

  input  logic                 code_start,
  input  logic [5:0]           prn,
  output logic                 code_done,

  output logic                 code_valid,
  output logic [9:0]           code_index,
  output logic [1:0]           code_chips
);

  logic        code_clk;
  logic        gate_enable;
  logic        active;
  logic        started;
  logic        step;
  logic        emit;
  logic [8:0]  pair;
  logic [8:0]  index_q;
  logic [10:1] g1;
  logic [10:1] g2;
  logic [10:1] g2_taps;
  logic [10:1] g2_taps_next;
  logic        chip;
  logic        previous_chip;

  // ===========================================================================
  // G2 phase-select taps
  // ===========================================================================

  always_comb begin
    case (prn)
      6'd1:    g2_taps_next = 10'b0000100010;
      6'd2:    g2_taps_next = 10'b0001000100;
      6'd3:    g2_taps_next = 10'b0010001000;
      6'd4:    g2_taps_next = 10'b0100010000;
      6'd5:    g2_taps_next = 10'b0100000001;
      6'd6:    g2_taps_next = 10'b1000000010;
      6'd7:    g2_taps_next = 10'b0010000001;
      6'd8:    g2_taps_next = 10'b0100000010;
      6'd9:    g2_taps_next = 10'b1000000100;
      6'd10:   g2_taps_next = 10'b0000000110;
      6'd11:   g2_taps_next = 10'b0000001100;
      6'd12:   g2_taps_next = 10'b0000110000;
      6'd13:   g2_taps_next = 10'b0001100000;
      6'd14:   g2_taps_next = 10'b0011000000;
      6'd15:   g2_taps_next = 10'b0110000000;
      6'd16:   g2_taps_next = 10'b1100000000;
      6'd17:   g2_taps_next = 10'b0000001001;
      6'd18:   g2_taps_next = 10'b0000010010;
      6'd19:   g2_taps_next = 10'b0000100100;
      6'd20:   g2_taps_next = 10'b0001001000;
      6'd21:   g2_taps_next = 10'b0010010000;
      6'd22:   g2_taps_next = 10'b0100100000;
      6'd23:   g2_taps_next = 10'b0000000101;
      6'd24:   g2_taps_next = 10'b0000101000;
      6'd25:   g2_taps_next = 10'b0001010000;
      6'd26:   g2_taps_next = 10'b0010100000;
      6'd27:   g2_taps_next = 10'b0101000000;
      6'd28:   g2_taps_next = 10'b1010000000;
      6'd29:   g2_taps_next = 10'b0000100001;
      6'd30:   g2_taps_next = 10'b0001000010;
      6'd31:   g2_taps_next = 10'b0010000100;
      6'd32:   g2_taps_next = 10'b0100001000;
      default: g2_taps_next = 10'b0000000000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (code_start) begin
      g2_taps <= g2_taps_next;
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // The pair of samples 2m and 2m + 1 takes chips 2m - 1 and 2m and is
  // emitted from an odd cycle, so the registers step once a cycle from the
  // first odd cycle after the start. Pair 0 repeats chip 0.
  assign emit = active && core_phase[0];
  assign step = emit || (active && started);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      active  <= 1'b0;
      started <= 1'b0;
    end else if (code_start) begin
      active  <= 1'b1;
      started <= 1'b0;
    end else if (emit) begin
      started <= 1'b1;
      if (pair == 9'd511) begin
        active  <= 1'b0;
        started <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (code_start) begin
      pair <= 9'd0;
    end else if (emit) begin
      pair <= pair + 9'd1;
    end
  end

  // ===========================================================================
  // G1 and G2 registers
  // ===========================================================================

  assign gate_enable = rst | code_start | step;

  clock_gate u_code_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (code_clk)
  );

  assign chip = g1[10] ^ (^(g2 & g2_taps));

  always_ff @(posedge code_clk) begin
    if (code_start) begin
      g1 <= 10'h3ff;
      g2 <= 10'h3ff;
    end else begin
      g1 <= {g1[9:1], g1[3] ^ g1[10]};
      g2 <= {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    previous_chip <= chip;
  end

  // ===========================================================================
  // Code stream
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      code_valid <= 1'b0;
      code_done  <= 1'b0;
    end else begin
      code_valid <= emit;
      code_done  <= code_valid && index_q == 9'd511;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      index_q    <= pair;
      code_chips <= {chip, started ? previous_chip : chip};
    end
  end

  assign code_index = {index_q, 1'b0};

endmodule
