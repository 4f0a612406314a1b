module row_parser
  import skn_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_ahead,
  input  logic [15:0]        now,

  // schema copy and its layout
  input  schema_t            schema,
  input  logic               layout_ready,
  input  logic [7:0]         column_active,
  input  logic [7:0]         column_string,
  input  logic [7:0]         column_fits,
  input  logic [7:0][6:0]    value_width,
  input  logic [7:0][6:0]    field_shift,
  input  logic [3:0]         string_active,
  input  logic [3:0][2:0]    string_column,
  input  logic               hold,

  // row fifo words
  input  logic               row_valid,
  output logic               row_ready,
  input  logic [143:0]       row_data,

  // reorder slot
  output logic               allocate_valid,
  input  logic               allocate_ready,
  input  logic [6:0]         allocate_slot,
  output logic [3:0]         allocate_pending,

  output logic               record_valid,
  output logic [6:0]         record_slot,
  output logic [127:0]       record_key,
  output logic [7:0]         record_range,
  output logic [3:0]         record_long,
  output logic [3:0]         record_pending,
  output logic [15:0]        record_arrival,

  // lookups
  output logic               lookup_valid,
  input  logic               lookup_ready,
  output logic [8:0]         lookup_tag,
  output logic [1:0]         lookup_dict,
  output logic [127:0]       lookup_value,

  output logic               busy,
  output logic               event_row,
  output logic               event_dropped
);

  localparam int QUEUE_DEPTH = 16;

  // row collection
  logic [1:0]     word_count;
  logic [31:0]    collect_descriptor;
  logic [511:136] collect_bytes;
  logic [15:0]    collect_arrival;

  logic first_word, take, start, start_ok;
  logic parse_valid;
  logic [1:0] group, word_count_next;

  assign first_word = row_data[143];
  assign take       = row_valid && row_ready;
  assign start      = take && word_count == 2'd3 && !first_word;

  assign event_row     = start;
  assign event_dropped = take && (first_word ? word_count != 2'd0 : word_count == 2'd0);

  always_comb
    if (take && first_word)
      word_count_next = 2'd1;
    else if (take && word_count != 2'd0)
      word_count_next = word_count + 2'd1;
    else
      word_count_next = word_count;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      word_count <= 2'd0;
    else
      word_count <= word_count_next;

  // The collection registers and the parse copy are loaded from every word offered and not only
  // from words taken, which keeps the reorder and queue space out of their enables. A word that
  // waits is offered again unchanged, so the last load is the one of the cycle it is taken. The
  // parse copy is also loaded with no word offered, so that its wide enable comes from local flops
  // only, and a start always loads it in its own cycle.
  logic offer_collect, offer_start;

  assign offer_collect = row_valid && (first_word || word_count == 2'd1 || word_count == 2'd2);
  assign offer_start   = word_count == 2'd3 && (!parse_valid || group == 2'd3);

  always_ff @(posedge clk)
    if (offer_collect) begin
      if (first_word) begin
        collect_descriptor     <= row_data[135:104];
        collect_bytes[511:408] <= row_data[103:0];
        collect_arrival        <= now;
      end else if (word_count == 2'd1)
        collect_bytes[407:272] <= row_data[135:0];
      else if (word_count == 2'd2)
        collect_bytes[271:136] <= row_data[135:0];
    end

  function automatic logic [5:0] length_of(input logic [31:0] descriptor, input logic [1:0] s);
    case (s)
      2'd0:    return descriptor[23:18];
      2'd1:    return descriptor[17:12];
      2'd2:    return descriptor[11:6];
      default: return descriptor[5:0];
    endcase
  endfunction

  // lookups the row will issue, counted at word 0 so that the start decision sees flops.
  // words wait while the layout is rebuilt, so the count always uses the layout in force
  logic [3:0] pending_first, long_first, pending_next, long_next;
  logic [2:0] lookups_first, lookups_needed;

  always_comb begin
    lookups_first = '0;
    for (int s = 0; s < STRING_COLUMNS; s++) begin
      pending_first[s] = string_active[s] && !row_data[128 + int'(string_column[s])];
      long_first[s]    = pending_first[s] && length_of(row_data[135:104], 2'(s)) > 6'd16;
      lookups_first   += 3'(pending_first[s]);
    end
  end

  always_ff @(posedge clk)
    if (offer_collect && first_word) begin
      pending_next   <= pending_first;
      long_next      <= long_first;
      lookups_needed <= lookups_first;
    end

  // parse stage: group g handles columns 2g and 2g+1 and string column g
  logic [511:0]   parse_row;
  logic [31:0]    parse_descriptor;
  logic [6:0]     parse_slot;
  logic [15:0]    parse_arrival;
  logic [3:0]     parse_pending, parse_long;
  logic [4:0]     lookup_space;

  // word ready
  // The ready is a flop, set a cycle ahead from the reorder room flag, the queue space and the
  // parse stage. It is used at word 3 only, so the cycle before saw no start, and the room and the
  // space can then only have grown and the parse stage only have moved on. A row starts only with
  // room for four lookups, which keeps a compare off the start path.
  // The ready is reset by the reset a cycle ahead of the parser's own, so that it is worked out in
  // the last cycle of the reset from state that still holds its reset values, and the port can take
  // a word in its first cycle out of reset.
  assign start_ok = allocate_ready && lookup_space >= 5'd4 && (!parse_valid || group[1]);

  always_ff @(posedge clk or posedge rst_ahead)
    if (rst_ahead)
      row_ready <= 1'b0;
    else
      row_ready <= !hold && layout_ready && (word_count_next != 2'd3 || start_ok);

  assign allocate_valid   = start;
  assign allocate_pending = pending_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_valid <= 1'b0;
      group       <= 2'd0;
    end else if (start) begin
      parse_valid <= 1'b1;
      group       <= 2'd0;
    end else if (parse_valid) begin
      parse_valid <= group != 2'd3;
      group       <= group + 2'd1;
    end

  always_ff @(posedge clk)
    if (offer_start) begin
      parse_row        <= {collect_bytes, row_data[135:0]};
      parse_descriptor <= collect_descriptor;
      parse_slot       <= allocate_slot;
      parse_arrival    <= collect_arrival;
      parse_pending    <= pending_next;
      parse_long       <= long_next;
    end

  // byte lanes
  // integer lane k holds row bytes k, 8+k .. 56+k and string lane k holds bytes k, 16+k .. 48+k.
  // every lane picks one entry, and the lanes are then rotated by the offset within the lane
  // count. the picks come a cycle early from the offsets
  typedef logic [7:0][2:0]  integer_pick_t;
  typedef logic [15:0][1:0] string_pick_t;

  function automatic integer_pick_t integer_pick(input logic [5:0] offset);
    integer_pick_t pick;
    for (int k = 0; k < 8; k++)
      pick[k] = offset[5:3] + 3'(3'(k) < offset[2:0]);
    return pick;
  endfunction

  function automatic string_pick_t string_pick(input logic [5:0] offset);
    string_pick_t pick;
    for (int k = 0; k < 16; k++)
      pick[k] = offset[5:4] + 2'(4'(k) < offset[3:0]);
    return pick;
  endfunction

  function automatic logic [7:0] row_byte(input logic [511:0] row, input int index);
    return row[511 - 8*index -: 8];
  endfunction

  function automatic logic [63:0] integer_lanes(input logic [511:0] row, input integer_pick_t pick);
    logic [7:0]      entry [8];
    logic [7:0][7:0] lanes;
    for (int k = 0; k < 8; k++) begin
      for (int e = 0; e < 8; e++)
        entry[e] = row_byte(row, 8*e + k);
      lanes[k] = entry[pick[k]];
    end
    return lanes;
  endfunction

  function automatic logic [127:0] string_lanes(input logic [511:0] row, input string_pick_t pick);
    logic [7:0]       entry [4];
    logic [15:0][7:0] lanes;
    for (int k = 0; k < 16; k++) begin
      for (int e = 0; e < 4; e++)
        entry[e] = row_byte(row, 16*e + k);
      lanes[k] = entry[pick[k]];
    end
    return lanes;
  endfunction

  // byte j of the rotated lanes is row byte offset + j, so an integer comes out little-endian
  function automatic logic [63:0] integer_rotate(input logic [7:0][7:0] lanes, input logic [2:0] rotate);
    if (rotate[0]) lanes = {lanes[0],   lanes[7:1]};
    if (rotate[1]) lanes = {lanes[1:0], lanes[7:2]};
    if (rotate[2]) lanes = {lanes[3:0], lanes[7:4]};
    return lanes;
  endfunction

  logic [2:0] column_a, column_b, column_s;

  assign column_a = {group, 1'b0};
  assign column_b = {group, 1'b1};
  assign column_s = string_column[group];

  logic [1:0]    group_next;
  integer_pick_t pick_a, pick_b;
  logic [2:0]    rotate_a, rotate_b;
  string_pick_t  pick_s;
  logic [3:0]    rotate_s;

  // offsets of each group
  // they are kept in flops, because the string column's offset takes two muxes in turn. the
  // schema and the layout change only while the parser waits for the layout, so a cycle of lag
  // is never seen
  logic [3:0][5:0] offset_a, offset_b, offset_s;

  always_ff @(posedge clk)
    for (int g = 0; g < 4; g++) begin
      offset_a[g] <= schema[2*g].offset;
      offset_b[g] <= schema[2*g + 1].offset;
      offset_s[g] <= schema[string_column[g]].offset;
    end

  // group wraps to 0 after the last one and rests there, so start need not be looked at
  assign group_next = parse_valid ? group + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    pick_a   <= integer_pick(offset_a[group_next]);
    rotate_a <= offset_a[group_next][2:0];
    pick_b   <= integer_pick(offset_b[group_next]);
    rotate_b <= offset_b[group_next][2:0];
    pick_s   <= string_pick(offset_s[group_next]);
    rotate_s <= offset_s[group_next][3:0];
  end

  typedef struct packed {
    logic        active;
    logic        is_string;
    logic        is_signed;
    logic        fits;
    logic        is_null;
    logic        nullable;
    logic        nulls_first;
    logic        descending;
    logic [6:0]  width;
    logic [6:0]  shift;
  } column_info_t;

  function automatic column_info_t column_info(input logic [2:0] i, input logic [31:0] descriptor);
    column_info_t info;
    info.active      = column_active[i];
    info.is_string   = column_string[i];
    info.is_signed   = schema[i].kind == KIND_SIGNED;
    info.fits        = column_fits[i];
    info.is_null     = descriptor[5'(24 + i)];
    info.nullable    = schema[i].nullable;
    info.nulls_first = schema[i].nulls_first;
    info.descending  = schema[i].descending;
    info.width       = value_width[i];
    info.shift       = field_shift[i];
    return info;
  endfunction

  typedef struct packed {
    logic [1:0]  group;
    logic [6:0]  slot;
    logic [15:0] arrival;
    logic [3:0]  long_string;
    logic [3:0]  pending;
  } row_info_t;

  // the stages below run without stalls, since the reorder slot and the queue space were
  // taken at the start. each wide mux gets its own stage, because a mapper that sees two of
  // them in one cone merges them into much larger logic

  // value mask of a declared width
  function automatic logic [63:0] mask_of(input logic [6:0] width);
    logic [7:0]  bits;
    logic [63:0] mask;
    for (int b = 0; b < 8; b++)
      bits[b] = 3'(b) < width[2:0];
    for (int j = 0; j < 8; j++)
      mask[8*j +: 8] = width[6] || 3'(j) < width[5:3] ? 8'hff : 3'(j) == width[5:3] ? bits : 8'h00;
    return mask;
  endfunction

  // lane picks
  logic          s1_valid;
  row_info_t     s1_info;
  column_info_t  s1_column_a, s1_column_b;
  logic [63:0]   s1_lanes_a, s1_lanes_b;
  logic [63:0]   s1_mask_a, s1_mask_b;
  logic [2:0]    s1_rotate_a, s1_rotate_b;
  logic [127:0]  s1_lanes_s;
  logic [3:0]    s1_rotate_s;
  logic [5:0]    s1_length;
  logic [1:0]    s1_dict;
  logic          s1_lookup;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s1_valid <= 1'b0;
    else
      s1_valid <= parse_valid;

  always_ff @(posedge clk) begin
    s1_info     <= '{group, parse_slot, parse_arrival, parse_long, parse_pending};
    s1_column_a <= column_info(column_a, parse_descriptor);
    s1_column_b <= column_info(column_b, parse_descriptor);
    s1_lanes_a  <= integer_lanes(parse_row, pick_a);
    s1_mask_a   <= mask_of(value_width[column_a]);
    s1_mask_b   <= mask_of(value_width[column_b]);
    s1_lanes_b  <= integer_lanes(parse_row, pick_b);
    s1_rotate_a <= rotate_a;
    s1_rotate_b <= rotate_b;
    s1_lanes_s  <= string_lanes(parse_row, pick_s);
    s1_rotate_s <= rotate_s;
    s1_length   <= length_of(parse_descriptor, group);
    s1_dict     <= schema[column_s].dictionary;
    s1_lookup   <= parse_valid && parse_pending[group];
  end

  // lane rotation, the string in two steps
  logic             s2_valid;
  row_info_t        s2_info;
  column_info_t     s2_column_a, s2_column_b;
  logic [63:0]      s2_value_a, s2_value_b;
  logic [63:0]      s2_mask_a, s2_mask_b;
  logic [15:0][7:0] s2_string;
  logic [1:0]       s2_rotate_s;
  logic [5:0]       s2_length;
  logic [1:0]       s2_dict;
  logic             s2_lookup;
  logic [15:0][7:0] string_turned;

  always_comb begin
    string_turned = s1_lanes_s;
    if (s1_rotate_s[0]) string_turned = {string_turned[0],   string_turned[15:1]};
    if (s1_rotate_s[1]) string_turned = {string_turned[1:0], string_turned[15:2]};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;

  always_ff @(posedge clk) begin
    s2_info     <= s1_info;
    s2_column_a <= s1_column_a;
    s2_column_b <= s1_column_b;
    s2_value_a  <= integer_rotate(s1_lanes_a, s1_rotate_a);
    s2_value_b  <= integer_rotate(s1_lanes_b, s1_rotate_b);
    s2_mask_a   <= s1_mask_a;
    s2_mask_b   <= s1_mask_b;
    s2_string   <= string_turned;
    s2_rotate_s <= s1_rotate_s[3:2];
    s2_length   <= s1_length;
    s2_dict     <= s1_dict;
    s2_lookup   <= s1_lookup;
  end

  typedef struct packed {
    logic        range;
    logic [6:0]  shift;
    logic [64:0] field;
  } formatted_t;

  // range check, then formatting
  typedef struct packed {
    column_info_t column;
    logic [63:0]  mask;
    logic [63:0]  value;
    logic         over;
  } checked_t;

  function automatic checked_t check(input column_info_t column, input logic [63:0] mask,
                                     input logic [63:0] value);
    checked_t    result;
    logic [63:0] span;
    span = column.is_signed ? (value ^ {64{value[63]}}) & ~(mask >> 1) : value & ~mask;
    return '{column, mask, value, span != 0};
  endfunction

  function automatic formatted_t format(input checked_t checked);
    formatted_t   result;
    column_info_t column;
    logic [63:0]  value, low_mask, top_bit;
    logic [64:0]  null_position;
    logic         null_bit;

    column   = checked.column;
    value    = checked.value;
    low_mask = checked.mask;
    top_bit  = low_mask & ~(low_mask >> 1);

    if (checked.over)
      value = column.is_signed && value[63] ? 64'd0 : low_mask;
    else if (column.is_signed)
      value = (value ^ top_bit) & low_mask;
    else
      value = value & low_mask;

    if (column.descending)
      value ^= low_mask;
    if (column.is_null)
      value = '0;

    null_bit      = column.nullable && (column.is_null ? !column.nulls_first : column.nulls_first);
    null_position = {low_mask, 1'b1} & ~{1'b0, low_mask};

    result.field = {1'b0, value} | (null_bit ? null_position : 65'd0);
    result.shift = column.shift;
    result.range = checked.over && column.active && !column.is_null && !column.is_string;

    // string fields, null bit included, are left to the packer
    if (!column.active || !column.fits || column.is_string)
      result.field = '0;
    return result;
  endfunction

  logic        s3_valid, s4_valid;
  row_info_t   s3_info, s4_info;
  checked_t    s3_a, s3_b;
  formatted_t  s4_a, s4_b;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end

  always_ff @(posedge clk) begin
    s3_info <= s2_info;
    s3_a    <= check(s2_column_a, s2_mask_a, s2_value_a);
    s3_b    <= check(s2_column_b, s2_mask_b, s2_value_b);
    s4_info <= s3_info;
    s4_a    <= format(s3_a);
    s4_b    <= format(s3_b);
  end

  logic [15:0][7:0] string_final;
  logic [127:0]     string_value;

  always_comb begin
    string_final = s2_string;
    if (s2_rotate_s[0]) string_final = {string_final[3:0], string_final[15:4]};
    if (s2_rotate_s[1]) string_final = {string_final[7:0], string_final[15:8]};
    for (int j = 0; j < 16; j++)
      string_value[127 - 8*j -: 8] = 6'(j) < s2_length ? string_final[j] : 8'd0;
  end

  // placement into the key in three steps: bits, then bytes by 0 to 3, then words of 4 bytes
  typedef struct packed {
    logic        range;
    logic [3:0]  shift;
    logic [71:0] field;
  } bit_placed_t;

  typedef struct packed {
    logic        range;
    logic [1:0]  shift;
    logic [95:0] field;
  } byte_placed_t;

  function automatic bit_placed_t place_bits(input formatted_t formatted);
    return '{formatted.range, formatted.shift[6:3], 72'(formatted.field) << formatted.shift[2:0]};
  endfunction

  function automatic byte_placed_t place_bytes(input bit_placed_t placed);
    return '{placed.range, placed.shift[3:2], 96'(placed.field) << {placed.shift[1:0], 3'd0}};
  endfunction

  logic         s5_valid, s6_valid;
  row_info_t    s5_info, s6_info;
  bit_placed_t  s5_a, s5_b;
  byte_placed_t s6_a, s6_b;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end

  always_ff @(posedge clk) begin
    s5_info <= s4_info;
    s5_a    <= place_bits(s4_a);
    s5_b    <= place_bits(s4_b);
    s6_info <= s5_info;
    s6_a    <= place_bytes(s5_a);
    s6_b    <= place_bytes(s5_b);
  end

  logic [127:0] placed_a, placed_b;

  assign placed_a = 128'(s6_a.field) << {s6_a.shift, 5'd0};
  assign placed_b = 128'(s6_b.field) << {s6_b.shift, 5'd0};

  always_ff @(posedge clk or posedge rst)
    if (rst)
      record_valid <= 1'b0;
    else
      record_valid <= s6_valid && s6_info.group == 2'd3;

  always_ff @(posedge clk)
    if (s6_valid) begin
      record_key <= (s6_info.group == 2'd0 ? 128'd0 : record_key) | placed_a | placed_b;
      if (s6_info.group == 2'd0)
        record_range <= '0;
      record_range[{s6_info.group, 1'b0}] <= s6_a.range;
      record_range[{s6_info.group, 1'b1}] <= s6_b.range;
      record_slot    <= s6_info.slot;
      record_arrival <= s6_info.arrival;
      record_long    <= s6_info.long_string;
      record_pending <= s6_info.pending;
    end

  // lookup queue
  logic [138:0] queue [QUEUE_DEPTH];
  logic [4:0]   queue_write, queue_read;
  logic         pop;

  assign pop = lookup_valid && lookup_ready;

  always_ff @(posedge clk)
    if (s2_lookup)
      queue[queue_write[3:0]] <= {s2_info.slot, s2_info.group, s2_dict, string_value};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      queue_write  <= '0;
      queue_read   <= '0;
      lookup_space <= 5'(QUEUE_DEPTH);
    end else begin
      if (s2_lookup)
        queue_write <= queue_write + 5'd1;
      if (pop)
        queue_read <= queue_read + 5'd1;
      lookup_space <= lookup_space + 5'(pop) - (start ? 5'(lookups_needed) : 5'd0);
    end

  assign lookup_valid = queue_write != queue_read;
  assign {lookup_tag, lookup_dict, lookup_value} = queue[queue_read[3:0]];

  assign busy = word_count != 2'd0 || parse_valid || s1_valid || s2_valid || s3_valid || s4_valid
                || s5_valid || s6_valid || record_valid || lookup_valid;

endmodule
