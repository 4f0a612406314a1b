`timescale 1ns / 1ps

module tb_ctrl;
  import skn_pkg::*;

  logic ctrl_clk = 1'b0;
  logic core_clk = 1'b0;
  logic core_clock_run = 1'b1;
  logic rst_ctrl = 1'b1;

  always #10 ctrl_clk = !ctrl_clk;
  always #5.555 if (core_clock_run) core_clk = !core_clk;

  int errors = 0;
  int checks = 0;
  string cases_file;

  // dut
  logic         request_valid = 1'b0, request_ready;
  logic [63:0]  request_data = '0;
  logic         response_valid, response_ready = 1'b0;
  logic [63:0]  response_data;
  logic         status_rx_locked = 1'b0, status_tx_locked = 1'b0;
  logic [3:0]   status_epoch = 4'd0;
  logic [31:0]  crc_error_count = '0, relock_count = '0, protocol_error_count = '0, replay_count = '0;
  logic [4:0]   soft_reset;
  logic         config_request, config_ack;
  schema_t      schema_staged;
  logic [6:0]   admission_cap_staged;
  logic [11:0]  link_rtt_staged;
  logic [15:0]  scrub_interval;
  logic         inject_request, inject_table, inject_two;
  logic [13:0]  inject_address;
  logic [7:0]   inject_bit0, inject_bit1;
  logic         event_row = 1'b0, event_key = 1'b0, event_lookup = 1'b0;
  logic [2:0]   event_misses = '0, event_longs = '0;
  logic [3:0]   event_replays = '0;
  logic         event_corrected = 1'b0, event_uncorrectable = 1'b0, event_dropped = 1'b0;
  logic [31:0]  bank_read_strobe = '0;
  logic [15:0]  max_latency = '0;
  logic         store_valid = 1'b0;
  logic         switch_toggle, switch_mapping;
  logic [7:0]   switch_image;
  logic [3:0][13:0] switch_limit;
  logic         switch_done = 1'b0, switch_refused = 1'b0, switch_aborted = 1'b0;
  logic         switch_started = 1'b0;
  logic [7:0]   active_image = '0, upload_image = '0;
  logic [3:0][13:0] active_sizes = '0;
  logic         load_busy = 1'b0, upload_busy = 1'b0;
  logic [31:0]  load_cycles = '0;
  logic         switch_start;
  logic         flash_cs_n, flash_mosi, flash_miso, reboot_n;

  skn_ctrl dut (.*);

  // core copy, as the core takes it
  logic    core_empty = 1'b1;
  schema_t core_schema = '0;
  logic [6:0]  core_cap = 7'd112;
  logic [11:0] core_rtt = 12'd108;
  logic    request_meta = 1'b0, request_sync = 1'b0;
  int      core_copies = 0;

  initial config_ack = 1'b0;

  always_ff @(posedge core_clk) begin
    request_meta <= config_request;
    request_sync <= request_meta;
    if (request_sync && !config_ack && core_empty) begin
      config_ack  <= 1'b1;
      core_schema <= schema_staged;
      core_cap    <= admission_cap_staged;
      core_rtt    <= link_rtt_staged;
      core_copies <= core_copies + 1;
    end else if (!request_sync)
      config_ack <= 1'b0;
  end

  // injection requests, each answered by the core domain after inject_delay cycles
  int          inject_pulses = 0;
  int          inject_delay = 40;
  int          inject_wait = 0;
  logic        inject_refuse = 1'b0;
  logic        inject_answer = 1'b0, inject_refused = 1'b0;
  logic [47:0] inject_seen;

  always_ff @(posedge core_clk)
    if (inject_request == inject_answer)
      inject_wait <= 0;
    else if (inject_wait < inject_delay)
      inject_wait <= inject_wait + 1;
    else begin
      inject_answer  <= !inject_answer;
      inject_refused <= inject_refuse;
      inject_pulses  <= inject_pulses + 1;
      inject_seen    <= {inject_table, 1'b0, inject_address, 7'b0, inject_two, inject_bit1, inject_bit0};
    end

  // soft reset pulses
  int soft_pulses [5];

  always_ff @(posedge ctrl_clk)
    for (int i = 0; i < 5; i++)
      if (soft_reset[i])
        soft_pulses[i] <= soft_pulses[i] + 1;

  // spi flash that answers 0x9F with three id bytes
  logic [7:0] flash_in, flash_out, flash_next, flash_sent [$];
  logic [2:0] flash_bit = '0;
  logic       flash_load = 1'b0;
  logic [7:0] flash_id [3] = '{8'hEF, 8'h40, 8'h18};
  int         flash_byte = 0;

  always @(negedge flash_cs_n) begin
    flash_bit  = '0;
    flash_byte = 0;
    flash_out  = 8'hFF;
    flash_load = 1'b0;
  end

  always @(posedge dut.flash_clk)
    if (!flash_cs_n) begin
      flash_in  = {flash_in[6:0], flash_mosi};
      flash_bit = flash_bit + 1'b1;
      if (flash_bit == 3'd0) begin
        flash_sent.push_back(flash_in);
        flash_next = flash_byte < 3 && flash_sent.size() > 0 && flash_sent[0] == 8'h9F ?
                     flash_id[flash_byte] : 8'h00;
        flash_byte = flash_byte + 1;
        flash_load = 1'b1;
      end
    end

  always @(negedge dut.flash_clk)
    if (!flash_cs_n) begin
      flash_out  = flash_load ? flash_next : {flash_out[6:0], 1'b1};
      flash_load = 1'b0;
    end

  assign flash_miso = flash_cs_n ? 1'b1 : flash_out[7];

  // register access
  logic [7:0] tag = '0;
  int         ready_percent = 70;

  // stimulus changes on the falling edge, so the dut samples it cleanly on the rising one
  task automatic access(input logic [7:0] op, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value);
    int waited;
    tag = tag + 1'b1;
    @(negedge ctrl_clk);
    request_valid = 1'b1;
    request_data  = {op, tag, address, data};
    while (!request_ready)
      @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    request_valid = 1'b0;
    waited = 0;
    response_ready = $urandom_range(99) < ready_percent;
    while (!(response_valid && response_ready) && waited < 2000) begin
      @(negedge ctrl_clk);
      response_ready = $urandom_range(99) < ready_percent;
      waited++;
    end
    if (waited >= 2000) begin
      $display("ERROR: no response to op %0h at %04h", op, address);
      errors++;
      status = 8'hFF;
      value = '0;
      return;
    end
    status = response_data[63:56];
    value  = response_data[31:0];
    if (response_data[55:48] != tag || response_data[47:32] != address) begin
      $display("ERROR: response %016h does not echo tag %02h address %04h", response_data, tag, address);
      errors++;
    end
    @(negedge ctrl_clk);
    response_ready = 1'b0;
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) begin
      $display("ERROR: %s is %0h, expected %0h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [7:0] wanted_status = 8'h00);
    logic [7:0] status;
    logic [31:0] value;
    access(8'h02, address, data, status, value);
    expect_equal($sformatf("write status at %04h", address), status, wanted_status);
    if (wanted_status != 8'h01)
      expect_equal($sformatf("write echo at %04h", address), value, data);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value,
                               input logic [7:0] wanted_status = 8'h00);
    logic [7:0] status;
    access(8'h01, address, 32'h0, status, value);
    expect_equal($sformatf("read status at %04h", address), status, wanted_status);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] wanted);
    logic [31:0] value;
    read_register(address, value);
    expect_equal($sformatf("register %04h", address), value, wanted);
  endtask

  task automatic wait_ctrl(input int cycles);
    repeat (cycles) @(posedge ctrl_clk);
  endtask

  task automatic reset_ctrl();
    rst_ctrl = 1'b1;
    wait_ctrl(5);
    @(posedge ctrl_clk);
    rst_ctrl <= 1'b0;
  endtask

  // rw registers: address, implemented bits, reset value
  typedef struct { logic [15:0] address; logic [31:0] mask; logic [31:0] reset; } field_t;
  field_t fields [$] = '{
    '{16'h000C, 32'h00000001, 32'd0}, '{16'h0010, 32'h0000007F, 32'd112},
    '{16'h0014, 32'h00000FFF, 32'd108}, '{16'h0300, 32'h0000FFFF, 32'd64},
    '{16'h0304, 32'h0000BFFF, 32'd0}, '{16'h0308, 32'h0001FFFF, 32'd0}
  };

  task automatic test_registers();
    logic [31:0] value, pattern;
    $display("registers: reset values, write and read back");
    expect_register(16'h0000, 32'h534B4E31);
    for (int i = 0; i < 8; i++)
      fields.push_back('{16'h0100 + 16'(4 * i), 32'h000FFFFF, 32'd0});
    for (int i = 0; i < 4; i++)
      fields.push_back('{16'h0120 + 16'(4 * i), 32'h00003FFF, 32'd0});
    foreach (fields[i])
      expect_register(fields[i].address, fields[i].reset);
    for (int round = 0; round < 3; round++)
      foreach (fields[i]) begin
        pattern = round == 0 ? 32'hFFFFFFFF : round == 1 ? 32'h0 : $urandom;
        write_register(fields[i].address, pattern);
        expect_register(fields[i].address, pattern & fields[i].mask);
      end
    for (int i = 0; i < 4; i++) begin
      read_register(16'h0130 + 16'(4 * i), value, 8'h01);
      expect_equal("data of a bad address", value, 32'h0);
      write_register(16'h0130 + 16'(4 * i), 32'h1, 8'h01);
    end
    expect_register(16'h0500, 32'h0);
    expect_register(16'h0504, 32'h0);

    $display("registers: bad addresses and operations");
    read_register(16'h0018, value, 8'h01);
    read_register(16'h0002, value, 8'h01);
    read_register(16'h0600, value, 8'h01);
    read_register(16'h0438, value, 8'h01);
    read_register(16'h0144, value, 8'h01);
    write_register(16'h0000, 32'h1, 8'h01);
    write_register(16'h0204, 32'h1, 8'h01);
    write_register(16'h0480, 32'h1, 8'h01);
    begin
      logic [7:0] status;
      access(8'h07, 16'h0000, 32'h0, status, value);
      expect_equal("unknown op status", status, 8'h02);
    end
  endtask

  task automatic test_status();
    $display("registers: status and link counters");
    status_rx_locked = 1'b1;
    status_tx_locked = 1'b1;
    status_epoch = 4'hA;
    active_image = 8'h5C;
    load_busy = 1'b1;
    upload_busy = 1'b1;
    upload_image = 8'h33;
    store_valid = 1'b1;
    load_cycles = 32'h00011234;
    crc_error_count = 32'h11111111;
    relock_count = 32'h22222222;
    protocol_error_count = 32'h33333333;
    replay_count = 32'h44444444;
    wait_ctrl(5);
    expect_register(16'h0004, {12'b0, 4'hA, 8'h5C, 2'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1});
    expect_register(16'h0204, 32'h00011234);
    expect_register(16'h0208, 32'h00003301);
    expect_register(16'h0420, 32'h11111111);
    expect_register(16'h0424, 32'h22222222);
    expect_register(16'h042C, 32'h33333333);
    expect_register(16'h0430, 32'h44444444);
    status_rx_locked = 1'b0;
    load_busy = 1'b0;
    upload_busy = 1'b0;
    store_valid = 1'b0;
    wait_ctrl(5);
    expect_register(16'h0004, {12'b0, 4'hA, 8'h5C, 2'b0, 1'b1, 1'b0, 4'b0000});
  endtask

  task automatic commit(input logic [7:0][31:0] columns, input logic [3:0][13:0] maxima,
                        input logic [15:0] wanted_result);
    for (int i = 0; i < 8; i++)
      write_register(16'h0100 + 16'(4 * i), columns[i]);
    for (int i = 0; i < 4; i++)
      write_register(16'h0120 + 16'(4 * i), 32'(maxima[i]));
    // the write itself is always taken, and the result is read back
    write_register(16'h0140, 32'h1, 8'h00);
    expect_register(16'h0140, 32'(wanted_result));
  endtask

  schema_t     expected_schema = '0;
  logic [3:0][13:0] expected_limit = {4{14'h3FFF}};

  task automatic wait_copy(input int previous);
    int waited = 0;
    while (core_copies == previous && waited < 200) begin
      wait_ctrl(1);
      waited++;
    end
  endtask

  task automatic test_schema();
    int fd, count, accepted, refused, previous;
    logic [7:0][31:0] columns;
    logic [3:0][13:0] maxima;
    logic [15:0] result;
    logic [271:0] packed_schema;
    logic [3:0][13:0] limits;
    logic [3:0][13:0] sizes;
    logic [3:0] loaded;
    int image_refusals;
    logic [31:0] value;
    $display("schema: commit cases from the model");
    fd = $fopen(cases_file, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", cases_file);
      errors++;
      return;
    end
    count = 0;
    accepted = 0;
    refused = 0;
    image_refusals = 0;
    while (!$feof(fd)) begin
      int n;
      logic [31:0] word [20];
      n = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                  word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7],
                  word[8], word[9], word[10], word[11], result, packed_schema, word[12], word[13],
                  word[14], word[15], loaded, word[16], word[17], word[18], word[19]);
      for (int i = 0; i < 8; i++)
        columns[i] = word[i];
      for (int i = 0; i < 4; i++) begin
        maxima[i] = word[8 + i][13:0];
        limits[i] = word[12 + i][13:0];
        sizes[i]  = word[16 + i][13:0];
      end
      if (n != 23) begin
        if (n > 0) begin
          $display("ERROR: unparsed line %0d in %s", count, cases_file);
          errors++;
        end
        break;
      end
      // the loaded image's sizes, settled before the commit
      store_valid  = loaded[0];
      active_sizes = sizes;
      wait_ctrl(4);
      previous = core_copies;
      commit(columns, maxima, result);
      if (loaded[0] && result[1:0] == 2'd2)
        for (int d = 0; d < 4; d++)
          if (limits[d] < sizes[d])
            image_refusals++;
      if (result[1:0] == 2'd0) begin
        expected_schema = packed_schema;
        expected_limit = limits;
        accepted++;
        wait_copy(previous);
      end else begin
        refused++;
        wait_ctrl(20);
        expect_equal("core copies after a refused commit", core_copies, previous);
      end
      expect_equal($sformatf("core schema after case %0d", count), core_schema, expected_schema);
      count++;
    end
    $fclose(fd);
    store_valid  = 1'b0;
    active_sizes = '0;
    wait_ctrl(4);
    $display("schema: %0d cases, %0d accepted, %0d refused, %0d of them over a loaded dictionary",
             count, accepted, refused, image_refusals);
    if (count < 100 || accepted == 0 || refused == 0 || image_refusals == 0) begin
      $display("ERROR: too few schema cases");
      errors++;
    end
    expect_register(16'h0004, {12'b0, 4'hA, 8'h5C, 2'b0, 1'b1, 1'b1, 4'b0000});

    $display("schema: a commit waits for an empty core");
    core_empty = 1'b0;
    previous = core_copies;
    columns = '0;
    columns[0] = 32'h00000201;
    commit(columns, '0, 16'h1000);
    wait_ctrl(100);
    expect_equal("copies while rows are in flight", core_copies, previous);
    expect_equal("core schema while rows are in flight", core_schema, expected_schema);
    core_empty = 1'b1;
    wait_copy(previous);
    expected_schema = '0;
    expected_schema[0].kind = KIND_UNSIGNED;
    expected_schema[0].width = 7'd16;
    expected_limit = {4{14'h3FFF}};
    expect_equal("core schema once empty", core_schema, expected_schema);

    $display("schema: admission cap and link rtt go with a switch");
    write_register(16'h0010, 32'd10);
    write_register(16'h0014, 32'd300);
    write_register(16'h0200, 32'h00000001);
    write_register(16'h0014, 32'd301);
    wait_ctrl(50);
    expect_equal("cap before the switch", core_cap, 7'd112);
    previous = core_copies;
    @(posedge ctrl_clk);
    switch_started <= 1'b1;
    @(posedge ctrl_clk);
    switch_started <= 1'b0;
    wait_copy(previous);
    expect_equal("cap after the switch", core_cap, 7'd10);
    expect_equal("rtt after the switch", core_rtt, 12'd300);
    expect_equal("schema after the switch", core_schema, expected_schema);
    expect_equal("switch start", switch_pulses, 1);
    switch_done = switch_toggle;
    wait_ctrl(2);
  endtask

  int switch_pulses = 0;
  always @(posedge ctrl_clk)
    if (switch_start)
      switch_pulses <= switch_pulses + 1;

  task automatic test_switch();
    logic [7:0][31:0] columns;
    logic toggle;
    $display("switch: command, busy and status");
    columns = '0;
    columns[0] = 32'h00000003 | 32'(2) << 18;
    columns[1] = 32'h00000003 | 32'(2) << 18 | 32'(16) << 12;
    columns[2] = 32'h00000003 | 32'(0) << 18 | 32'(32) << 12;
    commit(columns, {14'd0, 14'd77, 14'd500, 14'd900}, 16'h1A00);
    write_register(16'h000C, 32'h1);
    toggle = switch_toggle;
    write_register(16'h0200, 32'h000000A7);
    wait_ctrl(2);
    expect_equal("switch toggle", switch_toggle, !toggle);
    expect_equal("switch image", switch_image, 8'hA7);
    expect_equal("switch mapping", switch_mapping, 1'b1);
    expect_equal("switch limit 0", switch_limit[0], 14'd77);
    expect_equal("switch limit 1", switch_limit[1], 14'h3FFF);
    expect_equal("switch limit 2", switch_limit[2], 14'd500);
    expect_equal("switch limit 3", switch_limit[3], 14'h3FFF);
    expect_register(16'h0200, 32'h0000015C);
    write_register(16'h0200, 32'h00000001, 8'h02);
    expect_equal("switch image after a refused write", switch_image, 8'hA7);
    switch_refused = 1'b1;
    switch_done = switch_toggle;
    wait_ctrl(2);
    expect_register(16'h0200, 32'h0000025C);
    switch_refused = 1'b0;
    switch_aborted = 1'b1;
    write_register(16'h0200, 32'h00000002);
    switch_done = switch_toggle;
    wait_ctrl(2);
    expect_register(16'h0200, 32'h0000045C);
    switch_aborted = 1'b0;
  endtask

  task automatic expect_schema(input string what, input schema_t seen, input schema_t wanted);
    checks++;
    if (seen !== wanted) begin
      $display("ERROR: %s is %0h, expected %0h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic finish_switch();
    @(negedge ctrl_clk);
    switch_started = 1'b1;
    @(negedge ctrl_clk);
    switch_started = 1'b0;
    wait_ctrl(5);
    switch_done = switch_toggle;
    wait_ctrl(2);
  endtask

  task automatic test_commit_during_switch();
    logic [7:0][31:0] first, second, third;
    logic [3:0][13:0] first_limit;
    schema_t first_schema;
    int previous;
    $display("switch: a commit before the switch's write goes first, one during it is refused");
    first = '0;
    first[0] = 32'h00000003 | 32'(1) << 18;
    first[1] = 32'h00000001 | 32'(12) << 5 | 32'(16) << 12;
    second = '0;
    second[0] = 32'h00000003 | 32'(1) << 18;
    third = '0;
    third[0] = 32'h00000001 | 32'(65) << 5;
    core_empty = 1'b0;
    previous = core_copies;
    commit(first, {14'd0, 14'd0, 14'd0, 14'd600}, 16'h1600);
    first_limit = {14'h3FFF, 14'h3FFF, 14'd600, 14'h3FFF};
    first_schema = '0;
    first_schema[0].kind = KIND_STRING;
    first_schema[0].dictionary = 2'd1;
    first_schema[0].max_size = 14'd600;
    first_schema[1].kind = KIND_UNSIGNED;
    first_schema[1].width = 7'd12;
    first_schema[1].offset = 6'd16;
    write_register(16'h0200, 32'h00000011);
    wait_ctrl(2);
    expect_equal("limit of a switch after a commit", switch_limit, first_limit);

    // the second schema would be accepted, the third is a bad field, and both read busy
    commit(second, {14'd0, 14'd0, 14'd0, 14'd16000}, 16'h0003);
    commit(third, '0, 16'h0003);
    expect_register(16'h0004, {12'b0, 4'hA, 8'h5C, 2'b0, 1'b1, 1'b1, 1'b0, 1'b1, 2'b00});
    wait_ctrl(100);
    expect_equal("copies while the card holds rows", core_copies, previous);
    core_empty = 1'b1;
    wait_copy(previous);
    expect_schema("schema copied during the switch", core_schema, first_schema);
    previous = core_copies;
    finish_switch();
    wait_copy(previous);
    expect_equal("copies at the switch start", core_copies, previous + 1);
    expect_schema("schema at the switch start", core_schema, first_schema);
    expect_equal("busy after the switch", switch_toggle, switch_done);

    // the waiting schema is still the first one
    write_register(16'h0200, 32'h00000012);
    wait_ctrl(2);
    expect_equal("limit of the next switch", switch_limit, first_limit);
    previous = core_copies;
    finish_switch();
    wait_copy(previous);
    wait_ctrl(20);
    previous = core_copies;
    commit(second, {14'd0, 14'd0, 14'd0, 14'd16000}, 16'h0E00);
    wait_copy(previous);
    expect_equal("copies after the switch", core_copies, previous + 1);
    expect_equal("schema kind after the switch", core_schema[0].max_size, 14'd16000);
    expected_schema = core_schema;
  endtask

  task automatic test_injection();
    int previous;
    $display("injection: the response waits for the core's answer");
    write_register(16'h0300, 32'h0000_1234);
    write_register(16'h0304, 32'h0000_8ABC);
    write_register(16'h0308, 32'h0001_8805);
    previous = inject_pulses;
    inject_delay = 400;
    write_register(16'h030C, 32'h1);
    expect_equal("inject answers", inject_pulses, previous + 1);
    expect_equal("inject fields", inject_seen, {1'b1, 1'b0, 14'h0ABC, 7'b0, 1'b1, 8'h88, 8'h05});
    expect_equal("scrub interval", scrub_interval, 16'h1234);
    write_register(16'h0304, 32'h0000_0011);
    write_register(16'h030C, 32'h1);
    expect_equal("inject answers", inject_pulses, previous + 2);
    expect_equal("inject address", inject_seen[37:24], 14'h0011);
    write_register(16'h030C, 32'h0);
    wait_ctrl(20);
    expect_equal("inject answers after a write of 0", inject_pulses, previous + 2);

    $display("injection: a refusal by the core is answered with status 0x02");
    inject_refuse = 1'b1;
    write_register(16'h030C, 32'h1, 8'h02);
    expect_equal("inject answers", inject_pulses, previous + 3);
    inject_refuse = 1'b0;
    inject_delay = 40;
    write_register(16'h030C, 32'h1);
    expect_equal("inject answers", inject_pulses, previous + 4);
  endtask

  // core-domain events
  int unsigned sent [41];
  logic [15:0] latency_sent = '0;
  logic        events_on = 1'b0;

  always @(posedge core_clk) begin
    event_row <= 1'b0; event_key <= 1'b0; event_lookup <= 1'b0; event_misses <= '0;
    event_longs <= '0; event_replays <= '0; event_corrected <= 1'b0; event_uncorrectable <= 1'b0;
    bank_read_strobe <= '0; event_dropped <= 1'b0;
    if (events_on) begin
      logic [2:0] misses, longs;
      logic [3:0] replays;
      logic [31:0] strobes;
      logic row, key, lookup, corrected, uncorrectable, dropped;
      row = $urandom_range(1); key = $urandom_range(1); lookup = $urandom_range(1);
      misses = 3'($urandom_range(4)); longs = 3'($urandom_range(4)); replays = 4'($urandom_range(15));
      corrected = $urandom_range(9) == 0; uncorrectable = $urandom_range(19) == 0;
      strobes = $urandom; dropped = $urandom_range(3) == 0;
      event_dropped <= dropped;
      event_row <= row; event_key <= key; event_lookup <= lookup; event_misses <= misses;
      event_longs <= longs; event_replays <= replays; event_corrected <= corrected;
      event_uncorrectable <= uncorrectable; bank_read_strobe <= strobes;
      sent[0] += row; sent[1] += key; sent[2] += lookup; sent[3] += misses; sent[4] += longs;
      sent[5] += replays; sent[6] += corrected; sent[7] += uncorrectable;
      for (int b = 0; b < 32; b++)
        sent[8 + b] += strobes[b];
      sent[40] += dropped;
      if ($urandom_range(99) == 0) begin
        latency_sent = 16'($urandom);
        max_latency <= latency_sent;
      end
    end
  end

  task automatic test_counters();
    $display("counters: events counted in the core domain");
    events_on = 1'b1;
    repeat (3000) @(posedge core_clk);
    events_on = 1'b0;
    repeat (200) @(posedge core_clk);
    for (int i = 0; i < 8; i++)
      expect_register(16'h0400 + 16'(4 * i), sent[i]);
    for (int b = 0; b < 32; b++)
      expect_register(16'h0480 + 16'(4 * b), sent[8 + b]);
    expect_register(16'h0428, 32'(latency_sent));
    expect_register(16'h0434, sent[40]);
    $display("counters: %0d rows, %0d replays, %0d reads of bank 31, %0d dropped", sent[0], sent[5],
             sent[39], sent[40]);

    $display("counters: a stopped core clock does not hang the bus");
    core_clock_run = 1'b0;
    begin
      logic [31:0] value;
      read_register(16'h0400, value, 8'h02);
      read_register(16'h0404, value, 8'h02);
      expect_equal("refused counter read data", value, 32'd0);
    end
    core_clock_run = 1'b1;
    repeat (50) @(posedge core_clk);
    expect_register(16'h0400, sent[0]);
  endtask

  task automatic flash_byte_exchange(input logic [7:0] send, input logic hold, output logic [7:0] got);
    logic [31:0] value;
    write_register(16'h0500, {22'b0, hold, 1'b1, send});
    do read_register(16'h0500, value); while (value[16]);
    expect_equal("flash hold readback", value[9], hold);
    read_register(16'h0504, value);
    got = value[7:0];
  endtask

  task automatic test_flash();
    logic [7:0] got;
    $display("flash: read the jedec id");
    flash_sent.delete();
    flash_byte_exchange(8'h9F, 1'b1, got);
    expect_equal("chip select held", flash_cs_n, 1'b0);
    for (int i = 0; i < 3; i++) begin
      flash_byte_exchange(8'h00, i != 2, got);
      expect_equal($sformatf("flash id byte %0d", i), got, flash_id[i]);
    end
    expect_equal("chip select released", flash_cs_n, 1'b1);
    expect_equal("bytes seen by the flash", flash_sent.size(), 4);
    if (flash_sent.size() > 0)
      expect_equal("command seen by the flash", flash_sent[0], 8'h9F);
  endtask

  task automatic test_resets();
    int copies_kept;
    schema_t kept;
    $display("resets: soft reset pulses and a ctrl reset");
    for (int i = 0; i < 4; i++) begin
      write_register(16'h0008, 32'(1 << i));
      wait_ctrl(2);
      for (int j = 0; j < 5; j++)
        expect_equal($sformatf("soft reset %0d pulses after bit %0d", j, i), soft_pulses[j], j <= i ? 1 : 0);
    end
    kept = core_schema;
    copies_kept = core_copies;
    write_register(16'h0008, 32'h10);
    wait_ctrl(2);
    expect_equal("ctrl soft reset pulse", soft_pulses[4], 1);
    reset_ctrl();
    wait_ctrl(100);
    expect_equal("core copies after a ctrl reset", core_copies, copies_kept);
    expect_equal("core schema after a ctrl reset", core_schema, kept);
    expect_equal("core cap after a ctrl reset", core_cap, 7'd10);
    expect_register(16'h0010, 32'd112);
    expect_register(16'h0100, 32'd0);
    expect_register(16'h0140, 32'd0);
    expect_register(16'h0004, {12'b0, 4'hA, 8'h5C, 2'b0, 1'b1, 1'b1, 4'b0000});
    expect_register(16'h0400, sent[0]);

    $display("resets: a read in the first cycle after a ctrl reset");
    rst_ctrl = 1'b1;
    wait_ctrl(3);
    @(negedge ctrl_clk);
    tag = tag + 1'b1;
    request_valid = 1'b1;
    request_data  = {8'h01, tag, 16'h0000, 32'h0};
    expect_equal("request ready during reset", request_ready, 1'b0);
    @(negedge ctrl_clk);
    rst_ctrl = 1'b0;
    #1;
    expect_equal("request ready in the first cycle after reset", request_ready, 1'b1);
    @(negedge ctrl_clk);
    request_valid = 1'b0;
    response_ready = 1'b1;
    while (!response_valid)
      @(negedge ctrl_clk);
    expect_equal("first read after reset", response_data, {8'h00, tag, 16'h0000, 32'h534B4E31});
    @(negedge ctrl_clk);
    response_ready = 1'b0;
  endtask

  task automatic test_torn_commit();
    logic [7:0][31:0] columns;
    schema_t kept;
    int copies_kept;
    $display("resets: a ctrl reset in the middle of a commit");
    columns = '0;
    for (int i = 0; i < 8; i++)
      columns[i] = 32'h00000101;
    for (int i = 0; i < 8; i++)
      write_register(16'h0100 + 16'(4 * i), columns[i]);
    kept = core_schema;
    copies_kept = core_copies;
    @(negedge ctrl_clk);
    tag = tag + 1'b1;
    request_valid = 1'b1;
    request_data  = {8'h02, tag, 16'h0140, 32'h1};
    while (!request_ready)
      @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    request_valid = 1'b0;
    while (!dut.check_write)
      @(negedge ctrl_clk);
    repeat (3) @(negedge ctrl_clk);
    rst_ctrl = 1'b1;
    wait_ctrl(5);
    @(negedge ctrl_clk);
    rst_ctrl = 1'b0;
    @(negedge ctrl_clk);
    switch_started = 1'b1;
    @(negedge ctrl_clk);
    switch_started = 1'b0;
    wait_ctrl(100);
    expect_equal("copies after a torn commit", core_copies, copies_kept);
    expect_equal("core schema after a torn commit", core_schema, kept);
    commit(columns, '0, 16'h4000);
    wait_copy(copies_kept);
    expect_equal("core schema after the next commit", core_schema[7], {14'd0, 2'd0, 6'd0, 7'd8, 3'b000, KIND_UNSIGNED});
  endtask

  // A switch is taken with its cap and rtt, and a ctrl reset of 16 cycles starts offset cycles
  // after the start pulse, a negative offset putting the start inside the reset or after it. A
  // request waits during the reset and must be taken in the first cycle after it.
  task automatic reset_around_copy(input int trial, input int offset, input logic core_busy);
    logic [6:0]  cap;
    logic [11:0] rtt;
    logic [7:0]  status;
    logic [31:0] value;
    schema_t     kept;
    int          previous, first, last, waited;
    logic        access_write;
    cap = 7'(20 + trial);
    rtt = 12'(400 + 3 * trial);
    access_write = trial[0];
    kept = core_schema;
    write_register(16'h0010, 32'(cap));
    write_register(16'h0014, 32'(rtt));
    write_register(16'h0200, 32'(trial));
    core_empty = !core_busy;
    previous = core_copies;

    // start pulse at cycle 0, reset from offset to offset + 15, request from the reset's fourth cycle
    first = offset < 0 ? offset : 0;
    last = offset + 17 > 1 ? offset + 17 : 1;
    tag = tag + 1'b1;
    for (int cycle = first; cycle <= last; cycle++) begin
      @(negedge ctrl_clk);
      switch_started = cycle == 0;
      rst_ctrl = cycle >= offset && cycle < offset + 16;
      if (cycle == offset + 3) begin
        request_valid = 1'b1;
        request_data  = access_write ? {8'h02, tag, 16'h0014, 32'h000007FF} : {8'h01, tag, 16'h0010, 32'h0};
      end
      if (cycle == offset + 17)
        request_valid = 1'b0;
      #1;
      if (rst_ctrl && request_valid)
        expect_equal($sformatf("request ready in reset, trial %0d", trial), request_ready, 1'b0);
      if (cycle == offset + 16)
        expect_equal($sformatf("request ready in the first cycle after reset, trial %0d", trial), request_ready,
                     1'b1);
    end
    response_ready = 1'b1;
    waited = 0;
    while (!response_valid && waited < 100) begin
      @(negedge ctrl_clk);
      waited++;
    end
    status = response_data[63:56];
    value  = response_data[31:0];
    expect_equal($sformatf("response after reset, trial %0d", trial), response_data[55:32], {tag, access_write ?
                 16'h0014 : 16'h0010});
    expect_equal($sformatf("response status after reset, trial %0d", trial), status, 8'h00);
    expect_equal($sformatf("response value after reset, trial %0d", trial), value,
                 access_write ? 32'h000007FF : 32'd112);
    @(negedge ctrl_clk);
    response_ready = 1'b0;

    // the copy owed to the switch, once the core empties
    wait_ctrl(30);
    core_empty = 1'b1;
    wait_copy(previous);
    wait_ctrl(30);
    expect_equal($sformatf("copies of a switch reset at %0d", offset), core_copies, previous + 1);
    expect_equal($sformatf("core cap of a switch reset at %0d", offset), core_cap, cap);
    expect_equal($sformatf("core rtt of a switch reset at %0d", offset), core_rtt, rtt);
    expect_schema($sformatf("core schema of a switch reset at %0d", offset), core_schema, kept);
    switch_done = switch_toggle;
    wait_ctrl(4);
  endtask

  task automatic test_reset_copy();
    int offsets [$] = '{-20, -16, -15, -8, -1, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 24};
    int busy_offsets [$] = '{0, 3, 8, 20};
    int trial = 0;
    int failed = errors;
    $display("resets: a ctrl reset around the configuration copy of a switch");
    foreach (offsets[i])
      reset_around_copy(trial++, offsets[i], 1'b0);
    foreach (busy_offsets[i])
      reset_around_copy(trial++, busy_offsets[i], 1'b1);
    $display("resets: %0d switches reset around their copy, %0d errors", trial, errors - failed);
  endtask

  task automatic test_reboot();
    $display("reboot: only the magic value pulls PROGRAMN");
    write_register(16'h0510, 32'h52424F55, 8'h02);
    wait_ctrl(5);
    expect_equal("reboot_n after a wrong value", reboot_n, 1'b1);
    write_register(16'h0510, 32'h52424F54);
    wait_ctrl(5);
    expect_equal("reboot_n after the magic value", reboot_n, 1'b0);
    reset_ctrl();
    wait_ctrl(2);
    expect_equal("reboot_n after a ctrl reset", reboot_n, 1'b1);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_file))
      cases_file = "schema_cases.txt";
    for (int i = 0; i < 5; i++)
      soft_pulses[i] = 0;
    foreach (sent[i])
      sent[i] = 0;
    reset_ctrl();
    wait_ctrl(5);
    test_registers();
    test_status();
    test_schema();
    test_switch();
    test_commit_during_switch();
    test_injection();
    test_counters();
    test_flash();
    test_resets();
    test_torn_commit();
    test_reset_copy();
    test_reboot();
    $display("tb_ctrl: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 1000)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
