// =============================================================================
// register_file.sv
// Configuration, status and counter readback
// =============================================================================

module register_file (
  input  logic        clk,
  input  logic        rst,

  // Writes from the packet parser
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        malformed_set,

  // Readback for the report formatter
  input  logic [7:0]  read_address,
  output logic [15:0] read_data,

  // Engine status, clk_core levels
  input  logic        engine_ready,
  input  logic        busy,
  input  logic        snapshot_valid,
  input  logic        list_valid,
  input  logic        div_realigned_flag,
  input  logic        start_rejected_flag,
  input  logic        samples_dropped_flag,
  input  logic [31:0] run_cycles,
  input  logic [15:0] transform_cycles,
  input  logic [15:0] hypothesis_cycles,
  input  logic [15:0] run_hypotheses,

  // Engine flag clears
  output logic        clear_div_realigned,
  output logic        clear_start_rejected,
  output logic        clear_samples_dropped,

  // Configuration
  output logic [5:0]  cfg_prn,
  output logic [2:0]  cfg_accel_count_m1,
  output logic [3:0]  cfg_freq_count_m1,
  output logic [9:0]  cfg_shift_start,
  output logic [3:0]  cfg_code_shift,
  output logic [9:0]  cfg_fwd_scale,
  output logic [9:0]  cfg_inv_scale,
  output logic [9:0]  cfg_code_scale,
  output logic [47:0] cfg_freq_start,
  output logic [47:0] cfg_freq_step,
  output logic [47:0] cfg_accel_start,
  output logic [47:0] cfg_accel_step
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0] ADDR_ID                = 8'h00;
  localparam logic [7:0] ADDR_STATUS            = 8'h01;
  localparam logic [7:0] ADDR_PRN               = 8'h02;
  localparam logic [7:0] ADDR_GRID              = 8'h03;
  localparam logic [7:0] ADDR_SHIFT_START       = 8'h04;
  localparam logic [7:0] ADDR_CODE_SHIFT        = 8'h05;
  localparam logic [7:0] ADDR_FWD_SCALE         = 8'h06;
  localparam logic [7:0] ADDR_INV_SCALE         = 8'h07;
  localparam logic [7:0] ADDR_CODE_SCALE        = 8'h08;
  localparam logic [7:0] ADDR_FREQ_START        = 8'h10;
  localparam logic [7:0] ADDR_FREQ_STEP         = 8'h14;
  localparam logic [7:0] ADDR_ACCEL_START       = 8'h18;
  localparam logic [7:0] ADDR_ACCEL_STEP        = 8'h1C;
  localparam logic [7:0] ADDR_RUN_CYCLES        = 8'h20;
  localparam logic [7:0] ADDR_TRANSFORM_CYCLES  = 8'h22;
  localparam logic [7:0] ADDR_HYPOTHESIS_CYCLES = 8'h23;
  localparam logic [7:0] ADDR_RUN_HYPOTHESES    = 8'h24;

  localparam logic [15:0] BLOCK_ID = 16'hAC01;

  // STATUS bits
  localparam int BIT_DIV_REALIGNED   = 8;
  localparam int BIT_START_REJECTED  = 9;
  localparam int BIT_SAMPLES_DROPPED = 10;
  localparam int BIT_MALFORMED       = 11;

  // ===========================================================================
  // Write decode
  // ===========================================================================

  // The three words of a 48-bit value sit at base + 0 to base + 2, and
  // base + 3 is unmapped
  logic [2:0] freq_start_write;
  logic [2:0] freq_step_write;
  logic [2:0] accel_start_write;
  logic [2:0] accel_step_write;
  logic       status_write;

  always_comb begin
    for (int word = 0; word < 3; word++) begin
      freq_start_write[word]  = write_enable && write_address == ADDR_FREQ_START  + 8'(word);
      freq_step_write[word]   = write_enable && write_address == ADDR_FREQ_STEP   + 8'(word);
      accel_start_write[word] = write_enable && write_address == ADDR_ACCEL_START + 8'(word);
      accel_step_write[word]  = write_enable && write_address == ADDR_ACCEL_STEP  + 8'(word);
    end
  end

  assign status_write = write_enable && write_address == ADDR_STATUS;

  // ===========================================================================
  // Configuration registers
  // ===========================================================================

  logic [5:0]       prn_q;
  logic [2:0]       accel_count_m1_q;
  logic [3:0]       freq_count_m1_q;
  logic [9:0]       shift_start_q;
  logic [3:0]       code_shift_q;
  logic [9:0]       fwd_scale_q;
  logic [9:0]       inv_scale_q;
  logic [9:0]       code_scale_q;
  logic [2:0][15:0] freq_start_q;
  logic [2:0][15:0] freq_step_q;
  logic [2:0][15:0] accel_start_q;
  logic [2:0][15:0] accel_step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      prn_q            <= 6'd1;
      accel_count_m1_q <= 3'd7;
      freq_count_m1_q  <= 4'd15;
      shift_start_q    <= 10'h3FE;
      code_shift_q     <= 4'd0;
      fwd_scale_q      <= 10'h155;
      inv_scale_q      <= 10'h155;
      code_scale_q     <= 10'h3FF;
      freq_start_q     <= '0;
      freq_step_q      <= '0;
      accel_start_q    <= '0;
      accel_step_q     <= '0;
    end else begin
      if (write_enable) begin
        case (write_address)
          ADDR_PRN: begin
            prn_q <= write_data[5:0];
          end
          ADDR_GRID: begin
            accel_count_m1_q <= write_data[2:0];
            freq_count_m1_q  <= write_data[7:4];
          end
          ADDR_SHIFT_START: begin
            shift_start_q <= write_data[9:0];
          end
          ADDR_CODE_SHIFT: begin
            code_shift_q <= write_data[3:0];
          end
          ADDR_FWD_SCALE: begin
            fwd_scale_q <= write_data[9:0];
          end
          ADDR_INV_SCALE: begin
            inv_scale_q <= write_data[9:0];
          end
          ADDR_CODE_SCALE: begin
            code_scale_q <= write_data[9:0];
          end
          default: begin
          end
        endcase
      end

      for (int word = 0; word < 3; word++) begin
        if (freq_start_write[word]) begin
          freq_start_q[word] <= write_data;
        end
        if (freq_step_write[word]) begin
          freq_step_q[word] <= write_data;
        end
        if (accel_start_write[word]) begin
          accel_start_q[word] <= write_data;
        end
        if (accel_step_write[word]) begin
          accel_step_q[word] <= write_data;
        end
      end
    end
  end

  // ===========================================================================
  // Port flag and engine flag clears
  // ===========================================================================

  logic malformed_q;
  logic clear_div_realigned_q;
  logic clear_start_rejected_q;
  logic clear_samples_dropped_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      malformed_q             <= 1'b0;
      clear_div_realigned_q   <= 1'b0;
      clear_start_rejected_q  <= 1'b0;
      clear_samples_dropped_q <= 1'b0;
    end else begin
      if (malformed_set) begin
        malformed_q <= 1'b1;
      end else if (status_write && write_data[BIT_MALFORMED]) begin
        malformed_q <= 1'b0;
      end
      clear_div_realigned_q   <= status_write && write_data[BIT_DIV_REALIGNED];
      clear_start_rejected_q  <= status_write && write_data[BIT_START_REJECTED];
      clear_samples_dropped_q <= status_write && write_data[BIT_SAMPLES_DROPPED];
    end
  end

  // ===========================================================================
  // Readback
  // ===========================================================================

  logic [15:0] status_word;

  assign status_word = {4'd0,
                        malformed_q,
                        samples_dropped_flag,
                        start_rejected_flag,
                        div_realigned_flag,
                        4'd0,
                        list_valid,
                        snapshot_valid,
                        engine_ready,
                        busy};

  always_comb begin
    case (read_address)
      ADDR_ID:                  read_data = BLOCK_ID;
      ADDR_STATUS:              read_data = status_word;
      ADDR_PRN:                 read_data = {10'd0, prn_q};
      ADDR_GRID:                read_data = {8'd0, freq_count_m1_q, 1'b0, accel_count_m1_q};
      ADDR_SHIFT_START:         read_data = {6'd0, shift_start_q};
      ADDR_CODE_SHIFT:          read_data = {12'd0, code_shift_q};
      ADDR_FWD_SCALE:           read_data = {6'd0, fwd_scale_q};
      ADDR_INV_SCALE:           read_data = {6'd0, inv_scale_q};
      ADDR_CODE_SCALE:          read_data = {6'd0, code_scale_q};
      ADDR_FREQ_START:          read_data = freq_start_q[0];
      ADDR_FREQ_START + 8'd1:   read_data = freq_start_q[1];
      ADDR_FREQ_START + 8'd2:   read_data = freq_start_q[2];
      ADDR_FREQ_STEP:           read_data = freq_step_q[0];
      ADDR_FREQ_STEP + 8'd1:    read_data = freq_step_q[1];
      ADDR_FREQ_STEP + 8'd2:    read_data = freq_step_q[2];
      ADDR_ACCEL_START:         read_data = accel_start_q[0];
      ADDR_ACCEL_START + 8'd1:  read_data = accel_start_q[1];
      ADDR_ACCEL_START + 8'd2:  read_data = accel_start_q[2];
      ADDR_ACCEL_STEP:          read_data = accel_step_q[0];
      ADDR_ACCEL_STEP + 8'd1:   read_data = accel_step_q[1];
      ADDR_ACCEL_STEP + 8'd2:   read_data = accel_step_q[2];
      ADDR_RUN_CYCLES:          read_data = run_cycles[15:0];
      ADDR_RUN_CYCLES + 8'd1:   read_data = run_cycles[31:16];
      ADDR_TRANSFORM_CYCLES:    read_data = transform_cycles;
      ADDR_HYPOTHESIS_CYCLES:   read_data = hypothesis_cycles;
      ADDR_RUN_HYPOTHESES:      read_data = run_hypotheses;
      default:                  read_data = 16'd0;
    endcase
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign clear_div_realigned   = clear_div_realigned_q;
  assign clear_start_rejected  = clear_start_rejected_q;
  assign clear_samples_dropped = clear_samples_dropped_q;

  assign cfg_prn            = prn_q;
  assign cfg_accel_count_m1 = accel_count_m1_q;
  assign cfg_freq_count_m1  = freq_count_m1_q;
  assign cfg_shift_start    = shift_start_q;
  assign cfg_code_shift     = code_shift_q;
  assign cfg_fwd_scale      = fwd_scale_q;
  assign cfg_inv_scale      = inv_scale_q;
  assign cfg_code_scale     = code_scale_q;
  assign cfg_freq_start     = freq_start_q;
  assign cfg_freq_step      = freq_step_q;
  assign cfg_accel_start    = accel_start_q;
  assign cfg_accel_step     = accel_step_q;

endmodule
