module key_packer
  import skn_pkg::*;
  import core_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        string_active,
  input  logic [3:0][2:0]   string_column,
  input  logic [3:0][6:0]   string_width,
  input  logic [3:0][6:0]   string_shift,
  input  logic [3:0]        string_fits,
  input  logic [3:0]        string_descending,
  input  logic [3:0]        string_nullable,
  input  logic [3:0]        string_nulls_first,
  input  logic              store_valid,

  input  logic              job_valid,
  output logic              job_ready,
  input  released_t         job,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [143:0]      out_data,
  output logic [15:0]       out_row,
  output logic [15:0]       out_arrival,
  output logic              idle
);

  // two string columns per cycle, in lanes 0 and 1, straight from the release register
  logic step;

  typedef struct packed {
    logic [7:0]  miss;
    logic [3:0]  long_string;
    logic        uncorrectable;
    logic        invalid;
    logic [15:0] row;
    logic [15:0] arrival;
  } row_flags_t;

  logic             bits_valid, bits_first, bits_last;
  logic [1:0][21:0] bits_field;
  logic [1:0][3:0]  bits_shift;
  logic [127:0]     bits_key;
  row_flags_t       bits_flags;
  logic             bytes_valid, bytes_first, bytes_last;
  logic [1:0][45:0] bytes_field;
  logic [1:0][1:0]  bytes_shift;
  row_flags_t       bytes_flags;

  logic [127:0]    key;
  logic            stall;

  // a finished key that cannot leave holds the whole pipeline, and a job is taken at its last step
  assign stall     = bytes_valid && bytes_last && out_valid && !out_ready;
  assign job_ready = !rst && !stall && step;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      step <= 1'b0;
    else if (!stall)
      step <= job_valid && !step;

  // The store's valid flag crosses the die from the search write unit, so it is copied here. It
  // changes only while the core is empty, at a load's start and end, so the copy's cycle of delay
  // never meets a job.
  logic store_valid_copy = 1'b0;

  always_ff @(posedge clk)
    store_valid_copy <= store_valid;

  // flags of the row, known from the job alone
  logic       job_invalid, job_uncorrectable;
  logic [7:0] job_miss;

  always_comb begin
    job_invalid = !store_valid_copy;
    for (int s = 0; s < STRING_COLUMNS; s++)
      job_invalid |= job.pending[s] && job.result[s].invalid;

    job_miss          = job.range;
    job_uncorrectable = 1'b0;
    for (int s = 0; s < STRING_COLUMNS; s++)
      if (string_active[s]) begin
        if (job_invalid || job.pending[s] && !job.result[s].found)
          job_miss[string_column[s]] = 1'b1;
        if (job.pending[s] && job.result[s].uncorrectable)
          job_uncorrectable = 1'b1;
      end
    job_uncorrectable &= !job_invalid;
  end

  function automatic logic [14:0] field_of(input logic [1:0] s, input result_t result,
                                           input logic lookup, input logic invalid);
    logic [13:0] value_mask, value;
    logic [14:0] field;
    for (int b = 0; b < 14; b++)
      value_mask[b] = 4'(b) < string_width[s][3:0] || string_width[s][6:4] != 3'd0;

    value = result.position & value_mask;
    if (string_descending[s])
      value ^= value_mask;
    if (!lookup)
      value = '0;

    field = {1'b0, value};
    if (string_nullable[s] && (lookup ? string_nulls_first[s] : !string_nulls_first[s]))
      field |= 15'(1) << string_width[s][3:0];
    if (invalid || !string_fits[s] || !string_active[s])
      field = '0;
    return field;
  endfunction

  logic [1:0][14:0] field;
  logic [1:0][1:0]  column;

  always_comb
    for (int l = 0; l < 2; l++) begin
      column[l] = {step, 1'(l)};
      field[l]  = field_of(column[l], job.result[column[l]], job.pending[column[l]], job_invalid);
    end

  // placement in three steps: bits, bytes by 0 to 3, words of 4 bytes
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bits_valid  <= 1'b0;
      bytes_valid <= 1'b0;
    end else if (!stall) begin
      bits_valid  <= job_valid;
      bytes_valid <= bits_valid;
    end

  // the next job can be in the release register before this one's first fields are placed, so
  // its key travels with the first step
  always_ff @(posedge clk)
    if (!stall) begin
      bits_first  <= !step;
      bits_last   <= step;
      bytes_first <= bits_first;
      bytes_last  <= bits_last;
      for (int l = 0; l < 2; l++) begin
        bits_field[l]  <= 22'(field[l]) << string_shift[column[l]][2:0];
        bits_shift[l]  <= string_shift[column[l]][6:3];
        bytes_field[l] <= 46'(bits_field[l]) << {bits_shift[l][1:0], 3'd0};
        bytes_shift[l] <= bits_shift[l][3:2];
      end
      if (job_valid && !step)
        bits_key <= job.key;
      if (job_valid && step)
        bits_flags <= '{job_miss, job.long_string, job_uncorrectable, job_invalid, job.row,
                        job.arrival};
      if (bits_valid && bits_last)
        bytes_flags <= bits_flags;
    end

  logic [127:0] placed;

  assign placed = (bytes_first ? bits_key : key)
                  | 128'(bytes_field[0]) << {bytes_shift[0], 5'd0}
                  | 128'(bytes_field[1]) << {bytes_shift[1], 5'd0};

  always_ff @(posedge clk)
    if (bytes_valid && !stall)
      key <= placed;

  // output register
  assign idle = !job_valid && !bits_valid && !bytes_valid && !out_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_valid <= 1'b0;
    else if (bytes_valid && bytes_last && !stall)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;

  always_ff @(posedge clk)
    if (bytes_valid && bytes_last && !stall) begin
      out_data    <= {placed, bytes_flags.miss, 2'b00, bytes_flags.invalid,
                      bytes_flags.uncorrectable, bytes_flags.long_string};
      out_row     <= bytes_flags.row;
      out_arrival <= bytes_flags.arrival;
    end

endmodule
