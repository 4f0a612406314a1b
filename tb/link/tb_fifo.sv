module tb_fifo #(
  parameter bit EARLY_READY = 1'b0,
  parameter int READ_STAGES = 0
);

  localparam int WIDTH = 32;

  logic write_clk = 1'b0, read_clk = 1'b0;
  logic write_reset = 1'b1, read_reset = 1'b1;
  logic write_valid = 1'b0, write_ready, write_stopped, write_commit = 1'b0, write_rewind = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic [4:0] write_free;
  logic read_valid, read_ready = 1'b0;
  logic [WIDTH-1:0] read_data, read_data_next;
  logic [4:0] read_count;

  skn_async_fifo #(.WIDTH(WIDTH), .ADDRESS_BITS(4), .COMMIT(1'b1), .EARLY_READY(EARLY_READY),
                   .READ_STAGES(READ_STAGES)) fifo (.*);

  // 85.7 and 90 MHz, drifting against each other
  always #5833 write_clk = !write_clk;
  always #5556 read_clk = !read_clk;

  // the write side numbers its words. The reference keeps the committed words that the read side
  // has not yet seen, and a read-side reset empties it.
  int unsigned next_value = 1;
  int unsigned committed [$];
  int unsigned pending [$];
  int errors = 0, reads = 0, commits = 0, rewinds = 0, refused_in_reset = 0, refused_full = 0;
  int unsigned last_read = 0;
  bit plant;

  initial plant = $test$plusargs("plant");

  // write side: frames of 1 to 6 words, three in four committed and the rest rewound
  int frame_left = 0;
  always @(posedge write_clk) begin
    write_commit <= 1'b0;
    write_rewind <= 1'b0;
    if (write_commit && !write_reset) begin
      foreach (pending[i]) committed.push_back(pending[i]);
      pending.delete();
    end else if (write_rewind || write_reset)
      pending.delete();

    if (write_valid && !write_ready && fifo.read_side_reset)
      refused_in_reset++;
    if (write_valid && !write_ready && !fifo.read_side_reset && !write_reset)
      refused_full++;
    if (write_reset) begin
      frame_left = 0;
      write_valid <= 1'b0;
    end else if (write_valid && write_ready) begin
      pending.push_back(write_data);
      next_value++;
      frame_left--;
      if (frame_left == 0) begin
        write_valid <= 1'b0;
        if ($urandom % 4 != 0) begin
          write_commit <= 1'b1;
          commits++;
        end else begin
          write_rewind <= 1'b1;
          rewinds++;
        end
      end else
        write_data <= next_value;
    end else if (!write_valid && !write_commit && !write_rewind && $urandom % 2) begin
      frame_left = 1 + $urandom % 6;
      write_valid <= 1'b1;
      write_data <= next_value;
    end
  end

  // read side
  // words committed around a read-side reset may be discarded by it, so a gap is allowed only
  // before the first word read after such a reset.
  // the reader stops for 100 cycles in every 1,000 so that the writer meets a full fifo
  bit gap_allowed = 1'b1;
  int read_cycle = 0;
  bit no_stall;

  initial no_stall = $test$plusargs("no_stall");

  always @(posedge read_clk) begin
    read_cycle++;
    read_ready <= ($urandom % 3) != 0 && (no_stall || read_cycle % 1000 >= 100);
    if (read_reset)
      gap_allowed = 1'b1;
    if (read_valid && read_ready) begin
      reads++;
      if (read_data <= last_read) begin
        if (errors < 5) $display("%t read %0d after %0d", $realtime, read_data, last_read);
        errors++;
      end
      while (committed.size() != 0 && committed[0] < read_data) begin
        if (!gap_allowed) begin
          if (errors < 5) $display("%t committed word %0d lost", $realtime, committed[0]);
          errors++;
        end
        void'(committed.pop_front());
      end
      if (committed.size() == 0 || committed[0] != read_data || (plant && reads == 50)) begin
        if (errors < 5) $display("%t read %0d, not a committed word", $realtime, read_data);
        errors++;
      end else
        void'(committed.pop_front());
      last_read = read_data;
      gap_allowed = 1'b0;
    end
  end

  // with stages, the look-ahead word is the word shown a cycle later
  int lookahead_errors = 0, lookahead_checks = 0;
  logic [WIDTH-1:0] promised;
  bit wrong_next;

  initial wrong_next = $test$plusargs("wrong_next");

  always @(posedge read_clk)
    if (READ_STAGES > 0) begin
      if (read_valid) begin
        lookahead_checks++;
        if (read_data != promised || (wrong_next && lookahead_checks == 500)) begin
          if (lookahead_errors < 5) $display("%t read_data %0d, look-ahead gave %0d", $realtime,
                                             read_data, promised);
          lookahead_errors++;
        end
      end
      promised = read_data_next;
    end

  // the read side only ever sees a commit point: every value that the write side's commit pointer
  // has taken is remembered, and the pointer that reaches the read side must be one of them
  bit commit_points [int unsigned];
  int foreign_points = 0, seen_points = 0;
  logic [4:0] seen_before = '0;

  initial commit_points[0] = 1'b1;

  always @(posedge write_clk)
    commit_points[fifo.commit_pointer] = 1'b1;

  always @(posedge read_clk) begin
    if (!commit_points.exists(fifo.commit_pointer_synced)) begin
      if (foreign_points < 5) $display("%t read side sees %0d, not a commit point", $realtime,
                                       fifo.commit_pointer_synced);
      foreign_points++;
    end
    if (fifo.commit_pointer_synced != seen_before)
      seen_points++;
    seen_before = fifo.commit_pointer_synced;
  end

  // resets of each side alone, and committed words still readable after a write-side reset
  initial begin
    #100000 write_reset = 1'b0;
    read_reset = 1'b0;
    repeat (30) begin
      #($urandom_range(500000, 4000000));
      if ($urandom % 2) begin
        write_reset = 1'b1;
        #($urandom_range(20000, 200000)) write_reset = 1'b0;
      end else begin
        read_reset = 1'b1;
        #($urandom_range(20000, 200000)) read_reset = 1'b0;
      end
    end
    #2000000;
    $display("reads %0d commits %0d rewinds %0d writes refused in a read reset %0d when full %0d errors %0d",
             reads, commits, rewinds, refused_in_reset, refused_full, errors);
    $display("commit points seen on the read side %0d, other pointers %0d", seen_points, foreign_points);
    if (READ_STAGES > 0)
      $display("look-ahead checks %0d errors %0d", lookahead_checks, lookahead_errors);
    if (errors != 0 || reads < 1000 || refused_in_reset == 0 || refused_full == 0 || foreign_points != 0
        || seen_points < 200 || lookahead_errors != 0 || READ_STAGES > 0 && lookahead_checks < 1000)
      $display("RESULT FAIL");
    else
      $display("RESULT PASS");
    $finish;
  end

endmodule
