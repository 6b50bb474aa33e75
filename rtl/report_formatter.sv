// =============================================================================
// report_formatter.sv
// Readback replies, candidate and error reports
// =============================================================================

module report_formatter
  import psyllid_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Output packet port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [15:0]      out_data,
  output logic             out_last,

  // Requests from the packet parser
  input  logic             read_push,
  input  logic [11:0]      read_header,
  input  logic             report_push,
  output logic             read_waiting,
  output logic             read_outstanding,
  output logic             report_waiting,

  // Register file readback
  output logic [7:0]       read_address,
  input  logic [15:0]      read_data,

  // Engine
  input  logic             engine_ready,
  input  logic             list_valid,
  input  logic             report_pending,
  input  logic [11:0]      report_code,
  input  logic [5:0]       report_prn,
  output logic [4:0]       candidate_select,
  input  logic [15:0]      candidate_word,
  output logic             report_taken,
  output logic             report_busy
);

  // ===========================================================================
  // Packet headers
  // ===========================================================================

  localparam logic [3:0] TYPE_READ_REPLY = 4'h2;
  localparam logic [3:0] TYPE_CANDIDATES = 4'h8;
  localparam logic [3:0] TYPE_ERROR      = 4'h9;

  typedef enum logic [1:0] {
    PACKET_NONE       = 2'd0,
    PACKET_READ_REPLY = 2'd1,
    PACKET_CANDIDATES = 2'd2
  } packet_t;

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic        out_valid_q;
  logic [15:0] out_data_q;
  logic        out_last_q;
  logic        read_waiting_q;
  logic [11:0] read_header_q;
  logic        report_waiting_q;
  logic        report_list_q;
  packet_t     packet_q;
  logic [7:0]  address_q;
  logic [3:0]  remaining_q;
  logic [2:0]  entry_q;
  logic [1:0]  part_q;
  logic        engine_lost_q;
  logic        report_taken_q;
  logic        report_busy_q;
  logic        report_header_q;

  // ===========================================================================
  // Candidate words
  // ===========================================================================

  logic        final_part;

  // The engine side selects the word, so only 16 bits cross to clk_io
  assign candidate_select = {entry_q, part_q};

  assign final_part = entry_q == 3'd7 && part_q == 2'd2;

  // ===========================================================================
  // Next output word
  // ===========================================================================

  // A report from the engine is ignored while its header waits on the port
  // and in the cycle after report_taken, because report_pending may not have
  // fallen yet. The engine is told only once the fabric has taken the
  // header, so that a port reset before then leaves the report pending and
  // it is sent again after the reset.
  logic        out_free;
  logic        engine_report;
  logic        word_load;
  logic [15:0] word;
  logic        word_last;
  packet_t     packet_next;
  logic        read_pop;
  logic        report_pop;
  logic        take;
  logic        header_sent;
  logic        advance;

  assign out_free      = !out_valid_q || out_ready;
  assign engine_report = report_pending && engine_ready && !report_taken_q && !report_header_q;
  assign header_sent   = report_header_q && out_valid_q && out_ready;

  always_comb begin
    word_load   = 1'b0;
    word        = out_data_q;
    word_last   = out_last_q;
    packet_next = packet_q;
    read_pop    = 1'b0;
    report_pop  = 1'b0;
    take        = 1'b0;
    advance     = 1'b0;

    if (out_free) begin
      case (packet_q)
        PACKET_READ_REPLY: begin
          word_load = 1'b1;
          word      = read_data;
          word_last = remaining_q == 4'd0;
          advance   = 1'b1;
          if (remaining_q == 4'd0) begin
            packet_next = PACKET_NONE;
          end
        end

        PACKET_CANDIDATES: begin
          word_load = 1'b1;
          if (engine_lost_q || !engine_ready) begin
            word        = {TYPE_ERROR, ERROR_ENGINE_RESET};
            word_last   = 1'b1;
            packet_next = PACKET_NONE;
          end else begin
            word      = candidate_word;
            word_last = final_part;
            advance   = 1'b1;
            if (final_part) begin
              packet_next = PACKET_NONE;
            end
          end
        end

        default: begin
          if (read_waiting_q) begin
            word_load   = 1'b1;
            word        = {TYPE_READ_REPLY, read_header_q};
            word_last   = 1'b0;
            packet_next = PACKET_READ_REPLY;
            read_pop    = 1'b1;
          end else if (engine_report) begin
            word_load = 1'b1;
            take      = 1'b1;
            if (report_code == 12'd0) begin
              word        = {TYPE_CANDIDATES, 6'd0, report_prn};
              word_last   = 1'b0;
              packet_next = PACKET_CANDIDATES;
            end else begin
              word      = {TYPE_ERROR, report_code};
              word_last = 1'b1;
            end
          end else if (report_waiting_q) begin
            word_load  = 1'b1;
            report_pop = 1'b1;
            if (report_list_q && engine_ready) begin
              word        = {TYPE_CANDIDATES, 6'd0, report_prn};
              word_last   = 1'b0;
              packet_next = PACKET_CANDIDATES;
            end else begin
              word      = {TYPE_ERROR, ERROR_NO_LIST};
              word_last = 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Control registers
  // ===========================================================================

  // The REPORT command decides between list and no_list when it arrives. An
  // engine reset before it is sent clears the list, so it then sends no_list.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q      <= 1'b0;
      out_last_q       <= 1'b0;
      read_waiting_q   <= 1'b0;
      report_waiting_q <= 1'b0;
      packet_q         <= PACKET_NONE;
      engine_lost_q    <= 1'b0;
      report_taken_q   <= 1'b0;
      report_busy_q    <= 1'b0;
      report_header_q  <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_q <= word_load;
      end
      if (word_load) begin
        out_last_q <= word_last;
      end
      read_waiting_q   <= read_push || (read_waiting_q && !read_pop);
      report_waiting_q <= report_push || (report_waiting_q && !report_pop);
      packet_q         <= packet_next;
      engine_lost_q    <= packet_next == PACKET_CANDIDATES && (engine_lost_q || !engine_ready);
      report_taken_q   <= header_sent;
      report_header_q  <= take || (report_header_q && !header_sent);
      report_busy_q    <= report_push
                       || (report_waiting_q && !report_pop)
                       || packet_next == PACKET_CANDIDATES;
    end
  end

  // ===========================================================================
  // Datapath registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (word_load) begin
      out_data_q <= word;
    end

    if (read_push) begin
      read_header_q <= read_header;
    end

    if (report_push) begin
      report_list_q <= list_valid && engine_ready;
    end else if (!engine_ready) begin
      report_list_q <= 1'b0;
    end

    if (read_pop) begin
      address_q   <= read_header_q[7:0];
      remaining_q <= read_header_q[11:8];
    end else if (advance && packet_q == PACKET_READ_REPLY) begin
      address_q   <= address_q + 8'd1;
      remaining_q <= remaining_q - 4'd1;
    end

    if (packet_next == PACKET_CANDIDATES && packet_q == PACKET_NONE) begin
      entry_q <= 3'd0;
      part_q  <= 2'd0;
    end else if (advance && packet_q == PACKET_CANDIDATES) begin
      entry_q <= part_q == 2'd2 ? entry_q + 3'd1 : entry_q;
      part_q  <= part_q == 2'd2 ? 2'd0 : part_q + 2'd1;
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign out_valid        = out_valid_q;
  assign out_data         = out_data_q;
  assign out_last         = out_last_q;
  assign read_waiting     = read_waiting_q;
  assign read_outstanding = read_waiting_q || packet_q == PACKET_READ_REPLY;
  assign report_waiting   = report_waiting_q;
  assign read_address     = address_q;
  assign report_taken     = report_taken_q;
  assign report_busy      = report_busy_q;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // Checks start after the first reset, because registers power up at
  // random; this register feeds only the assertions
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  property out_word_held;
    @(posedge clk) disable iff (rst || !checks_armed)
      (out_valid_q && !out_ready) |=> (out_valid_q && $stable(out_data_q) && $stable(out_last_q));
  endproperty

  property single_read_request;
    @(posedge clk) disable iff (rst || !checks_armed)
      read_push |-> !read_waiting_q;
  endproperty

  property single_report_request;
    @(posedge clk) disable iff (rst || !checks_armed)
      report_push |-> !report_waiting_q;
  endproperty

  assert property (out_word_held);
  assert property (single_read_request);
  assert property (single_report_request);

endmodule
