module key_layout
  import skn_pkg::*;
(
  input  logic                  clk,
  input  schema_t               schema,
  input  logic                  load,

  output logic                  ready,
  output logic [7:0]            column_active,
  output logic [7:0]            column_string,
  output logic [7:0]            column_fits,
  output logic [7:0][6:0]       value_width,
  output logic [7:0][6:0]       field_shift,
  output logic [3:0]            string_active,
  output logic [3:0][2:0]       string_column,
  output logic [3:0][6:0]       string_width,
  output logic [3:0][6:0]       string_shift,
  output logic [3:0]            string_fits,
  output logic [3:0]            string_descending,
  output logic [3:0]            string_nullable,
  output logic [3:0]            string_nulls_first
);

  function automatic logic [6:0] bit_length(input logic [13:0] value);
    logic [6:0] result;
    result = '0;
    for (int b = 0; b < 14; b++)
      if (value[b])
        result = 7'(b + 1);
    return result;
  endfunction

  function automatic logic [6:0] value_bits(input column_t entry);
    return entry.kind == KIND_STRING ? bit_length(entry.max_size) : entry.width;
  endfunction

  // column walk
  // the layout is rebuilt one column per cycle after each copy of the schema, which happens
  // only with the core empty, and the parser waits on ready. like the copy, it survives a core
  // reset. the walk also runs once after configuration for the initial copy
  // Each column takes four stages: read from the schema, its widths, its place in the key, and the
  // write of its fields. The place is registered ahead of the write, because the write fans out to
  // every column and string slot.
  logic        fetching = 1'b1;
  logic [3:0]  fetch_column = '0;
  logic        fetched = 1'b0;
  logic [2:0]  fetched_column;
  column_t     fetched_entry;
  logic        walking = 1'b0;
  logic [2:0]  column = '0;
  column_t     current;
  logic [6:0]  width;
  logic [7:0]  size;
  logic        alive = 1'b1;
  logic [10:0] position = '0;
  logic        placing = 1'b0;
  logic [2:0]  placed_column;
  logic        placed_active;
  logic        placed_string;
  logic [6:0]  placed_width;
  logic [10:0] placed_end;
  logic        placed_descending;
  logic        placed_nullable;
  logic        placed_nulls_first;
  logic [2:0]  strings = '0;

  // Ready falls in the cycle of the load itself. The load clears the string slots at once, and
  // the parser registers its ready from this flag, so a word taken in the next cycle would count
  // no lookup.
  assign ready = !load && !fetching && !fetched && !walking && !placing;

  // columns are read two cycles ahead, first from the schema and then with their value widths
  always_ff @(posedge clk)
    if (load) begin
      fetching     <= 1'b1;
      fetch_column <= '0;
      fetched      <= 1'b0;
      walking      <= 1'b0;
      placing      <= 1'b0;
    end else begin
      fetched <= fetching;
      walking <= fetched;
      placing <= walking;
      if (fetching) begin
        fetch_column   <= fetch_column + 4'd1;
        fetching       <= fetch_column != 4'd7;
        fetched_column <= fetch_column[2:0];
        fetched_entry  <= schema[fetch_column[2:0]];
      end
      if (fetched) begin
        column  <= fetched_column;
        current <= fetched_entry;
        width   <= value_bits(fetched_entry);
        size    <= 8'(value_bits(fetched_entry)) + 8'(fetched_entry.nullable);
      end
    end

  // field placement
  logic        active;
  logic [10:0] field_end;

  always_comb begin
    active    = alive && current.kind != KIND_NONE;
    field_end = position + 11'(active ? size : 8'd0);
  end

  always_ff @(posedge clk)
    if (load) begin
      alive    <= 1'b1;
      position <= '0;
    end else if (walking) begin
      alive    <= active;
      position <= field_end;

      placed_column      <= column;
      placed_active      <= active;
      placed_string      <= current.kind == KIND_STRING;
      placed_width       <= width;
      placed_end         <= field_end;
      placed_descending  <= current.descending;
      placed_nullable    <= current.nullable;
      placed_nulls_first <= current.nulls_first;
    end

  // field write
  logic       placed_fits;
  logic [6:0] placed_shift;

  always_comb begin
    placed_fits  = placed_end <= 11'd128;
    placed_shift = 7'(11'd128 - placed_end);
  end

  always_ff @(posedge clk)
    if (load) begin
      strings       <= '0;
      string_active <= '0;
    end else if (placing) begin
      column_active[placed_column] <= placed_active;
      column_string[placed_column] <= placed_string;
      column_fits[placed_column]   <= placed_fits;
      value_width[placed_column]   <= placed_width;
      field_shift[placed_column]   <= placed_shift;

      if (placed_active && placed_string && strings < 3'd4) begin
        strings <= strings + 3'd1;
        string_active[strings[1:0]]      <= 1'b1;
        string_column[strings[1:0]]      <= placed_column;
        string_width[strings[1:0]]       <= placed_width;
        string_shift[strings[1:0]]       <= placed_shift;
        string_fits[strings[1:0]]        <= placed_fits;
        string_descending[strings[1:0]]  <= placed_descending;
        string_nullable[strings[1:0]]    <= placed_nullable;
        string_nulls_first[strings[1:0]] <= placed_nulls_first;
      end
    end

endmodule
