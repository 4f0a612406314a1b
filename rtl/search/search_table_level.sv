module search_table_level
  import skn_pkg::*, search_pkg::*;
#(
  parameter int LEVEL = 0,
  parameter bit BLOCK = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  table_stage_t in_stage,
  input  logic [3:0]   in_index,
  output table_stage_t out_stage,
  output logic [3:0]   out_index,

  input  logic         write_enable,
  input  logic [1:0]   write_dict,
  input  logic [3:0]   write_index,
  input  logic [136:0] write_word,
  input  logic         mark_enable,
  input  logic         mark_value,
  input  logic         marks_clear,

  output logic         corrected,
  output logic         uncorrectable
);

  localparam int DEPTH = 4 << LEVEL;
  localparam int ABITS = 2 + LEVEL;

  function automatic logic [ABITS-1:0] slot_address(input logic [1:0] dict, input logic [3:0] index);
    return ABITS'({dict, 4'b0} >> (4 - LEVEL)) | ABITS'(index & 4'((1 << LEVEL) - 1));
  endfunction

  typedef struct packed {
    table_stage_t lookup;
    logic         active;
    logic         beyond;
    logic         marked;
    logic         capture;
    logic [13:0]  probe;
  } probe_t;

  // probe of this level
  logic             active;
  logic [13:0]      step;
  logic [13:0]      probe;
  logic [ABITS-1:0] read_address;
  logic [DEPTH-1:0] marks;

  always_comb begin
    active = in_stage.valid && !in_stage.done && 4'(LEVEL) < in_stage.height;
    step   = 14'd1 << (in_stage.height - 4'd1 - 4'(LEVEL));
    probe  = in_stage.position + step - 14'd1;
    read_address = slot_address(in_stage.dict, in_index);
  end

  // copies with their own check bits
  logic [136:0] raw_word;

  if (BLOCK) begin : block_copies
    (* no_rw_check, ram_style = "block" *)
    logic [143:0] copies [0:DEPTH-1];
    logic [143:0] stored;

    always_ff @(posedge clk)
      if (write_enable)
        copies[slot_address(write_dict, write_index)] <= {7'b0, write_word};

    always_ff @(posedge clk)
      stored <= copies[read_address];

    assign raw_word = stored[136:0];
  end else begin : distributed_copies
    // read without a register, so that the read and the syndrome share one stage
    (* ram_style = "distributed" *)
    logic [136:0] copies [0:DEPTH-1];

    always_ff @(posedge clk)
      if (write_enable)
        copies[slot_address(write_dict, write_index)] <= write_word;

    assign raw_word = copies[read_address];
  end

  // marks of copies whose source was uncorrectable
  logic [ABITS-1:0] mark_address;
  assign mark_address = slot_address(write_dict, write_index);

  // marks stay through a core reset like the copies they belong to
  initial marks = '0;

  always_ff @(posedge clk)
    if (marks_clear)
      marks <= '0;
    else if (mark_enable)
      marks[mark_address] <= mark_value;

  // read
  probe_t read_next;

  always_comb begin
    read_next.lookup  = in_stage;
    read_next.active  = active;
    read_next.beyond  = probe >= in_stage.size;
    read_next.marked  = marks[read_address];
    read_next.capture = in_stage.inject && in_stage.inject_level == 3'(LEVEL);
    read_next.probe   = probe;
  end

  // the block copies take two registers, the EBR's own and one more because the EBR output is
  // slow
  probe_t       word_stage;
  logic [136:0] word;

  if (BLOCK) begin : block_register
    probe_t read_stage;

    always_ff @(posedge clk) begin
      read_stage <= read_next;
      word_stage <= read_stage;
      word       <= raw_word;
      if (rst) begin
        read_stage.lookup.valid  <= 1'b0;
        read_stage.lookup.inject <= 1'b0;
        read_stage.active        <= 1'b0;
        read_stage.capture       <= 1'b0;
        word_stage.lookup.valid  <= 1'b0;
        word_stage.lookup.inject <= 1'b0;
        word_stage.active        <= 1'b0;
        word_stage.capture       <= 1'b0;
      end
    end
  end else begin : no_register
    assign word_stage = read_next;
    assign word       = raw_word;
  end

  // syndrome
  probe_t       check_stage;
  logic [136:0] check_word;
  syndrome_t    check;

  always_ff @(posedge clk) begin
    check_stage <= word_stage;
    check_word  <= word;
    check       <= syndrome_of(word);
    if (rst) begin
      check_stage.lookup.valid  <= 1'b0;
      check_stage.lookup.inject <= 1'b0;
      check_stage.active        <= 1'b0;
      check_stage.capture       <= 1'b0;
    end
  end

  // correction and compare in pieces
  decoded_t   fixed_next;
  logic [7:0] greater_next;
  logic [7:0] equal_next;

  search_correct corrector (
    .word  (check_word),
    .check,
    .fixed (fixed_next)
  );

  always_comb
    for (int c = 0; c < 8; c++) begin
      greater_next[c] = check_stage.lookup.value[16*c +: 16] > fixed_next.data[16*c +: 16];
      equal_next[c]   = check_stage.lookup.value[16*c +: 16] == fixed_next.data[16*c +: 16];
    end

  // a copy read for error injection takes the place of the value, the check bits that of the tag,
  // and leaves the table with the lookup stage
  probe_t      fix_stage;
  logic [7:0]  piece_greater;
  logic [7:0]  piece_equal;
  logic        word_corrected;
  logic        word_uncorrectable;
  logic [13:0] probe_above;
  logic        last;
  logic        capture_next;

  always_ff @(posedge clk) begin
    fix_stage          <= check_stage;
    piece_greater      <= greater_next;
    piece_equal        <= equal_next;
    word_corrected     <= fixed_next.corrected;
    word_uncorrectable <= fixed_next.uncorrectable;
    probe_above        <= check_stage.probe + 14'd1;
    last               <= 4'(LEVEL) + 4'd1 >= check_stage.lookup.height;
    capture_next       <= check_stage.lookup.inject && check_stage.lookup.inject_level == 3'(LEVEL + 1);
    if (check_stage.capture) begin
      fix_stage.lookup.value <= check_word[127:0];
      fix_stage.lookup.tag   <= check_word[136:128];
    end
    if (rst) begin
      fix_stage.lookup.valid  <= 1'b0;
      fix_stage.lookup.inject <= 1'b0;
      fix_stage.active        <= 1'b0;
    end
  end

  // decide
  logic         greater;
  logic         higher_equal;
  logic         checked;
  table_stage_t decided;

  always_comb begin
    greater      = 1'b0;
    higher_equal = 1'b1;
    for (int c = 7; c >= 0; c--) begin
      if (higher_equal && piece_greater[c])
        greater = 1'b1;
      higher_equal &= piece_equal[c];
    end
  end

  assign checked = fix_stage.active && !fix_stage.beyond;

  always_comb begin
    decided = fix_stage.lookup;
    if (fix_stage.lookup.valid && !fix_stage.lookup.done) begin
      if (!fix_stage.active)
        decided.done = 1'b1;
      else if (fix_stage.beyond)
        decided.path = {fix_stage.lookup.path[2:0], 1'b0};
      else if (word_uncorrectable || fix_stage.marked) begin
        decided.done          = 1'b1;
        decided.uncorrectable = 1'b1;
      end else if (&piece_equal) begin
        decided.done     = 1'b1;
        decided.found    = 1'b1;
        decided.position = fix_stage.probe;
      end else if (greater) begin
        decided.position = probe_above;
        decided.path     = {fix_stage.lookup.path[2:0], 1'b1};
      end else
        decided.path = {fix_stage.lookup.path[2:0], 1'b0};
      if (fix_stage.active && last)
        decided.done = 1'b1;
    end
  end

  // the next level reads its copies through its own index register
  always_ff @(posedge clk) begin
    out_stage     <= decided;
    out_index     <= capture_next ? fix_stage.lookup.inject_index : decided.path;
    corrected     <= checked && word_corrected && !fix_stage.marked;
    uncorrectable <= checked && (word_uncorrectable || fix_stage.marked);
    if (rst) begin
      out_stage.valid  <= 1'b0;
      out_stage.inject <= 1'b0;
      corrected        <= 1'b0;
      uncorrectable    <= 1'b0;
    end
  end

endmodule
