module sdram_loader #(
  parameter int EPOCH_TIMEOUT = 16383,
  parameter int EMPTY_CYCLES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_status,
  input  logic         initialized,

  // switch command, quasi-static, a new command when command_toggle changes
  input  logic         command_toggle,
  input  logic [7:0]   command_image,
  input  logic         command_mapping,
  input  logic [3:0][13:0] command_limit,

  // status
  output logic         done_toggle,
  output logic         refused,
  output logic         aborted,
  output logic [7:0]   active_image,
  output logic         load_busy,
  output logic [31:0]  load_cycles,
  output logic         started_toggle,
  output logic         credit_hold,
  output logic [3:0][13:0] active_sizes,

  // core state, synchronized
  input  logic         core_reset_synced,
  input  logic         core_empty_synced,
  input  logic         core_valid_synced,
  input  logic [3:0]   core_epoch,

  // uploads
  output logic         switch_hold,
  output logic         switch_flush,
  input  logic         upload_settled,

  // page reads
  output logic         page_valid,
  input  logic         page_ready,
  output logic [14:0]  page_address,
  output logic [5:0]   page_last,
  input  logic         page_done,
  output logic         read_allow,
  input  logic         read_burst,
  input  logic         read_valid,
  input  logic [31:0]  read_data,

  // entries to the core, {kind, address, entry}
  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [143:0] fifo_data,
  input  logic [4:0]   fifo_free
);

  // core flags, registered beside their loads
  logic core_reset = 1'b0;
  logic core_empty = 1'b0;
  logic core_valid = 1'b0;

  always_ff @(posedge clk) begin
    core_reset <= core_reset_synced;
    core_empty <= core_empty_synced;
    core_valid <= core_valid_synced;
  end

  // The epoch compare is registered and cleared outside EPOCH_WAIT, so the wait reads a flop and
  // its first cycle never sees the compare against the epoch as it was before CHECK.
  logic epoch_moved = 1'b0;

  localparam logic [1:0] KIND_ENTRY = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_DONE  = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  typedef enum logic [3:0] {
    IDLE, UPLOAD_WAIT, DESCRIPTOR, CHECK, EPOCH_WAIT, EMPTY_WAIT, START, LOAD, FINISH, DRAIN, SETTLE
  } state_t;

  state_t      state;
  logic [7:0]  image = '0;
  logic        mapping;
  logic [3:0][13:0] limit;
  logic [7:0]  pages_requested;
  logic [7:0]  pages_after;
  logic [7:0]  pages_done;
  logic [7:0]  pages_wanted;
  logic        page_taken;
  logic        more_pages;
  logic [6:0]  inflight;
  logic [1:0]  word_count;
  logic [95:0] entry_high;
  logic [13:0] entry_address;
  logic [14:0] entries_sent;
  logic        descriptor_held;
  logic        drained;
  logic [3:0]  epoch_seen;
  logic [13:0] wait_count;
  logic        wait_done;
  logic        lost;
  logic [127:0] descriptor = '0;
  logic        refuse;
  logic        start_sent;
  logic        restarted;
  logic        load_open;
  logic        active_mapping;
  logic        restart_taken;
  logic        abort_taken;
  logic        drain_done;

  // descriptor check against the declared sizes
  // The sizes are copied beside the compare, compared per size and gathered, each step in a
  // register, because the check state comes at least five cycles after the descriptor is taken
  // (its page's second entry and the end of the page's reads).
  logic [3:0][13:0] sizes_seen;
  logic [3:0]       too_large;

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      sizes_seen[d] <= descriptor[32*d + 16 +: 14];
      if (sizes_seen[d] > limit[d])
        too_large[d] <= 1'b1;
      else
        too_large[d] <= 1'b0;
    end
    refuse <= too_large != 0;
  end

  // Status survives an sdram reset, because the store it describes does. A command that was
  // running when the reset came is reported as aborted. This block reads the reset as data, so it
  // takes a copy of its own.
  // The start toggle survives too, since ctrl reads any change of it as a new epoch. A start
  // marker already in the loader fifo is owed an abort after the reset, or the core would wait for
  // the end of that load for ever.
  // An abort is a second start marker followed by the abort marker. A core reset flushes whatever
  // the fifo's read side and output stage hold, so the first start marker may never have reached
  // the store, and the second one marks it invalid in any case. A load stays open from its start
  // marker until the core reports the store valid. Every core reset seen while it is open owes a
  // new pair, written once the reset has ended, because a later reset can flush the pair too.
  initial begin
    done_toggle    = 1'b0;
    refused        = 1'b0;
    aborted        = 1'b0;
    active_image   = '0;
    active_mapping = 1'b0;
    active_sizes   = '0;
    load_cycles    = '0;
    started_toggle = 1'b0;
    start_sent     = 1'b0;
    restarted      = 1'b0;
    load_open      = 1'b0;
  end

  wire pair_taken = (state == IDLE || state == DRAIN) && start_sent && fifo_ready && !core_reset;

  assign restart_taken = pair_taken && !restarted;
  assign abort_taken   = pair_taken && restarted;
  assign drain_done    = drained && !start_sent;

  // The status of a taken start or done marker follows a cycle later, which keeps the FIFO's ready
  // off the enables of the wide status registers. It is written through an sdram reset in that
  // cycle as well, from the image and descriptor, which a reset keeps, so the result is the same.
  logic start_taken = 1'b0;
  logic finish_taken = 1'b0;

  always_ff @(posedge clk) begin
    start_taken  <= state == START && fifo_ready && !core_reset;
    finish_taken <= state == FINISH && fifo_ready && !core_reset;
  end

  // the sizes take a copy of the start flag of their own, which halves its fan-out
  logic sizes_taken = 1'b0;

  (* keep *)
  always_ff @(posedge clk)
    sizes_taken <= state == START && fifo_ready && !core_reset;

  // The four words of an entry arrive in consecutive cycles, since bursts are 8 words and entries
  // start with a burst, so the first three are simply the last three words on the bus, taken
  // every cycle without an enable.
  always_ff @(posedge clk)
    entry_high <= {entry_high[63:0], read_data};

  wire [127:0] entry = {entry_high, read_data};
  wire         entry_ready = read_valid && word_count == 2'd3;

  // read credit in words, counting the FIFO space that the in-flight bursts will take
  // The free count and the credit are both registered to keep the FIFO pointer arithmetic out of
  // the command decision, so the credit asks for room for two bursts beyond the one it allows.
  // The words owed to the FIFO (in flight and in the entry being gathered) are counted in one
  // register, 32 above their number, so the credit is one compare. A gathered entry leaves the
  // count when its fourth word arrives, and between loads the count is at its base.
  logic [4:0] free_held;
  logic [8:0] owed_limit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_held  <= '0;
      read_allow <= 1'b0;
    end else begin
      free_held  <= fifo_free;
      read_allow <= state == DESCRIPTOR || state == DRAIN ||
                    (state == LOAD && 9'({free_held, 2'b00}) >= owed_limit);
    end

  always_ff @(posedge clk) begin
    if (core_reset && load_open) begin
      start_sent <= 1'b1;
      restarted  <= 1'b0;
    end

    if (rst_status) begin
      if (done_toggle != command_toggle) begin
        aborted     <= 1'b1;
        refused     <= 1'b0;
        done_toggle <= command_toggle;
      end
    end else begin
      if (restart_taken)
        restarted <= 1'b1;
      if (abort_taken) begin
        start_sent <= 1'b0;
        restarted  <= 1'b0;
      end

      case (state)
        IDLE:
          if (command_toggle != done_toggle && initialized && !start_sent)
            image <= command_image;
        DESCRIPTOR:
          if (entry_ready && !descriptor_held)
            descriptor <= entry;
        CHECK:
          if (refuse) begin
            refused     <= 1'b1;
            aborted     <= 1'b0;
            done_toggle <= command_toggle;
          end else
            started_toggle <= !started_toggle;
        START:
          if (fifo_ready && !core_reset) begin
            start_sent <= 1'b1;
            load_open  <= 1'b1;
          end
        LOAD:
          load_cycles <= load_cycles + 1'b1;
        SETTLE:
          if (core_valid) begin
            refused     <= 1'b0;
            aborted     <= 1'b0;
            done_toggle <= command_toggle;
            start_sent  <= 1'b0;
            load_open   <= 1'b0;
          end
        DRAIN:
          if (drain_done) begin
            refused     <= 1'b0;
            aborted     <= 1'b1;
            done_toggle <= command_toggle;
          end
        default: ;
      endcase
    end

    // the first cycle of the load is counted here
    if (start_taken) begin
      active_image   <= image;
      active_mapping <= mapping;
      load_cycles    <= 32'(state == LOAD);
    end
    if (sizes_taken)
      for (int d = 0; d < 4; d++)
        active_sizes[d] <= descriptor[32*d + 16 +: 14];
    if (finish_taken)
      load_cycles <= load_cycles + 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= IDLE;
      mapping         <= 1'b0;
      limit           <= '0;
      pages_requested <= '0;
      pages_after     <= 8'd1;
      pages_done      <= '0;
      pages_wanted    <= '0;
      more_pages      <= 1'b0;
      inflight        <= '0;
      owed_limit      <= 9'd32;
      word_count      <= '0;
      entry_address   <= '0;
      entries_sent    <= '0;
      descriptor_held <= 1'b0;
      page_taken      <= 1'b0;
      drained         <= 1'b1;
      epoch_seen      <= '0;
      wait_count      <= '0;
      wait_done       <= 1'b1;
      lost            <= 1'b0;
      load_busy       <= 1'b0;
      credit_hold     <= 1'b0;
      switch_hold     <= 1'b0;
      switch_flush    <= 1'b0;
    end else begin
      switch_flush <= 1'b0;

      // read words into entries
      inflight   <= inflight + (read_burst ? 7'd8 : 7'd0) - (read_valid ? 7'd1 : 7'd0);
      owed_limit <= owed_limit + (read_burst ? 9'd8 : 9'd0) - (entry_ready ? 9'd4 : 9'd0);
      if (read_valid)
        word_count <= word_count + 1'b1;
      // A taken page is counted a cycle later, from a flop. The controller's queue is full in that
      // cycle, so no second page can be taken before the count has moved on.
      // more_pages is set exactly when pages_requested differs from pages_wanted, and pages_after
      // is pages_requested plus one
      page_taken <= page_valid && page_ready;
      if (page_taken) begin
        pages_requested <= pages_after;
        pages_after     <= pages_after + 1'b1;
        more_pages      <= pages_after != pages_wanted;
      end
      if (page_done)
        pages_done <= pages_done + 1'b1;

      // A cycle late, which only holds an aborted load a cycle longer: with every page done and no
      // word in flight, and no page or burst started in that cycle or still to be counted, nothing
      // is left to come.
      drained <= pages_done == pages_requested && inflight == 0 && !(page_valid && page_ready) &&
                 !page_taken && !read_burst;

      case (state)
        // credits stop as soon as a command is seen, even while the sdram initializes
        // and while an abort is owed
        IDLE:
          if (command_toggle != done_toggle) begin
            credit_hold <= 1'b1;
            if (initialized && !start_sent) begin
              mapping      <= command_mapping;
              limit        <= command_limit;
              switch_hold  <= 1'b1;
              switch_flush <= 1'b1;
              load_busy    <= 1'b1;
              state        <= UPLOAD_WAIT;
            end
          end else
            credit_hold <= start_sent;

        UPLOAD_WAIT:
          if (upload_settled && !switch_flush) begin
            pages_requested <= '0;
            pages_after     <= 8'd1;
            pages_done      <= '0;
            pages_wanted    <= 8'd1;
            more_pages      <= 1'b1;
            word_count      <= '0;
            owed_limit      <= 9'd32;
            descriptor_held <= 1'b0;
            state           <= DESCRIPTOR;
          end

        DESCRIPTOR: begin
          if (entry_ready)
            descriptor_held <= 1'b1;
          if (pages_done == 8'd1 && inflight == 0 && !(read_burst || read_valid))
            state <= CHECK;
        end

        CHECK:
          if (refuse) begin
            credit_hold <= 1'b0;
            switch_hold <= 1'b0;
            load_busy   <= 1'b0;
            state       <= IDLE;
          end else begin
            epoch_seen     <= core_epoch;
            wait_count     <= 14'(EPOCH_TIMEOUT);
            wait_done      <= EPOCH_TIMEOUT == 0;
            state          <= EPOCH_WAIT;
          end

        // rows already admitted finish before the store is touched
        // wait_done is set exactly when wait_count is at zero
        EPOCH_WAIT:
          if (epoch_moved || wait_done) begin
            wait_count <= 14'(EMPTY_CYCLES);
            wait_done  <= EMPTY_CYCLES == 0;
            state      <= EMPTY_WAIT;
          end else begin
            wait_count <= wait_count - 1'b1;
            wait_done  <= wait_count == 1;
          end

        EMPTY_WAIT:
          if (!core_empty) begin
            wait_count <= 14'(EMPTY_CYCLES);
            wait_done  <= EMPTY_CYCLES == 0;
          end else if (wait_done) begin
            pages_requested <= '0;
            pages_after     <= 8'd1;
            pages_done      <= '0;
            pages_wanted    <= 8'd128;
            more_pages      <= 1'b1;
            word_count      <= '0;
            owed_limit      <= 9'd32;
            entries_sent    <= '0;
            entry_address   <= '0;
            lost            <= 1'b0;
            state           <= START;
          end else begin
            wait_count <= wait_count - 1'b1;
            wait_done  <= wait_count == 1;
          end

        START:
          if (core_reset)
            state <= DRAIN;
          else if (fifo_ready)
            state <= LOAD;

        LOAD: begin
          if (entry_ready) begin
            entry_address <= entry_address + 1'b1;
            entries_sent  <= entries_sent + 1'b1;
            if (!fifo_ready)
              lost <= 1'b1;
          end
          if (core_reset || lost)
            state <= DRAIN;
          else if (entries_sent == 15'd16384)
            state <= FINISH;
        end

        FINISH:
          if (core_reset)
            state <= DRAIN;
          else if (fifo_ready)
            state <= SETTLE;

        // the load is done only once the core has marked the store valid, which a core reset keeps
        SETTLE:
          if (core_valid) begin
            credit_hold <= 1'b0;
            switch_hold <= 1'b0;
            load_busy   <= 1'b0;
            state       <= IDLE;
          end else if (core_reset)
            state <= DRAIN;

        // an aborted load lets the pages it asked for run out, and the store stays invalid
        DRAIN: begin
          pages_wanted <= pages_requested;
          more_pages   <= 1'b0;
          if (drain_done) begin
            credit_hold <= 1'b0;
            switch_hold <= 1'b0;
            load_busy   <= 1'b0;
            state       <= IDLE;
          end
        end

        default:
          state <= IDLE;
      endcase
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && pages_after != pages_requested + 1'b1)
      $error("ERROR: page count %0d and %0d apart at %0t", pages_requested, pages_after, $time);

  always_ff @(posedge clk)
    if (!rst && word_count != 0 && !read_valid)
      $error("ERROR: entry words apart at %0t", $time);

  always_ff @(posedge clk)
    if (!rst && owed_limit != 9'd32 + 9'(inflight) + 9'(word_count))
      $error("ERROR: owed count %0d against %0d words in flight and %0d gathered at %0t",
             owed_limit, inflight, word_count, $time);
`endif

  always_ff @(posedge clk)
    epoch_moved <= state == EPOCH_WAIT && core_epoch != epoch_seen;

  // page requests
  assign page_valid   = (state == DESCRIPTOR || state == LOAD) && more_pages;
  assign page_address = {image, pages_requested[6:0]};
  assign page_last    = state == DESCRIPTOR ? 6'd0 : 6'd63;

  // entries, load start and load done to the core
  // A marker carries the entry fields as they stand, which the core ignores, so only the kind and
  // the start marker's mapping bit depend on the state.
  always_comb begin
    fifo_valid = 1'b0;
    fifo_data  = {KIND_ENTRY, entry_address, entry};
    case (state)
      IDLE, DRAIN: begin
        fifo_valid         = start_sent && !core_reset;
        fifo_data[143:142] = restarted ? KIND_ABORT : KIND_START;
        fifo_data[0]       = active_mapping;
      end
      START: begin
        fifo_valid         = !core_reset;
        fifo_data[143:142] = KIND_START;
        fifo_data[0]       = mapping;
      end
      LOAD:
        fifo_valid = entry_ready && !lost && !core_reset;
      FINISH: begin
        fifo_valid         = !core_reset;
        fifo_data[143:142] = KIND_DONE;
      end
      default: ;
    endcase
  end

endmodule
