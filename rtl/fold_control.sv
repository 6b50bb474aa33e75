// =============================================================================
// fold_control.sv
// Lane start values, snapshot reads and fold stream timing
// =============================================================================

module fold_control
  import psyllid_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        odd_cycle,
  input  logic        abort,

  // Control
  input  logic        fold_start,
  input  logic        fold_second,
  input  logic [47:0] fold_freq,
  input  logic [47:0] fold_accel,
  output logic        fold_done,

  // Snapshot reads
  output logic        fold_read,
  output logic [9:0]  fold_read_index,

  // Lanes
  output logic        shift,
  output logic [47:0] start_phase,
  output logic [47:0] start_freq,
  output logic [47:0] accel,
  output logic        second,
  output logic        take_word0,
  output logic        lane_enable,
  output logic        load_enable,

  // Fold stream
  output logic        fold_valid,
  output logic [9:0]  fold_index
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    SETUP = 2'd1,
    READ  = 2'd2
  } state_t;

  state_t      state;
  logic [3:0]  period;
  logic [3:0]  last_period;
  logic [47:0] accel_block;
  logic [47:0] phase_step;
  logic [8:0]  read_pair;
  logic [8:0]  valid_pair;
  logic [9:0]  read_delay;

  // ===========================================================================
  // Lane start values
  // ===========================================================================

  // Period p + 1 starts at phase0(p) + 1024 freq0(p) + 523776 a. The 1024
  // freq0(p) term is added in the cycle that shifts period p into the lanes,
  // and the 523776 a term in the cycle after.
  assign phase_step = shift ? {start_freq[37:0], 10'd0} : accel_block;

  // With half the lanes, a pass starts at period 0 or 8
  if (LANES == PERIODS) begin : all_periods
    assign second      = 1'b0;
    assign last_period = 4'd15;
  end else begin : half_periods
    always_ff @(posedge clk) begin
      if (fold_start) begin
        second <= fold_second;
      end
    end

    assign last_period = second ? 4'd15 : 4'd7;
  end

  always_ff @(posedge clk) begin
    if (fold_start) begin
      accel       <= fold_accel;
      accel_block <= {fold_accel[28:0], 19'd0} - {fold_accel[38:0], 9'd0};
      start_phase <= 48'd0;
      start_freq  <= fold_freq;
      period      <= 4'd0;
    end else if (state == SETUP) begin
      start_phase <= start_phase + phase_step;
      if (shift) begin
        start_freq <= start_freq + {accel[37:0], 10'd0};
        period     <= period + 4'd1;
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // Reads are requested one cycle ahead, in even cycles, and the snapshot
  // interface registers them into the macro address for the odd cycle after.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state     <= IDLE;
      shift     <= 1'b0;
      fold_read <= 1'b0;
    end else if (fold_start) begin
      state     <= SETUP;
      shift     <= 1'b1;
      fold_read <= 1'b0;
    end else begin
      fold_read <= 1'b0;
      case (state)
        SETUP: begin
          shift <= ~shift;
          if (shift && period == last_period) begin
            state <= READ;
          end
        end
        READ: begin
          if (odd_cycle) begin
            fold_read <= 1'b1;
            if (read_pair == 9'd510) begin
              state <= IDLE;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Pair counters start at 511, so the first request or pair is number 0
  always_ff @(posedge clk) begin
    if (fold_start) begin
      read_pair <= 9'd511;
    end else if (state == READ && odd_cycle) begin
      read_pair <= read_pair + 9'd1;
    end
  end

  assign fold_read_index = {read_pair, 1'b0};

  // ===========================================================================
  // Pipeline timing
  // ===========================================================================

  // Read request in cycle e, word pair in the capture registers in e + 4 and
  // e + 5. Carry of the low phase bits of sample j registered in e + 4,
  // table phase in e + 5, sample j at the table in e + 6, rotated in e + 7,
  // summed in e + 9, pair registered for e + 11.
  always_ff @(posedge clk) begin
    if (rst || abort || fold_start) begin
      read_delay <= 10'd0;
      fold_valid <= 1'b0;
      fold_done  <= 1'b0;
    end else begin
      read_delay <= {read_delay[8:0], fold_read};
      fold_valid <= read_delay[9];
      fold_done  <= fold_valid && valid_pair == 9'd511;
    end
  end

  always_ff @(posedge clk) begin
    if (fold_start) begin
      valid_pair <= 9'd511;
    end else if (read_delay[9]) begin
      valid_pair <= valid_pair + 9'd1;
    end
  end

  assign fold_index  = {valid_pair, 1'b0};
  assign take_word0  = read_delay[3];
  assign lane_enable = rst | shift | (|read_delay[9:3]);
  assign load_enable = rst | shift;

endmodule
