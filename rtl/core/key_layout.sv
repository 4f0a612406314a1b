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

  // column walk
  // the layout is rebuilt one column per cycle after each copy of the schema, which happens
  // only with the core empty, and the parser waits on ready. like the copy, it survives a core
  // reset. the walk also runs once after configuration for the initial copy
  logic        fetching = 1'b1;
  logic [3:0]  fetch_column = '0;
  logic        fetched = 1'b0;
  logic [2:0]  fetched_column;
  column_t     fetched_entry;
  logic        walking = 1'b0;
  logic [2:0]  column = '0;
  column_t     current;
  logic [6:0]  width;
  logic [2:0]  strings = '0;
  logic        alive = 1'b1;
  logic [10:0] position = '0;

  assign ready = !fetching && !fetched && !walking;

  // columns are read two cycles ahead, first from the schema and then with their value widths
  always_ff @(posedge clk)
    if (load) begin
      fetching     <= 1'b1;
      fetch_column <= '0;
      fetched      <= 1'b0;
      walking      <= 1'b0;
    end else begin
      fetched <= fetching;
      walking <= fetched;
      if (fetching) begin
        fetch_column   <= fetch_column + 4'd1;
        fetching       <= fetch_column != 4'd7;
        fetched_column <= fetch_column[2:0];
        fetched_entry  <= schema[fetch_column[2:0]];
      end
      if (fetched) begin
        column  <= fetched_column;
        current <= fetched_entry;
        width   <= fetched_entry.kind == KIND_STRING ? bit_length(fetched_entry.max_size)
                                                     : fetched_entry.width;
      end
    end

  logic        active;
  logic [7:0]  field_width;
  logic [10:0] field_end;

  always_comb begin
    active      = alive && current.kind != KIND_NONE;
    field_width = active ? 8'(width) + 8'(current.nullable) : 8'd0;
    field_end   = position + 11'(field_width);
  end

  always_ff @(posedge clk)
    if (load) begin
      strings       <= '0;
      alive         <= 1'b1;
      position      <= '0;
      string_active <= '0;
    end else if (walking) begin
      alive    <= active;
      position <= field_end;

      column_active[column] <= active;
      column_string[column] <= current.kind == KIND_STRING;
      column_fits[column]   <= field_end <= 11'd128;
      value_width[column]   <= width;
      field_shift[column]   <= 7'(11'd128 - field_end);

      if (active && current.kind == KIND_STRING && strings < 3'd4) begin
        strings <= strings + 3'd1;
        string_active[strings[1:0]]      <= 1'b1;
        string_column[strings[1:0]]      <= column;
        string_width[strings[1:0]]       <= width;
        string_shift[strings[1:0]]       <= 7'(11'd128 - field_end);
        string_fits[strings[1:0]]        <= field_end <= 11'd128;
        string_descending[strings[1:0]]  <= current.descending;
        string_nullable[strings[1:0]]    <= current.nullable;
        string_nulls_first[strings[1:0]] <= current.nulls_first;
      end
    end

endmodule
