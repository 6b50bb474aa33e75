// =============================================================================
// candidate_list.sv
// Sorted eight-entry list of the strongest code phases
// =============================================================================

module candidate_list
  import psyllid_pkg::*;
(
  input  logic             clk,
  input  logic             clear,
  input  logic             insert,
  input  candidate_t       entry,
  input  logic [21:0]      next_metric,
  output candidate_t [7:0] candidates
);

  logic [7:0] occupied;
  logic [7:0] keep;
  logic [7:0] take_entry;
  logic [7:0] listed_greater;
  logic       entry_greater;
  logic [7:0] next_keep;

  // Entries of greater or equal metric stay ahead of the new one. The list is
  // sorted, so keep is a run of ones from entry 0.
  always_comb begin
    take_entry[0] = !keep[0];
    for (int index = 1; index < 8; index++) begin
      take_entry[index] = keep[index - 1] && !keep[index];
    end
  end

  // The compare for the next entry is done a cycle early, against the list as
  // this cycle's insert leaves it, to keep the compare out of the insert path
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      listed_greater[index] = occupied[index] && (candidates[index].metric >= next_metric);
    end
    entry_greater = entry.metric >= next_metric;

    next_keep[0] = (insert && take_entry[0]) ? entry_greater : listed_greater[0];
    for (int index = 1; index < 8; index++) begin
      if (!insert || keep[index]) begin
        next_keep[index] = listed_greater[index];
      end else if (take_entry[index]) begin
        next_keep[index] = entry_greater;
      end else begin
        next_keep[index] = listed_greater[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    keep <= next_keep;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      occupied <= 8'd0;
    end else if (insert) begin
      if (take_entry[0]) begin
        candidates[0] <= entry;
        occupied[0]   <= 1'b1;
      end

      for (int index = 1; index < 8; index++) begin
        if (take_entry[index]) begin
          candidates[index] <= entry;
          occupied[index]   <= 1'b1;
        end else if (!keep[index]) begin
          candidates[index] <= candidates[index - 1];
          occupied[index]   <= occupied[index - 1];
        end
      end
    end
  end

endmodule
