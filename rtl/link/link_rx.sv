module link_rx #(
  parameter logic [16*7-1:0] DELAY_TAPS = '0,
  parameter int CRC_FAILURES = 4
) (
  input  logic         rx_eclk,
  input  logic         rx_clk,
  input  logic         rst_rx,
  input  logic [15:0]  link_rx_data,
  output logic         rx_relock,
  input  logic         rx_soft_reset,

  // row fifo, core side
  input  logic         core_clk,
  input  logic         rst_core,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [143:0] row_data,
  output logic [143:0] row_data_next,

  // register requests, ctrl side
  input  logic         ctrl_clk,
  input  logic         rst_ctrl,
  output logic         request_valid,
  input  logic         request_ready,
  output logic [63:0]  request_data,

  // image upload, sdram side
  input  logic         sdram_clk,
  input  logic         rst_sdram,
  output logic         upload_valid,
  input  logic         upload_ready,
  output logic [149:0] upload_data,

  // epoch and resume row from the tx domain
  input  logic         tx_clk,
  input  logic [3:0]   tx_epoch,
  input  logic [15:0]  tx_resume_row,

  // state for the transmitter, rx domain
  output logic         rx_locked,
  output logic [15:0]  rx_expected_seq,
  output logic [7:0]   rx_errors,
  output logic [7:0]   rx_duplicates,
  output logic [15:0]  host_ack,
  output logic [7:0]   host_retransmits,

  // counters, ctrl domain
  output logic [31:0]  crc_error_count,
  output logic [31:0]  relock_count,
  output logic [31:0]  protocol_error_count,
  output logic         status_rx_locked
);

  import link_pkg::*;

  // lanes
  logic [6:0] lane_word [RX_LANES];
  logic [RX_LANES-1:0] lane_aligned;

  for (genvar l = 0; l < RX_LANES; l++) begin : lane
    link_rx_lane #(.DELAY_TAPS(int'(DELAY_TAPS[7*l +: 7]))) phy (
      .pin(link_rx_data[l]), .eclk(rx_eclk), .clk(rx_clk), .rst(rst_rx),
      .word(lane_word[l]), .aligned(lane_aligned[l])
    );
  end

  // word deskew
  logic [RX_LANES-1:0][3:0][6:0] lane_history;
  logic [1:0] lane_delay [RX_LANES];
  logic [6:0] deskewed [RX_LANES];
  logic [RX_LANES-1:0] raw_marker;

  // the marker flags of the newest words are registered beside them, which keeps the compare out
  // of the lock state machine
  always_ff @(posedge rx_clk)
    for (int l = 0; l < RX_LANES; l++) begin
      lane_history[l][0] <= lane_word[l];
      raw_marker[l] <= lane_word[l] == MARKER;
      for (int d = 1; d < 4; d++)
        lane_history[l][d] <= lane_history[l][d-1];
    end

  always_comb
    for (int l = 0; l < RX_LANES; l++)
      deskewed[l] = lane_history[l][lane_delay[l]];

  // The deskewed word is registered with the training and marker flags of each lane, and then again
  // with the pattern counts and a first decode of its header, so that the lane multiplexers and the
  // counts get a cycle each.
  logic [111:0] arriving, aligned_word, word;
  logic [RX_LANES-1:0] aligned_training, aligned_marker;
  logic         all_training, all_marker, some_pattern;
  header_t      arriving_header;
  logic         header_starts, header_alone, header_bad;
  logic [5:0]   header_words, header_units;

  always_comb
    for (int l = 0; l < RX_LANES; l++)
      arriving[111-7*l -: 7] = deskewed[l];

  assign arriving_header = aligned_word[111:48];

  always_ff @(posedge rx_clk) begin
    aligned_word <= arriving;
    for (int l = 0; l < RX_LANES; l++) begin
      aligned_training[l] <= deskewed[l] == TRAINING;
      aligned_marker[l] <= deskewed[l] == MARKER;
    end

    word <= aligned_word;
    all_training <= &aligned_training;
    all_marker <= &aligned_marker;
    some_pattern <= $countones(aligned_training | aligned_marker) >= 8 && !(&aligned_training) && !(&aligned_marker);
    header_words <= frame_words(arriving_header.kind, arriving_header.count);
    header_units <= frame_units(arriving_header.kind, arriving_header.count);
  end

  // the word's class as a header, apart from the lock and frame state, is registered with it
  always_ff @(posedge rx_clk) begin
    logic header_like, count_ok, one_word;
    header_like = !(&aligned_training) && !(&aligned_marker) &&
                  arriving_header.kind inside {TYPE_ROWS, TYPE_REQUESTS, TYPE_UPLOAD, TYPE_ACK};
    count_ok = valid_count(arriving_header.kind, arriving_header.count);
    one_word = frame_words(arriving_header.kind, arriving_header.count) == 6'd1;
    header_starts <= header_like && count_ok && !one_word;
    header_alone <= header_like && count_ok && one_word;
    header_bad <= header_like && !count_ok;
  end

  // lock state machine
  typedef enum logic [1:0] { HUNT, MEASURE, VERIFY, LOCKED } lock_state_t;
  lock_state_t state;
  logic [1:0] window;
  logic [1:0] marker_offset [RX_LANES];
  logic [RX_LANES-1:0] marker_seen;
  logic [3:0] quiet;
  logic [1:0] markers;
  logic [2:0] attempts;
  logic       lost_lock;
  logic       relock_next;
  logic       relock_request = 1'b0;

  // the marker check waits two words after a delay change, the depth of the deskew pipeline
  logic [1:0] verify_settle;

  always_ff @(posedge rx_clk or posedge rst_rx) begin
    if (rst_rx) begin
      state <= HUNT;
      window <= '0;
      marker_seen <= '0;
      quiet <= '0;
      markers <= '0;
      attempts <= '0;
      verify_settle <= '0;
      for (int l = 0; l < RX_LANES; l++) begin
        marker_offset[l] <= '0;
        lane_delay[l] <= '0;
      end
    end else begin
      case (state)
        HUNT:
          if (&lane_aligned && |raw_marker) begin
            state <= MEASURE;
            window <= 2'd1;
            marker_seen <= raw_marker;
            for (int l = 0; l < RX_LANES; l++)
              marker_offset[l] <= '0;
          end

        // lanes that show the marker first are delayed most
        MEASURE: begin
          window <= window + 1'b1;
          for (int l = 0; l < RX_LANES; l++)
            if (raw_marker[l] && !marker_seen[l]) begin
              marker_seen[l] <= 1'b1;
              marker_offset[l] <= window;
            end
          if (window == 2'd3) begin
            if (&(marker_seen | raw_marker)) begin
              for (int l = 0; l < RX_LANES; l++)
                lane_delay[l] <= marker_seen[l] ? 2'd3 - marker_offset[l] : 2'd0;
              state <= VERIFY;
              verify_settle <= 2'd2;
              markers <= '0;
              quiet <= '0;
            end else begin
              state <= HUNT;
              attempts <= attempts + 1'b1;
            end
          end
        end

        VERIFY: begin
          quiet <= quiet + 1'b1;
          if (verify_settle != 0)
            verify_settle <= verify_settle - 1'b1;
          if (all_marker && verify_settle == 0) begin
            quiet <= '0;
            markers <= markers + 1'b1;
            if (markers == 2'd1)
              state <= LOCKED;
          end
        end

        default: ;
      endcase
    end
  end

  // the request is held for a whole cycle by a flop outside the reset it causes, so that the
  // reset synchronizer always sees it.
  always_comb
    case (state)
      MEASURE: relock_next = window == 2'd3 && !(&(marker_seen | raw_marker)) && attempts == 3'd7;
      VERIFY:  relock_next = verify_settle == 0 && !all_marker && (!all_training || quiet == 4'd15);
      LOCKED:  relock_next = lost_lock;
      default: relock_next = 1'b0;
    endcase

  always_ff @(posedge rx_clk)
    relock_request <= relock_next && !rst_rx;

  assign rx_relock = relock_request;
  assign rx_locked = state == LOCKED;

  // epoch and resume row
  logic [19:0] epoch_view;
  logic        epoch_update;
  skn_handshake #(.WIDTH(20)) epoch_crossing (
    .source_clk(tx_clk), .source_data({tx_epoch, tx_resume_row}),
    .destination_clk(rx_clk), .destination_data(epoch_view), .destination_update(epoch_update)
  );

  // framing
  logic         in_frame;
  header_t      header;
  logic [5:0]   frame_left;
  logic         frame_last;
  logic [31:0]  crc;
  logic         frame_write;
  logic         frame_refused;
  logic         frame_lost;
  logic         frame_mismatch;
  logic         epoch_changed;
  logic         rows_blocked = 1'b1;
  logic         core_resetting;
  logic [2:0]   failures;
  logic [15:0]  expected_seq = '0;
  logic [15:0]  expected_row = '0;
  logic         accepted;
  logic         rows_accepted;
  logic         end_valid, end_single, end_refused, end_write, end_mismatch, end_epoch_changed;
  logic         end_in_sequence;
  header_t      end_header;
  logic         write_refused;
  logic [3:0]   current_epoch = '0;

  header_t word_header;
  assign word_header = word[111:48];

  wire header_sequenced = word_header.kind != TYPE_ACK;

  // both sequence compares are made before the word is classified, because a late select led the
  // mapper to one compare behind a multiplexer
  wire word_seq_expected = word_header.seq == expected_seq;
  wire frame_seq_expected = header.seq == expected_seq;

  logic row_free_ok, request_free_ok, upload_free_ok;
  logic [9:0] row_free;
  logic [4:0] request_free;
  logic [6:0] upload_free;

  // the room each kind of frame needs is found from its count a stage early
  logic [9:0] row_need;
  logic [4:0] request_need;
  logic [6:0] upload_need;

  always_ff @(posedge rx_clk) begin
    row_need <= 10'(arriving_header.count) * 10'd4 + 10'd3;
    request_need <= 5'(arriving_header.count) + 5'd3;
    upload_need <= 7'(arriving_header.count) * 7'd4 + 7'd4;
  end

  always_comb begin
    row_free_ok = row_free >= row_need;
    request_free_ok = request_free >= request_need;
    upload_free_ok = upload_free >= upload_need;
  end

  wire header_space_ok = word_header.kind == TYPE_ROWS ? row_free_ok :
                         word_header.kind == TYPE_REQUESTS ? request_free_ok :
                         word_header.kind == TYPE_UPLOAD ? upload_free_ok : 1'b1;

  // Rows are dropped, and the frame still acknowledged, when they belong to another epoch or do not
  // continue the row sequence. From a core reset until the new epoch arrives every row frame is
  // treated as belonging to the old epoch.
  // A header can arrive while the frame before it is still being decided, so the sequence and row
  // checks are made for both outcomes and the right one is picked in the next cycle.
  logic [3:0] pending_rows;
  assign pending_rows = end_valid && end_header.kind == TYPE_ROWS ? end_header.count : 4'd0;

  wire header_rows = word_header.kind == TYPE_ROWS;
  wire header_epoch_ok = word_header.epoch == current_epoch && !rows_blocked;
  wire header_seq0 = header_sequenced && word_header.seq == expected_seq;
  wire header_seq1 = header_sequenced && word_header.seq == expected_seq + 1'b1;
  wire header_row0 = word_header.row == expected_row;
  wire header_row1 = word_header.row == expected_row + 16'(pending_rows);

  logic start_seq0, start_seq1, start_row0, start_row1, start_space_ok, start_rows, start_epoch_ok;
  logic resolving;
  logic frame_write_now, frame_mismatch_now;

  always_comb begin
    logic in_sequence, row_ok;
    in_sequence = accepted ? start_seq1 : start_seq0;
    row_ok = rows_accepted ? start_row1 : start_row0;
    frame_write_now = resolving ? in_sequence && start_space_ok && (!start_rows || (start_epoch_ok && row_ok))
                                : frame_write;
    frame_mismatch_now = resolving ? in_sequence && start_rows && start_epoch_ok && !row_ok : frame_mismatch;
  end

  skn_reset_sync #(.HOLD(2)) core_reset_sync (.clk(rx_clk), .source(rst_core), .rst(core_resetting));

  // word classification
  logic starts, single, ends, bad_header;
  always_comb begin
    starts = 1'b0;
    single = 1'b0;
    bad_header = 1'b0;
    if (rx_locked && !in_frame) begin
      bad_header = header_bad;
      single = header_alone;
      starts = header_starts;
    end
    ends = in_frame && frame_last;
  end

  // One engine runs over whole words, the stored CRC included, and the last word of a good frame
  // gives the CRC-32 residue. The CRC is linear, so the word's share of it is formed a stage early,
  // beside the word register, and the register holds its own share of the next word's CRC. The
  // share is kept in two halves of 56 bits, which the XOR with the register takes in the LUT it
  // needs anyway, so each tree is half as wide. A word's CRC is then one LUT of three flops, with
  // the residue compare behind it.
  localparam crc_masks_t CRC_MASKS = crc_masks(14, 14);
  localparam logic [31:0] CRC_START = crc_apply(CRC_MASKS, 32'hFFFFFFFF, '0);
  logic [31:0] word_crc_high, word_crc_low;

  always_ff @(posedge rx_clk) begin
    word_crc_high <= crc_apply(CRC_MASKS, '0, {aligned_word[111:56], 56'b0});
    word_crc_low <= crc_apply(CRC_MASKS, '0, {56'b0, aligned_word[55:0]});
  end

  wire [31:0] crc_word = word_crc_high ^ word_crc_low ^ (in_frame ? crc : CRC_START);
  wire [31:0] crc_carried = crc_apply(CRC_MASKS, crc_word, '0);
  wire frame_done = single || ends;

  // frame end
  // A frame is decided in the cycle after its last word, from flops, which keeps the CRC out of
  // the header checks. It is taken when it is good, next in sequence and had room for every write.
  // The fifo commit and the sequence and row counters, which an rx reset does not clear, move at
  // the same clock edge, so a reset loses the frame on both sides or on neither. The free counts lag
  // the two writes still in the write stage and the fifos give up their last word for an early
  // ready, which the header check allows for, and a write refused in the deciding cycle still turns
  // the commit into a rewind. The sequence compare is made at the last word, when the decision on
  // the frame before has already moved the expected number.

  // The residue is compared as the register is loaded at the last word, so the decision starts
  // from a flop. The flag is read only with end_valid, in the cycle after that load.
  logic crc_residue_ok;

  always_ff @(posedge rx_clk)
    crc_residue_ok <= crc_word == 32'hDEBB20E3;

  wire crc_good = crc_residue_ok;
  wire good_frame = end_valid && crc_good;

  // the rest of the decision is registered at the last word, beside the residue
  logic accept_ready, rows_ready, requests_ready, uploads_ready;
  logic accept_seq, rows_commit;

  wire [15:0] end_distance = end_header.seq - expected_seq;
  wire out_of_order = good_frame && end_header.kind != TYPE_ACK && !accept_seq && end_distance < 16'd32;
  wire duplicate = good_frame && end_header.kind != TYPE_ACK && end_distance >= 16'd32;

  always_ff @(posedge rx_clk or posedge rst_rx)
    if (rst_rx) begin
      end_valid <= 1'b0;
      end_single <= 1'b0;
      end_header <= '0;
      end_in_sequence <= 1'b0;
      end_refused <= 1'b0;
      end_write <= 1'b0;
      end_mismatch <= 1'b0;
      end_epoch_changed <= 1'b0;
      accepted <= 1'b0;
      rows_accepted <= 1'b0;
    end else begin
      end_valid <= frame_done;
      if (frame_done) begin
        end_single <= single;
        end_header <= single ? word_header : header;
        end_in_sequence <= (single && word_seq_expected) || (!single && frame_seq_expected);
        end_refused <= !single && frame_refused;
        end_write <= !single && frame_write_now;
        end_mismatch <= !single && frame_mismatch_now;
        end_epoch_changed <= epoch_changed || epoch_update;
      end
      accepted <= accept_seq;
      rows_accepted <= rows_commit;
    end

  always_ff @(posedge rx_clk) begin
    if (core_resetting)
      rows_blocked <= 1'b1;
    else if (epoch_update)
      rows_blocked <= 1'b0;

    if (epoch_update) begin
      current_epoch <= epoch_view[19:16];
      expected_row <= epoch_view[15:0];
    end else if (rows_commit && !rst_rx)
      expected_row <= expected_row + 16'(end_header.count);

    if (accept_seq && !rst_rx)
      expected_seq <= expected_seq + 1'b1;
  end

  always_ff @(posedge rx_clk or posedge rst_rx) begin
    if (rst_rx) begin
      in_frame <= 1'b0;
      header <= '0;
      frame_left <= '0;
      frame_last <= 1'b0;
      crc <= '0;
      frame_write <= 1'b0;
      frame_refused <= 1'b0;
      frame_mismatch <= 1'b0;
      resolving <= 1'b0;
      start_seq0 <= 1'b0;
      start_seq1 <= 1'b0;
      start_row0 <= 1'b0;
      start_row1 <= 1'b0;
      start_space_ok <= 1'b0;
      start_rows <= 1'b0;
      start_epoch_ok <= 1'b0;
      epoch_changed <= 1'b0;
      failures <= '0;
    end else begin
      if (starts) begin
        in_frame <= 1'b1;
        header <= word_header;
        frame_left <= header_words - 1'b1;
        frame_last <= header_words == 6'd2;
        crc <= crc_carried;
        resolving <= 1'b1;
        start_seq0 <= header_seq0;
        start_seq1 <= header_seq1;
        start_row0 <= header_row0;
        start_row1 <= header_row1;
        start_space_ok <= header_space_ok;
        start_rows <= header_rows;
        start_epoch_ok <= header_epoch_ok;
        frame_refused <= !header_space_ok;
        // an epoch arriving with the header ends the one the header was checked against
        epoch_changed <= epoch_update;
      end else if (in_frame) begin
        resolving <= 1'b0;
        frame_write <= frame_write_now;
        frame_mismatch <= frame_mismatch_now;
        frame_left <= frame_left - 1'b1;
        frame_last <= frame_left == 6'd2;
        crc <= crc_carried;
        if (epoch_update)
          epoch_changed <= 1'b1;
        if (ends)
          in_frame <= 1'b0;
      end else if (single)
        crc <= crc_carried;

      if (good_frame)
        failures <= '0;
      else if ((end_valid && !crc_good) || bad_header)
        failures <= failures + 1'b1;
    end
  end

  assign lost_lock = failures >= 3'(CRC_FAILURES) || (!in_frame && some_pattern);

  // payload gearbox
  // Units are cut from a window of the last 30 bytes at the byte where they end: 17-byte rows,
  // 8-byte register requests and the upload header, 16-byte upload blocks. A unit never ends in
  // the header word, a word ends at most one unit of 16 or 17 bytes or two requests, and nothing
  // waits past the word that completes it, so the last write of a frame falls in the cycle of its
  // commit. Bytes past the payload never reach a unit, so the padding needs no mask.
  logic [111:0] previous_word;
  logic [15:0]  older_bytes;
  logic [255:0] recent;
  logic [5:0]   units_left, units_left_next;
  logic [4:0]   unit_end, unit_end_next;
  logic [3:0]   start_next;
  logic         pair_next;
  logic         unit_done, unit_pair;
  logic [3:0]   slice_start;
  logic [191:0] by_eight;
  logic [159:0] by_four;
  logic [143:0] by_two;
  logic [135:0] slice;
  logic         upload_header_seen;

  assign recent = {older_bytes, previous_word, word, 16'b0};

  // The slice is shifted in four steps, each only as wide as the bytes that can still reach it.
  // Its start comes from a flop set a word ahead, because a late select led the mapper to a
  // flat multiplexer tree several times larger.
  always_comb begin
    unit_done = in_frame && units_left != 0 && unit_end <= 5'd14;
    unit_pair = unit_done && header.kind == TYPE_REQUESTS && units_left != 6'd1 && unit_end <= 5'd6;

    // A pair ends 8 bytes after a single's end, so its start is a single's start with bit 3 set.
    // Whether the next word can end a pair is found from the counts as they stand, without the
    // subtraction, to keep the flop shallow.
    units_left_next = units_left;
    unit_end_next = unit_end;
    pair_next = 1'b0;
    if (starts) begin
      units_left_next = header_units;
      unit_end_next = word_header.kind == TYPE_ROWS ? 5'd11 : 5'd2;
      pair_next = word_header.kind == TYPE_REQUESTS && header_units >= 6'd2;
    end else if (in_frame) begin
      units_left_next = units_left - (unit_pair ? 6'd2 : unit_done ? 6'd1 : 6'd0);
      case (header.kind)
        TYPE_ROWS:     unit_end_next = unit_done ? unit_end + 5'd3 : unit_end - 5'd14;
        TYPE_REQUESTS: unit_end_next = unit_pair ? unit_end + 5'd2 : unit_done ? unit_end - 5'd6 : unit_end - 5'd14;
        default:       unit_end_next = unit_done ? unit_end + 5'd2 : unit_end - 5'd14;
      endcase
      pair_next = header.kind == TYPE_REQUESTS &&
                  (unit_pair ? units_left >= 6'd4 && unit_end <= 5'd4 :
                   unit_done && units_left >= 6'd3 && unit_end >= 5'd7 && unit_end <= 5'd12);
    end else
      pair_next = header.kind == TYPE_REQUESTS && units_left >= 6'd2 && unit_end <= 5'd6;
    start_next = 4'(unit_end_next - 5'd1);

    by_eight = slice_start[3] ? recent[191:0] : recent[255:64];
    by_four = slice_start[2] ? by_eight[159:0] : by_eight[191:32];
    by_two = slice_start[1] ? by_four[143:0] : by_four[159:16];
    slice = slice_start[0] ? by_two[135:0] : by_two[143:8];
  end

  logic [1:0]   row_word;

  // fifo write stage
  logic         row_write, request_write, upload_write;
  logic [135:0] unit_data;
  logic         unit_first_word, unit_two_requests, unit_upload_header;
  logic         row_ready_w, request_ready_w, upload_ready_w;
  logic         write_enable;

  assign write_enable = frame_write_now && in_frame;

  always_ff @(posedge rx_clk) begin
    previous_word <= word;
    older_bytes <= previous_word[15:0];
  end

  always_ff @(posedge rx_clk or posedge rst_rx) begin
    if (rst_rx) begin
      units_left <= '0;
      unit_end <= '0;
      slice_start <= '0;
      upload_header_seen <= 1'b0;
      row_word <= '0;
      row_write <= 1'b0;
      request_write <= 1'b0;
      upload_write <= 1'b0;
      frame_lost <= 1'b0;
    end else begin
      units_left <= units_left_next;
      unit_end <= unit_end_next;
      slice_start <= {start_next[3] | pair_next, start_next[2:0]};
      if (starts) begin
        upload_header_seen <= 1'b0;
        row_word <= '0;
      end

      row_write <= 1'b0;
      request_write <= 1'b0;
      upload_write <= 1'b0;

      // The data are loaded every cycle and only the strobes wait for the decision, which keeps
      // the wide enables off the gearbox path. One register serves all three fifos, which also
      // stops the mapper from building a private copy of the shifter for each. A request entry
      // holds its last request in the low half and, for a pair, the first one in the high half.
      unit_data <= slice;
      unit_first_word <= row_word == 2'd0;
      unit_two_requests <= unit_pair;
      unit_upload_header <= !upload_header_seen;

      if (unit_done && write_enable) begin
        case (header.kind)
          TYPE_ROWS: begin
            row_write <= 1'b1;
            row_word <= row_word + 1'b1;
          end
          TYPE_REQUESTS:
            request_write <= 1'b1;
          default: begin
            upload_write <= 1'b1;
            upload_header_seen <= 1'b1;
          end
        endcase
      end

      // a refused write spoils the frame, which the host then repeats
      if (starts)
        frame_lost <= 1'b0;
      else if (write_refused)
        frame_lost <= 1'b1;
    end
  end

  // No write is refused for room. The header check asks for every write of the frame plus 3 free
  // words, and until the last write only the frame's own writes and one write left from the frame
  // before can lower the free count, so at least 3 words are free before each write. A reset of
  // either side of a fifo can start at any moment, so it is taken as it happens.
  logic row_stopped, request_stopped, upload_stopped;

  wire row_refused = row_write && row_stopped;
  wire request_refused = request_write && request_stopped;
  wire upload_refused = upload_write && upload_stopped;

  assign write_refused = row_refused || request_refused || upload_refused;

  // frame decision
  // A multi-word frame is decided from flops loaded at its last word, which hold its sequence and
  // room checks and the rows' epoch. Only the residue, a fifo reset and an epoch arriving in the
  // deciding cycle are left to the decision itself.
  wire frame_acceptable = ends && header.kind != TYPE_ACK && !frame_refused && frame_seq_expected &&
                          !frame_lost && !write_refused;
  wire rows_open = !epoch_changed && !epoch_update && !core_resetting && !rows_blocked;
  wire frame_committable = frame_acceptable && frame_write_now;

  always_ff @(posedge rx_clk or posedge rst_rx)
    if (rst_rx) begin
      accept_ready <= 1'b0;
      rows_ready <= 1'b0;
      requests_ready <= 1'b0;
      uploads_ready <= 1'b0;
    end else begin
      accept_ready <= frame_acceptable;
      rows_ready <= frame_committable && header.kind == TYPE_ROWS && rows_open;
      requests_ready <= frame_committable && header.kind == TYPE_REQUESTS;
      uploads_ready <= frame_committable && header.kind != TYPE_ROWS && header.kind != TYPE_REQUESTS;
    end

  assign accept_seq = accept_ready && crc_good && !(row_refused || request_refused || upload_refused);

  // The writes of a frame go to the fifo of its kind alone, and the others hold nothing
  // uncommitted, for which a commit and a rewind are the same. Each fifo is therefore committed
  // by frames of its own kind, against its own refusal only.
  logic row_commit, request_commit, upload_commit;
  logic row_rewind, request_rewind, upload_rewind;

  assign row_commit = rows_ready && crc_good && !row_refused && !epoch_update;
  assign request_commit = requests_ready && crc_good && !request_refused;
  assign upload_commit = uploads_ready && crc_good && !upload_refused;
  assign rows_commit = row_commit;
  assign row_rewind = end_valid && !row_commit;
  assign request_rewind = end_valid && !request_commit;
  assign upload_rewind = end_valid && !upload_commit;

`ifndef SYNTHESIS
  // the decision as it was formed from the end-of-frame state in the deciding cycle
  wire reference_refused = (row_write && !row_ready_w) || (request_write && !request_ready_w) ||
                           (upload_write && !upload_ready_w);
  wire reference_accept = good_frame && !end_single && end_header.kind != TYPE_ACK && !end_refused &&
                          !frame_lost && !reference_refused && end_in_sequence;
  wire reference_commit = reference_accept && end_write &&
                          (end_header.kind != TYPE_ROWS || (!end_epoch_changed && !epoch_update && !rows_blocked));

  wire row_idle = row_fifo.write_pointer == row_fifo.commit_pointer && !row_write;
  wire request_idle = request_fifo.write_pointer == request_fifo.commit_pointer && !request_write;
  wire upload_idle = upload_fifo.write_pointer == upload_fifo.commit_pointer && !upload_write;

  always_ff @(posedge rx_clk)
    if ((row_write && !row_stopped && !row_ready_w) || (request_write && !request_stopped && !request_ready_w) ||
        (upload_write && !upload_stopped && !upload_ready_w))
      $error("a fifo refused a write for room after the header check");

  always_ff @(posedge rx_clk)
    if (!rst_rx && (write_refused != reference_refused || accept_seq != reference_accept ||
                    rows_commit != (reference_commit && end_header.kind == TYPE_ROWS) ||
                    (row_commit != reference_commit && !row_idle) ||
                    (request_commit != reference_commit && !request_idle) ||
                    (upload_commit != reference_commit && !upload_idle)))
      $error("frame decision flops disagree with the end-of-frame state");
`endif

  // crossing fifos
  skn_async_fifo #(.WIDTH(144), .ADDRESS_BITS(9), .COMMIT(1'b1), .EARLY_READY(1'b1),
                  .READ_STAGES(2)) row_fifo (
    .write_clk(rx_clk), .write_reset(rst_rx), .write_valid(row_write), .write_ready(row_ready_w), .write_stopped(row_stopped),
    .write_data({unit_first_word, 3'b0, header.epoch, unit_data}), .write_commit(row_commit), .write_rewind(row_rewind), .write_free(row_free),
    .read_clk(core_clk), .read_reset(rst_core), .read_valid(row_valid), .read_ready(row_ready),
    .read_data(row_data), .read_data_next(row_data_next), .read_count()
  );

  // A ctrl reset keeps the requests already committed, which are carried out after it in order.
  // The pair pointer is kept with them, so that the first request of a pair is never run twice.
  logic         request_pair_valid, request_pair_ready;
  logic         request_second = 1'b0;
  logic [128:0] request_pair;

  skn_async_fifo #(.WIDTH(129), .ADDRESS_BITS(4), .COMMIT(1'b1), .FLUSH(1'b0), .EARLY_READY(1'b1)) request_fifo (
    .write_clk(rx_clk), .write_reset(rst_rx), .write_valid(request_write), .write_ready(request_ready_w), .write_stopped(request_stopped),
    .write_data({unit_two_requests, unit_data[127:0]}), .write_commit(request_commit), .write_rewind(request_rewind), .write_free(request_free),
    .read_clk(ctrl_clk), .read_reset(rst_ctrl), .read_valid(request_pair_valid), .read_ready(request_pair_ready),
    .read_data(request_pair), .read_data_next(), .read_count()
  );

  // requests leave one at a time
  always_ff @(posedge ctrl_clk)
    if (request_valid && request_ready)
      request_second <= request_pair[128] && !request_second;

  assign request_valid = request_pair_valid;
  assign request_data = request_pair[128] && !request_second ? request_pair[127:64] : request_pair[63:0];
`ifdef SYNTHESIS
  // The ready is a LUT of its own, because the mapper took it from the select of the 64 data
  // multiplexers, whose net is then of high fan-out in front of the fifo's read address.
  LUT4 #(.INIT(16'h8A8A)) pair_ready (
    .A(request_ready), .B(request_second), .C(request_pair[128]), .D(1'b0), .Z(request_pair_ready)
  );
`else
  assign request_pair_ready = request_ready && (request_second || !request_pair[128]);
`endif

  // The upload header goes through the fifo as an entry of its own, and the sdram side numbers the
  // blocks after it. 129 bits fit four block RAMs where the image and address beside every block
  // took five. In LUT RAM the fifo would cost about 450 LUTs of read multiplexing.
  logic         upload_head_valid, upload_head_ready;
  logic [128:0] upload_head;
  logic [7:0]   upload_image;
  logic [13:0]  upload_address;

  // the read crosses the die to the sdram unit on the top edge, so it is registered twice
  skn_async_fifo #(.WIDTH(129), .ADDRESS_BITS(6), .COMMIT(1'b1), .RAM_STYLE("block"),
                  .EARLY_READY(1'b1), .READ_STAGES(2)) upload_fifo (
    .write_clk(rx_clk), .write_reset(rst_rx), .write_valid(upload_write), .write_ready(upload_ready_w), .write_stopped(upload_stopped),
    .write_data({unit_upload_header, unit_data[127:0]}), .write_commit(upload_commit), .write_rewind(upload_rewind), .write_free(upload_free),
    .read_clk(sdram_clk), .read_reset(rst_sdram), .read_valid(upload_head_valid), .read_ready(upload_head_ready),
    .read_data(upload_head), .read_data_next(), .read_count()
  );

  always_ff @(posedge sdram_clk)
    if (upload_head_valid && upload_head[128]) begin
      upload_image <= upload_head[63:56];
      upload_address <= upload_head[45:32];
    end else if (upload_valid && upload_ready)
      upload_address <= upload_address + 1'b1;

  assign upload_valid = upload_head_valid && !upload_head[128];
  assign upload_head_ready = upload_head[128] || upload_ready;
  assign upload_data = {upload_image, upload_address, upload_head[127:0]};

  // state for the transmitter
  // the host's acknowledgement is honoured from every good frame. Errors, duplicates and host
  // retransmit requests are counted so that the transmitter sees each one however far apart the
  // clocks drift. A duplicate is acknowledged again, since the ack that freed it may have been lost.
  // The outcome of each frame is registered before it reaches these and the counters below, which
  // are placed beside their crossings, away from the frame decision.
  logic        good_seen = 1'b0, retransmit_seen = 1'b0, error_seen = 1'b0, duplicate_seen = 1'b0;
  logic        crc_error_seen = 1'b0, protocol_error_seen = 1'b0;
  logic [15:0] good_ack = '0;

  always_ff @(posedge rx_clk) begin
    good_seen           <= good_frame;
    good_ack            <= end_header.ack;
    retransmit_seen     <= good_frame && end_header.flags[FLAG_RETRANSMIT];
    error_seen          <= (end_valid && !crc_good) || bad_header || out_of_order;
    duplicate_seen      <= duplicate;
    crc_error_seen      <= (end_valid && !crc_good) || bad_header;
    protocol_error_seen <= accept_seq && end_mismatch && end_header.epoch == current_epoch && !end_epoch_changed;
  end

  logic [7:0] error_events = '0;
  logic [7:0] duplicate_events = '0;
  logic [7:0] host_retransmit_events = '0;
  logic [15:0] ack_seen = '0;

  always_ff @(posedge rx_clk) begin
    if (good_seen)
      ack_seen <= good_ack;
    if (retransmit_seen)
      host_retransmit_events <= host_retransmit_events + 1'b1;
    if (error_seen)
      error_events <= error_events + 1'b1;
    if (duplicate_seen)
      duplicate_events <= duplicate_events + 1'b1;
  end

  assign rx_expected_seq = expected_seq;
  assign rx_errors = error_events;
  assign rx_duplicates = duplicate_events;
  assign host_ack = ack_seen;
  assign host_retransmits = host_retransmit_events;

  // counters
  // they reach ctrl through a handshake, which carries any count whole and needs no decode
  logic [31:0] crc_errors = '0, relocks = '0, protocol_errors = '0;

  // Each loss of the locked state counts once, except one made by a SOFT_RESET of rx. An rx PLL
  // unlock resets rx without a relock request and stops rx_clk, so it is counted at the first edge
  // after the clock returns. The soft reset pulse comes in the cycle its reset takes the lock, or
  // is kept until the lock falls.
  logic locked_before = 1'b0;
  logic soft_reset_seen = 1'b0;

  always_ff @(posedge rx_clk) begin
    locked_before   <= rx_locked;
    soft_reset_seen <= rx_soft_reset || (soft_reset_seen && rx_locked);
  end

  // a frame that was decided against the rows of an epoch that has since ended is dropped with
  // them, not counted
  always_ff @(posedge rx_clk) begin
    if (crc_error_seen)
      crc_errors <= crc_errors + 1'b1;
    if (locked_before && !rx_locked && !rx_soft_reset && !soft_reset_seen)
      relocks <= relocks + 1'b1;
    if (protocol_error_seen)
      protocol_errors <= protocol_errors + 1'b1;
  end

  skn_handshake #(.WIDTH(96), .ALWAYS(1'b1)) counters_crossing (
    .source_clk(rx_clk), .source_data({crc_errors, relocks, protocol_errors}),
    .destination_clk(ctrl_clk), .destination_data({crc_error_count, relock_count, protocol_error_count}),
    .destination_update()
  );
  skn_sync #(.WIDTH(1)) locked_sync (.clk(ctrl_clk), .d(rx_locked), .q(status_rx_locked));

endmodule
