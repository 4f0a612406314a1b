module skn_async_fifo #(
  parameter int WIDTH = 144,
  parameter int ADDRESS_BITS = 9,
  parameter bit COMMIT = 1'b0,
  parameter string RAM_STYLE = "auto",
  parameter bit FLUSH = 1'b1,
  parameter bit EARLY_READY = 1'b0,
  parameter int READ_STAGES = 0
) (
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_valid,
  output logic                  write_ready,
  output logic                  write_stopped,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  write_commit,
  input  logic                  write_rewind,
  output logic [ADDRESS_BITS:0] write_free,

  input  logic                  read_clk,
  input  logic                  read_reset,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data,
  output logic [WIDTH-1:0]      read_data_next,
  output logic [ADDRESS_BITS:0] read_count
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int P = ADDRESS_BITS + 1;

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [P-1:0] from_gray(input logic [P-1:0] value);
    logic [P-1:0] result;
    for (int i = 0; i < P; i++)
      result[i] = ^(value >> i);
    return result;
  endfunction

  logic [P-1:0]     read_gray = '0;
  logic [P-1:0]     read_next;
  logic             memory_valid, memory_ready;
  logic [WIDTH-1:0] memory_data;
  logic [P-1:0]     memory_count;

  // write side
  // pointers are never cleared by a reset. A write-side reset rewinds uncommitted words, and a
  // read-side reset discards what is visible, so the two sides never disagree.
  logic [P-1:0] write_pointer = '0;
  logic [P-1:0] commit_pointer = '0;
  logic [P-1:0] commit_gray = '0;
  logic [P-1:0] read_gray_synced;
  logic [P-1:0] read_pointer_synced = '0;
  logic         read_side_reset;

  skn_sync #(.WIDTH(P)) read_pointer_sync (.clk(write_clk), .d(read_gray), .q(read_gray_synced));
  skn_reset_sync #(.HOLD(2)) read_reset_sync (.clk(write_clk), .source(read_reset), .rst(read_side_reset));

  // both pointers are decoded into a flop, which only makes each side see the other a cycle later
  wire [P-1:0] read_pointer_arriving = from_gray(read_gray_synced);

  always_ff @(posedge write_clk)
    read_pointer_synced <= read_pointer_arriving;

  // The free count is a flop as well, loaded with the count for whichever pointer move the cycle
  // makes. It is taken from the decoded pointer flop, so that the gray decode stays out of its
  // carry chain, and lags the read side by one more write cycle than the pointer itself.
  logic [P-1:0] free_count = P'(DEPTH);

  assign write_free = free_count;

  // With EARLY_READY the ready is taken from a flop that saw two free words a cycle before, which
  // keeps the pointer subtraction out of the writer's decision at the cost of the last word.
  logic space_left;

  if (EARLY_READY) begin : early
    logic two_free = 1'b0;

    always_ff @(posedge write_clk)
      two_free <= write_free >= 2;

    assign space_left = two_free;
  end else begin : exact
    assign space_left = write_free != 0;
  end

  assign write_stopped = read_side_reset || write_reset;
  assign write_ready = space_left && !write_stopped;

  wire write_taken = write_valid && write_ready;

  // DEPTH - (write - read) is read - write with its top bit inverted, and one less than that is
  // read + ~write, so each count is a single carry chain
  // without COMMIT the commit pointer follows the write pointer, so a reset leaves the count as it is
  wire [P-1:0] free_held    = (read_pointer_synced - write_pointer) ^ P'(DEPTH);
  wire [P-1:0] free_written = (read_pointer_synced + ~write_pointer) ^ P'(DEPTH);
  wire [P-1:0] free_rewound = COMMIT ? (read_pointer_synced - commit_pointer) ^ P'(DEPTH) : free_held;

  always_ff @(posedge write_clk)
    if (write_reset || (COMMIT && write_rewind))
      free_count <= free_rewound;
    else if (write_taken)
      free_count <= free_written;
    else
      free_count <= free_held;

`ifndef SYNTHESIS
  always_ff @(posedge write_clk)
    if (32'(P'(write_pointer - read_pointer_synced)) + 32'(free_count) > DEPTH)
      $error("free count %0d leads the read pointer", free_count);
`endif

  // a LUT RAM fifo deeper than 16 words is split into 16-word banks, picked after the read.
  // as one memory yosys builds a mux tree per bit for the read (1,392 LUT4 for 160 x 32).
  localparam bit BANKED = RAM_STYLE != "block" && ADDRESS_BITS > 4 && ADDRESS_BITS < 8;
  localparam int BANKS = BANKED ? DEPTH / 16 : 1;
  if (BANKED) begin : banked
    logic [BANKS-1:0][WIDTH-1:0] bank_data;

    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic [WIDTH-1:0] cells [16];

      always_ff @(posedge write_clk)
        if (write_taken && write_pointer[ADDRESS_BITS-1:4] == b)
          cells[write_pointer[3:0]] <= write_data;

      always_ff @(posedge read_clk)
        bank_data[b] <= cells[read_next[3:0]];
    end

    logic [ADDRESS_BITS-5:0] read_bank;

    always_ff @(posedge read_clk)
      read_bank <= read_next[ADDRESS_BITS-1:4];

    assign memory_data = bank_data[read_bank];
  end else begin : single
    (* ram_style = RAM_STYLE *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge write_clk)
      if (write_taken)
        memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;

    always_ff @(posedge read_clk)
      memory_data <= memory[read_next[ADDRESS_BITS-1:0]];
  end

  always_ff @(posedge write_clk) begin
    if (write_reset || (COMMIT && write_rewind))
      write_pointer <= commit_pointer;
    else if (write_taken)
      write_pointer <= write_pointer + 1'b1;

    if (!COMMIT && write_taken) begin
      commit_pointer <= write_pointer + 1'b1;
      commit_gray    <= to_gray(write_pointer + 1'b1);
    end else if (COMMIT && write_commit && !write_reset)
      commit_pointer <= write_pointer + P'(write_taken);
  end

  // read side
  // the pointer after the next word is kept in a flop, so that a read moves the RAM address
  // without a carry chain
  logic [P-1:0] read_pointer = '0;
  logic [P-1:0] read_pointer_plus = P'(1);
  logic [P-1:0] commit_gray_synced;
  logic [P-1:0] commit_pointer_decoded = '0;
  logic [P-1:0] commit_pointer_copied;
  logic [P-1:0] commit_pointer_synced;
  logic         commit_copy_update;

  skn_sync #(.WIDTH(P)) commit_pointer_sync (.clk(read_clk), .d(commit_gray), .q(commit_gray_synced));

  always_ff @(posedge read_clk)
    commit_pointer_decoded <= from_gray(commit_gray_synced);

  // A commit moves the pointer by up to a whole frame, which a gray code cannot carry in one
  // step, so with COMMIT the pointer crosses through a handshake and the read side only ever sees
  // a commit point. The gray path is then left without a load, and without COMMIT the handshake.
  skn_handshake #(.WIDTH(P)) commit_copy (
    .source_clk       (write_clk),
    .source_data      (commit_pointer),
    .destination_clk  (read_clk),
    .destination_data (commit_pointer_copied),
    .destination_update(commit_copy_update)
  );

  assign commit_pointer_synced = COMMIT ? commit_pointer_copied : commit_pointer_decoded;

  // A word is waiting when the pointer trails the commit point of the cycle before, or when the
  // commit point has just moved, since it never lands on the pointer. Both are flops, which keeps
  // the pointer compare off the read address. Each copy of the pointer carries a new value.
  logic behind = 1'b0;
  logic commit_changed = 1'b0;

  wire stays_behind = read_pointer != commit_pointer_synced;
  wire moves_behind = read_pointer_plus != commit_pointer_synced;

  always_ff @(posedge read_clk) begin
    if (read_reset)
      behind <= !FLUSH && stays_behind;
    else if (memory_valid && memory_ready)
      behind <= moves_behind;
    else
      behind <= stays_behind;
    commit_changed <= from_gray(commit_gray_synced) != commit_pointer_decoded;
  end

  wire word_waiting = behind || (COMMIT ? commit_copy_update : commit_changed);

  assign memory_valid = word_waiting && !read_reset;
  assign memory_count = read_reset ? '0 : commit_pointer_synced - read_pointer;

  // both outcomes of the reader's ready are formed first, so that the ready, which comes last,
  // drives only the final multiplexer in front of the RAM address
  logic [P-1:0] read_next_plus;
  logic [P-1:0] read_held, read_held_plus, read_moved, read_moved_plus;

  always_comb begin
    if (read_reset) begin
      read_held      = FLUSH ? commit_pointer_synced : read_pointer;
      read_held_plus = FLUSH ? commit_pointer_synced + 1'b1 : read_pointer_plus;
    end else begin
      read_held      = read_pointer;
      read_held_plus = read_pointer_plus;
    end
    read_moved      = read_reset ? read_held : read_pointer_plus;
    read_moved_plus = read_reset ? read_held_plus : read_pointer_plus + 1'b1;
    read_next      = word_waiting && memory_ready ? read_moved : read_held;
    read_next_plus = word_waiting && memory_ready ? read_moved_plus : read_held_plus;
  end

  always_ff @(posedge read_clk) begin
    read_pointer      <= read_next;
    read_pointer_plus <= read_next_plus;
    read_gray         <= to_gray(read_next);
  end

  // With READ_STAGES the words leave through that many register stages, each an output and a
  // spare that takes the word already offered when the output stalls. The block RAM output then
  // drives only flops, a wide read can cross the die in steps, and the reader's ready reaches the
  // pointers only through the spares' flags. Each stage adds a cycle to every word.
  if (READ_STAGES > 0) begin : staged
    logic [READ_STAGES:0]            stage_valid, stage_ready;
    logic [READ_STAGES:0][WIDTH-1:0] stage_data;
    logic [READ_STAGES-1:0]          spare_valid;

    assign stage_valid[0] = memory_valid;
    assign stage_data[0]  = memory_data;
    assign memory_ready   = stage_ready[0];
    assign stage_ready[READ_STAGES] = read_ready;

    logic [WIDTH-1:0] last_next;

    for (genvar k = 0; k < READ_STAGES; k++) begin : level
      logic             output_valid = 1'b0, spare = 1'b0;
      logic [WIDTH-1:0] output_data, spare_data, output_next;
      logic             output_load;

      assign stage_ready[k] = !spare;
      assign output_load    = !read_reset && (!output_valid || stage_ready[k+1]);
      assign output_next    = !output_load ? output_data : spare ? spare_data : stage_data[k];

      always_ff @(posedge read_clk)
        if (read_reset) begin
          output_valid <= 1'b0;
          spare        <= 1'b0;
        end else if (output_load) begin
          output_valid <= spare || stage_valid[k];
          spare        <= 1'b0;
        end else if (stage_valid[k] && !spare) begin
          spare      <= 1'b1;
          spare_data <= stage_data[k];
        end

      always_ff @(posedge read_clk)
        output_data <= output_next;

      assign stage_valid[k+1] = output_valid;
      assign stage_data[k+1]  = output_data;
      assign spare_valid[k]   = spare;
      if (k == READ_STAGES - 1)
        assign last_next = output_next;
    end

    // the word that read_data shows in the next cycle, for a reader that decodes it a cycle early
    assign read_valid     = stage_valid[READ_STAGES] && !read_reset;
    assign read_data      = stage_data[READ_STAGES];
    assign read_data_next = last_next;
    assign read_count = read_reset ? '0 : memory_count + P'($countones(stage_valid[READ_STAGES:1]))
                                          + P'($countones(spare_valid));
  end else begin : direct
    assign memory_ready = read_ready;
    assign read_valid   = memory_valid;
    assign read_data    = memory_data;
    assign read_count   = memory_count;

    // no look-ahead without a stage
    assign read_data_next = '0;
  end

endmodule
