// =============================================================================
// metric.sv
// Squared magnitude metric, four pipeline stages
// =============================================================================

module metric (
  input  logic        clk,
  input  logic [31:0] word,
  output logic [21:0] value
);

  // ===========================================================================
  // Partial products
  // ===========================================================================

  // Row i of the folded square of u, bits 2i to i + 15
  function automatic logic [31:0] square_row(input logic [14:0] u, input int i);
    logic [31:0] upper;
    upper = {17'd0, u} >> (i + 1);
    return u[i] ? ((upper << (2 * i + 2)) | (32'd1 << (2 * i))) : 32'd0;
  endfunction

  // For y < 0, u = ~y and y^2 = u^2 + 2u + 1, so the sign adds one row.
  // Rows that do not overlap share a word, which leaves nine per square.
  function automatic logic [8:0][31:0] square_rows(input logic [15:0] y);
    logic [14:0]      u;
    logic [31:0]      correction;
    logic [8:0][31:0] rows;
    u          = y[14:0] ^ {15{y[15]}};
    correction = y[15] ? {16'd0, u, 1'b1} : 32'd0;
    rows[0]    = correction | square_row(u, 8) | square_row(u, 13);
    rows[1]    = square_row(u, 0) | square_row(u, 9) | square_row(u, 14);
    rows[2]    = square_row(u, 1) | square_row(u, 10);
    rows[3]    = square_row(u, 2) | square_row(u, 11);
    rows[4]    = square_row(u, 3) | square_row(u, 12);
    rows[5]    = square_row(u, 4);
    rows[6]    = square_row(u, 5);
    rows[7]    = square_row(u, 6);
    rows[8]    = square_row(u, 7);
    return rows;
  endfunction

  function automatic logic [1:0][31:0] csa(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [1:0][31:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic [17:0][31:0] rows;
  logic [11:0][31:0] level1;
  logic [7:0][31:0]  level2;
  logic [5:0][31:0]  level3;
  logic [3:0][31:0]  level4;
  logic [2:0][31:0]  level5;
  logic [1:0][31:0]  level6;

  logic [5:0][31:0]  stage1_rows;
  logic [1:0][31:0]  stage2_rows;
  logic [16:0]       low_sum;
  logic [7:0]        stage3_low;
  logic [31:0]       stage3_upper;
  logic [15:0]       high_sum;

  assign rows[8:0]  = square_rows(word[15:0]);
  assign rows[17:9] = square_rows(word[31:16]);

  // ===========================================================================
  // Stage 1: 18 rows to 6
  // ===========================================================================

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      level1[2 * group +: 2] = csa(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    end

    for (int group = 0; group < 4; group++) begin
      level2[2 * group +: 2] = csa(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end

    level3[1:0] = csa(level2[0], level2[1], level2[2]);
    level3[3:2] = csa(level2[3], level2[4], level2[5]);
    level3[5:4] = level2[7:6];
  end

  always_ff @(posedge clk) begin
    stage1_rows <= level3;
  end

  // ===========================================================================
  // Stage 2: 6 rows to 2
  // ===========================================================================

  always_comb begin
    level4[1:0] = csa(stage1_rows[0], stage1_rows[1], stage1_rows[2]);
    level4[3:2] = csa(stage1_rows[3], stage1_rows[4], stage1_rows[5]);
    level5[1:0] = csa(level4[0], level4[1], level4[2]);
    level5[2]   = level4[3];
    level6      = csa(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    stage2_rows <= level6;
  end

  // ===========================================================================
  // Stage 3 and 4: carry-propagate add in two halves, scale and clamp
  // ===========================================================================

  // The sum is below 2^32, so the rows can be added modulo 2^32
  assign low_sum = {1'b0, stage2_rows[0][15:0]} + {1'b0, stage2_rows[1][15:0]};

  always_ff @(posedge clk) begin
    stage3_low   <= low_sum[16:9];
    stage3_upper <= {stage2_rows[1][31:16], stage2_rows[0][31:16]};
  end

  assign high_sum = stage3_upper[15:0] + stage3_upper[31:16] + {15'd0, stage3_low[7]};

  always_ff @(posedge clk) begin
    value <= high_sum[15] ? 22'h3F_FFFF : {high_sum[14:0], stage3_low[6:0]};
  end

endmodule
