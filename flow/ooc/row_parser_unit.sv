module row_parser_unit
  import skn_pkg::*;
(
  input  logic         rx_clk,
  input  logic         core_clk,
  input  logic         rst_rx,
  input  logic         rst_core,

  // fifo write side
  input  logic         write_valid,
  output logic         write_ready,
  input  logic [143:0] write_data,
  input  logic         write_commit,
  input  logic         write_rewind,

  // configuration
  input  schema_t      schema_in,
  input  logic         load_in,

  // reorder slot and lookups
  input  logic         allocate_ready_in,
  input  logic [6:0]   allocate_slot_in,
  input  logic         lookup_ready_in,
  output logic [315:0] outputs
);

  // write side, rx clock
  logic         write_valid_q, write_commit_q, write_rewind_q, write_ready_w;
  logic [143:0] write_data_q;

  always_ff @(posedge rx_clk) begin
    write_valid_q  <= write_valid;
    write_data_q   <= write_data;
    write_commit_q <= write_commit;
    write_rewind_q <= write_rewind;
    write_ready    <= write_ready_w;
  end

  // core side inputs
  schema_t    schema;
  logic       load, allocate_ready, lookup_ready;
  logic [6:0] allocate_slot;
  logic [15:0] now;

  always_ff @(posedge core_clk) begin
    schema         <= schema_in;
    load           <= load_in;
    allocate_ready <= allocate_ready_in;
    allocate_slot  <= allocate_slot_in;
    lookup_ready   <= lookup_ready_in;
    now            <= now + 16'd1;
  end

  logic         row_valid, row_ready;
  logic [143:0] row_data;

  skn_async_fifo #(.WIDTH(144), .ADDRESS_BITS(9), .COMMIT(1'b1), .EARLY_READY(1'b1),
                  .READ_STAGES(2)) row_fifo (
    .write_clk(rx_clk), .write_reset(rst_rx), .write_valid(write_valid_q), .write_ready(write_ready_w),
    .write_data(write_data_q), .write_commit(write_commit_q), .write_rewind(write_rewind_q), .write_free(),
    .read_clk(core_clk), .read_reset(rst_core), .read_valid(row_valid), .read_ready(row_ready),
    .read_data(row_data), .read_data_next(), .read_count()
  );

  logic            layout_ready;
  logic [7:0]      column_active, column_string, column_fits;
  logic [7:0][6:0] value_width, field_shift;
  logic [3:0]      string_active;
  logic [3:0][2:0] string_column;

  key_layout layout (
    .clk(core_clk), .schema, .load, .ready(layout_ready),
    .column_active, .column_string, .column_fits, .value_width, .field_shift,
    .string_active, .string_column, .string_width(), .string_shift(), .string_fits(),
    .string_descending(), .string_nullable(), .string_nulls_first()
  );

  logic         allocate_valid, record_valid, lookup_valid, busy, event_row, event_dropped;
  logic [3:0]   allocate_pending, record_long, record_pending;
  logic [6:0]   record_slot;
  logic [127:0] record_key, lookup_value;
  logic [7:0]   record_range;
  logic [15:0]  record_arrival;
  logic [8:0]   lookup_tag;
  logic [1:0]   lookup_dict;

  row_parser parser (
    .clk(core_clk), .rst(rst_core), .rst_ahead(rst_core), .now,
    .schema, .layout_ready, .column_active, .column_string, .column_fits, .value_width,
    .field_shift, .string_active, .string_column,
    .row_valid, .row_ready, .row_data,
    .allocate_valid, .allocate_ready, .allocate_slot, .allocate_pending,
    .record_valid, .record_slot, .record_key, .record_range, .record_long, .record_pending,
    .record_arrival,
    .lookup_valid, .lookup_ready, .lookup_tag, .lookup_dict, .lookup_value,
    .busy, .event_row, .event_dropped
  );

  always_ff @(posedge core_clk)
    outputs <= {allocate_valid, record_valid, lookup_valid, busy, event_row, event_dropped,
                allocate_pending, record_long, record_pending, record_slot, record_range,
                record_arrival, lookup_tag, lookup_dict, record_key, lookup_value};

endmodule
