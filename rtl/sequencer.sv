// =============================================================================
// sequencer.sv
// Run control, grid loops, flags and counters
// =============================================================================

module sequencer
  import psyllid_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           core_phase,
  input  logic                 div_realign,

  // Configuration, clk_io registers
  input  logic [5:0]           cfg_prn,
  input  logic [2:0]           cfg_accel_count_m1,
  input  logic [3:0]           cfg_freq_count_m1,
  input  logic [9:0]           cfg_shift_start,
  input  logic [3:0]           cfg_code_shift,
  input  logic [9:0]           cfg_fwd_scale,
  input  logic [9:0]           cfg_inv_scale,
  input  logic [9:0]           cfg_code_scale,
  input  logic [47:0]          cfg_freq_start,
  input  logic [47:0]          cfg_freq_step,
  input  logic [47:0]          cfg_accel_start,
  input  logic [47:0]          cfg_accel_step,

  // Commands and flag clears, clk_io pulses
  input  logic                 cmd_start,
  input  logic                 cmd_abort,
  input  logic                 clear_div_realigned,
  input  logic                 clear_start_rejected,
  input  logic                 clear_samples_dropped,

  // Status
  output logic                 engine_ready,
  output logic                 busy,
  output logic                 snapshot_valid,
  output logic                 list_valid,
  output logic                 div_realigned_flag,
  output logic                 start_rejected_flag,
  output logic                 samples_dropped_flag,
  output logic [31:0]          run_cycles,
  output logic [15:0]          transform_cycles,
  output logic [15:0]          hypothesis_cycles,
  output logic [15:0]          run_hypotheses,

  // Snapshot interface
  input  logic                 burst_done,
  input  logic                 samples_dropped,

  // Reports
  output logic                 report_pending,
  output logic [11:0]          report_code,
  output logic [5:0]           report_prn,
  input  logic                 report_taken,
  input  logic                 report_busy,

  // Engine abort
  output logic                 abort,

  // Fold
  output logic                 fold_start,
  output logic                 fold_second,
  output logic [47:0]          fold_freq,
  output logic [47:0]          fold_accel,
  input  logic                 fold_done,

  // Code generator
  output logic                 code_start,
  output logic [5:0]           prn,
  input  logic                 code_done,

  // Transform unit
  output logic                 pass_start,
  output pass_kind_t           pass_kind,
  output logic [9:0]           pass_scale,
  output logic [9:0]           pass_shift,
  output logic                 pass_search,
  output logic [3:0]           code_shift,
  input  logic                 pass_done,

  // Search unit
  output logic                 search_first,
  output logic [2:0]           tag_accel,
  output logic [3:0]           tag_freq,
  output logic [2:0]           tag_shift,
  input  logic                 search_idle,
  output logic                 scan_start,
  input  logic                 scan_done
);

  // ===========================================================================
  // Declarations
  // ===========================================================================

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_CODE_WRITE,
    STATE_CODE_FORWARD,
    STATE_CODE_STORE,
    STATE_FOLD_WRITE,
    STATE_FOLD_ADD,
    STATE_FORWARD,
    STATE_MULTIPLY,
    STATE_INVERSE,
    STATE_SEARCH,
    STATE_SCAN_WAIT,
    STATE_SCAN,
    STATE_ABORT
  } state_t;

  localparam logic [3:0] ABORT_LAST_COUNT = 4'd14;

  state_t      state;
  logic [3:0]  abort_count;
  logic [11:0] finish_code;

  // Run copy of the configuration
  logic [2:0]  accel_count_m1;
  logic [3:0]  freq_count_m1;
  logic [9:0]  shift_start;
  logic [9:0]  fwd_scale;
  logic [9:0]  inv_scale;
  logic [9:0]  code_scale;
  logic [47:0] freq_start;
  logic [47:0] freq_step;
  logic [47:0] accel_step;

  // Grid position
  logic [2:0]  accel_index;
  logic [3:0]  freq_index;
  logic [2:0]  shift_index;
  logic        first_hypothesis;
  logic [2:0]  advance_step;
  logic        carry;
  logic        carry_in;
  logic [15:0] freq_sum;
  logic [15:0] accel_sum;
  logic        freq_carry;
  logic        accel_carry;

  // Pass completion
  logic        pass_seen;
  logic        side_seen;
  logic        in_pass;
  logic        step_done;

  // Counters
  logic [15:0] pass_count;
  logic [15:0] hypothesis_count;

  // Decoded requests
  logic        io_slot;
  logic        start_request;
  logic        start_accepted;
  logic        abort_accepted;
  logic        last_freq;
  logic        last_hypothesis;
  logic        hypothesis_closed;
  logic        fold_write_issue;
  logic        transform_pass;
  logic        raise_error;
  logic        error_raised;
  logic        scan_ready;

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    return (&value) ? value : value + 16'd1;
  endfunction

  // ===========================================================================
  // Requests and conditions
  // ===========================================================================

  // Port-side pulses are one clk_io cycle long, so only phase 0 acts on them
  assign io_slot       = core_phase == 2'd0;
  assign start_request = cmd_start & io_slot;

  // A realignment in the same cycle invalidates the snapshot, so START loses
  assign start_accepted = start_request & engine_ready & ~busy & snapshot_valid & ~div_realign;

  assign abort_accepted = busy & (state != STATE_ABORT) & (div_realign | (cmd_abort & io_slot));

  assign in_pass   = (state >= STATE_CODE_WRITE) && (state <= STATE_SEARCH);
  // The done flags still hold the previous pass while pass_start is high
  assign step_done = in_pass & ~pass_start & (pass_seen | pass_done) & (side_seen | fold_done | code_done);

  assign last_freq       = freq_index == freq_count_m1;
  assign last_hypothesis = last_freq && (accel_index == accel_count_m1);
  assign transform_pass  = (pass_kind == PASS_FORWARD) || (pass_kind == PASS_INVERSE);

  assign fold_write_issue = step_done & ((state == STATE_CODE_STORE)
                                         || ((state == STATE_INVERSE) && (shift_index == 3'd4) && !last_hypothesis));

  // A hypothesis ends at the next fold start or at the end of the final search
  assign hypothesis_closed = step_done & (((state == STATE_INVERSE) && (shift_index == 3'd4) && !last_hypothesis)
                                          || (state == STATE_SEARCH));

  assign scan_ready = search_idle & ~report_pending & ~report_busy;

  // A stopped run raises its ERROR report once the one report place is free
  assign error_raised = raise_error & ~report_pending;

  assign raise_error = (state == STATE_ABORT) && (abort_count == ABORT_LAST_COUNT);

  assign carry_in                  = carry & ~advance_step[0];
  assign {freq_carry, freq_sum}    = {1'b0, fold_freq[15:0]} + {1'b0, freq_step[15:0]} + {16'd0, carry_in};
  assign {accel_carry, accel_sum}  = {1'b0, fold_accel[15:0]} + {1'b0, accel_step[15:0]} + {16'd0, carry_in};

  // ===========================================================================
  // Pass sequence
  // ===========================================================================

  always_ff @(posedge clk) begin
    pass_start <= 1'b0;
    fold_start <= 1'b0;
    code_start <= 1'b0;
    scan_start <= 1'b0;
    abort      <= 1'b0;

    if (rst) begin
      state        <= STATE_IDLE;
      busy         <= 1'b0;
      list_valid   <= 1'b0;
      abort_count  <= 4'd0;
      advance_step <= 3'd0;
    end else begin
      advance_step <= {advance_step[1:0], 1'b0};

      if (abort_accepted) begin
        abort       <= 1'b1;
        state       <= STATE_ABORT;
        abort_count <= 4'd0;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (start_accepted) begin
              state      <= STATE_LAUNCH;
              busy       <= 1'b1;
              list_valid <= 1'b0;
            end
          end

          STATE_LAUNCH: begin
            pass_start <= 1'b1;
            code_start <= 1'b1;
            state      <= STATE_CODE_WRITE;
          end

          STATE_CODE_WRITE: begin
            if (step_done) begin
              pass_start <= 1'b1;
              state      <= STATE_CODE_FORWARD;
            end
          end

          STATE_CODE_FORWARD: begin
            if (step_done) begin
              pass_start <= 1'b1;
              state      <= STATE_CODE_STORE;
            end
          end

          STATE_CODE_STORE: begin
            if (step_done) begin
              pass_start <= 1'b1;
              fold_start <= 1'b1;
              state      <= STATE_FOLD_WRITE;
            end
          end

          STATE_FOLD_WRITE: begin
            if (step_done) begin
              pass_start <= 1'b1;
              if (LANES == 8) begin
                fold_start <= 1'b1;
                state      <= STATE_FOLD_ADD;
              end else begin
                advance_step <= 3'd1;
                state        <= STATE_FORWARD;
              end
            end
          end

          STATE_FOLD_ADD: begin
            if (step_done) begin
              pass_start   <= 1'b1;
              advance_step <= 3'd1;
              state        <= STATE_FORWARD;
            end
          end

          STATE_FORWARD: begin
            if (step_done) begin
              pass_start <= 1'b1;
              state      <= STATE_MULTIPLY;
            end
          end

          STATE_MULTIPLY: begin
            if (step_done) begin
              pass_start <= 1'b1;
              state      <= STATE_INVERSE;
            end
          end

          STATE_INVERSE: begin
            if (step_done) begin
              pass_start <= 1'b1;
              if (shift_index != 3'd4) begin
                state <= STATE_MULTIPLY;
              end else if (last_hypothesis) begin
                state <= STATE_SEARCH;
              end else begin
                fold_start <= 1'b1;
                state      <= STATE_FOLD_WRITE;
              end
            end
          end

          STATE_SEARCH: begin
            if (step_done) begin
              state <= STATE_SCAN_WAIT;
            end
          end

          STATE_SCAN_WAIT: begin
            if (scan_ready) begin
              scan_start <= 1'b1;
              state      <= STATE_SCAN;
            end
          end

          STATE_SCAN: begin
            if (scan_done) begin
              state      <= STATE_IDLE;
              busy       <= 1'b0;
              list_valid <= 1'b1;
            end
          end

          // The run stays in progress until its ERROR report is raised, as a
          // completed run waits before its scan until its report has a place
          STATE_ABORT: begin
            if (!raise_error) begin
              abort_count <= abort_count + 4'd1;
            end else if (error_raised) begin
              state <= STATE_IDLE;
              busy  <= 1'b0;
            end
          end

          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // Done flags of the running pass and of its fold or code generator
  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_seen <= 1'b0;
      side_seen <= (state != STATE_CODE_WRITE) && (state != STATE_FOLD_WRITE) && (state != STATE_FOLD_ADD);
    end else begin
      pass_seen <= pass_seen | pass_done;
      side_seen <= side_seen | fold_done | code_done;
    end
  end

  // ===========================================================================
  // Configuration copy and pass parameters
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (start_accepted) begin
      prn            <= cfg_prn;
      accel_count_m1 <= cfg_accel_count_m1;
      freq_count_m1  <= cfg_freq_count_m1;
      shift_start    <= cfg_shift_start;
      code_shift     <= cfg_code_shift;
      fwd_scale      <= cfg_fwd_scale;
      inv_scale      <= cfg_inv_scale;
      code_scale     <= cfg_code_scale;
      freq_start     <= cfg_freq_start;
      freq_step      <= cfg_freq_step;
      accel_step     <= cfg_accel_step;
      fold_freq      <= cfg_freq_start;
      fold_accel     <= cfg_accel_start;

      accel_index      <= 3'd0;
      freq_index       <= 4'd0;
      shift_index      <= 3'd0;
      first_hypothesis <= 1'b1;
      search_first     <= 1'b1;
    end

    // Kind, scale, shift and search flag of the pass being issued
    case (state)
      STATE_LAUNCH: begin
        pass_kind   <= PASS_CODE_WRITE;
        pass_search <= 1'b0;
      end

      STATE_CODE_WRITE: begin
        if (step_done) begin
          pass_kind   <= PASS_FORWARD;
          pass_scale  <= code_scale;
          pass_search <= 1'b0;
        end
      end

      STATE_CODE_FORWARD: begin
        if (step_done) begin
          pass_kind   <= PASS_CODE_STORE;
          pass_search <= 1'b0;
        end
      end

      STATE_CODE_STORE: begin
        if (step_done) begin
          pass_kind   <= PASS_FOLD_WRITE;
          pass_search <= 1'b0;
          fold_second <= 1'b0;
        end
      end

      STATE_FOLD_WRITE: begin
        if (step_done) begin
          if (LANES == 8) begin
            pass_kind   <= PASS_FOLD_ADD;
            fold_second <= 1'b1;
          end else begin
            pass_kind   <= PASS_FORWARD;
            pass_scale  <= fwd_scale;
          end
          pass_search <= 1'b0;
        end
      end

      STATE_FOLD_ADD: begin
        if (step_done) begin
          pass_kind   <= PASS_FORWARD;
          pass_scale  <= fwd_scale;
          pass_search <= 1'b0;
        end
      end

      STATE_FORWARD: begin
        if (step_done) begin
          pass_kind   <= PASS_MULTIPLY;
          pass_shift  <= shift_start;
          pass_search <= ~first_hypothesis;
          shift_index <= 3'd0;
        end
      end

      STATE_MULTIPLY: begin
        if (step_done) begin
          pass_kind   <= PASS_INVERSE;
          pass_scale  <= inv_scale;
          pass_search <= 1'b0;
        end
      end

      STATE_INVERSE: begin
        if (step_done) begin
          tag_accel   <= accel_index;
          tag_freq    <= freq_index;
          tag_shift   <= shift_index;
          pass_search <= 1'b1;
          if (shift_index != 3'd4) begin
            pass_kind   <= PASS_MULTIPLY;
            pass_shift  <= pass_shift + 10'd1;
            shift_index <= shift_index + 3'd1;
          end else if (last_hypothesis) begin
            pass_kind <= PASS_SEARCH;
          end else begin
            pass_kind        <= PASS_FOLD_WRITE;
            fold_second      <= 1'b0;
            first_hypothesis <= 1'b0;
            if (last_freq) begin
              freq_index  <= 4'd0;
              accel_index <= accel_index + 3'd1;
            end else begin
              freq_index <= freq_index + 4'd1;
            end
          end
        end
      end

      default: begin
      end
    endcase

    // Only the first searching pass of a run writes the surface blindly
    if (step_done && pass_search) begin
      search_first <= 1'b0;
    end

    // Grid advance, 16 bits a cycle with the step words rotated along, so that
    // only a 16-bit adder is needed; it runs while the forward transform runs
    if (advance_step != 3'd0) begin
      if (last_freq) begin
        fold_freq  <= freq_start;
        fold_accel <= {accel_sum, fold_accel[47:16]};
        accel_step <= {accel_step[15:0], accel_step[47:16]};
      end else begin
        fold_freq <= {freq_sum, fold_freq[47:16]};
        freq_step <= {freq_step[15:0], freq_step[47:16]};
      end
      carry <= last_freq ? accel_carry : freq_carry;
    end
  end

  // ===========================================================================
  // Status flags
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_ready         <= 1'b0;
      snapshot_valid       <= 1'b0;
      div_realigned_flag   <= 1'b0;
      start_rejected_flag  <= 1'b0;
      samples_dropped_flag <= 1'b0;
    end else begin
      engine_ready <= 1'b1;

      if (div_realign) begin
        snapshot_valid <= 1'b0;
      end else if (burst_done) begin
        snapshot_valid <= 1'b1;
      end

      // Setting wins over a clear in the same cycle, so no event is lost
      if (div_realign) begin
        div_realigned_flag <= 1'b1;
      end else if (clear_div_realigned && io_slot) begin
        div_realigned_flag <= 1'b0;
      end

      if (start_request && !start_accepted) begin
        start_rejected_flag <= 1'b1;
      end else if (clear_start_rejected && io_slot) begin
        start_rejected_flag <= 1'b0;
      end

      if (samples_dropped) begin
        samples_dropped_flag <= 1'b1;
      end else if (clear_samples_dropped && io_slot) begin
        samples_dropped_flag <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Reports
  // ===========================================================================

  // The code of a stopped run, held until its report is raised. No later stop
  // can rewrite it, because no abort is accepted in state STATE_ABORT.
  always_ff @(posedge clk) begin
    if (abort_accepted) begin
      finish_code <= div_realign ? ERROR_REALIGNED : ERROR_ABORTED;
    end
  end

  // One report place: a report is raised only while no earlier report waits
  // to be taken
  always_ff @(posedge clk) begin
    if (rst) begin
      report_pending <= 1'b0;
    end else begin
      if (report_taken && io_slot) begin
        report_pending <= 1'b0;
      end

      if ((state == STATE_SCAN) && scan_done && !abort_accepted) begin
        report_pending <= 1'b1;
        report_code    <= 12'd0;
        report_prn     <= prn;
      end

      if (error_raised) begin
        report_pending <= 1'b1;
        report_code    <= finish_code;
      end
    end
  end

  // ===========================================================================
  // Cycle counters
  // ===========================================================================

  always_ff @(posedge clk) begin
    pass_count       <= pass_start ? 16'd1 : saturating_increment(pass_count);
    hypothesis_count <= fold_write_issue ? 16'd1 : saturating_increment(hypothesis_count);

    if (rst) begin
      run_cycles        <= 32'd0;
      transform_cycles  <= 16'd0;
      hypothesis_cycles <= 16'd0;
      run_hypotheses    <= 16'd0;
    end else if (start_accepted) begin
      run_cycles        <= 32'd0;
      transform_cycles  <= 16'd0;
      hypothesis_cycles <= 16'd0;
      run_hypotheses    <= 16'd0;
    end else if (busy && (state != STATE_ABORT) && !abort_accepted) begin
      if (!(&run_cycles)) begin
        run_cycles <= run_cycles + 32'd1;
      end

      if (step_done && transform_pass && (pass_count > transform_cycles)) begin
        transform_cycles <= pass_count;
      end

      if (hypothesis_closed) begin
        run_hypotheses <= saturating_increment(run_hypotheses);
        if (hypothesis_count > hypothesis_cycles) begin
          hypothesis_cycles <= hypothesis_count;
        end
      end
    end
  end

endmodule
