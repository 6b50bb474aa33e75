// =============================================================================
// search_unit.sv
// Metric, surface update and candidate list
// =============================================================================

module search_unit
  import psyllid_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           core_phase,
  input  logic                 abort,
  input  logic                 scan_en,

  // Search stream and its tags
  input  logic                 search_valid,
  input  logic [9:0]           search_index,
  input  logic [31:0]          search_word0,
  input  logic [31:0]          search_word1,
  input  logic                 search_first,
  input  logic [2:0]           tag_accel,
  input  logic [3:0]           tag_freq,
  input  logic [2:0]           tag_shift,
  output logic                 search_idle,

  // Candidate scan
  input  logic                 scan_start,
  output logic                 scan_done,
  output candidate_t [7:0]     candidates,

  // Macros U0 and U1
  output logic [1:0]           u_csb0,
  output logic [1:0][3:0]      u_wmask0,
  output logic [1:0][8:0]      u_addr0,
  output logic [1:0][31:0]     u_din0,
  output logic [1:0]           u_csb1,
  output logic [1:0][8:0]      u_addr1,
  input  logic [1:0][31:0]     u_rdata1
);

  // ===========================================================================
  // Declarations
  // ===========================================================================

  logic        clk_gated;
  logic        gate_enable;
  logic        even_cycle;

  // Pair pipeline, bit k is high k + 1 cycles after search_valid
  logic [5:0]  pair_stage;

  logic [31:0] word0_q;
  logic [31:0] word1_q;
  logic [8:0]  in_row;
  logic [9:0]  in_tag;
  logic        in_first;
  logic [8:0]  mid_row;
  logic [9:0]  mid_tag;
  logic        mid_first;
  logic [8:0]  late_row;
  logic [9:0]  late_tag;
  logic        late_first;

  logic [31:0] metric_word;
  logic [21:0] metric_value;
  logic [1:0]  compare;
  logic [1:0]  write_wanted;

  logic        read0_search;
  logic        read1_search;
  logic        read_scan;

  // Scan
  logic        scan_reading;
  logic [8:0]  scan_row;
  logic [4:0]  scan_stage;
  logic [9:0]  scan_phase;
  logic        entry_valid;
  candidate_t  entry;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  assign gate_enable = rst | search_valid | (|pair_stage) | scan_start | scan_reading
                       | (|scan_stage) | entry_valid;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (clk_gated)
  );

  // ===========================================================================
  // Control on the free-running clock
  // ===========================================================================

  assign even_cycle = !core_phase[0];

  // Surface reads are presented in odd cycles. For a pair arriving in cycle a,
  // U0 is read in a + 1 or a + 2 and U1 in a + 2 or a + 3, so that both words
  // are in the capture registers when their metrics leave the pipeline at
  // a + 5 and a + 6.
  assign read0_search = even_cycle & (search_valid | pair_stage[0]);
  assign read1_search = even_cycle & (pair_stage[0] | pair_stage[1]);
  assign read_scan    = even_cycle & scan_reading;

  assign compare[0]      = pair_stage[4];
  assign compare[1]      = pair_stage[5];
  assign write_wanted[0] = late_first || (metric_value > u_rdata1[0][31:10]);
  assign write_wanted[1] = late_first || (metric_value > u_rdata1[1][31:10]);

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      pair_stage   <= 6'd0;
      u_csb0       <= 2'b11;
      u_csb1       <= 2'b11;
      scan_reading <= 1'b0;
      scan_stage   <= 5'd0;
      entry_valid  <= 1'b0;
      scan_done    <= 1'b0;
      search_idle  <= 1'b1;
    end else begin
      pair_stage <= {pair_stage[4:0], search_valid};

      u_csb1[0] <= !(read0_search || read_scan);
      u_csb1[1] <= !(read1_search || read_scan);

      // A write stays selected until the end of the next odd cycle
      for (int bank = 0; bank < 2; bank++) begin
        if (compare[bank]) begin
          u_csb0[bank] <= !write_wanted[bank];
        end else if (core_phase[0]) begin
          u_csb0[bank] <= 1'b1;
        end
      end

      search_idle <= !(search_valid || (|pair_stage) || !(&u_csb0));

      if (scan_start) begin
        scan_reading <= 1'b1;
      end else if (read_scan && (&scan_row)) begin
        scan_reading <= 1'b0;
      end

      scan_stage  <= {scan_stage[3:0], read_scan};
      entry_valid <= scan_stage[3] | scan_stage[4];
      scan_done   <= entry_valid && (&entry.code_phase);
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start) begin
      scan_row <= 9'd0;
    end else if (read_scan) begin
      scan_row <= scan_row + 9'd1;
    end
  end

  assign u_wmask0[0] = 4'hF;
  assign u_wmask0[1] = 4'hF;

  // ===========================================================================
  // Pair data and tags
  // ===========================================================================

  always_ff @(posedge clk_gated) begin
    if (search_valid) begin
      word0_q  <= search_word0;
      word1_q  <= search_word1;
      in_row   <= search_index[9:1];
      in_tag   <= {tag_accel, tag_freq, tag_shift};
      in_first <= search_first;
    end

    if (pair_stage[1]) begin
      mid_row   <= in_row;
      mid_tag   <= in_tag;
      mid_first <= in_first;
    end

    if (pair_stage[3]) begin
      late_row   <= mid_row;
      late_tag   <= mid_tag;
      late_first <= mid_first;
    end
  end

  // Word 0 enters the metric pipeline one cycle after the pair, word 1 the next
  assign metric_word = pair_stage[0] ? word0_q : word1_q;

  metric u_metric (
    .clk   (clk_gated),
    .word  (metric_word),
    .value (metric_value)
  );

  // ===========================================================================
  // Surface addresses and write data
  // ===========================================================================

  always_ff @(posedge clk_gated) begin
    if (read_scan) begin
      u_addr1[0] <= scan_row;
    end else if (search_valid) begin
      u_addr1[0] <= search_index[9:1];
    end else if (read0_search) begin
      u_addr1[0] <= in_row;
    end

    if (read_scan) begin
      u_addr1[1] <= scan_row;
    end else if (read1_search) begin
      u_addr1[1] <= in_row;
    end

    for (int bank = 0; bank < 2; bank++) begin
      if (compare[bank]) begin
        u_addr0[bank] <= late_row;
        u_din0[bank]  <= {metric_value, late_tag};
      end
    end
  end

  // ===========================================================================
  // Candidate scan
  // ===========================================================================

  // Code phase 2r comes from U0 and 2r + 1 from U1, one per cycle
  always_ff @(posedge clk_gated) begin
    if (scan_start) begin
      scan_phase <= 10'd0;
    end else if (scan_stage[3] || scan_stage[4]) begin
      scan_phase        <= scan_phase + 10'd1;
      entry.code_phase  <= scan_phase;
      entry.metric      <= u_rdata1[scan_stage[4]][31:10];
      entry.accel_index <= u_rdata1[scan_stage[4]][9:7];
      entry.freq_index  <= u_rdata1[scan_stage[4]][6:3];
      entry.shift_index <= u_rdata1[scan_stage[4]][2:0];
    end
  end

  candidate_list u_list (
    .clk         (clk_gated),
    .clear       (scan_start),
    .insert      (entry_valid),
    .entry       (entry),
    .next_metric (u_rdata1[scan_stage[4]][31:10]),
    .candidates  (candidates)
  );

endmodule
