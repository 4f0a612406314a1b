module search_table_level
  import skn_pkg::*, search_pkg::*;
#(
  parameter int LEVEL = 0,
  parameter bit BLOCK = 0,
  parameter int SLICES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  table_stage_t in_stage,
  input  logic [5:0]   in_address [SLICES + 1],
  output table_stage_t out_stage,
  output logic [5:0]   out_address [SLICES + 1],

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

  // a stage in reset holds no lookup, injection or capture
  function automatic probe_t idle(input probe_t probe);
    idle                = probe;
    idle.lookup.valid   = 1'b0;
    idle.lookup.inject  = 1'b0;
    idle.active         = 1'b0;
    idle.capture        = 1'b0;
  endfunction

  // probe of this level
  logic             active;
  logic [13:0]      step;
  logic [13:0]      probe;
  logic [ABITS-1:0] read_address [SLICES + 1];
  logic [DEPTH-1:0] marks;

  always_comb begin
    active = in_stage.valid && !in_stage.done && 4'(LEVEL) < in_stage.height;
    step   = 14'd1 << (in_stage.height - 4'd1 - 4'(LEVEL));
    probe  = in_stage.position + step - 14'd1;
    for (int s = 0; s <= SLICES; s++)
      read_address[s] = slot_address(in_address[s][5:4], in_address[s][3:0]);
  end

  // copies with their own check bits, in slices that each read through their own address copy
  localparam int SLICE_WIDTH = (137 + SLICES - 1) / SLICES;

  logic [136:0] raw_word;

  for (genvar s = 0; s < SLICES; s++) begin : slices
    localparam int LOW   = s * SLICE_WIDTH;
    localparam int WIDTH = (LOW + SLICE_WIDTH > 137) ? 137 - LOW : SLICE_WIDTH;

    if (BLOCK) begin : block_copies
      (* no_rw_check, ram_style = "block" *)
      logic [WIDTH-1:0] copies [0:DEPTH-1];
      logic [WIDTH-1:0] stored;

      always_ff @(posedge clk)
        if (write_enable)
          copies[slot_address(write_dict, write_index)] <= write_word[LOW +: WIDTH];

      always_ff @(posedge clk)
        stored <= copies[read_address[s]];

      assign raw_word[LOW +: WIDTH] = stored;
    end else begin : distributed_copies
      // read without a register, so that the read and the syndrome share one stage
      (* ram_style = "distributed" *)
      logic [WIDTH-1:0] copies [0:DEPTH-1];

      always_ff @(posedge clk)
        if (write_enable)
          copies[slot_address(write_dict, write_index)] <= write_word[LOW +: WIDTH];

      assign raw_word[LOW +: WIDTH] = copies[read_address[s]];
    end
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
    read_next.marked  = marks[read_address[SLICES]];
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
        read_stage <= idle(read_next);
        word_stage <= idle(read_stage);
      end
    end
  end else begin : no_register
    assign word_stage = read_next;
    assign word       = raw_word;
  end

  // syndrome in a part for each slice, registered beside the slice
  probe_t       check_stage;
  logic [136:0] check_word;
  syndrome_t    part_next [SLICES];
  syndrome_t    check_part [SLICES];

  always_comb
    for (int s = 0; s < SLICES; s++) begin
      part_next[s] = '0;
      for (int i = s * SLICE_WIDTH; i < (s + 1) * SLICE_WIDTH && i < 137; i++)
        if (word[i]) begin
          if (i < ENTRY_BITS)
            part_next[s].syndrome ^= data_position(i);
          else if (i < 136)
            part_next[s].syndrome[i - ENTRY_BITS] ^= 1'b1;
          part_next[s].parity ^= 1'b1;
        end
    end

  always_ff @(posedge clk) begin
    check_stage <= word_stage;
    check_word  <= word;
    check_part  <= part_next;
    if (rst)
      check_stage <= idle(word_stage);
  end

  // correction, registered before the compare
  // the corrector gets a parity of one and, for a word without a parity error, a syndrome whose
  // high nibble no data bit has, so that the parity does not fan out to all 128 bits
  syndrome_t check;
  syndrome_t flip;
  decoded_t  fixed_next;

  always_comb begin
    check = check_part[0] ^ check_part[1] ^ check_part[2] ^ check_part[3];
    flip  = {1'b1, check.syndrome[7:4] | {4{!check.parity}}, check.syndrome[3:0]};
  end

  search_correct corrector (
    .word  (check_word),
    .check (flip),
    .fixed (fixed_next)
  );

  // the copy read for error injection takes the place of the value, the check bits that of the tag,
  // and leaves the table with the lookup stage
  probe_t       compare_next;
  probe_t       compare_stage;
  logic [127:0] compare_data;
  syndrome_t    compare_check;

  always_comb begin
    compare_next = check_stage;
    if (check_stage.capture) begin
      compare_next.lookup.value = check_word[127:0];
      compare_next.lookup.tag   = check_word[136:128];
    end
  end

  always_ff @(posedge clk) begin
    compare_stage <= rst ? idle(compare_next) : compare_next;
    compare_data  <= fixed_next.data;
    compare_check <= check;
  end

  // Compare in pieces, joined into an upper and a lower half before the register. The order is a
  // less-than, which maps to a carry chain alone, and is taken in 32-bit pieces; equality stays in
  // 16-bit pieces because its LUT tree is deeper than the chain.
  logic [3:0] greater_next;
  logic [7:0] equal_next;
  logic       upper_greater_next, upper_equal_next, lower_greater_next, lower_equal_next;

  always_comb begin
    for (int c = 0; c < 4; c++)
      greater_next[c] = compare_data[32*c +: 32] < compare_stage.lookup.value[32*c +: 32];
    for (int c = 0; c < 8; c++)
      equal_next[c] = compare_stage.lookup.value[16*c +: 16] == compare_data[16*c +: 16];
    upper_greater_next = greater_next[3] || &equal_next[7:6] && greater_next[2];
    upper_equal_next   = &equal_next[7:4];
    lower_greater_next = greater_next[1] || &equal_next[3:2] && greater_next[0];
    lower_equal_next   = &equal_next[3:0];
  end

  // the decision's conditions other than the compare
  logic open;
  logic checking;
  logic broken;

  always_comb begin
    open     = compare_stage.lookup.valid && !compare_stage.lookup.done;
    checking = open && compare_stage.active && !compare_stage.beyond;
    broken   = compare_stage.marked
               || (compare_check.parity ? compare_check.syndrome > 8'd136
                                        : compare_check.syndrome != 0);
  end

  probe_t      fix_stage;
  logic        upper_greater, upper_equal, lower_greater, lower_equal;
  logic [13:0] probe_above;
  logic        comparing;
  logic        passing;
  logic        ending;
  logic        failing;
  logic        capture_next;
  logic        corrected_next;

  always_ff @(posedge clk) begin
    fix_stage          <= compare_stage;
    upper_greater      <= upper_greater_next;
    upper_equal        <= upper_equal_next;
    lower_greater      <= lower_greater_next;
    lower_equal        <= lower_equal_next;
    probe_above        <= compare_stage.probe + 14'd1;
    comparing          <= checking && !broken;
    passing            <= open && compare_stage.active && compare_stage.beyond;
    ending             <= open && (!compare_stage.active || checking && broken
                                   || 4'(LEVEL) + 4'd1 >= compare_stage.lookup.height);
    failing            <= checking && broken;
    capture_next       <= compare_stage.lookup.inject
                          && compare_stage.lookup.inject_level == 3'(LEVEL + 1);
    corrected_next     <= checking && compare_check.parity && compare_check.syndrome <= 8'd136
                          && !compare_stage.marked;
    if (rst) begin
      fix_stage               <= idle(compare_stage);
      comparing               <= 1'b0;
      passing                 <= 1'b0;
      ending                  <= 1'b0;
      failing                 <= 1'b0;
      corrected_next          <= 1'b0;
    end
  end

  // decide from the two halves
  logic         greater;
  (* keep *)
  logic         found;
  (* keep *)
  logic         advance;
  (* keep *)
  logic         shift;
  table_stage_t decided;

  always_comb begin
    greater       = upper_greater || upper_equal && lower_greater;
    found         = comparing && upper_equal && lower_equal;
    advance       = comparing && greater;
    shift         = comparing ? !(upper_equal && lower_equal) : passing;
  end

  always_comb begin
    decided = fix_stage.lookup;
    if (shift)
      decided.path = {fix_stage.lookup.path[2:0], advance};
    if (found) begin
      decided.done     = 1'b1;
      decided.found    = 1'b1;
      decided.position = fix_stage.probe;
    end else if (advance)
      decided.position = probe_above;
    if (ending)
      decided.done = 1'b1;
    if (failing)
      decided.uncorrectable = 1'b1;
  end

  // the next level's read addresses, one copy a slice and one for the marks; the new path bit is
  // taken from the compare alone, because the next level reads nothing for a lookup that ends here
  search_copies #(.WIDTH(6), .COPIES(SLICES + 1)) address_copies (
    .clk,
    .d   ({fix_stage.lookup.dict,
           capture_next ? fix_stage.lookup.inject_index
                        : {fix_stage.lookup.path[2:0], greater && !fix_stage.beyond}}),
    .q   (out_address)
  );

  always_ff @(posedge clk) begin
    out_stage     <= decided;
    corrected     <= corrected_next;
    uncorrectable <= failing;
    if (rst) begin
      out_stage.valid  <= 1'b0;
      out_stage.inject <= 1'b0;
      corrected        <= 1'b0;
      uncorrectable    <= 1'b0;
    end
  end

endmodule
