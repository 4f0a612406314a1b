`timescale 1ns / 1ps

module search_table_tb;
  import skn_pkg::*, search_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic         load_start = 1'b0;
  logic         load_done = 1'b0;
  logic         write_valid = 1'b0;
  logic         write_ready;
  logic [13:0]  write_address = '0;
  logic [127:0] write_data = '0;
  logic [31:0]  bank_write_enable;
  logic [8:0]   bank_write_row [GROUPS];
  logic [136:0] bank_write_word [GROUPS];
  logic         table_write_enable;
  slot_t        table_write_slot;
  logic [136:0] table_write_word;
  logic         table_mark_enable;
  logic         table_mark_value;
  logic         table_marks_clear;
  descriptor_t  descriptor;
  logic         block_mapping;
  logic         store_valid;
  logic         loading;
  logic         settling;

  search_write write (
    .clk, .rst, .load_start, .load_mapping(1'b0), .load_done, .write_valid, .write_ready,
    .write_address, .write_data, .internal_valid(1'b0), .internal_ready(), .internal_op(OP_REFRESH),
    .internal_address('0), .internal_word('0), .bank_write_enable, .bank_write_row, .bank_write_word,
    .table_write_enable, .table_write_slot, .table_write_word, .table_mark_enable, .table_mark_value,
    .table_marks_clear, .descriptor, .block_mapping, .store_valid, .loading, .settling
  );

  logic         lookup_valid = 1'b0;
  logic [8:0]   lookup_tag = '0;
  logic [1:0]   lookup_dict = '0;
  logic [127:0] lookup_value = '0;
  table_stage_t result;
  logic [2:0]   corrected_count;
  logic [2:0]   uncorrectable_count;

  search_table lookup_table (
    .clk, .rst, .descriptor, .lookup_valid, .lookup_tag, .lookup_dict, .lookup_value,
    .lookup_invalid(!store_valid), .inject_read(1'b0), .inject_slot('0), .inject_valid(),
    .inject_word(), .write_enable(table_write_enable), .write_slot(table_write_slot),
    .write_word(table_write_word), .mark_enable(table_mark_enable), .mark_value(table_mark_value),
    .marks_clear(table_marks_clear), .result, .corrected_count, .uncorrectable_count
  );

  logic [127:0] image [16384];
  int           bases [4] = '{1, 100, 2000, 3000};
  int           sizes [4] = '{31, 7, 1000, 0};
  int           failures = 0;
  logic [127:0] values [512];
  int           dicts [512];

  // levels 0 to 4 only
  function automatic void partial(input int dict, input logic [127:0] value, output bit done,
                                  output bit found, output int position);
    int height;
    int step;
    int index;
    height   = $clog2(sizes[dict] + 1);
    position = 0;
    found    = 0;
    done     = height <= 5;
    for (int level = 0; level < height && level < 5; level++) begin
      step  = 1 << (height - 1 - level);
      index = position + step - 1;
      if (index >= sizes[dict])
        continue;
      if (value == image[bases[dict] + index]) begin
        found    = 1;
        done     = 1;
        position = index;
        return;
      end
      if (value > image[bases[dict] + index])
        position += step;
    end
  endfunction

  int checked = 0;

  always @(posedge clk)
    if (result.valid) begin
      bit done;
      bit found;
      int position;
      partial(dicts[result.tag], values[result.tag], done, found, position);
      checked++;
      if (result.done != done || result.found != found || int'(result.position) != position) begin
        failures++;
        $display("FAIL tag %0d dict %0d: done %0b found %0b position %0d, expected %0b %0b %0d",
                 result.tag, dicts[result.tag], result.done, result.found, result.position, done, found,
                 position);
      end
    end

  initial begin
    logic [127:0] value;
    for (int a = 0; a < 16384; a++)
      image[a] = '0;
    for (int d = 0; d < 4; d++) begin
      value = 128'($urandom) << 64;
      for (int i = 0; i < sizes[d]; i++) begin
        image[bases[d] + i] = value;
        value += {$urandom, $urandom} + 1;
      end
      image[0] |= {96'b0, 2'b0, 14'(sizes[d]), 2'b0, 14'(bases[d])} << (32 * d);
    end
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    load_start <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
    for (int a = 0; a < 4096; a++) begin
      write_valid   <= 1'b1;
      write_address <= 14'(a);
      write_data    <= image[a];
      @(posedge clk);
    end
    write_valid <= 1'b0;
    repeat (4) @(posedge clk);
    load_done <= 1'b1;
    @(posedge clk);
    load_done <= 1'b0;
    @(posedge clk);
    while (settling)
      @(posedge clk);
    if (!store_valid) begin
      failures++;
      $display("FAIL store not valid after the load");
    end
    for (int q = 0; q < 512; q++) begin
      int d;
      d = $urandom_range(3, 0);
      dicts[q] = d;
      if (sizes[d] == 0)
        values[q] = {$urandom, $urandom, $urandom, $urandom};
      else
        values[q] = image[bases[d] + $urandom_range(sizes[d] - 1, 0)] + 128'($urandom_range(2, 0)) - 128'd1;
      lookup_valid <= 1'b1;
      lookup_tag   <= 9'(q);
      lookup_dict  <= 2'(d);
      lookup_value <= values[q];
      @(posedge clk);
    end
    lookup_valid <= 1'b0;
    repeat (60) @(posedge clk);
    if (checked != 512)
      failures++;
    $display("%0d results checked", checked);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAILED %0d", failures);
      $fatal(1, "testbench failed");
    end
  end

endmodule
