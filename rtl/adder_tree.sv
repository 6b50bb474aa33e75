// =============================================================================
// adder_tree.sv
// Two-stage sum of the rotated lane samples
// =============================================================================

module adder_tree #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic [LANES-1:0][6:0] lane_i,
  input  logic [LANES-1:0][6:0] lane_q,
  output logic [10:0]           sum_i,
  output logic [10:0]           sum_q
);

  localparam int GROUPS = LANES / 4;

  logic [GROUPS-1:0][8:0] group_i;
  logic [GROUPS-1:0][8:0] group_q;

  function automatic logic [8:0] add_four(input logic [3:0][6:0] value);
    logic [7:0] low;
    logic [7:0] high;
    low      = {value[0][6], value[0]} + {value[1][6], value[1]};
    high     = {value[2][6], value[2]} + {value[3][6], value[3]};
    add_four = {low[7], low} + {high[7], high};
  endfunction

  // Stage 1: groups of four lanes
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_i[group] <= add_four(lane_i[4*group +: 4]);
      group_q[group] <= add_four(lane_q[4*group +: 4]);
    end
  end

  // Stage 2: sum of the groups
  if (GROUPS == 4) begin : four_groups
    logic [9:0] low_i;
    logic [9:0] high_i;
    logic [9:0] low_q;
    logic [9:0] high_q;

    assign low_i  = {group_i[0][8], group_i[0]} + {group_i[1][8], group_i[1]};
    assign high_i = {group_i[2][8], group_i[2]} + {group_i[3][8], group_i[3]};
    assign low_q  = {group_q[0][8], group_q[0]} + {group_q[1][8], group_q[1]};
    assign high_q = {group_q[2][8], group_q[2]} + {group_q[3][8], group_q[3]};

    always_ff @(posedge clk) begin
      sum_i <= {low_i[9], low_i} + {high_i[9], high_i};
      sum_q <= {low_q[9], low_q} + {high_q[9], high_q};
    end
  end else begin : two_groups
    logic [9:0] total_i;
    logic [9:0] total_q;

    assign total_i = {group_i[0][8], group_i[0]} + {group_i[1][8], group_i[1]};
    assign total_q = {group_q[0][8], group_q[0]} + {group_q[1][8], group_q[1]};

    always_ff @(posedge clk) begin
      sum_i <= {total_i[9], total_i};
      sum_q <= {total_q[9], total_q};
    end
  end

endmodule
