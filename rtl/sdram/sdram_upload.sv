module sdram_upload #(
  parameter int IDLE_FLUSH = 1023
) (
  input  logic         clk,
  input  logic         rst,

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
  input  logic [8:0]   write_column,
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
  logic [31:0]  buffer [1024];
  logic [127:0] received;
  logic         filled;
  logic [6:0]   row;
  logic         fill_page;
  logic [127:0] write_received;
  logic [6:0]   write_row;
  logic [7:0]   write_image;
  logic         write_page;
  logic         flush_pending;
  logic         requested;
  logic         issued;
  logic [9:0]   idle;

  // Entries are stored a word a cycle, so the buffer is a 1024 x 32 block RAM. The link side
  // reaches this port across the die, so every signal of the port is registered here: the ready
  // is a flop that counts the entry still in flight, and the entry is caught without an enable.
  // Two slots behind the input register keep a new entry waiting while one is stored.
  logic         incoming_valid;
  logic [149:0] incoming;
  logic [149:0] slot [2];
  logic         write_slot, read_slot;
  logic [1:0]   waiting;
  logic         ready;
  logic         held_valid;
  logic [149:0] held;
  logic [1:0]   word;
  logic         storing;
  logic         accept;

  assign held_valid = waiting != 0;
  assign held       = slot[read_slot];

  wire [7:0]  entry_image   = held[149:142];
  wire [13:0] entry_address = held[141:128];
  wire        same_row      = entry_image == image && entry_address[13:7] == row;

  // a flush lets the entry in progress finish and takes no new one
  assign storing      = held_valid && (!filled || same_row) && (!flush_pending || word != 0);
  assign accept       = storing && word == 2'd3;
  assign upload_ready = ready;

  // a ready entry arrives a cycle later, so the ready counts the one that may be in flight
  wire [1:0] waiting_next = waiting + 2'(incoming_valid) - 2'(accept);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      incoming_valid <= 1'b0;
      write_slot     <= 1'b0;
      read_slot      <= 1'b0;
      waiting        <= '0;
      ready          <= 1'b0;
      word           <= '0;
    end else begin
      incoming_valid <= upload_valid && ready;
      waiting        <= waiting_next;
      ready          <= 3'(waiting_next) + 3'(ready) <= 3'd1;
      if (incoming_valid)
        write_slot <= !write_slot;
      if (accept)
        read_slot <= !read_slot;
      if (storing)
        word <= word + 1'b1;
    end

  always_ff @(posedge clk) begin
    incoming <= upload_data;
    if (incoming_valid)
      slot[write_slot] <= incoming;
  end

  always_ff @(posedge clk)
    if (storing)
      buffer[{fill_page, entry_address[6:0], word}] <= held[127 - 32 * word -: 32];

  // a row left partly filled is written once the link has been quiet for IDLE_FLUSH cycles
  logic hold;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      hold <= 1'b0;
    else
      hold <= switch_hold;

  wire write_allowed = !hold || flush_pending;
  wire start_write   = !writing && filled && write_allowed && !storing &&
                       (&received || (held_valid && !same_row) || flush_pending ||
                        idle == 10'(IDLE_FLUSH));

  // rows are written whole, and entries that never arrived are masked
  logic [31:0] read_word;
  logic        read_missing;

  always_ff @(posedge clk) begin
    read_word    <= buffer[{write_page, write_column}];
    read_missing <= !write_received[write_column[8:2]];
    write_data   <= read_word;
    write_mask   <= read_missing;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      received       <= '0;
      filled         <= 1'b0;
      row            <= '0;
      image          <= '0;
      fill_page      <= 1'b0;
      write_received <= '0;
      write_row      <= '0;
      write_image    <= '0;
      write_page     <= 1'b0;
      writing        <= 1'b0;
      requested     <= 1'b0;
      issued        <= 1'b0;
      flush_pending <= 1'b0;
      idle          <= '0;
    end else begin
      if (storing || !filled)
        idle <= '0;
      else if (idle != 10'(IDLE_FLUSH))
        idle <= idle + 1'b1;

      if (accept) begin
        received[entry_address[6:0]] <= 1'b1;
        filled <= 1'b1;
        image  <= entry_image;
        row    <= entry_address[13:7];
      end

      // a switch waits for the page being written, and a page still filling is kept
      if (switch_flush)
        flush_pending <= !writing && (filled || accept);

      // the filled page is handed over and the other page starts empty
      if (start_write) begin
        writing        <= 1'b1;
        requested      <= 1'b1;
        flush_pending  <= 1'b0;
        write_received <= received;
        write_row      <= row;
        write_image    <= image;
        write_page     <= fill_page;
        fill_page      <= !fill_page;
        received       <= '0;
        filled         <= 1'b0;
      end

      if (page_valid && page_ready)
        requested <= 1'b0;
      if (writing && page_done)
        issued <= 1'b1;

      // the buffer is free once the last burst has read its words
      if (issued && !write_fetch) begin
        issued  <= 1'b0;
        writing <= 1'b0;
      end
    end

  assign page_valid   = requested;
  assign page_address = {write_image, write_row};
  assign settled      = !writing && !flush_pending;
  assign busy         = filled || writing;

endmodule
