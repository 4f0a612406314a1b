module reorder_packer_unit
  import skn_pkg::*;
  import core_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         allocate_valid_in,
  input  logic [3:0]   allocate_pending_in,
  input  logic         record_valid_in,
  input  logic [6:0]   record_slot_in,
  input  logic [127:0] record_key_in,
  input  logic [7:0]   record_range_in,
  input  logic [3:0]   record_long_in,
  input  logic [3:0]   record_pending_in,
  input  logic [15:0]  record_arrival_in,
  input  logic         result_valid_in,
  input  logic [8:0]   result_tag_in,
  input  logic [13:0]  result_position_in,
  input  logic         result_found_in,
  input  logic         result_uncorrectable_in,
  input  logic         result_invalid_in,
  input  logic         epoch_start_in,
  input  logic [15:0]  epoch_row_in,
  input  schema_t      schema_in,
  input  logic         load_in,
  input  logic         store_valid_in,
  input  logic         out_ready_in,
  output logic [187:0] outputs
);

  // inputs
  logic         allocate_valid, record_valid, result_valid, result_found, result_uncorrectable;
  logic         result_invalid, epoch_start, load, store_valid, out_ready;
  logic [3:0]   allocate_pending, record_long, record_pending;
  logic [6:0]   record_slot;
  logic [127:0] record_key;
  logic [7:0]   record_range;
  logic [15:0]  record_arrival, epoch_row;
  logic [8:0]   result_tag;
  logic [13:0]  result_position;
  schema_t      schema;

  always_ff @(posedge clk) begin
    allocate_valid       <= allocate_valid_in;
    allocate_pending     <= allocate_pending_in;
    record_valid         <= record_valid_in;
    record_slot          <= record_slot_in;
    record_key           <= record_key_in;
    record_range         <= record_range_in;
    record_long          <= record_long_in;
    record_pending       <= record_pending_in;
    record_arrival       <= record_arrival_in;
    result_valid         <= result_valid_in;
    result_tag           <= result_tag_in;
    result_position      <= result_position_in;
    result_found         <= result_found_in;
    result_uncorrectable <= result_uncorrectable_in;
    result_invalid       <= result_invalid_in;
    epoch_start          <= epoch_start_in;
    epoch_row            <= epoch_row_in;
    schema               <= schema_in;
    load                 <= load_in;
    store_valid          <= store_valid_in;
    out_ready            <= out_ready_in;
  end

  // string layout for the packer
  logic [3:0]      string_active, string_fits, string_descending, string_nullable, string_nulls_first;
  logic [3:0][2:0] string_column;
  logic [3:0][6:0] string_width, string_shift;

  key_layout layout (
    .clk, .schema, .load, .ready(),
    .column_active(), .column_string(), .column_fits(), .value_width(), .field_shift(),
    .string_active, .string_column, .string_width, .string_shift, .string_fits,
    .string_descending, .string_nullable, .string_nulls_first
  );

  logic      allocate_ready, result_ready, release_valid, release_ready, empty;
  logic [6:0] allocate_slot;
  released_t released;

  reorder_buffer reorder (
    .clk, .rst,
    .allocate_valid, .allocate_ready, .allocate_slot, .allocate_pending,
    .record_valid, .record_slot, .record_key, .record_range, .record_long, .record_pending,
    .record_arrival,
    .result_valid, .result_ready, .result_tag, .result_position, .result_found,
    .result_uncorrectable, .result_invalid,
    .epoch_start, .epoch_row,
    .release_valid, .release_ready, .released,
    .empty
  );

  logic         out_valid, idle;
  logic [143:0] out_data;
  logic [15:0]  out_row, out_arrival;

  key_packer packer (
    .clk, .rst,
    .string_active, .string_column, .string_width, .string_shift, .string_fits,
    .string_descending, .string_nullable, .string_nulls_first,
    .store_valid,
    .job_valid(release_valid), .job_ready(release_ready), .job(released),
    .out_valid, .out_ready, .out_data, .out_row, .out_arrival, .idle
  );

  always_ff @(posedge clk)
    outputs <= {allocate_ready, allocate_slot, result_ready, empty, out_valid, idle, out_data,
                out_row, out_arrival};

endmodule
