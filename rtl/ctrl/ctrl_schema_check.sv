module ctrl_schema_check
  import skn_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [7:0][19:0] column,
  input  logic [3:0][13:0] string_max,
  input  logic             image_valid,
  input  logic [3:0][13:0] image_sizes,

  output logic             busy,
  output logic             done,
  output logic [1:0]       status,
  output logic [10:0]      total,

  // accepted schema, written one column a cycle at the end of the check
  output logic             write_enable,
  output logic [2:0]       write_index,
  output column_t          write_column,
  output logic [3:0][13:0] dictionary_limit
);

  localparam logic [1:0] COMMIT_OK        = 2'd0;
  localparam logic [1:0] COMMIT_TOO_WIDE  = 2'd1;
  localparam logic [1:0] COMMIT_BAD_FIELD = 2'd2;

  function automatic logic [3:0] bit_length(input logic [13:0] value);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 14; i++)
      if (value[i])
        result = 4'(i + 1);
    return result;
  endfunction

  // The columns pass twice through a four-stage pipeline (fetch, decode, measure, sum), the
  // second time only for an accepted schema, and the verdict takes two cycles between the
  // passes. The staged registers cannot change meanwhile, because the register bus waits for
  // the check.
  logic        issuing;
  logic        second_pass;
  logic [2:0]  index;

  // fetch
  logic        fetch_valid, fetch_pass;
  logic [2:0]  fetch_index;
  logic [19:0] fetched;

  always_ff @(posedge clk) begin
    fetch_index <= index;
    fetch_pass  <= second_pass;
    fetched     <= column[index];
  end

  // decode
  logic        active;
  logic [2:0]  strings;

  wire [1:0]  fetched_kind = fetched[1:0];
  wire        fetched_live = active && fetched_kind != KIND_NONE;
  wire        fetched_string = fetched_kind == KIND_STRING;

  logic        decode_valid, decode_pass, decode_live, decode_string, decode_fifth, decode_empty;
  logic [2:0]  decode_index;
  logic [13:0] decode_maximum;
  logic [19:0] decoded;

  always_ff @(posedge clk) begin
    decode_index   <= fetch_index;
    decode_pass    <= fetch_pass;
    decode_live    <= fetched_live;
    decode_string  <= fetched_string;
    decode_fifth   <= strings == 3'd4;
    decode_empty   <= fetch_index == 3'd0 && fetched_kind == KIND_NONE;
    // a fifth string column has no STRING_MAX and counts as zero bits
    decode_maximum <= strings < 3'd4 ? string_max[strings[1:0]] : 14'd0;
    decoded        <= fetched;
  end

  // measure
  wire [1:0]  kind       = decoded[1:0];
  wire [6:0]  width      = decoded[11:5];
  wire [5:0]  offset     = decoded[17:12];
  wire [1:0]  dictionary = decoded[19:18];

  wire [6:0]  value_bits = decode_string ? 7'(bit_length(decode_maximum)) : width;
  wire        field_bad  = decode_string ? decode_fifth || decode_maximum == 14'd0 || offset > 6'd48
                                         : width == 7'd0 || width > 7'd64 || offset > 6'd56;

  column_t converted;

  always_comb begin
    converted = '0;
    if (decode_live) begin
      converted.kind        = column_kind_t'(kind);
      converted.descending  = decoded[2];
      converted.nullable    = decoded[3];
      converted.nulls_first = decoded[4];
      converted.width       = width;
      converted.offset      = offset;
      converted.dictionary  = dictionary;
      converted.max_size    = decode_string ? decode_maximum : 14'd0;
    end
  end

  logic        measure_valid, measure_pass, measure_last, measure_bad, measure_limits;
  logic [2:0]  measure_index;
  logic [7:0]  measure_bits;
  logic [13:0] measure_maximum;
  logic [1:0]  measure_dictionary;
  column_t     measure_column;

  always_ff @(posedge clk) begin
    measure_index      <= decode_index;
    measure_pass       <= decode_pass;
    measure_last       <= decode_index == 3'd7;
    measure_bad        <= decode_live && field_bad || decode_empty;
    measure_bits       <= decode_live ? 8'(decoded[3]) + 8'(value_bits) : 8'd0;
    measure_limits     <= decode_live && decode_string && !decode_fifth;
    measure_maximum    <= decode_maximum;
    measure_dictionary <= dictionary;
    measure_column     <= converted;
  end

  // sum, then the verdict
  logic [10:0]      total_sum;
  logic [3:0][13:0] limit_sum;
  logic             bad;
  logic             judge, verdict;
  logic             too_wide, image_bad;

  wire [1:0] verdict_status = bad || image_bad ? COMMIT_BAD_FIELD :
                              too_wide ? COMMIT_TOO_WIDE : COMMIT_OK;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy          <= 1'b0;
      done          <= 1'b0;
      issuing       <= 1'b0;
      second_pass   <= 1'b0;
      index         <= '0;
      fetch_valid   <= 1'b0;
      decode_valid  <= 1'b0;
      measure_valid <= 1'b0;
      active        <= 1'b0;
      strings       <= '0;
      bad           <= 1'b0;
      total_sum     <= '0;
      limit_sum     <= '0;
      judge         <= 1'b0;
      verdict       <= 1'b0;
      too_wide      <= 1'b0;
      image_bad     <= 1'b0;
      status        <= '0;
      total         <= '0;
      write_enable  <= 1'b0;
    end else begin
      done          <= 1'b0;
      write_enable  <= 1'b0;
      judge         <= 1'b0;
      verdict       <= 1'b0;
      fetch_valid   <= issuing;
      decode_valid  <= fetch_valid;
      measure_valid <= decode_valid;

      if (start && !busy) begin
        busy        <= 1'b1;
        issuing     <= 1'b1;
        second_pass <= 1'b0;
        index       <= '0;
        active      <= 1'b1;
        strings     <= '0;
        bad         <= 1'b0;
        total_sum   <= '0;
        limit_sum   <= {4{14'h3FFF}};
      end

      if (issuing) begin
        index <= index + 1'b1;
        if (index == 3'd7)
          issuing <= 1'b0;
      end

      if (fetch_valid) begin
        if (fetched_kind == KIND_NONE)
          active <= 1'b0;
        if (fetched_live && fetched_string && strings < 3'd4)
          strings <= strings + 3'd1;
      end

      if (measure_valid && !measure_pass) begin
        total_sum <= total_sum + 11'(measure_bits);
        if (measure_bad)
          bad <= 1'b1;
        for (int d = 0; d < 4; d++)
          if (measure_limits && measure_dictionary == 2'(d) && measure_maximum < limit_sum[d])
            limit_sum[d] <= measure_maximum;
        judge <= measure_last;
      end

      // declared sizes against the loaded dictionaries
      if (judge) begin
        too_wide  <= total_sum > 11'd128;
        image_bad <= 1'b0;
        for (int d = 0; d < 4; d++)
          if (image_valid && limit_sum[d] < image_sizes[d])
            image_bad <= 1'b1;
        verdict <= 1'b1;
      end

      if (verdict) begin
        status <= verdict_status;
        total  <= total_sum;
        if (verdict_status != COMMIT_OK) begin
          busy <= 1'b0;
          done <= 1'b1;
        end else begin
          issuing     <= 1'b1;
          second_pass <= 1'b1;
          active      <= 1'b1;
          strings     <= '0;
        end
      end

      if (measure_valid && measure_pass) begin
        write_enable <= 1'b1;
        if (measure_last) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end

  always_ff @(posedge clk) begin
    write_index  <= measure_index;
    write_column <= measure_column;
  end

  assign dictionary_limit = limit_sum;

endmodule
