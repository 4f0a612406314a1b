module link_tx #(
  parameter int STARTUP_WORDS = 1024,
  parameter int STATUS_INTERVAL = 64,
  parameter int STATUS_GAP = 12,
  parameter int REPLAY_TIMEOUT = 512
) (
  input  logic         tx_eclk,
  input  logic         tx_clk,
  input  logic         rst_tx,
  input  logic         tx_pll_locked,
  output logic         link_tx_clk,
  output logic [7:0]   link_tx_data,

  // keys and credits, core side
  input  logic         core_clk,
  input  logic         rst_core,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [143:0] key_data,
  input  logic [15:0]  key_row,
  input  logic [15:0]  credit_total_gray,
  input  logic [3:0]   credit_epoch,
  input  logic         core_flush_done,
  output logic [3:0]   core_epoch,
  output logic [15:0]  core_resume_row,

  // register responses, ctrl side
  input  logic         ctrl_clk,
  input  logic         rst_ctrl,
  input  logic         response_valid,
  output logic         response_ready,
  input  logic [63:0]  response_data,
  input  logic         switch_start,

  // receiver state, rx domain
  input  logic         rx_clk,
  input  logic         rx_locked,
  input  logic [15:0]  rx_expected_seq,
  input  logic [7:0]   rx_errors,
  input  logic [7:0]   rx_duplicates,
  input  logic [15:0]  host_ack,
  input  logic [7:0]   host_retransmits,

  // epoch and resume row, tx domain
  output logic [3:0]   tx_epoch,
  output logic [15:0]  tx_resume_row,

  // status, ctrl domain
  output logic         status_tx_locked,
  output logic [3:0]   status_epoch,
  output logic [31:0]  replay_count
);

  import link_pkg::*;

  function automatic logic [15:0] to_gray16(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray16(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  function automatic logic [4:0] key_frame_words(input logic [3:0] count);
    case (count)
      4'd1: return 5'd5;   4'd2: return 5'd7;   4'd3: return 5'd10;  4'd4: return 5'd12;
      4'd5: return 5'd15;  4'd6: return 5'd18;  4'd7: return 5'd20;  default: return 5'd23;
    endcase
  endfunction

  function automatic logic [4:0] response_frame_words(input logic [3:0] count);
    case (count)
      4'd1: return 5'd3;   4'd2: return 5'd4;   4'd3: return 5'd6;   4'd4: return 5'd7;
      4'd5: return 5'd8;   4'd6: return 5'd9;   4'd7: return 5'd10;  default: return 5'd11;
    endcase
  endfunction

  // receiver state into the tx domain
  logic [15:0] expected_gray = '0;
  logic [7:0]  errors_gray = '0;
  logic [7:0]  duplicates_gray = '0;
  logic [15:0] expected_synced_gray;
  logic [7:0]  errors_synced_gray;
  logic [7:0]  duplicates_synced_gray;
  logic        locked_crossed;
  logic        locked_synced = 1'b0;
  logic [23:0] host_view;
  logic        host_update;

  always_ff @(posedge rx_clk) begin
    expected_gray <= to_gray16(rx_expected_seq);
    errors_gray <= rx_errors ^ (rx_errors >> 1);
    duplicates_gray <= rx_duplicates ^ (rx_duplicates >> 1);
  end

  skn_sync #(.WIDTH(16)) expected_sync (.clk(tx_clk), .d(expected_gray), .q(expected_synced_gray));
  skn_sync #(.WIDTH(8)) errors_sync (.clk(tx_clk), .d(errors_gray), .q(errors_synced_gray));
  skn_sync #(.WIDTH(8)) duplicates_sync (.clk(tx_clk), .d(duplicates_gray), .q(duplicates_synced_gray));
  skn_sync #(.WIDTH(1)) locked_sync (.clk(tx_clk), .d(rx_locked), .q(locked_crossed));

  // registered once more, because the synchronizers are placed beside the receiver, across the die
  logic [15:0] expected_local_gray = '0;
  always_ff @(posedge tx_clk) begin
    locked_synced <= locked_crossed;
    expected_local_gray <= expected_synced_gray;
  end

  skn_handshake #(.WIDTH(24), .INITIAL(24'hFFFF00)) host_crossing (
    .source_clk(rx_clk), .source_data({host_ack, host_retransmits}),
    .destination_clk(tx_clk), .destination_data(host_view), .destination_update(host_update)
  );

  // decoded into flops, since the decode chains are long and a cycle more costs nothing here
  logic [15:0] card_ack = 16'hFFFF;
  logic [7:0]  errors_now = '0;
  logic [7:0]  duplicates_now = '0;
  wire  [7:0]  errors_arriving = 8'(from_gray16({8'b0, errors_synced_gray}));
  wire  [7:0]  duplicates_arriving = 8'(from_gray16({8'b0, duplicates_synced_gray}));
  wire  [15:0] expected_arriving = from_gray16(expected_local_gray);

  // expected_now is card_ack + 1, for the status compare
  logic [15:0] expected_now = '0;

  // the compares of the status decision are made on gray codes, which keeps the decodes out of them
  logic [15:0] expected_now_gray = '0;
  logic [7:0]  errors_now_gray = '0;
  logic [7:0]  duplicates_now_gray = '0;

  always_ff @(posedge tx_clk) begin
    card_ack <= expected_arriving - 1'b1;
    expected_now <= expected_arriving;
    errors_now <= errors_arriving;
    duplicates_now <= duplicates_arriving;
    expected_now_gray <= expected_local_gray;
    errors_now_gray <= errors_synced_gray;
    duplicates_now_gray <= duplicates_synced_gray;
  end

  // core state into the tx domain
  logic [15:0] credit_synced_gray;
  logic        flush_done_pulse, switch_pulse, core_resetting;

  skn_sync #(.WIDTH(16)) credit_sync (.clk(tx_clk), .d(credit_total_gray), .q(credit_synced_gray));
  skn_pulse_sync flush_sync (.source_clk(core_clk), .source_pulse(core_flush_done),
                             .destination_clk(tx_clk), .destination_pulse(flush_done_pulse));
  skn_pulse_sync switch_sync (.source_clk(ctrl_clk), .source_pulse(switch_start),
                              .destination_clk(tx_clk), .destination_pulse(switch_pulse));
  skn_reset_sync #(.HOLD(2)) core_reset_sync (.clk(tx_clk), .source(rst_core), .rst(core_resetting));

  // the epoch that the core's credit total counts in
  logic [3:0] credit_epoch_synced;
  skn_handshake #(.WIDTH(4)) credit_epoch_crossing (
    .source_clk(core_clk), .source_data(credit_epoch),
    .destination_clk(tx_clk), .destination_data(credit_epoch_synced), .destination_update()
  );

  // key and response fifos
  logic [3:0]   key_flush;
  logic [3:0]   key_pop;
  logic [3:0]   key_ready_part, key_waiting_part;
  logic [5:0]   key_count_part [4];
  logic [159:0] key_head;
  logic [5:0]   key_count;
  logic         key_waiting;
  logic         response_pop;
  logic [63:0]  response_head;
  logic [4:0]   response_count;
  logic         response_arrived;
  logic         response_move;
  logic [63:0]  response_incoming;

  // The key fifo is built as four parts of 40 bits with pointers of their own, each popped by its own
  // flop, so that a read address and a write enable reach 20 LUT RAMs rather than 80. The parts
  // always hold the same entries.
  wire [159:0] key_record = {key_data, key_row};

  for (genvar q = 0; q < 4; q++) begin : key_fifo
    skn_async_fifo #(.WIDTH(40), .ADDRESS_BITS(5)) part (
      .write_clk(core_clk), .write_reset(rst_core), .write_valid(key_valid), .write_ready(key_ready_part[q]), .write_stopped(),
      .write_data(key_record[40*q +: 40]), .write_commit(1'b0), .write_rewind(1'b0), .write_free(),
      .read_clk(tx_clk), .read_reset(rst_tx || key_flush[q]), .read_valid(key_waiting_part[q]), .read_ready(key_pop[q]),
      .read_data(key_head[40*q +: 40]), .read_data_next(), .read_count(key_count_part[q])
    );
  end

  assign key_ready = &key_ready_part;
  assign key_waiting = key_waiting_part[3];
  assign key_count = key_count_part[3];

  // responses wait out a tx reset instead of being discarded, since nothing else would answer them
  skn_async_fifo #(.WIDTH(64), .ADDRESS_BITS(4), .FLUSH(1'b0)) response_fifo (
    .write_clk(ctrl_clk), .write_reset(rst_ctrl), .write_valid(response_valid), .write_ready(response_ready), .write_stopped(),
    .write_data(response_data), .write_commit(1'b0), .write_rewind(1'b0), .write_free(),
    .read_clk(tx_clk), .read_reset(rst_tx), .read_valid(response_arrived), .read_ready(response_move),
    .read_data(response_incoming), .read_data_next(), .read_count()
  );

  // A response is kept here until the frame that carries it is complete. A tx reset in the middle
  // of a response frame rewinds the builder to the first response not yet framed, which would
  // otherwise be lost with the frame.
  logic [63:0] response_held [16];
  logic [4:0]  held_write = '0, held_read = '0, held_framed = '0;

  // a full store is known a cycle ahead, from the moves of both of its pointers
  logic held_full = 1'b0;

  assign response_move = response_arrived && !held_full;
  // the count of responses held and not yet framed is a flop that moves with both pointers
  logic [4:0] held_count = '0;
  logic       responses_waiting = 1'b0;

  assign response_count = held_count;

  always_ff @(posedge tx_clk)
    if (response_move) begin
      response_held[held_write[3:0]] <= response_incoming;
      held_write <= held_write + 1'b1;
    end

  // The store is read at the next read position into the builder's piece, so that the shifter
  // starts from flops. A frame takes only responses held when it starts, written at least two
  // cycles before their read, so the piece never misses a write.
  logic [4:0] held_read_next;
  logic [4:0] held_read_plus = 5'd1;

  always_comb
    if (rst_tx)
      held_read_next = held_framed;
    else if (response_pop)
      held_read_next = held_read_plus;
    else
      held_read_next = held_read;

  wire [63:0] response_next = response_held[held_read_next[3:0]];

  always_ff @(posedge tx_clk) begin
    response_head <= response_next;
    held_read_plus <= held_read_next + 1'b1;
  end

  // replay buffer and sequence state
  // these survive a tx reset, so the frames the host has not acknowledged are sent again after it.
  // A used read never meets a write of its own address, which the early read check would show, so
  // synthesis is told to leave out its collision logic.
  (* no_rw_check *) logic [55:0] replay_ram [512];
  logic [15:0]  base = '0, next = '0, send = '0;
  logic [4:0]   slot_words [16];
  logic [4:0]   slot_words_at_base [16];
  logic [15:0]  slot_next_row [16];
  logic [15:0]  acked_next_row = '0;
  logic [15:0]  placed_next_row = '0;
  logic [3:0]   epoch = '0;
  logic [15:0]  resume_row = '0;
  logic         resume_open = 1'b1;
  logic         credit_frozen = 1'b1;
  logic [2:0]   credit_settle = '0;
  logic [15:0]  credit_report = '0;
  logic [15:0]  credit_report_gray = '0;
  logic         flush_pending = 1'b0;
  logic         flush_keys = 1'b0;
  logic [7:0]   host_retransmits_seen = '0;
  logic         goback = 1'b0;
  logic [9:0]   oldest_age = '0;
  logic [31:0]  replays = '0;
  logic         replay_started = 1'b0;

  // frame builder
  typedef enum logic [1:0] { BUILD_IDLE, BUILD_KEYS, BUILD_RESPONSES } build_state_t;
  build_state_t build_state;
  logic [119:0] build_buffer;
  logic [8:0]   fill_at;
  logic [3:0]   build_left;
  logic         build_half;
  logic [4:0]   build_index;
  logic [4:0]   build_words;
  logic [4:0]   built;
  logic         build_done;
  logic         last_was_keys;
  logic [15:0]  build_row;

  // Send, base and next never lie more than 16 apart, so their distances are taken on five bits and
  // kept in flops that move with the pointers, which keeps the subtractions out of the sender's
  // decision. Acknowledgements can be anywhere and use all 16.
  wire [15:0] outstanding = next - base;
  logic [4:0] window_used = '0;
  wire        slot_free = window_used < 5'd16;
  wire        start_keys = build_state == BUILD_IDLE && slot_free && !flush_pending && !rst_tx &&
                           key_waiting && (!responses_waiting || !last_was_keys);
  wire        start_responses = build_state == BUILD_IDLE && slot_free && !flush_pending && !rst_tx &&
                                responses_waiting && !start_keys;
  wire [3:0]  key_take = key_count >= 6'd8 ? 4'd8 : 4'(key_count);
  wire [3:0]  response_take = response_count >= 5'd8 ? 4'd8 : 4'(response_count);

  // The header and the count taken are loaded in every idle cycle, for the frame type that a start
  // would pick, so that the start decision reaches only the few flops that hold between frames.
  wire        keys_picked = key_waiting && (!responses_waiting || !last_was_keys);
  wire [3:0]  take_picked = keys_picked ? key_take : response_take;
  wire [63:0] header_picked = {keys_picked ? TYPE_KEYS : TYPE_RESPONSES, take_picked, epoch, 4'b0, next, 16'h0000,
                               keys_picked ? key_head[15:0] : 16'h0000};

  // The word count and the row after the frame are worked out in its first cycle from build_left,
  // which holds the count taken until the first append, so that the key count reaches only
  // build_left and the header at the start. The key head does not move before the second cycle.
  wire [4:0]  words_started = last_was_keys ? key_frame_words(build_left) : response_frame_words(build_left);
  wire [15:0] row_started = key_head[15:0] + 16'(build_left);

  // The bytes waiting (0 to 8) are kept one-hot in fill_at, and the append of each cycle and its
  // byte offset are decided a cycle ahead into flops. The shifter is then an and-or of seven
  // offsets behind flops, with no compare or adder in front.
  logic [119:0] build_appended;
  logic         build_append;
  logic [8:0]   fill_next;
  logic         append_next;

  // next fill and append while a frame is built
  always_comb begin
    if (build_append)
      fill_next = build_state == BUILD_KEYS ? fill_at << 2 : fill_at << 1;
    else
      fill_next = {7'b0, fill_at[8], !fill_at[8]};
    if (build_append)
      append_next = !build_done && (build_state == BUILD_KEYS ? fill_at[8:5] == 0 : fill_at[8:6] == 0) &&
                    !((build_state == BUILD_RESPONSES || build_half) && build_left == 4'd1);
    else
      append_next = !build_done && build_left != 0;
  end

  assign response_pop = build_append && build_state == BUILD_RESPONSES;

  // The offset, the record half, the piece source, the append and the busy flag each reach 64 bits
  // or more, so each has a copy for every quarter of the shifter, placed by hand because synthesis
  // merges flops that share their input. The source copy follows last_was_keys, which equals the
  // builder state in a frame, the append copy follows build_append, and the busy copy is set while
  // a frame is built.
  wire [10:0] select_next = {build_state == BUILD_IDLE ? start_keys || start_responses
                                                     : !(build_index != 0 && build_index == build_words - 1'b1),
                            build_state != BUILD_IDLE && append_next,
                            build_state != BUILD_IDLE && append_next ? fill_next[6:0] : 7'b0,
                            build_state == BUILD_IDLE ? !(start_keys || start_responses) && build_half
                                                      : build_half ^ (build_append && build_state == BUILD_KEYS),
                            build_state == BUILD_IDLE && (start_keys || start_responses) ? start_keys : last_was_keys};
  logic [10:0] select_copy [4];

`ifdef SYNTHESIS
  for (genvar q = 0; q < 4; q++) begin : select_quarter
    for (genvar i = 0; i < 11; i++) begin : bit_copy
      TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("ASYNC"),
                   .REGSET("RESET")) flop (
        .CLK(tx_clk), .LSR(rst_tx), .CE(1'b1), .DI(select_next[i]), .Q(select_copy[q][i])
      );
    end
  end
`else
  always_ff @(posedge tx_clk or posedge rst_tx)
    for (int q = 0; q < 4; q++)
      select_copy[q] <= rst_tx ? '0 : select_next;
`endif

  // One shifter serves a key record in two halves of 9 bytes and a response whole, and only while
  // fewer than seven bytes wait. Nine bytes a cycle stay ahead of the seven that leave, and the
  // shifter is half as wide as for a whole record.
  // The piece to append is loaded into build_piece a cycle ahead, so that the key fifo's bank
  // select and the piece multiplexer stay out of the shifter. A key is popped when its first half
  // is appended, so the head already holds the next key when the second half is, and the piece
  // holds while a second half waits.
  logic [71:0]  build_piece;
  logic [119:0] piece_at [7];
  logic [6:0]   piece_bits [120];

  always_ff @(posedge tx_clk)
    for (int b = 0; b < 72; b++)
      if (!select_copy[b / 18][0])
        build_piece[b] <= b < 8 ? 1'b0 : response_next[b - 8];
      else if (select_copy[b / 18][9] || !select_copy[b / 18][1])
        build_piece[b] <= select_copy[b / 18][9] ^ select_copy[b / 18][1] ? key_head[16 + b] : key_head[88 + b];

  always_comb begin
    for (int k = 0; k < 7; k++)
      piece_at[k] = {build_piece, 48'b0} >> (8 * k);
    for (int b = 0; b < 120; b++) begin
      for (int k = 0; k < 7; k++)
        piece_bits[b][k] = piece_at[k][b] && select_copy[b / 30][2 + k];
      build_appended[b] = build_buffer[b] || |piece_bits[b];
    end
  end

  // The key pop is decided a cycle ahead from the builder's next state, so that the key fifo's
  // read address, which fans out to the LUT RAMs of both banks, starts from a flop. The pop is the
  // append of a first half, which never comes in a frame's first cycle, and a tx reset holds the
  // fifo's read side anyway.
  wire  key_pop_next = build_state == BUILD_KEYS && append_next && build_half == build_append;

`ifdef SYNTHESIS
  // One flop for each part, placed by hand because synthesis merges flops that share their input.
  // A tx reset clears them at once, so that no pop is offered to a fifo in reset.
  for (genvar h = 0; h < 4; h++) begin : pop_copy
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("ASYNC"),
                 .REGSET("RESET")) flop (
      .CLK(tx_clk), .LSR(rst_tx), .CE(1'b1), .DI(key_pop_next), .Q(key_pop[h])
    );
  end
`else
  always_ff @(posedge tx_clk or posedge rst_tx)
    key_pop <= rst_tx ? '0 : {4{key_pop_next}};
`endif

  always_ff @(posedge tx_clk or posedge rst_tx)
    if (rst_tx)
      build_buffer <= '0;
    else begin
      build_buffer[55:0] <= '0;
      for (int b = 56; b < 120; b++)
        build_buffer[b] <= select_copy[b / 30][10] ? build_appended[b - 56] : header_picked[b - 56];
    end

  always_ff @(posedge tx_clk or posedge rst_tx) begin
    if (rst_tx) begin
      build_state <= BUILD_IDLE;
      fill_at <= 9'd1;
      build_append <= 1'b0;
      build_left <= '0;
      build_half <= 1'b0;
      build_index <= '0;
      build_words <= '0;
      built <= '0;
      build_done <= 1'b0;
      last_was_keys <= 1'b0;
    end else begin
      // the last word of a frame is known a cycle ahead, and a frame has at least 3 words
      build_done <= build_state != BUILD_IDLE && build_index != 0 && !build_done && 5'(build_index + 2'd2) == build_words;
      case (build_state)
        BUILD_IDLE: begin
          built <= '0;
          build_index <= '0;
          build_append <= 1'b0;
          build_left <= take_picked;
          if (start_keys || start_responses) begin
            build_state <= start_keys ? BUILD_KEYS : BUILD_RESPONSES;
            last_was_keys <= start_keys;
            fill_at <= 9'h100;
            build_half <= 1'b0;
          end
        end
        default: begin
          fill_at <= fill_next;
          build_append <= append_next;
          if (build_append && (build_state == BUILD_RESPONSES || build_half))
            build_left <= build_left - 1'b1;
          if (build_append && build_state == BUILD_KEYS)
            build_half <= !build_half;
          build_index <= build_index + 1'b1;
          built <= build_index + 1'b1;
          if (build_index == 0) begin
            build_words <= words_started;
            build_row <= row_started;
          end
          if (build_index != 0 && build_index == build_words - 1'b1)
            build_state <= BUILD_IDLE;
        end
      endcase
    end
  end

`ifndef SYNTHESIS
  // the fill as a binary count, and the append, offsets and pop that it gives
  logic [4:0] reference_fill;

  always_ff @(posedge tx_clk or posedge rst_tx)
    if (rst_tx)
      reference_fill <= '0;
    else if (build_state == BUILD_IDLE) begin
      if (start_keys || start_responses)
        reference_fill <= 5'd8;
    end else if (reference_fill < 5'd7 && build_left != 0)
      reference_fill <= reference_fill + (build_state == BUILD_KEYS ? 5'd2 : 5'd1);
    else
      reference_fill <= reference_fill >= 5'd7 ? reference_fill - 5'd7 : 5'd0;

  wire       reference_append = build_state != BUILD_IDLE && reference_fill < 5'd7 && build_left != 0;
  wire [6:0] reference_shift = reference_append ? 7'(1 << reference_fill) : '0;
  wire       reference_pop = build_state == BUILD_KEYS && reference_append && !build_half;

  always_ff @(posedge tx_clk)
    if (!rst_tx && (fill_at != 9'(1 << reference_fill) || build_append != reference_append ||
                    select_copy[0][8:2] != reference_shift || select_copy[3][1] != build_half || select_copy[1][9] != build_append ||
                    build_state != BUILD_IDLE && !select_copy[2][0] != (build_state == BUILD_RESPONSES) ||
                    key_pop[0] != reference_pop || build_done != (build_state != BUILD_IDLE && build_index == build_words - 1'b1)))
      $error("builder flags disagree with a fill of %0d", reference_fill);

  // the piece against the head as it was when the key's first half was appended
  logic [159:0] reference_key;
  logic [71:0]  reference_piece;

  always_comb
    if (build_state == BUILD_RESPONSES)
      reference_piece = {response_head, 8'b0};
    else if (!build_half)
      reference_piece = key_head[159:88];
    else
      reference_piece = reference_key[87:16];

  always_ff @(posedge tx_clk) begin
    if (build_state == BUILD_KEYS && build_append && !build_half)
      reference_key <= key_head;
    if (!rst_tx && build_state != BUILD_IDLE && build_append && build_piece != reference_piece)
      $error("piece differs from the %s at word %0d", build_state == BUILD_KEYS ? "key" : "response", build_index);
  end

  logic [4:0]  reference_words;
  logic [15:0] reference_row;
  logic [3:0]  reference_take;

  always_ff @(posedge tx_clk)
    if (build_state == BUILD_IDLE && (start_keys || start_responses)) begin
      reference_words <= start_keys ? key_frame_words(key_take) : response_frame_words(response_take);
      reference_row <= key_head[15:0] + 16'(key_take);
      reference_take <= start_keys ? key_take : response_take;
    end

  always_ff @(posedge tx_clk)
    if (!rst_tx && build_state != BUILD_IDLE && build_index != 0 &&
        (build_words != reference_words || build_state == BUILD_KEYS && build_row != reference_row))
      $error("frame words or row differ from the count taken at the start");

  // the buffer as loaded only by a start, and the busy copies against the builder state
  logic [119:0] reference_buffer;

  always_ff @(posedge tx_clk or posedge rst_tx)
    if (rst_tx)
      reference_buffer <= '0;
    else if (build_state == BUILD_IDLE) begin
      if (start_keys || start_responses)
        reference_buffer <= {start_keys ? TYPE_KEYS : TYPE_RESPONSES, start_keys ? key_take : response_take,
                             epoch, 4'b0, next, 16'h0000, start_keys ? key_head[15:0] : 16'h0000, 56'b0};
    end else
      reference_buffer <= build_appended << 56;

  always_ff @(posedge tx_clk)
    for (int q = 0; q < 4; q++)
      if (!rst_tx && (select_copy[q][10] != (build_state != BUILD_IDLE) ||
                      build_state != BUILD_IDLE && (build_buffer != reference_buffer ||
                                                    build_index == 0 && build_left != reference_take)))
        $error("frame buffer, count or busy copy %0d differs from the start", q);

  always_ff @(posedge tx_clk)
    if (!rst_tx && response_pop && (response_head != response_held[held_read[3:0]] || held_read_plus != held_read + 1'b1))
      $error("response head flop differs from the store at %0d", held_read);
`endif

  // responses held, one cycle ahead
  wire [4:0] held_unframed = build_done && build_state == BUILD_RESPONSES ? 5'(response_count - 5'(response_pop))
                                                                          : 5'(held_write - held_framed);

  wire [4:0] held_count_next = rst_tx ? 5'(held_write + 5'(response_move) - held_framed)
                                      : 5'(held_count + 5'(response_move) - 5'(response_pop));

  always_ff @(posedge tx_clk) begin
    held_full <= response_move ? held_unframed == 5'd15 : held_unframed == 5'd16;
    held_count <= held_count_next;
    responses_waiting <= held_count_next != 0;
  end

  // the word is written in the cycle that counts it, so that a reset cannot separate the last
  // write of a frame from the step of the sequence number.
  always_ff @(posedge tx_clk)
    if (build_state != BUILD_IDLE)
      replay_ram[{next[3:0], build_index}] <= build_appended[119 -: 56];

  // sender state
  typedef enum logic [1:0] { SEND_IDLE, SEND_TRAIN, SEND_STATUS, SEND_FRAME } send_state_t;
  send_state_t unit;
  logic [4:0]  index;
  logic [4:0]  unit_words;
  logic        unit_last;
  logic [3:0]  unit_slot;
  logic [10:0] startup;
  logic        startup_done;
  logic [6:0]  since_status;
  logic        status_spaced, status_interval, training_gap;
  logic [15:0] reported_total, reported_ack, reported_ack_plus;
  logic [15:0] reported_total_gray, reported_ack_plus_gray;
  logic [7:0]  errors_reported_gray, duplicates_reported_gray;
  logic [3:0]  reported_epoch;
  logic        reported_locked;
  logic [7:0]  errors_reported;
  logic [7:0]  duplicates_reported;

  wire training = !startup_done || !locked_synced;

  // A status frame is chosen from word STATUS_DUE after the last one began, because a unit chosen
  // a word earlier can be a key frame of 8 records (23 words), and the status frame behind it must
  // still start within STATUS_INTERVAL words.
  localparam int STATUS_DUE = STATUS_INTERVAL - 23;

  // error and duplicate counts not yet reported, flops set below
  logic retransmit_pending = 1'b0;
  logic duplicates_pending = 1'b0;

  // A credit or ack move waits until STATUS_GAP words after the last status frame started, which
  // keeps the words that key frames need. The first credit of an epoch goes at once.
  logic credit_differs = 1'b0, reported_zero = 1'b1, ack_differs = 1'b1;
  logic epoch_differs = 1'b0, locked_differs = 1'b0;

  wire credit_owed = credit_differs && (reported_zero || status_spaced);
  wire ack_owed = ack_differs && status_spaced;
  wire status_owed = credit_owed || ack_owed || epoch_differs || locked_differs || retransmit_pending ||
                     duplicates_pending || status_interval;

  // the next frame to send, decided as the current unit ends
  // Send_after is the slot after the one in flight, or send itself outside a frame, and send_ahead
  // its distance from base. Both are flops, and each slot table has a copy of its own for each of
  // the two slots that the frame can start from, so the decision starts from flops and LUT RAMs.
  logic [15:0] send_after = '0;
  logic [4:0]  send_ahead = '0;

  // the distance compares are flops as well, loaded below with the distances
  logic       ahead_past_window = 1'b0;
  logic       ahead_at_window = 1'b1;
  logic       window_empty = 1'b1;

  wire        send_rewinds = goback || ahead_past_window;
  wire [15:0] send_effective = send_rewinds ? base : send_after;
  wire        send_at_next = send_rewinds ? window_empty : ahead_at_window;
  wire [4:0]  words_at_base = slot_words_at_base[base[3:0]];
  wire [4:0]  words_after = slot_words[send_after[3:0]];
  wire frame_ready = !send_at_next || (build_state != BUILD_IDLE && built != 0);
  wire frame_start = unit_last && !training && !status_owed && frame_ready;

  // a go-back always rewinds, so its start needs no distance compare
  wire replay_start = unit_last && !training && !status_owed && goback &&
                      (!window_empty || (build_state != BUILD_IDLE && built != 0));

  // sequence bookkeeping, acknowledgements and epochs
  logic [15:0] host_acked;
  logic [15:0] acked_distance;

  // neither start can be taken while a flush is pending, so they are left out of the epoch start
  wire epoch_start = flush_pending && build_state == BUILD_IDLE && !core_resetting;

  // the flush of the key fifo at an epoch start, with a flop for each part as for the pop
  wire key_flush_next = epoch_start && flush_keys;

`ifdef SYNTHESIS
  for (genvar h = 0; h < 4; h++) begin : flush_copy
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"),
                 .REGSET("RESET")) flop (
      .CLK(tx_clk), .LSR(1'b0), .CE(1'b1), .DI(key_flush_next), .Q(key_flush[h])
    );
  end
`else
  always_ff @(posedge tx_clk)
    key_flush <= {4{key_flush_next}};
`endif

  // the part's waiting flag is a nonzero count from flops, without the pointer subtraction
  // The first credit of an epoch also waits until every frame built before it has started, so
  // that no key of the old epoch leaves behind the status frame that carries the credit. The flop
  // covers the cycle after a build, before the window count shows the new frame.
  wire keys_left = key_waiting || build_state == BUILD_KEYS;
  logic frames_left = 1'b0;

  always_ff @(posedge tx_clk)
    frames_left <= keys_left || send_ahead < window_used;

  wire credit_load = !credit_frozen && credit_settle == 3'd4 && !(resume_open && (keys_left || frames_left));
  wire [15:0] credit_arriving = from_gray16(credit_synced_gray);

`ifndef SYNTHESIS
  always_ff @(posedge tx_clk)
    if (!rst_tx && (key_waiting != (key_count != 0) ||
                    epoch_start != (flush_pending && build_state == BUILD_IDLE && !start_keys && !start_responses && !core_resetting)))
      $error("epoch start or keys left disagree with the key count");
`endif

  assign host_acked = host_view[23:8];
  assign acked_distance = host_acked - base;

  // An acknowledgement or a retransmit request takes effect in the cycle after its arrival. The
  // window check is made on arrival, for both outcomes of the build that may end in that cycle, so
  // that base and the distances move from flops. Base cannot move in the arrival cycle, because the
  // host crossing delivers a value at most every fourth cycle.
  logic      host_arrived = 1'b0;
  logic      ack_taken = 1'b0;
  logic [4:0] ack_step = '0;

  always_ff @(posedge tx_clk) begin
    host_arrived <= host_update;
    ack_taken <= host_update && (acked_distance < outstanding || (build_done && acked_distance == outstanding));
    ack_step <= 5'(acked_distance[4:0] + 1'b1);
  end

  // The distances move by the steps of next, base and send_after in this cycle. An acknowledgement
  // moves base by acked_distance + 1. Each distance is formed both with that step taken off and
  // without it, and ack_taken picks between the two last, so that it stays out of the carry chains.
  wire [4:0] window_kept = 5'(window_used + 5'(build_done));
  wire [4:0] window_acked = 5'(window_used + 5'(build_done) - ack_step);
  logic [4:0] ahead_kept, ahead_acked;

  always_comb
    if (rst_tx) begin
      ahead_kept = 5'd0;
      ahead_acked = 5'(5'd0 - ack_step);
    end else if (frame_start && send_rewinds) begin
      ahead_kept = 5'd1;
      ahead_acked = 5'(5'd1 - ack_step);
    end else if (frame_start) begin
      ahead_kept = 5'(send_ahead + 1'b1);
      ahead_acked = 5'(send_ahead + 1'b1 - ack_step);
    end else begin
      ahead_kept = send_ahead;
      ahead_acked = 5'(send_ahead - ack_step);
    end

  // The sender reads the compares of send_ahead only in the last word of a unit, which never comes
  // right after a frame start, so they are loaded for the distance that follows no start. The
  // frame start then stays out of them, and build_done and ack_taken pick them last.
  wire [4:0]  idle_acked = 5'(send_ahead - ack_step);
  wire [4:0]  reset_acked = 5'(5'd0 - ack_step);
  logic [4:0] window_if_kept, window_if_acked;
  logic [1:0] past_kept, past_acked, level_kept, level_acked, empty_kept, empty_acked;

  always_comb
    for (int b = 0; b < 2; b++) begin
      window_if_kept = 5'(window_used + 5'(b));
      window_if_acked = 5'(window_used + 5'(b) - ack_step);
      past_kept[b] = !rst_tx && send_ahead > window_if_kept;
      past_acked[b] = rst_tx ? reset_acked > window_if_acked : idle_acked > window_if_acked;
      level_kept[b] = rst_tx ? window_if_kept == 5'd0 : send_ahead == window_if_kept;
      level_acked[b] = rst_tx ? reset_acked == window_if_acked : idle_acked == window_if_acked;
      empty_kept[b] = window_if_kept == 5'd0;
      empty_acked[b] = window_if_acked == 5'd0;
    end

  always_ff @(posedge tx_clk) begin
    window_used <= ack_taken ? window_acked : window_kept;
    window_empty <= ack_taken ? empty_acked[build_done] : empty_kept[build_done];
    send_ahead <= ack_taken ? ahead_acked : ahead_kept;
    ahead_past_window <= ack_taken ? past_acked[build_done] : past_kept[build_done];
    ahead_at_window <= ack_taken ? level_acked[build_done] : level_kept[build_done];
    if (rst_tx)
      send_after <= base;
    else if (frame_start)
      send_after <= send_rewinds ? base + 1'b1 : send_after + 1'b1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge tx_clk)
    if (window_used != 5'(next - base) || send_ahead != 5'(send_after - base))
      $error("window %0d or send distance %0d differs from the pointers", window_used, send_ahead);
    else if (window_empty != (window_used == 0) ||
             unit_last && (ahead_past_window != (send_ahead > window_used) || ahead_at_window != (send_ahead == window_used)))
      $error("distance compares differ from the distances %0d and %0d", send_ahead, window_used);
`endif

  always_ff @(posedge tx_clk) begin
    if (build_state != BUILD_IDLE && build_index == 5'd0) begin
      slot_words[next[3:0]] <= words_started;
      slot_words_at_base[next[3:0]] <= words_started;
      slot_next_row[next[3:0]] <= build_state == BUILD_KEYS ? row_started : placed_next_row;
    end
    if (build_done) begin
      next <= next + 1'b1;
      placed_next_row <= slot_next_row[next[3:0]];
    end

    // acknowledgements free slots, a retransmit request sends again from the oldest
    if (host_arrived) begin
      if (ack_taken) begin
        base <= host_acked + 1'b1;
        acked_next_row <= slot_next_row[host_acked[3:0]];
        oldest_age <= '0;
      end
      if (host_view[7:0] != host_retransmits_seen) begin
        host_retransmits_seen <= host_view[7:0];
        goback <= 1'b1;
      end
    end else if (!window_empty && send[4:0] == next[4:0]) begin
      if (oldest_age == 10'(REPLAY_TIMEOUT - 1))
        goback <= 1'b1;
      else
        oldest_age <= oldest_age + 1'b1;
    end else if (window_empty)
      oldest_age <= '0;

    // a replay is counted a cycle after its frame starts, which keeps the counter off the decision
    replay_started <= replay_start;
    if (replay_started)
      replays <= replays + 1'b1;

    if (frame_start)
      send <= send_effective;
    else if (unit_last)
      send <= send_after;
    if (replay_start) begin
      goback <= 1'b0;
      oldest_age <= '0;
    end

    // a tx reset keeps the replay buffer and resumes after the last acknowledged key
    if (rst_tx) begin
      send <= base;
      goback <= 1'b0;
      placed_next_row <= acked_next_row;
    end

    // responses framed, or rewound by a tx reset
    held_read <= held_read_next;
    if (build_done && build_state == BUILD_RESPONSES)
      held_framed <= held_read + 5'(response_pop);

    // a flush or a switch starts a new epoch once no frame is being built
    // Only a flush empties the key fifo. The keys of rows parsed before a switch are still sent, and
    // the resume row follows the last key framed until the first credit of the new epoch is reported.
    // It is then fixed for the epoch, also when the credit total wraps to zero.
    if (epoch_start) begin
      flush_pending <= 1'b0;
      flush_keys <= 1'b0;
      epoch <= epoch + 1'b1;
      resume_row <= placed_next_row;
    end else if (resume_open && credit_report == 0)
      resume_row <= placed_next_row;
    if (epoch_start)
      resume_open <= 1'b1;
    else if (credit_report != 0)
      resume_open <= 1'b0;
    if (flush_done_pulse || switch_pulse)
      flush_pending <= 1'b1;
    if (flush_done_pulse)
      flush_keys <= 1'b1;

    // the reported total never falls within an epoch, or the host would count some 65,000 credits.
    // it is held from a core reset to the next epoch, starts that epoch at zero, and follows the
    // core once the core counts in the new epoch and the gray total has had time to settle.
    if (core_resetting)
      credit_frozen <= 1'b1;
    if (credit_epoch_synced != epoch || core_resetting || epoch_start)
      credit_settle <= '0;
    else if (credit_settle != 3'd4)
      credit_settle <= credit_settle + 1'b1;
    // the first credit of an epoch also waits until the keys left from before a switch are framed
    if (epoch_start) begin
      credit_frozen <= 1'b0;
      credit_report <= '0;
      credit_report_gray <= '0;
    end else if (credit_load) begin
      credit_report <= credit_arriving;
      credit_report_gray <= credit_synced_gray;
    end
  end

  assign tx_epoch = epoch;
  assign tx_resume_row = resume_row;

  // word sender
  // the compares on the startup count and on the words since the last status frame are made as
  // the counts move, so that the sender reads them from flops
  // The count restarts in the first word of a status frame, at 1 as if it had been cleared by the
  // decision a cycle before. The sender reads it only at a unit's end, so the status decision stays
  // off these flops.
  wire [6:0] since_counted = since_status == 7'h7F ? since_status : since_status + 1'b1;
  wire       status_first = unit == SEND_STATUS && index == 5'd0;

  always_ff @(posedge tx_clk or posedge rst_tx) begin
    if (rst_tx) begin
      unit <= SEND_TRAIN;
      index <= '0;
      unit_words <= 5'd8;
      unit_last <= 1'b0;
      unit_slot <= '0;
      startup <= '0;
      startup_done <= 11'd0 == 11'(STARTUP_WORDS);
      since_status <= '0;
      status_spaced <= 7'd0 >= 7'(STATUS_GAP - 1);
      status_interval <= 7'd0 >= 7'(STATUS_DUE);
      training_gap <= 7'd0 < 7'(STATUS_INTERVAL - 10);
    end else begin
      if (startup != 11'(STARTUP_WORDS))
        startup <= startup + 1'b1;
      startup_done <= startup == 11'(STARTUP_WORDS) || 11'(startup + 1'b1) == 11'(STARTUP_WORDS);
      if (status_first) begin
        since_status <= 7'd1;
        status_spaced <= 7'd1 >= 7'(STATUS_GAP - 1);
        status_interval <= 7'd1 >= 7'(STATUS_DUE);
        training_gap <= 7'd1 < 7'(STATUS_INTERVAL - 10);
      end else begin
        since_status <= since_counted;
        status_spaced <= since_counted >= 7'(STATUS_GAP - 1);
        status_interval <= since_counted >= 7'(STATUS_DUE);
        training_gap <= since_counted < 7'(STATUS_INTERVAL - 10);
      end

      // the last word is known a word ahead, and a unit of one word is exactly an idle word
      if (!unit_last) begin
        index <= index + 1'b1;
        unit_last <= 5'(index + 2'd2) == unit_words;
      end else begin
        index <= '0;
        unit_last <= 1'b0;
        if (training && (!startup_done || training_gap)) begin
          unit <= SEND_TRAIN;
          unit_words <= 5'd8;
        end else if (status_owed || training) begin
          unit <= SEND_STATUS;
          unit_words <= 5'd2;
        end else if (frame_start) begin
          unit <= SEND_FRAME;
          unit_slot <= send_effective[3:0];
          unit_words <= send_at_next ? build_words : send_rewinds ? words_at_base : words_after;
        end else begin
          unit <= SEND_IDLE;
          unit_words <= 5'd1;
          unit_last <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // the count as cleared by the status decision, against the count restarted in the status frame
  logic [6:0] reference_since;
  wire        reference_gap = reference_since < 7'(STATUS_INTERVAL - 10);

  always_ff @(posedge tx_clk or posedge rst_tx)
    if (rst_tx)
      reference_since <= '0;
    else if (unit_last && !(training && (!startup_done || reference_gap)) && (status_owed || training))
      reference_since <= '0;
    else if (reference_since != 7'h7F)
      reference_since <= reference_since + 1'b1;

  always_ff @(posedge tx_clk)
    if (!rst_tx && !status_first &&
        (since_status != reference_since || status_spaced != (reference_since >= 7'(STATUS_GAP - 1)) ||
         status_interval != (reference_since >= 7'(STATUS_DUE)) || training_gap != reference_gap))
      $error("words since the status frame differ from the count cleared at its decision");
`endif

  // word formation, one cycle behind the sender for the replay ram
  logic [55:0]  ram_word;
  send_state_t  stage_unit;
  logic [4:0]   stage_index;
  logic         stage_last;
  logic [31:0]  crc;
  logic [55:0]  framed, finished;
  logic         framed_header, framed_last, finished_last;
  logic [55:0]  out_word;

  // The replay ram is read a cycle ahead into a flop, because its output takes 5 ns at grade 7
  // and must not drive logic. At the end of a unit the address is that of the header of the frame
  // that send_effective would start, and a read that no frame follows is not used.
  logic [8:0]  ram_address;
  logic [55:0] ram_read;

  assign ram_address = unit_last ? {send_effective[3:0], 5'd0} : {unit_slot, 5'(index + 1'b1)};

  always_ff @(posedge tx_clk) begin
    ram_read <= replay_ram[ram_address];
    ram_word <= ram_read;
  end

`ifndef SYNTHESIS
  logic [55:0] reference_word;

  always_ff @(posedge tx_clk)
    reference_word <= replay_ram[{unit_slot, index}];

  always_ff @(posedge tx_clk)
    if (!rst_tx && stage_unit == SEND_FRAME && ram_word != reference_word)
      $error("early replay read differs at word %0d", stage_index);
`endif

  logic [55:0] formed;
  logic        word_is_header;
  logic        status_header;

  // the resume row can move between the two words of a status frame, so its low byte is taken
  // with the header's high byte
  logic [7:0]  status_resume_low = '0;

  always_ff @(posedge tx_clk)
    if (stage_unit == SEND_STATUS && stage_index == 5'd0)
      status_resume_low <= resume_row[7:0];

  always_comb begin
    formed = '0;
    word_is_header = 1'b0;
    case (stage_unit)
      SEND_TRAIN:
        for (int l = 0; l < TX_LANES; l++)
          formed[55-7*l -: 7] = stage_index == 5'd7 ? MARKER : TRAINING;
      SEND_STATUS:
        if (stage_index == 5'd0) begin
          formed = {TYPE_STATUS, 4'h0, epoch, 4'(locked_synced) << FLAG_LOCKED | 4'(retransmit_pending) << FLAG_RETRANSMIT,
                    credit_report, card_ack, resume_row[15:8]};
          word_is_header = 1'b1;
        end else
          formed = {status_resume_low, 48'h0};
      SEND_FRAME: begin
        formed = ram_word;
        if (stage_index == 5'd0) begin
          formed[43:40] = 4'(retransmit_pending) << FLAG_RETRANSMIT;
          formed[23:8] = card_ack;
          word_is_header = 1'b1;
        end
      end
      default: formed = '0;
    endcase
  end

  // The error and duplicate compares are made on the values that the counts and their reported
  // copies take at the next edge, so that the status decision reads them from flops. The reported
  // copies are cleared by the tx reset, which is released on a tx_clk edge. The arriving code is
  // compared with each value that the reported copy can take, and the choice between them is last.
  always_ff @(posedge tx_clk) begin
    retransmit_pending <= rst_tx ? errors_synced_gray != 8'd0
                                 : word_is_header || !locked_synced ? errors_synced_gray != errors_now_gray
                                                                    : errors_synced_gray != errors_reported_gray;
    duplicates_pending <= rst_tx ? duplicates_synced_gray != 8'd0
                                 : status_header ? duplicates_synced_gray != duplicates_now_gray
                                                 : duplicates_synced_gray != duplicates_reported_gray;
  end

`ifndef SYNTHESIS
  always_ff @(posedge tx_clk)
    if (!rst_tx && (expected_now_gray != to_gray16(expected_now) || credit_report_gray != to_gray16(credit_report) ||
                    reported_total_gray != to_gray16(reported_total) || reported_ack_plus_gray != to_gray16(reported_ack_plus) ||
                    errors_now_gray != 8'(to_gray16({8'b0, errors_now})) ||
                    duplicates_now_gray != 8'(to_gray16({8'b0, duplicates_now})) ||
                    errors_reported_gray != 8'(to_gray16({8'b0, errors_reported})) ||
                    duplicates_reported_gray != 8'(to_gray16({8'b0, duplicates_reported}))))
      $error("gray copies differ from the counts they follow");

  always_ff @(posedge tx_clk)
    if (!rst_tx && (retransmit_pending != (errors_now != errors_reported) ||
                    duplicates_pending != (duplicates_now != duplicates_reported)))
      $error("pending flags disagree with the counts reported");
`endif

  // The credit and ack compares of the status decision are made on the values that each side takes
  // at the next edge, as for the error counts above. The ack is compared one higher, on the decoded
  // sequence, which keeps the subtraction out of the compare.
  // Each compare is made against both choices of the reported value, and the status header, a flop
  // of its own, picks between them last.

  wire report_nonzero = credit_report != 16'd0;
  wire total_nonzero = reported_total != 16'd0;
  wire arriving_nonzero = credit_synced_gray != 16'd0;
  wire arriving_after_report = credit_synced_gray != credit_report_gray;
  wire arriving_after_total = credit_synced_gray != reported_total_gray;
  wire report_after_total = credit_report != reported_total;
  wire ack_after_reset = expected_local_gray != 16'd1;
  wire ack_after_card = expected_local_gray != expected_now_gray;
  wire ack_after_reported = expected_local_gray != reported_ack_plus_gray;
  wire [3:0] epoch_next = epoch_start ? epoch + 1'b1 : epoch;

  always_ff @(posedge tx_clk) begin
    if (rst_tx) begin
      credit_differs <= epoch_start ? 1'b0 : credit_load ? arriving_nonzero : report_nonzero;
      reported_zero <= 1'b1;
      ack_differs <= ack_after_reset;
      epoch_differs <= epoch_next != 4'd0;
      locked_differs <= locked_crossed;
    end else if (status_header) begin
      credit_differs <= epoch_start ? report_nonzero : credit_load && arriving_after_report;
      reported_zero <= !report_nonzero;
      ack_differs <= ack_after_card;
      epoch_differs <= epoch_start;
      locked_differs <= locked_crossed != locked_synced;
    end else begin
      credit_differs <= epoch_start ? total_nonzero : credit_load ? arriving_after_total : report_after_total;
      reported_zero <= !total_nonzero;
      ack_differs <= ack_after_reported;
      epoch_differs <= epoch_next != reported_epoch;
      locked_differs <= locked_crossed != reported_locked;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge tx_clk)
    if (!rst_tx && (credit_differs != (credit_report != reported_total) || reported_zero != (reported_total == 0) ||
                    ack_differs != (card_ack != reported_ack) || expected_now != card_ack + 1'b1 ||
                    reported_ack_plus != reported_ack + 1'b1 || status_header != (word_is_header && stage_unit == SEND_STATUS) ||
                    replay_start != (frame_start && goback) || epoch_differs != (epoch != reported_epoch) ||
                    locked_differs != (locked_synced != reported_locked) || responses_waiting != (held_count != 0)))
      $error("precomputed status and sender flags disagree with their logic");
`endif

  // crc stage, fed from flops so that the word selection stays out of the xor trees
  // The last word carries the crc of its first three bytes. Its other four bytes are still zero
  // when the whole word is run through the crc, so the register is run back over those four zero
  // bytes in the output stage, a cycle later, instead of keeping a second tree for three bytes.
  localparam crc_masks_t WORD_MASKS = crc_masks(7, 7);
  localparam unwind_masks_t BACK_MASKS = unwind_masks(4);
  wire [31:0] crc_in = framed_header ? 32'hFFFFFFFF : crc;
  wire [31:0] crc_next = crc_apply(WORD_MASKS, crc_in, {56'b0, framed});
  logic [31:0] crc_head;

  always_comb
    for (int i = 0; i < 32; i++)
      crc_head[i] = ^(BACK_MASKS[i] & crc);

  always_ff @(posedge tx_clk or posedge rst_tx) begin
    if (rst_tx) begin
      stage_unit <= SEND_IDLE;
      stage_index <= '0;
      stage_last <= 1'b0;
      crc <= '0;
      framed <= '0;
      framed_header <= 1'b0;
      framed_last <= 1'b0;
      finished <= '0;
      finished_last <= 1'b0;
      out_word <= '0;
      reported_total <= '0;
      reported_ack <= '0;
      reported_ack_plus <= 16'd1;
      reported_total_gray <= '0;
      reported_ack_plus_gray <= 16'd1;
      status_header <= 1'b0;
      reported_epoch <= '0;
      reported_locked <= 1'b0;
      errors_reported <= '0;
      duplicates_reported <= '0;
      errors_reported_gray <= '0;
      duplicates_reported_gray <= '0;
    end else begin
      stage_unit <= unit;
      stage_index <= index;
      stage_last <= unit_last;
      status_header <= unit == SEND_STATUS && index == 5'd0;
      framed <= formed;
      framed_header <= word_is_header;
      framed_last <= stage_unit inside {SEND_STATUS, SEND_FRAME} && stage_last;
      crc <= crc_next;
      finished <= framed;
      finished_last <= framed_last;
      out_word <= finished_last ? {finished[55:32], ~{crc_head[7:0], crc_head[15:8], crc_head[23:16], crc_head[31:24]}}
                                : finished;
      // a loss of lock drops a pending retransmit request, since the host goes back on relock anyway
      if (word_is_header || !locked_synced) begin
        errors_reported <= errors_now;
        errors_reported_gray <= errors_now_gray;
      end
      if (word_is_header) begin
        if (status_header) begin
          duplicates_reported <= duplicates_now;
          duplicates_reported_gray <= duplicates_now_gray;
          reported_total <= credit_report;
          reported_total_gray <= credit_report_gray;
          reported_ack <= card_ack;
          reported_ack_plus <= expected_now;
          reported_ack_plus_gray <= expected_now_gray;
          reported_epoch <= epoch;
          reported_locked <= locked_synced;
        end
      end
    end
  end

  // serializers, lane 0 first and the most significant bit first in time
  for (genvar l = 0; l < TX_LANES; l++) begin : lane
    ODDR71B serializer (
      .SCLK(tx_clk), .ECLK(tx_eclk), .RST(rst_tx),
      .D0(out_word[55-7*l]), .D1(out_word[54-7*l]), .D2(out_word[53-7*l]), .D3(out_word[52-7*l]),
      .D4(out_word[51-7*l]), .D5(out_word[50-7*l]), .D6(out_word[49-7*l]), .Q(link_tx_data[l])
    );
  end

  // the forwarded clock keeps running through a tx reset, and stops only while the PLL is out of lock
  ODDR71B clock_serializer (
    .SCLK(tx_clk), .ECLK(tx_eclk), .RST(!tx_pll_locked),
    .D0(CLOCK_PATTERN[6]), .D1(CLOCK_PATTERN[5]), .D2(CLOCK_PATTERN[4]), .D3(CLOCK_PATTERN[3]),
    .D4(CLOCK_PATTERN[2]), .D5(CLOCK_PATTERN[1]), .D6(CLOCK_PATTERN[0]), .Q(link_tx_clk)
  );

  // epoch and resume row for the core
  logic [19:0] core_view;
  skn_handshake #(.WIDTH(20)) core_crossing (
    .source_clk(tx_clk), .source_data({epoch, resume_row}),
    .destination_clk(core_clk), .destination_data(core_view), .destination_update()
  );
  assign core_epoch = core_view[19:16];
  assign core_resume_row = core_view[15:0];

  // status for ctrl
  logic [3:0] epoch_gray = '0;
  logic [3:0] epoch_synced;
  logic       tx_trained = 1'b0;

  always_ff @(posedge tx_clk) begin
    epoch_gray <= epoch ^ (epoch >> 1);
    tx_trained <= startup == 11'(STARTUP_WORDS) && !rst_tx;
  end

  skn_sync #(.WIDTH(4)) epoch_sync (.clk(ctrl_clk), .d(epoch_gray), .q(epoch_synced));
  skn_sync #(.WIDTH(1)) trained_sync (.clk(ctrl_clk), .d(tx_trained), .q(status_tx_locked));
  skn_handshake #(.WIDTH(32), .ALWAYS(1'b1)) replays_crossing (
    .source_clk(tx_clk), .source_data(replays),
    .destination_clk(ctrl_clk), .destination_data(replay_count), .destination_update()
  );

  always_comb
    for (int i = 0; i < 4; i++)
      status_epoch[i] = ^(epoch_synced >> i);

endmodule
