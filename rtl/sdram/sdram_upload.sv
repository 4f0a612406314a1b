`ifdef SYNTHESIS
// the block RAM as synthesis knows it, for the upload buffer's hand-made RAMs
(* blackbox *)
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter GSR = "ENABLED"
) (
  input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8,
  input  DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8,
  input  ADA9, ADA10, ADA11, ADA12, ADA13,
  input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8,
  input  DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8,
  input  ADB9, ADB10, ADB11, ADB12, ADB13,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8,
  output DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8,
  output DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17,
  input  CLKA, CEA, OCEA, WEA, RSTA, CSA0, CSA1, CSA2,
  input  CLKB, CEB, OCEB, WEB, RSTB, CSB0, CSB1, CSB2
);
endmodule
`endif

module sdram_upload #(
  parameter int IDLE_FLUSH = 1023
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_ahead,

  // entries from the link, {image, entry address, entry}
  input  logic         upload_valid,
  output logic         upload_ready,
  input  logic [149:0] upload_data,

  // row writes
  output logic         page_valid,
  input  logic         page_ready,
  output logic [14:0]  page_address,
  input  logic         page_done,
  input  logic         write_fetch,
  output logic [31:0]  write_data,
  output logic         write_mask,

  // a switch holds row writes back after the row in progress
  input  logic         switch_hold,
  input  logic         switch_flush,
  output logic         settled,
  output logic         writing,

  output logic         busy,
  output logic [7:0]   image
);

  // two pages, one filling while the other is written
  logic [1:0][127:0] received;
  logic [1:0][3:0] quarter_full;
  logic         all_received;
  logic         filled;
  logic [6:0]   row;
  logic         fill_page;
  logic [6:0]   write_row;
  logic [7:0]   write_image;
  logic         write_page;
  logic         flush_pending;
  logic         page_writing;
  logic         requested;
  logic         issued;
  logic         fetch_seen;
  logic [9:0]   idle;
  logic         idle_done;

  // Entries are stored a word a cycle, so the buffer is a 1024 x 32 block RAM. The link side
  // reaches this port across the die, so every signal of the port is registered here: the ready
  // is a flop that counts the entry still in flight, and the entry is caught without an enable.
  // Behind the input register the entry being stored is held in a register of its own, and a spare
  // keeps the next one waiting, so no multiplexer stands between the held entry and its users.
  logic         incoming_valid;
  logic [149:0] incoming;
  logic [149:0] held, spare;
  logic [1:0]   waiting;
  logic         ready;
  logic         held_valid;
  logic [1:0]   word;
  logic         word_idle;
  logic         same_row;
  logic         storing;
  logic         accept;

  wire [7:0]  entry_image   = held[149:142];
  wire [13:0] entry_address = held[141:128];

  // An entry is stored whole once its first word is, so a flush lets the entry in progress finish
  // and takes no new one.
  assign storing      = !word_idle || (held_valid && (!filled || same_row) && !flush_pending);
  assign upload_ready = ready;

  // a ready entry arrives a cycle later, so the ready counts the one that may be in flight
  wire [1:0] waiting_next = waiting + 2'(incoming_valid) - 2'(accept);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      incoming_valid <= 1'b0;
      waiting        <= '0;
      held_valid     <= 1'b0;
      word           <= '0;
      word_idle      <= 1'b1;
      accept         <= 1'b0;
    end else begin
      incoming_valid <= upload_valid && ready;
      waiting        <= waiting_next;
      held_valid     <= waiting_next != 0;
      // the accept is the last word, which always follows the one before it
      accept         <= word == 2'd2;
      // word_idle is set exactly when word is zero, apart from the word's own fan-out
      if (storing) begin
        word      <= word + 1'b1;
        word_idle <= word == 2'd3;
      end
    end

  // The ready is reset by the reset a cycle ahead of this unit's own, so that it is set in the last
  // cycle of the reset and the port can take an entry in its first cycle out of reset.
  always_ff @(posedge clk or posedge rst_ahead)
    if (rst_ahead)
      ready <= 1'b0;
    else
      ready <= 3'(waiting_next) + 3'(ready) <= 3'd1;

  // An empty held register or spare takes the input register every cycle, whatever it holds,
  // which keeps their enables down to a few flops. The enables and the held register's select are
  // worked out a cycle ahead into flops, one set for each third of the entry, so each drives 50
  // bits: the accept is the cycle after word 2, and held_valid and waiting[1] follow waiting_next.
  localparam int THIRDS = 3;

  logic [THIRDS-1:0] held_load, spare_load, held_select;

  always_ff @(posedge clk)
    incoming <= upload_data;

  for (genvar third = 0; third < THIRDS; third++) begin : entry_third
    (* keep *)
    always_ff @(posedge clk) begin
      held_load[third]   <= word == 2'd2 || waiting_next == 0;
      spare_load[third]  <= word == 2'd2 || !waiting_next[1];
      held_select[third] <= waiting_next[1];
    end

    always_ff @(posedge clk) begin
      if (held_load[third])
        held[50 * third +: 50] <= held_select[third] ? spare[50 * third +: 50] : incoming[50 * third +: 50];
      if (spare_load[third])
        spare[50 * third +: 50] <= incoming[50 * third +: 50];
    end
  end

  // row match
  // Each entry carries a flag that its row is the row of the entry before it, which is the row
  // being filled by the time the entry is held. The flag is worked out while the entry sits in the
  // input register, against the row of the last entry that arrived, and travels with the entry
  // through the spare into the held register, so same_row is a flop that no compare stands before.
  wire [14:0] held_key     = held[149:135];
  wire [14:0] incoming_key = incoming[149:135];
  wire [14:0] fill_key     = {image, row};

  logic [14:0] last_key;
  logic        spare_same;

  wire incoming_same = incoming_key == last_key;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      last_key <= '0;
    else if (incoming_valid)
      last_key <= incoming_key;

  always_ff @(posedge clk) begin
    if (spare_load[THIRDS - 1])
      spare_same <= incoming_same;
    if (held_load[THIRDS - 1])
      same_row <= held_select[THIRDS - 1] ? spare_same : incoming_same;
  end

  // column of the held entry as one bit, decoded in two steps and so two cycles old, which is
  // still the same entry at its accept, because an entry is held for at least four cycles
  logic [7:0]   column_low;
  logic [15:0]  column_high;
  logic [127:0] arriving;

  always_ff @(posedge clk) begin
    for (int low = 0; low < 8; low++)
      column_low[low] <= entry_address[2:0] == 3'(low);
    for (int high = 0; high < 16; high++)
      column_high[high] <= entry_address[6:3] == 4'(high);
    for (int column = 0; column < 128; column++)
      arriving[column] <= column_high[column / 8] && column_low[column % 8];
  end

  // The word is written to the buffer a cycle after it is stored, from registers. The page is read
  // no earlier than six cycles after its hand-over, long after its last word is in.
  logic        store_enable = 1'b0;
  logic [9:0]  store_address;
  logic [31:0] store_word;

  // the word's slice of the entry is picked by two copies of the word count, one for each half
  (* keep *) logic [1:0][1:0] word_copy;

  always_ff @(posedge clk) begin
    store_enable  <= storing;
    store_address <= {fill_page, entry_address[6:0], word};
  end

  for (genvar half = 0; half < 2; half++) begin : store_half
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst)
        word_copy[half] <= '0;
      else if (storing)
        word_copy[half] <= word_copy[half] + 1'b1;

    always_ff @(posedge clk)
      store_word[16 * half +: 16] <= held[96 - 32 * word_copy[half] + 16 * half +: 16];
  end

  // a row left partly filled is written once the link has been quiet for IDLE_FLUSH cycles
  logic hold;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      hold <= 1'b0;
    else
      hold <= switch_hold;

  // The hand-over is written out from flops rather than from storing, with the filled page's own
  // conditions apart from those of the held entry, which keeps it three levels deep.
  wire page_free     = !page_writing && filled && (!hold || flush_pending) && word_idle;
  wire row_ended     = flush_pending || !(held_valid && same_row);
  wire write_due     = all_received || (held_valid && !same_row) || flush_pending || idle_done;
  wire start_write   = page_free && row_ended && write_due;

  // rows are written whole, and entries that never arrived are masked
  logic        read_missing;

  // The controller fetches a page whole and in column order, so the column is counted here, where
  // the buffer address starts at local flops. A page is 512 columns, so the count is back at zero
  // when the next page is handed over, and the hand-over does not touch it.
  // The written page's vector is copied, through a register, into a shift register until the
  // first fetch, which comes at least six cycles after the hand-over (request, queue, activate and
  // tRCD), and shifts by one entry after every fourth column. The shift is registered from the
  // fetch, so the mask of the fetched entry is bit 1 in the cycle that owes a shift and bit 0
  // otherwise. The shift register's enable is a flop of its own in two copies, one a half.
  logic [127:0] page_received;
  logic [127:0] write_received;
  logic [8:0]   write_column;
  logic         shift_owed;
  logic [1:0]   mask_update;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_column  <= '0;
      shift_owed    <= 1'b0;
    end else begin
      shift_owed <= write_fetch && write_column[1:0] == 2'd3;
      if (write_fetch)
        write_column <= write_column + 1'b1;
    end

  wire [127:0] write_shifted = write_received >> 1;

  // Each half of the shift register has its own flag that the page's fetches have started, for
  // its enable and its select.
  logic [1:0] started_copy;

  for (genvar half = 0; half < 2; half++) begin : mask_half
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        mask_update[half]  <= 1'b1;
        started_copy[half] <= 1'b0;
      end else begin
        mask_update[half] <= start_write || (write_fetch ? write_column[1:0] == 2'd3 : !started_copy[half]);
        if (start_write)
          started_copy[half] <= 1'b0;
        else if (write_fetch)
          started_copy[half] <= 1'b1;
      end

    always_ff @(posedge clk)
      if (mask_update[half])
        write_received[64 * half +: 64] <= started_copy[half] ? write_shifted[64 * half +: 64] :
                                                                page_received[64 * half +: 64];
  end

  // the copy of the written page's vector takes the page from four copies of write_page, one for
  // each quarter of the vector
  (* keep *) logic [3:0] received_page_copy;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : received_copy
    (* keep *)
    always_ff @(posedge clk)
      if (!page_writing)
        received_page_copy[quarter] <= fill_page;

    always_ff @(posedge clk)
      page_received[32 * quarter +: 32] <= received[received_page_copy[quarter]][32 * quarter +: 32];
  end

  always_ff @(posedge clk) begin
    read_missing <= !(shift_owed ? write_received[1] : write_received[0]);
    write_mask   <= read_missing;
  end

  // buffer
  // The read port uses the block RAM's own output register, because the RAM's clock to output
  // without it (5.05 ns at grade 7) leaves too little of the period for any route. That register
  // stands in the place of the fabric register that took the word before, so a word still reaches
  // write_data two cycles after its fetch. Synthesis does not infer the output register, hence the
  // two RAMs by hand. A read never meets a write to the same word, since the written page is never
  // the filling one.
  wire [9:0] read_address = {write_page, write_column};

`ifdef SYNTHESIS
  for (genvar half = 0; half < 2; half++) begin : buffer
    wire [17:0] out;

    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("NOREG"), .REGMODE_B("OUTREG"),
      .RESETMODE("SYNC"), .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL"),
      .CSDECODE_A("0b000"), .CSDECODE_B("0b000"), .GSR("DISABLED")
    ) ram (
      .DIA0(store_word[16*half + 0]), .DIA1(store_word[16*half + 1]), .DIA2(store_word[16*half + 2]),
      .DIA3(store_word[16*half + 3]), .DIA4(store_word[16*half + 4]), .DIA5(store_word[16*half + 5]),
      .DIA6(store_word[16*half + 6]), .DIA7(store_word[16*half + 7]), .DIA8(store_word[16*half + 8]),
      .DIA9(store_word[16*half + 9]), .DIA10(store_word[16*half + 10]), .DIA11(store_word[16*half + 11]),
      .DIA12(store_word[16*half + 12]), .DIA13(store_word[16*half + 13]), .DIA14(store_word[16*half + 14]),
      .DIA15(store_word[16*half + 15]), .DIA16(1'b0), .DIA17(1'b0),
      .ADA0(1'b1), .ADA1(1'b1), .ADA2(1'b0), .ADA3(1'b0),
      .ADA4(store_address[0]), .ADA5(store_address[1]), .ADA6(store_address[2]), .ADA7(store_address[3]),
      .ADA8(store_address[4]), .ADA9(store_address[5]), .ADA10(store_address[6]), .ADA11(store_address[7]),
      .ADA12(store_address[8]), .ADA13(store_address[9]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0), .DIB7(1'b0),
      .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0), .DIB13(1'b0), .DIB14(1'b0),
      .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
      .ADB4(read_address[0]), .ADB5(read_address[1]), .ADB6(read_address[2]), .ADB7(read_address[3]),
      .ADB8(read_address[4]), .ADB9(read_address[5]), .ADB10(read_address[6]), .ADB11(read_address[7]),
      .ADB12(read_address[8]), .ADB13(read_address[9]),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(), .DOA9(), .DOA10(),
      .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .DOB0(out[0]), .DOB1(out[1]), .DOB2(out[2]), .DOB3(out[3]), .DOB4(out[4]), .DOB5(out[5]),
      .DOB6(out[6]), .DOB7(out[7]), .DOB8(out[8]), .DOB9(out[9]), .DOB10(out[10]), .DOB11(out[11]),
      .DOB12(out[12]), .DOB13(out[13]), .DOB14(out[14]), .DOB15(out[15]), .DOB16(out[16]), .DOB17(out[17]),
      .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(store_enable), .RSTA(1'b0), .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0), .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0)
    );

    assign write_data[16*half +: 16] = out[15:0];
  end
`else
  logic [31:0] buffer [1024];
  logic [31:0] read_word;

  always_ff @(posedge clk)
    if (store_enable)
      buffer[store_address] <= store_word;

  always_ff @(posedge clk) begin
    read_word  <= buffer[read_address];
    write_data <= read_word;
  end
`endif

  // The received vectors are set at the accept and cleared a cycle after the write ends, each half
  // page through flags of its own registered ahead, so every bit has a flop for its enable and one
  // LUT after flops for its data. The late clear is in time, because the page fills again only
  // after a hand-over and a whole entry. The flags are held at clear during a reset, so the
  // vectors are cleared on the clock and need no reset of their own, which keeps 264 flops off
  // the reset net.
  logic [1:0][1:0] clearing, touching;

  for (genvar page = 0; page < 2; page++) begin : received_page
    for (genvar half = 0; half < 2; half++) begin : received_half
      wire set_next   = word == 2'd2 && fill_page == 1'(page);
      wire clear_next = issued && !fetch_seen && write_page == 1'(page);

      (* keep *)
      always_ff @(posedge clk or posedge rst)
        if (rst) begin
          clearing[page][half] <= 1'b1;
          touching[page][half] <= 1'b1;
        end else begin
          clearing[page][half] <= clear_next;
          touching[page][half] <= clear_next || set_next;
        end
    end
  end

  // Each quarter of a vector has a flag that is set exactly when the quarter is full, written with
  // the vector, so the full page is known from eight flops.
  wire [1:0][127:0] received_next;

  for (genvar page = 0; page < 2; page++) begin : received_merge
    assign received_next[page] = received[page] | arriving;
  end

  for (genvar page = 0; page < 2; page++) begin : received_vector
    logic [127:0] vector;
    logic [3:0]   full;

    always_ff @(posedge clk)
      for (int half = 0; half < 2; half++)
        if (touching[page][half]) begin
          vector[64 * half +: 64] <= clearing[page][half] ? '0 : received_next[page][64 * half +: 64];
          for (int quarter = 2 * half; quarter < 2 * half + 2; quarter++)
            full[quarter] <= !clearing[page][half] && &received_next[page][32 * quarter +: 32];
        end

    assign received[page]     = vector;
    assign quarter_full[page] = full;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      all_received  <= 1'b0;
      filled        <= 1'b0;
      row           <= '0;
      image         <= '0;
      fill_page     <= 1'b0;
      write_row     <= '0;
      write_image   <= '0;
      write_page    <= 1'b0;
      page_writing  <= 1'b0;
      requested     <= 1'b0;
      issued        <= 1'b0;
      fetch_seen    <= 1'b0;
      flush_pending <= 1'b0;
      idle          <= '0;
      idle_done     <= 1'b0;
    end else begin
      // the idle count restarts a cycle after a store, from the buffer's write enable
      if (store_enable || !filled) begin
        idle      <= '0;
        idle_done <= 1'b0;
      end else if (!idle_done) begin
        idle      <= idle + 1'b1;
        idle_done <= idle == 10'(IDLE_FLUSH - 1);
      end

      // A cycle late, which only delays the write of a full row. Right after a hand-over it still
      // describes the page handed over, which is harmless because writing then holds for the whole
      // write of that page.
      all_received <= &quarter_full[fill_page];

      if (accept) begin
        filled <= 1'b1;
        image  <= entry_image;
        row    <= entry_address[13:7];
      end

      // a switch waits for the page being written, and a page still filling is kept
      if (switch_flush)
        flush_pending <= !page_writing && (filled || accept);

      // The filled page is handed over, and the other page was emptied when its write ended. The
      // written row and page follow the filled ones until the hand-over, which keeps them off its
      // fan-out.
      if (!page_writing) begin
        write_row      <= row;
        write_image    <= image;
        write_page     <= fill_page;
      end
      if (start_write) begin
        page_writing   <= 1'b1;
        requested      <= 1'b1;
        flush_pending  <= 1'b0;
        fill_page      <= !fill_page;
        filled         <= 1'b0;
      end

      if (page_valid && page_ready)
        requested <= 1'b0;
      if (page_writing && page_done)
        issued <= 1'b1;

      // The buffer is free once the last burst has read its words. The fetch is seen through a
      // register, so the page is freed a cycle after its last fetch, from local flops.
      fetch_seen <= write_fetch;
      if (issued && !fetch_seen) begin
        issued       <= 1'b0;
        page_writing <= 1'b0;
      end
    end

`ifndef SYNTHESIS
  // the flags against the values they stand for, and the full flag where it is used
  logic full_reference;

  always_ff @(posedge clk)
    full_reference <= &received[fill_page] && !start_write;

  always_ff @(posedge clk)
    if (!rst) begin
      if (word_idle != (word == 0))
        $error("ERROR: word_idle %b with word %0d at %0t", word_idle, word, $time);
      for (int page = 0; page < 2; page++)
        for (int quarter = 0; quarter < 4; quarter++)
          if (quarter_full[page][quarter] != &received[page][32 * quarter +: 32])
            $error("ERROR: quarter %0d of page %0d full flag %b differs at %0t", quarter, page,
                   quarter_full[page][quarter], $time);
      if (held_load != {THIRDS{accept || !held_valid}} || spare_load != {THIRDS{accept || !waiting[1]}}
          || held_select != {THIRDS{waiting[1]}})
        $error("ERROR: entry register enables %b %b %b differ at %0t", held_load, spare_load,
               held_select, $time);
      if (started_copy[0] != started_copy[1])
        $error("ERROR: fetch started copies %b differ at %0t", started_copy, $time);
      if (word_copy != {2{word}})
        $error("ERROR: word copies %b differ at %0t", word_copy, $time);
      if (received_page_copy != {4{write_page}})
        $error("ERROR: written page copies %b differ at %0t", received_page_copy, $time);
      if (start_write && write_column != 0)
        $error("ERROR: page handed over with the column count at %0d at %0t", write_column, $time);
      if (held_valid && same_row != (held_key == fill_key))
        $error("ERROR: same_row %b differs from the row compare at %0t", same_row, $time);
      if (writing_copy != page_writing)
        $error("ERROR: writing copy %b differs at %0t", writing_copy, $time);
      if (!page_writing && all_received != full_reference)
        $error("ERROR: all_received %b differs from its reference at %0t", all_received, $time);
    end
`endif

  // The controller's page multiplexer and the loader's side of it take their own copy of the
  // writing flag, which keeps the flag's fan-out here off theirs.
  (* keep *) logic writing_copy;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      writing_copy <= 1'b0;
    else if (start_write)
      writing_copy <= 1'b1;
    else if (issued && !fetch_seen)
      writing_copy <= 1'b0;

  assign page_valid   = requested;
  assign writing      = writing_copy;
  assign page_address = {write_image, write_row};
  assign settled      = !page_writing && !flush_pending;
  assign busy         = filled || page_writing;

endmodule
