// =============================================================================
// packet_parser.sv
// Input packets, sample words and commands
// =============================================================================

module packet_parser (
  input  logic        clk,
  input  logic        rst,

  // Input packet port
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [15:0] in_data,
  input  logic        in_last,

  // Engine
  input  logic        engine_ready,
  output logic        cmd_start,
  output logic        cmd_abort,
  output logic        sample_request,
  output logic [10:0] sample_index,
  output logic [15:0] sample_word,
  output logic        sample_last,
  input  logic        sample_ack,

  // Register file
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic        malformed_set,

  // Report formatter
  output logic        read_push,
  output logic [11:0] read_header,
  output logic        report_push,
  input  logic        read_waiting,
  input  logic        read_outstanding,
  input  logic        report_waiting
);

  // ===========================================================================
  // Packet types and parser states
  // ===========================================================================

  localparam logic [3:0] TYPE_WRITE   = 4'h1;
  localparam logic [3:0] TYPE_READ    = 4'h2;
  localparam logic [3:0] TYPE_SAMPLES = 4'h3;
  localparam logic [3:0] TYPE_START   = 4'h4;
  localparam logic [3:0] TYPE_ABORT   = 4'h5;
  localparam logic [3:0] TYPE_REPORT  = 4'h6;

  typedef enum logic [1:0] {
    EXPECT_HEADER = 2'd0,
    WRITE_BODY    = 2'd1,
    SAMPLE_BODY   = 2'd2,
    DISCARD       = 2'd3
  } parse_state_t;

  // Resources a word waits for before it is consumed. An ordered word
  // changes state that a READ reply shows, so it waits until every earlier
  // reply has fetched its last register. START and READ also wait for the
  // last sample word to be acknowledged, so that a run or a STATUS readback
  // sees the whole burst.
  typedef struct packed {
    logic read_slot;
    logic report_slot;
    logic sample_slot;
    logic ordered;
  } needs_t;

  function automatic needs_t word_needs(
    input parse_state_t state,
    input logic [3:0]   word_type,
    input logic         last
  );
    needs_t needs;
    needs = '0;
    case (state)
      EXPECT_HEADER: begin
        case (word_type)
          TYPE_WRITE,
          TYPE_SAMPLES: begin
            needs.ordered = last;
          end
          TYPE_READ: begin
            needs.read_slot   = 1'b1;
            needs.sample_slot = 1'b1;
            needs.ordered     = !last;
          end
          TYPE_START: begin
            needs.sample_slot = 1'b1;
            needs.ordered     = 1'b1;
          end
          TYPE_REPORT: begin
            needs.report_slot = 1'b1;
            needs.ordered     = !last;
          end
          default: begin
            needs.ordered = 1'b1;
          end
        endcase
      end
      WRITE_BODY: begin
        needs.ordered = 1'b1;
      end
      SAMPLE_BODY: begin
        needs.sample_slot = 1'b1;
        needs.ordered     = 1'b1;
      end
      default: begin
      end
    endcase
    return needs;
  endfunction

  function automatic logic needs_met(
    input needs_t needs,
    input logic   read_full,
    input logic   report_full,
    input logic   sample_full,
    input logic   reply_open
  );
    return !(needs.read_slot && read_full)
        && !(needs.report_slot && report_full)
        && !(needs.sample_slot && sample_full)
        && !(needs.ordered && reply_open);
  endfunction

  // ===========================================================================
  // Registers
  // ===========================================================================

  logic         in_ready_q;
  logic         hold_valid_q;
  logic [15:0]  hold_data_q;
  logic         hold_last_q;
  parse_state_t state_q;
  logic [7:0]   address_q;
  logic [10:0]  next_index_q;
  logic         cmd_start_q;
  logic         cmd_abort_q;
  logic         sample_request_q;
  logic [10:0]  sample_index_q;
  logic [15:0]  sample_word_q;
  logic         sample_last_q;

  // ===========================================================================
  // Word in the hold register
  // ===========================================================================

  logic         accept;
  logic         sample_busy;
  needs_t       needs;
  logic         consume;
  logic         is_header;
  logic [3:0]   header_type;
  logic         sample_load;
  logic         start_pulse;
  logic         abort_pulse;
  parse_state_t state_next;

  assign accept      = in_valid && in_ready_q;
  assign sample_busy = sample_request_q && !sample_ack;
  assign needs       = word_needs(state_q, hold_data_q[15:12], hold_last_q);
  assign consume     = hold_valid_q
                    && needs_met(needs, read_waiting, report_waiting, sample_busy, read_outstanding);
  assign is_header   = consume && state_q == EXPECT_HEADER;
  assign header_type = hold_data_q[15:12];

  // Decode and state
  always_comb begin
    state_next    = state_q;
    write_enable  = 1'b0;
    malformed_set = 1'b0;
    read_push     = 1'b0;
    report_push   = 1'b0;
    start_pulse   = 1'b0;
    abort_pulse   = 1'b0;
    sample_load   = 1'b0;

    if (consume) begin
      case (state_q)
        EXPECT_HEADER: begin
          case (header_type)
            TYPE_WRITE: begin
              malformed_set = hold_last_q;
              state_next    = hold_last_q ? EXPECT_HEADER : WRITE_BODY;
            end
            TYPE_SAMPLES: begin
              malformed_set = hold_last_q;
              state_next    = hold_last_q ? EXPECT_HEADER : SAMPLE_BODY;
            end
            TYPE_READ,
            TYPE_START,
            TYPE_ABORT,
            TYPE_REPORT: begin
              read_push     = header_type == TYPE_READ;
              start_pulse   = header_type == TYPE_START;
              abort_pulse   = header_type == TYPE_ABORT;
              report_push   = header_type == TYPE_REPORT;
              malformed_set = !hold_last_q;
              state_next    = hold_last_q ? EXPECT_HEADER : DISCARD;
            end
            default: begin
              malformed_set = 1'b1;
              state_next    = hold_last_q ? EXPECT_HEADER : DISCARD;
            end
          endcase
        end
        WRITE_BODY: begin
          write_enable = 1'b1;
          state_next   = hold_last_q ? EXPECT_HEADER : WRITE_BODY;
        end
        SAMPLE_BODY: begin
          sample_load = 1'b1;
          state_next  = hold_last_q ? EXPECT_HEADER : SAMPLE_BODY;
        end
        default: begin
          state_next = hold_last_q ? EXPECT_HEADER : DISCARD;
        end
      endcase
    end
  end

  // ===========================================================================
  // Next word and input ready
  // ===========================================================================

  // in_ready is a register, so it is set only when the word seen in the hold
  // register next cycle is certain to be consumed. The formatter flags are
  // predicted from their present values and this cycle's pushes, which can
  // only be late by one cycle.
  logic         hold_valid_next;
  logic [15:0]  hold_data_next;
  logic         hold_last_next;
  logic         sample_request_next;
  needs_t       needs_next;
  logic         ready_next;
  parse_state_t state_kept;

  // An engine reset keeps the packet framing, so the host goes on with its
  // packet. The rest of a SAMPLES packet is discarded, because the snapshot
  // interface has lost the words in flight.
  assign state_kept = (!engine_ready && state_next == SAMPLE_BODY) ? DISCARD : state_next;

  assign hold_valid_next     = accept || (hold_valid_q && !consume);
  assign hold_data_next      = accept ? in_data : hold_data_q;
  assign hold_last_next      = accept ? in_last : hold_last_q;
  assign sample_request_next = engine_ready && (sample_load || sample_busy);
  assign needs_next          = word_needs(state_kept, hold_data_next[15:12], hold_last_next);

  // The port takes nothing while a READ reply waits to start, so a second
  // READ is never taken ahead of it
  assign ready_next = engine_ready
                   && !(read_waiting || read_push)
                   && (!hold_valid_next
                       || needs_met(needs_next,
                                    read_waiting || read_push,
                                    report_waiting || report_push,
                                    sample_request_next,
                                    read_outstanding || read_push));

  // ===========================================================================
  // Control registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready_q       <= 1'b0;
      hold_valid_q     <= 1'b0;
      state_q          <= EXPECT_HEADER;
      cmd_start_q      <= 1'b0;
      cmd_abort_q      <= 1'b0;
      sample_request_q <= 1'b0;
    end else begin
      in_ready_q       <= ready_next;
      hold_valid_q     <= hold_valid_next;
      state_q          <= state_kept;
      cmd_start_q      <= start_pulse && engine_ready;
      cmd_abort_q      <= abort_pulse && engine_ready;
      sample_request_q <= sample_request_next;
    end
  end

  // ===========================================================================
  // Datapath registers
  // ===========================================================================

  always_ff @(posedge clk) begin
    hold_data_q <= hold_data_next;
    hold_last_q <= hold_last_next;

    if (is_header) begin
      address_q    <= hold_data_q[7:0];
      next_index_q <= hold_data_q[10:0];
    end

    if (write_enable) begin
      address_q <= address_q + 8'd1;
    end

    if (sample_load) begin
      next_index_q   <= next_index_q + 11'd1;
      sample_index_q <= next_index_q;
      sample_word_q  <= hold_data_q;
      sample_last_q  <= hold_last_q;
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign in_ready       = in_ready_q;
  assign cmd_start      = cmd_start_q;
  assign cmd_abort      = cmd_abort_q;
  assign sample_request = sample_request_q;
  assign sample_index   = sample_index_q;
  assign sample_word    = sample_word_q;
  assign sample_last    = sample_last_q;
  assign write_address  = address_q;
  assign write_data     = hold_data_q;
  assign read_header    = hold_data_q[11:0];

  // ===========================================================================
  // Assertions
  // ===========================================================================

  // A word accepted into a full hold register would be lost
  // Checks start after the first reset, because registers power up at
  // random; this register feeds only the assertions
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  property hold_never_overrun;
    @(posedge clk) disable iff (rst || !checks_armed)
      (accept && hold_valid_q && engine_ready) |-> consume;
  endproperty

  assert property (hold_never_overrun);

endmodule
