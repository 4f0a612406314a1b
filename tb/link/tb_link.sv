module tb_link #(
  parameter int CREDIT_LIMIT = 40
) (
  input  logic        osc_clk,
  input  logic        link_rx_clk,
  input  logic [15:0] link_rx_data,
  output logic        link_tx_clk,
  output logic [7:0]  link_tx_data,

  input  logic [4:0]  soft_reset_request,
  input  logic [7:0]  core_stall,
  input  logic [7:0]  upload_stall,
  input  logic [15:0] load_words,
  input  logic        row_hold,
  input  logic        request_hold,
  input  logic        upload_hold,
  input  logic [1:0]  aim_fifo,
  input  logic [15:0] aim_seq,
  input  logic [1:0]  aim_early,
  input  logic [7:0]  aim_tag,

  output logic        rx_locked,
  output logic        tx_trained,
  output logic [31:0] crc_error_count,
  output logic [31:0] relock_count,
  output logic [31:0] protocol_error_count,
  output logic [31:0] replay_count,
  output logic [31:0] rows_seen,
  output logic [31:0] row_format_errors,
  output logic [31:0] upload_words,
  output logic [31:0] upload_sum,
  output logic [31:0] requests_served,
  output logic        rst_rx_out,
  output logic        rst_tx_out,
  output logic        rst_core_out,
  output logic [31:0] rows_refused,
  output logic [31:0] requests_refused,
  output logic [31:0] uploads_refused,
  output logic [31:0] refused_at_decision,
  output logic [31:0] resets_aimed,
  output logic [31:0] resets_passed,
  output logic [31:0] aims_met
);

  logic rx_eclk, rx_clk, tx_eclk, tx_clk, ctrl_clk, sdram_clk, sdram_clk_shifted, core_clk;
  logic rst_rx, rst_tx, rst_core, rst_sdram, rst_ctrl;
  logic rx_relock, rx_soft_reset, rx_pll_locked, tx_pll_locked;
  logic [4:0] soft_reset;

  skn_clocks clocks (
    .osc_clk, .link_rx_clk,
    .rx_eclk, .rx_clk, .tx_eclk, .tx_clk, .ctrl_clk, .sdram_clk, .sdram_clk_shifted, .core_clk,
    .soft_reset, .rx_relock,
    .rst_rx, .rx_soft_reset, .rst_tx, .rst_core, .rst_sdram, .rst_ctrl, .rx_pll_locked, .tx_pll_locked
  );

  assign rst_rx_out = rst_rx;
  assign rst_tx_out = rst_tx;
  assign rst_core_out = rst_core;

  always @(posedge rx_clk)
    if ($test$plusargs("trace_frames") && receiver.end_valid)
      $display("%t rx frame kind %h count %0d seq %0d good %b accept %b refused %b lost %b write %b last write %b refused_now %b upload_free %0d",
               $realtime, receiver.end_header.kind, receiver.end_header.count, receiver.end_header.seq,
               receiver.good_frame, receiver.accept_seq, receiver.end_refused, receiver.frame_lost,
               receiver.end_write, receiver.row_write || receiver.upload_write, receiver.write_refused,
               receiver.upload_free);

  logic stopped_seen = 1'b0;

  always @(posedge rx_clk) begin
    stopped_seen <= receiver.row_stopped || receiver.upload_stopped;
    if ($test$plusargs("trace_frames") && (receiver.row_stopped || receiver.upload_stopped) && !stopped_seen)
      $display("%t fifo stopped, row write %b upload write %b end_valid %b", $realtime, receiver.row_write,
               receiver.upload_write, receiver.end_valid);
  end

  // frames refused by the receiver
  // With no errors injected, a good frame that is next in sequence and still not taken was refused
  // for fifo room or a fifo reset. A write refused in the deciding cycle itself is counted apart,
  // because only the commit and the sequence number can still act on it.
  logic [31:0] refused_count [3];
  logic [31:0] decision_count = '0;

  initial
    for (int k = 0; k < 3; k++)
      refused_count[k] = '0;

  always_ff @(posedge rx_clk) begin
    if (receiver.good_frame && receiver.end_in_sequence && !receiver.end_single && !receiver.accept_seq &&
        receiver.end_header.kind inside {link_pkg::TYPE_ROWS, link_pkg::TYPE_REQUESTS, link_pkg::TYPE_UPLOAD})
      refused_count[receiver.end_header.kind - 4'h1] <= refused_count[receiver.end_header.kind - 4'h1] + 1'b1;
    if (receiver.accept_ready && receiver.crc_good &&
        (receiver.row_refused || receiver.request_refused || receiver.upload_refused)) begin
      decision_count <= decision_count + 1'b1;
      if ($test$plusargs("trace_frames"))
        $display("%t write refused in the deciding cycle", $realtime);
    end
  end

  assign rows_refused = refused_count[0];
  assign requests_refused = refused_count[1];
  assign uploads_refused = refused_count[2];
  assign refused_at_decision = decision_count;

  // clock edges for the reset aim
  realtime rx_edge = 0, rx_period = 0, ctrl_edge = 0, ctrl_period = 0;
  realtime core_edge = 0, core_period = 0, sdram_edge = 0, sdram_period = 0;

  always @(posedge rx_clk) begin
    rx_period = $realtime - rx_edge;
    rx_edge = $realtime;
  end
  always @(posedge ctrl_clk) begin
    ctrl_period = $realtime - ctrl_edge;
    ctrl_edge = $realtime;
  end
  always @(posedge core_clk) begin
    core_period = $realtime - core_edge;
    core_edge = $realtime;
  end
  always @(posedge sdram_clk) begin
    sdram_period = $realtime - sdram_edge;
    sdram_edge = $realtime;
  end

  // whether the last write of a frame falls in its deciding cycle, by kind and count, as last seen
  logic [8:0] last_write_decides [2], last_write_known [2];

  initial
    for (int k = 0; k < 2; k++) begin
      last_write_decides[k] = '0;
      last_write_known[k] = '0;
    end

  always @(posedge rx_clk)
    if (receiver.end_valid && receiver.end_write && receiver.end_header.count <= 8 &&
        receiver.end_header.kind inside {link_pkg::TYPE_ROWS, link_pkg::TYPE_UPLOAD}) begin
      automatic int k = receiver.end_header.kind == link_pkg::TYPE_ROWS ? 0 : 1;
      last_write_known[k][receiver.end_header.count] = 1'b1;
      last_write_decides[k][receiver.end_header.count] =
        k == 0 ? receiver.row_write : receiver.upload_write;
    end

  // resets aimed at a cycle of a frame
  // A core or sdram request is made only at a ctrl edge from which the stop of the row or upload
  // fifo's write side is predicted to rise inside the rx cycle aim_early cycles before the frame's
  // deciding cycle. The stop follows the domain reset, which rises at the third edge of that domain
  // after the ctrl edge where the pulse synchronizer's toggle flips. A frame whose last write
  // comes before its deciding cycle is passed, because a sdram reset that stops nothing before the
  // commit would discard entries already acknowledged.
  localparam realtime AIM_MARGIN = 500;

  logic [4:0]  request_seen = '0;
  logic [4:0]  reset_written;
  logic [7:0]  aim_done = '0;
  logic [31:0] aimed_count = '0, passed_count = '0, met_count = '0;
  logic        aim_pending = 1'b0, aim_at_decision = 1'b0, aim_kind_rows = 1'b0;
  logic [15:0] aim_frame;
  realtime     aim_stop = 0;

  always @(posedge ctrl_clk) begin
    automatic logic [4:0] aimed = '0;
    automatic logic pass = 1'b0;
    if (aim_fifo != 0 && aim_tag != aim_done && receiver.in_frame && receiver.header.seq == aim_seq &&
        receiver.header.kind == (aim_fifo == 2'd1 ? link_pkg::TYPE_ROWS : link_pkg::TYPE_UPLOAD)) begin
      automatic int k = aim_fifo == 2'd1 ? 0 : 1;
      automatic logic [3:0] count = receiver.header.count;
      automatic realtime since = $realtime - rx_edge;
      if (count > 8 || !last_write_known[k][count] || !last_write_decides[k][count] || receiver.frame_refused ||
          !receiver.frame_seq_expected || receiver.frame_lost)
        pass = 1'b1;
      else if (since > AIM_MARGIN && rx_period - since > AIM_MARGIN && ctrl_period > 0) begin
        automatic realtime decided = rx_edge + (receiver.frame_left + 1) * rx_period;
        automatic realtime window_end = decided - aim_early * rx_period;
        automatic realtime toggle = $realtime + ctrl_period;
        automatic realtime domain_edge = k == 0 ? core_edge : sdram_edge;
        automatic realtime period = k == 0 ? core_period : sdram_period;
        automatic realtime first = domain_edge + $ceil((toggle - domain_edge) / period) * period;
        automatic realtime stop = first + 2 * period;
        if (first - toggle > AIM_MARGIN && stop > window_end - rx_period + AIM_MARGIN && stop < window_end - AIM_MARGIN) begin
          aimed = k == 0 ? 5'b00100 : 5'b01000;
          aim_done <= aim_tag;
          aimed_count <= aimed_count + 1'b1;
          aim_pending <= 1'b1;
          aim_stop = stop;
          aim_at_decision <= aim_early == 0;
          aim_kind_rows <= k == 0;
          aim_frame <= aim_seq;
          if ($test$plusargs("trace_frames"))
            $display("%t reset aimed at seq %0d, %0d cycles early, stop predicted at %t, deciding cycle ends %t",
                     $realtime, aim_seq, aim_early, stop, decided);
        end else if (stop >= window_end - AIM_MARGIN)
          pass = 1'b1;
      end
    end
    if (pass) begin
      aim_done <= aim_tag;
      passed_count <= passed_count + 1'b1;
    end

    request_seen <= soft_reset_request;
    soft_reset <= (soft_reset_request & ~request_seen) | reset_written | aimed;
  end

  // the prediction is checked at the stop, and an aim at the deciding cycle must be refused in it
  always @(posedge receiver.row_stopped or posedge receiver.upload_stopped)
    if (aim_pending && (aim_kind_rows ? receiver.row_stopped : receiver.upload_stopped) &&
        ($realtime < aim_stop - 100 || $realtime > aim_stop + 100))
      $error("aimed reset stopped the fifo at %t, predicted %t", $realtime, aim_stop);

  always_ff @(posedge rx_clk)
    if (aim_pending && receiver.end_valid && receiver.end_header.seq == aim_frame) begin
      aim_pending <= 1'b0;
      if (receiver.accept_ready && receiver.crc_good && receiver.write_refused)
        met_count <= met_count + 1'b1;
      else if (aim_at_decision)
        $error("reset aimed at the deciding cycle of seq %0d missed it", aim_frame);
    end

  assign resets_aimed = aimed_count;
  assign resets_passed = passed_count;
  assign aims_met = met_count;

  // link
  logic         row_valid, row_ready;
  logic [143:0] row_data;
  logic         request_valid, request_ready;
  logic [63:0]  request_data;
  logic         upload_valid, upload_ready;
  logic [149:0] upload_data;
  logic [3:0]   tx_epoch;
  logic [15:0]  tx_resume_row;
  logic [15:0]  rx_expected_seq, host_ack;
  logic [7:0]   rx_errors, rx_duplicates, host_retransmits;
  logic         status_rx_locked;

  link_rx #(.DELAY_TAPS('0)) receiver (
    .rx_eclk, .rx_clk, .rst_rx, .link_rx_data, .rx_relock, .rx_soft_reset,
    .core_clk, .rst_core, .row_valid, .row_ready, .row_data,
    .ctrl_clk, .rst_ctrl, .request_valid, .request_ready, .request_data,
    .sdram_clk, .rst_sdram, .upload_valid, .upload_ready, .upload_data,
    .tx_clk, .tx_epoch, .tx_resume_row,
    .rx_locked, .rx_expected_seq, .rx_errors, .rx_duplicates, .host_ack, .host_retransmits,
    .crc_error_count, .relock_count, .protocol_error_count, .status_rx_locked
  );

  logic         key_valid, key_ready;
  logic [143:0] key_data;
  logic [15:0]  key_row;
  logic [15:0]  credit_total_gray;
  logic [3:0]   credit_epoch;
  logic         core_flush_done;
  logic [3:0]   core_epoch;
  logic [15:0]  core_resume_row;
  logic         response_valid, response_ready;
  logic [63:0]  response_data;
  logic [3:0]   status_epoch;

  link_tx transmitter (
    .tx_eclk, .tx_clk, .rst_tx, .tx_pll_locked, .link_tx_clk, .link_tx_data,
    .core_clk, .rst_core, .key_valid, .key_ready, .key_data, .key_row, .credit_total_gray, .credit_epoch,
    .core_flush_done, .core_epoch, .core_resume_row,
    .ctrl_clk, .rst_ctrl, .response_valid, .response_ready, .response_data, .switch_start,
    .rx_clk, .rx_locked, .rx_expected_seq, .rx_errors, .rx_duplicates, .host_ack, .host_retransmits,
    .tx_epoch, .tx_resume_row,
    .status_tx_locked(tx_trained), .status_epoch, .replay_count
  );

  // core stand-in
  // every row becomes an 18-byte record that folds its 68 bytes, numbered from the resume row of
  // the current epoch. Credits follow C = granted - released against a fixed limit, and the credit
  // total restarts at zero in each epoch, as the core's admission does.
  // A switch epoch is one that starts without a core reset. Rows parsed before it keep their
  // numbers and are still keyed, rows of the old epoch left in the row fifo are dropped, and the
  // new epoch's credits wait until the stand-in is empty and a load of load_words cycles is over.
  logic [3:0]   epoch_seen;
  logic         epoch_known;
  logic [15:0]  next_row;
  logic [1:0]   row_word;
  logic [143:0] fold;
  logic         key_pending;
  logic [15:0]  granted, released;
  logic [15:0]  credit_total;
  logic [7:0]   stall;
  logic         reset_seen;
  logic         row_dropped;
  logic [3:0]   row_epoch, key_epoch;
  logic [15:0]  loading;
  logic         switch_start;

  // record byte j folds into key byte j mod 18, and fifo word w starts at record byte 17w
  function automatic logic [143:0] rotate(input logic [143:0] value, input logic [1:0] bytes);
    return (value << (8 * bytes)) | (value >> (144 - 8 * bytes));
  endfunction

  always_ff @(posedge core_clk or posedge rst_core) begin
    if (rst_core) begin
      epoch_seen <= core_epoch;
      epoch_known <= 1'b0;
      next_row <= '0;
      row_word <= '0;
      fold <= '0;
      key_pending <= 1'b0;
      key_valid <= 1'b0;
      row_dropped <= 1'b0;
      row_epoch <= '0;
      key_epoch <= '0;
      loading <= '0;
      granted <= '0;
      released <= '0;
      credit_total <= '0;
      stall <= '0;
      core_flush_done <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      core_flush_done <= reset_seen;
      reset_seen <= 1'b0;

      stall <= stall == 0 ? core_stall : stall - 1'b1;

      if (row_valid && row_ready) begin
        fold <= (row_word == 0 ? 144'b0 : fold) ^ rotate({row_data[135:0], 8'h00}, row_word);
        row_word <= row_word + 1'b1;
        if (row_word == 0) begin
          row_dropped <= row_data[139:136] != core_epoch || !epoch_known;
          row_epoch <= row_data[139:136];
        end
        if (row_word == 3 && !row_dropped)
          key_pending <= 1'b1;
      end

      if (key_pending && !key_valid) begin
        key_valid <= 1'b1;
        key_data <= fold;
        key_row <= next_row;
        key_epoch <= row_epoch;
        next_row <= next_row + 1'b1;
        key_pending <= 1'b0;
      end else if (key_valid && key_ready) begin
        if (trace_rows)
          $display("%t key %h row %0d", $realtime, key_data, key_row);
        key_valid <= 1'b0;
        if (key_epoch == epoch_seen)
          released <= released + 1'b1;
      end

      if (loading != 0 && !key_pending && !key_valid && row_word == 0)
        loading <= loading - 1'b1;
      // signed, since a host that overruns its credits has more rows keyed than granted
      if (epoch_known && core_epoch == epoch_seen && loading == 0 && $signed(16'(granted - released)) < 16'(CREDIT_LIMIT)) begin
        granted <= granted + 1'b1;
        credit_total <= credit_total + 1'b1;
      end

      // a new epoch restarts the credit count, and after a core reset the numbering too
      if (core_epoch != epoch_seen) begin
        epoch_seen <= core_epoch;
        epoch_known <= 1'b1;
        if (!epoch_known)
          next_row <= core_resume_row;
        else
          loading <= load_words;
        granted <= '0;
        released <= '0;
        credit_total <= '0;
      end
    end
  end

  assign row_ready = !key_pending && stall == 0 && !row_hold;
  assign credit_total_gray = credit_total ^ (credit_total >> 1);
  assign credit_epoch = epoch_seen;

  logic [31:0] rows_count = '0, format_errors = '0;
  logic [1:0]  format_word = '0;
  logic [3:0]  format_epoch = '0;
  bit trace_rows;
  initial trace_rows = $test$plusargs("trace_rows");

  always @(rx_pll_locked or rst_rx or tx_pll_locked)
    if ($test$plusargs("trace_clocks"))
      $display("%t rx pll locked %b rst_rx %b tx pll locked %b", $realtime, rx_pll_locked, rst_rx, tx_pll_locked);

  always_ff @(posedge core_clk)
    if (rst_core)
      format_word <= '0;
    else if (row_valid && row_ready) begin
      if (trace_rows)
        $display("%t row word %h", $realtime, row_data);
      format_word <= format_word + 1'b1;
      if (format_word == 3)
        rows_count <= rows_count + 1'b1;
      // every word of a row carries its frame's epoch in bits 139:136
      if (format_word == 0)
        format_epoch <= row_data[139:136];
      if (row_data[143] != (format_word == 0) || row_data[142:140] != 0 ||
          (format_word != 0 && row_data[139:136] != format_epoch))
        format_errors <= format_errors + 1'b1;
    end
  assign rows_seen = rows_count;
  assign row_format_errors = format_errors;

  // ctrl stand-in answers every request with its address and the inverted data
  // A write of IMAGE_SWITCH (0x0200) pulses the switch as its response is queued. A write of
  // SOFT_RESET (0x0008) pulses the reset 0 to 7 ctrl cycles after its response is queued, one more
  // on each such write, so that the reset meets the response at every stage of the transmitter.
  logic [31:0] served = '0;
  logic [4:0]  reset_bits;
  logic [2:0]  reset_wait, reset_writes_seen;
  always_ff @(posedge ctrl_clk or posedge rst_ctrl)
    if (rst_ctrl) begin
      response_valid <= 1'b0;
      reset_written <= '0;
      switch_start <= 1'b0;
      reset_bits <= '0;
      reset_wait <= '0;
      reset_writes_seen <= '0;
    end else begin
      reset_written <= '0;
      switch_start <= 1'b0;
      if (reset_bits != 0) begin
        if (reset_wait == 0) begin
          reset_written <= reset_bits;
          reset_bits <= '0;
        end else
          reset_wait <= reset_wait - 1'b1;
      end
      if (response_valid) begin
        if (response_ready)
          response_valid <= 1'b0;
      end else if (request_valid && !request_hold) begin
        response_valid <= 1'b1;
        response_data <= {8'h00, request_data[55:48], request_data[47:32], ~request_data[31:0]};
        served <= served + 1'b1;
        if (request_data[63:56] == 8'h02 && request_data[47:32] == 16'h0008) begin
          reset_bits <= request_data[4:0];
          reset_wait <= reset_writes_seen;
          reset_writes_seen <= reset_writes_seen + 1'b1;
        end
        if (request_data[63:56] == 8'h02 && request_data[47:32] == 16'h0200)
          switch_start <= 1'b1;
      end
    end
  assign request_ready = !response_valid && !request_hold;
  assign requests_served = served;

  // sdram stand-in sums what it is given
  logic [31:0] words = '0, sum = '0;
  logic [7:0]  upload_wait = '0;
  assign upload_ready = upload_wait == 0 && !upload_hold;
  always_ff @(posedge sdram_clk) begin
    upload_wait <= upload_wait == 0 ? (upload_valid ? upload_stall : 8'd0) : upload_wait - 1'b1;
    if (upload_valid && upload_ready) begin
      if ($test$plusargs("trace_uploads"))
        $display("%t upload %h %h", $realtime, upload_data[149:142], upload_data[141:128]);
      words <= words + 1'b1;
      sum <= sum + upload_data[31:0] + upload_data[63:32] + upload_data[95:64] + upload_data[127:96] +
             32'(upload_data[149:128]);
    end
  end
  assign upload_words = words;
  assign upload_sum = sum;

endmodule
