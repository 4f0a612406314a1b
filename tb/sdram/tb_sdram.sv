`timescale 1ns / 1ps

module tb_sdram;

  localparam int ENTRIES = 16384;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rst = 1'b1;
  logic rst_core = 1'b1;

  always #4 clk = !clk;
  always #10 ctrl_clk = !ctrl_clk;
  always #5.555 core_clk = !core_clk;

  // the pin clock copy, CLKOS of the sdram PLL
  realtime pin_phase = 3.25;
  logic    clk_shifted = 1'b0;

  always @(clk)
    clk_shifted <= #(pin_phase) clk;

  int errors = 0;
  int checks = 0;
  string vectors;

  // dut
  logic [1:0]   sdram_clock;
  logic         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]   sdram_ba;
  logic [12:0]  sdram_a;
  logic [3:0]   sdram_dqm;
  logic [31:0]  sdram_dq_out, sdram_dq_in;
  logic         sdram_dq_oe;
  logic         upload_valid = 1'b0, upload_ready;
  logic [149:0] upload_data = '0;
  logic         switch_toggle, switch_mapping;
  logic [7:0]   switch_image;
  logic [3:0][13:0] switch_limit;
  logic         switch_done, switch_refused, switch_aborted, switch_started;
  logic [7:0]   active_image, upload_image;
  logic [3:0][13:0] active_sizes;
  logic         load_busy, upload_busy;
  logic [31:0]  load_cycles;
  logic         load_start, load_mapping, load_done, load_abort, write_valid, write_ready = 1'b1;
  logic [2:0]   load_flags_copy;
  logic         load_hold;
  logic [13:0]  write_address;
  logic [127:0] write_data;
  logic         core_empty = 1'b1;
  logic [3:0]   core_epoch = '0;
  logic         credit_hold;

  skn_sdram dut (.*);

  // register file in front of the switch command
  logic         rst_ctrl = 1'b1;
  logic         request_valid = 1'b0, request_ready;
  logic [63:0]  request_data = '0;
  logic         response_valid, response_ready = 1'b0;
  logic [63:0]  response_data;
  logic         config_request, config_ack = 1'b0;
  skn_pkg::schema_t schema_staged;
  logic         switch_start;
  logic         flash_cs_n, flash_mosi, reboot_n;

  skn_ctrl ctrl (
    .ctrl_clk, .rst_ctrl, .request_valid, .request_ready, .request_data, .response_valid,
    .response_ready, .response_data, .status_rx_locked(1'b1), .status_tx_locked(1'b1),
    .status_epoch(core_epoch), .crc_error_count('0), .relock_count('0), .protocol_error_count('0),
    .replay_count('0), .soft_reset(), .core_clk, .config_request, .config_ack, .schema_staged,
    .admission_cap_staged(), .link_rtt_staged(), .scrub_interval(), .inject_request(), .inject_table(),
    .inject_address(), .inject_bit0(), .inject_bit1(), .inject_two(), .inject_answer(1'b0),
    .inject_refused(1'b0), .event_row(1'b0),
    .event_key(1'b0), .event_lookup(1'b0), .event_misses('0), .event_longs('0), .event_replays('0),
    .event_corrected(1'b0), .event_uncorrectable(1'b0), .bank_read_strobe('0), .max_latency('0),
    .store_valid, .switch_toggle, .switch_image, .switch_mapping, .switch_limit, .switch_done,
    .switch_refused, .switch_aborted, .switch_started, .active_image, .active_sizes, .load_busy, .upload_busy,
    .upload_image, .load_cycles, .switch_start, .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .reboot_n
  );

  // the core takes a configuration copy whenever it is empty
  always @(posedge core_clk)
    config_ack <= config_request && (config_ack || core_empty);

  // board delays in ns
  // The pin clocks reach the devices one I/O clock-to-pad time plus a flight after their CLKOS
  // edge, the other outputs skew later than that after their CLKOP edge, and read data comes back
  // one flight later. The default is the slow corner of grade 8 with no skew.
  realtime out_delay = 4.0;
  realtime back_delay = 0.5;
  realtime skew = 0.0;

  wire  [55:0] pins_out = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                           sdram_ba, sdram_a, sdram_dqm, sdram_dq_oe ? sdram_dq_out : {2{16'hBEEF}}};
  logic [55:0] at_device = '1;
  logic [1:0]  device_clock = '0, device_ba;
  logic        device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n;
  logic [12:0] device_a;
  logic [3:0]  device_dqm;
  logic [31:0] device_dq;

  // transport delays, so that the pin clocks keep every edge
  task automatic to_devices(input logic [55:0] value);
    fork
      begin
        #(out_delay + skew);
        at_device = value;
      end
    join_none
  endtask

  task automatic clock_to_devices(input logic [1:0] value);
    fork
      begin
        #(out_delay);
        device_clock = value;
      end
    join_none
  endtask

  always @(pins_out)
    to_devices(pins_out);

  always @(sdram_clock)
    clock_to_devices(sdram_clock);

  assign {device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n, device_ba, device_a,
          device_dqm, device_dq} = at_device;

  // two x16 devices on one command bus
  logic [15:0] device_out [2];
  logic        device_oe [2];
  logic [15:0] pad_out [2];
  logic        pad_oe [2] = '{1'b0, 1'b0};
  realtime     pad_changed [2] = '{-1.0e9, -1.0e9};

  for (genvar d = 0; d < 2; d++) begin : device
    sdram_model #(.NAME($sformatf("sdram%0d", d))) model (
      .clk(device_clock[d]), .cke(device_cke), .cs_n(device_cs_n), .ras_n(device_ras_n),
      .cas_n(device_cas_n), .we_n(device_we_n), .ba(device_ba), .a(device_a),
      .dqm(device_dqm[2*d +: 2]), .dq_in(device_dq[16*d +: 16]),
      .dq_out(device_out[d]), .dq_oe(device_oe[d])
    );

    task automatic to_pads(input logic [15:0] value, input logic enable);
      fork
        begin
          #(back_delay);
          if ((enable ? value : 16'hDEAD) !== (pad_oe[d] ? pad_out[d] : 16'hDEAD))
            pad_changed[d] = $realtime;
          pad_out[d] = value;
          pad_oe[d]  = enable;
        end
      join_none
    endtask

    always @(device_out[d], device_oe[d])
      to_pads(device_out[d], device_oe[d]);
  end

  // an undriven bus reads as a marker, so a late or early capture shows up as a mismatch
  assign sdram_dq_in = {pad_oe[1] ? pad_out[1] : 16'hDEAD, pad_oe[0] ? pad_out[0] : 16'hDEAD};

  always @(posedge clk)
    if (sdram_dq_oe && (pad_oe[0] || pad_oe[1])) begin
      $display("ERROR: bus contention at %0t", $time);
      errors++;
    end

  // read capture window at the pads
  // The input register's setup and hold are the timing budget's assumed figures for the grade.
  // Every edge that takes a word for read_data must find both devices' pads still for setup plus
  // margin before it and hold plus margin after it.
  int      grade = 8;
  realtime input_setup = 1.0;
  realtime input_hold = 0.0;
  realtime margin = 0.0;
  int      captures = 0;
  int      capture_errors = 0;

  task automatic capture_error(input int device, input string message, input realtime capture_edge);
    capture_errors++;
    errors++;
    if (capture_errors <= 20)
      $display("ERROR: device %0d read data changed %s the capture edge at %0.3f ns", device, message,
               capture_edge);
  endtask

  always @(posedge clk)
    if (!rst && dut.controller.read_expected[2]) begin
      automatic realtime capture_edge = $realtime;
      captures++;
      for (int d = 0; d < 2; d++)
        if (capture_edge - pad_changed[d] < input_setup + margin)
          capture_error(d, $sformatf("%0.2f ns before", capture_edge - pad_changed[d]), capture_edge);
      fork
        begin
          #(input_hold + margin);
          for (int d = 0; d < 2; d++)
            if (pad_changed[d] > capture_edge)
              capture_error(d, $sformatf("%0.2f ns after", pad_changed[d] - capture_edge), capture_edge);
        end
      join_none
    end

  // a finished or aborted switch is reported only once the loader has no read in flight and the
  // controller no page, except for an sdram reset, which drops the reads of the devices
  logic done_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst && dut.loader.done_toggle != done_seen && (dut.loader.inflight != 0 || device_oe[0] || device_oe[1])) begin
      $display("ERROR: switch reported at %0t with reads still in flight", $time);
      errors++;
    end
    if (!rst && dut.loader.done_toggle != done_seen && (dut.controller.current_valid || dut.controller.next_valid)) begin
      $display("ERROR: switch reported at %0t with a page still in the controller", $time);
      errors++;
    end
    done_seen <= dut.loader.done_toggle;
  end

  task automatic expect_equal(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    checks++;
    if (seen !== wanted) begin
      $display("ERROR: %s is %0h, expected %0h", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic expect_true(input string what, input logic condition);
    checks++;
    if (!condition) begin
      $display("ERROR: %s", what);
      errors++;
    end
  endtask

  // images
  logic [127:0] image_uniform [ENTRIES];
  logic [127:0] image_full [ENTRIES];
  logic [127:0] image_patch [ENTRIES];

  // core store, as the search path takes it
  logic [127:0] store [ENTRIES];
  logic         store_valid = 1'b0;
  logic         store_loading = 1'b0;
  logic         store_mapping = 1'b0;
  int           loads_started = 0;
  int           loads_done = 0;
  int           loads_aborted = 0;
  int           entries_written = 0;
  realtime      load_start_time, load_done_time;
  int           write_ready_percent = 90;

  always @(posedge core_clk)
    write_ready <= $urandom_range(99) < write_ready_percent;

  always_ff @(posedge core_clk or posedge rst_core)
    if (rst_core) begin
      store_valid   <= 1'b0;
      store_loading <= 1'b0;
    end else if (load_start) begin
      store_valid     <= 1'b0;
      store_loading   <= 1'b1;
      store_mapping   <= load_mapping;
      loads_started   <= loads_started + 1;
      entries_written <= 0;
      load_start_time <= $realtime;
    end else begin
      if (write_valid && write_ready && store_loading) begin
        store[write_address] <= write_data;
        entries_written      <= entries_written + 1;
        if (write_address != 14'(entries_written)) begin
          $display("ERROR: entry %0d arrived at position %0d", write_address, entries_written);
          errors++;
        end
      end
      if (load_done) begin
        store_valid    <= store_loading;
        store_loading  <= 1'b0;
        loads_done     <= loads_done + 1;
        load_done_time <= $realtime;
      end
      if (load_abort) begin
        store_loading <= 1'b0;
        loads_aborted <= loads_aborted + 1;
      end
    end

  // credits as the core withholds them: the loader's hold, synchronized, or a load in progress
  logic hold_meta = 1'b0, hold_synced = 1'b0;
  wire  core_hold = hold_synced || store_loading;
  int   switch_busy_cycles = 0;

  always @(posedge core_clk) begin
    hold_meta   <= credit_hold;
    hold_synced <= hold_meta;
  end

  // from a switch write until the loader ends it, and then to the end of its load, no credit may
  // be granted, once the command has had 60 core cycles to reach the loader and the core
  always @(posedge core_clk) begin
    if (ctrl.switch_toggle != ctrl.switch_done && dut.loader.command_toggle != dut.loader.done_toggle)
      switch_busy_cycles++;
    else
      switch_busy_cycles = 0;
    if (switch_busy_cycles > 60 && !core_hold && !rst_core) begin
      $display("ERROR: credits open at %0t while a switch is busy", $time);
      errors++;
    end
    if ((load_done || load_abort) && !store_loading) begin
      $display("ERROR: load end marker at %0t with no load running", $time);
      errors++;
    end
  end

  task automatic expect_credits_resume(input string what);
    realtime begun = $realtime;
    while (core_hold && $realtime - begun < 5000.0)
      @(posedge core_clk);
    expect_true({"credits resume ", what}, !core_hold);
  endtask

  // link transmitter stand-in: a new epoch reaches the core a little after a switch starts
  int switch_starts = 0;
  logic epoch_bump = 1'b0;

  always @(posedge ctrl_clk)
    if (switch_start) begin
      switch_starts++;
      epoch_bump = 1'b1;
    end

  always @(posedge core_clk)
    if (epoch_bump) begin
      repeat (30) @(negedge core_clk);
      core_epoch = core_epoch + 1'b1;
      epoch_bump = 1'b0;
    end

  // longest wait of an offered upload entry
  int upload_stall = 0;
  int upload_stall_worst = 0;

  always @(posedge clk)
    if (upload_valid && !upload_ready && !rst) begin
      upload_stall++;
      if (upload_stall > upload_stall_worst)
        upload_stall_worst = upload_stall;
    end else
      upload_stall = 0;

  // uploads, one entry a cycle at most
  int upload_gap_percent = 20;

  task automatic upload(input int image, ref logic [127:0] source [ENTRIES], input int first,
                        input int count);
    for (int i = first; i < first + count; i++) begin
      @(negedge clk);
      while ($urandom_range(99) < upload_gap_percent) begin
        upload_valid = 1'b0;
        @(negedge clk);
      end
      upload_valid = 1'b1;
      upload_data  = {8'(image), 14'(i), source[i]};
      @(posedge clk);
      while (!upload_ready)
        @(posedge clk);
    end
    @(negedge clk);
    upload_valid = 1'b0;
  endtask

  task automatic wait_upload_idle();
    logic [31:0] value;
    realtime begun = $realtime;
    do begin
      repeat (20) @(posedge ctrl_clk);
      read_register(16'h0208, value);
    end while (value[0] && $realtime - begun < 2.0e6);
    expect_true("upload buffer empties", !value[0]);
  endtask

  // register access
  logic [7:0] tag = '0;

  task automatic access(input logic [7:0] op, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value);
    int waited = 0;
    tag = tag + 1'b1;
    @(negedge ctrl_clk);
    request_valid = 1'b1;
    request_data  = {op, tag, address, data};
    while (!request_ready)
      @(negedge ctrl_clk);
    @(negedge ctrl_clk);
    request_valid  = 1'b0;
    response_ready = 1'b1;
    while (!response_valid && waited < 2000) begin
      @(negedge ctrl_clk);
      waited++;
    end
    status = response_valid ? response_data[63:56] : 8'hFF;
    value  = response_data[31:0];
    expect_true($sformatf("response to %04h", address),
                response_valid && response_data[55:32] == {tag, address});
    @(negedge ctrl_clk);
    response_ready = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [7:0] wanted = 8'h00);
    logic [7:0] status;
    logic [31:0] value;
    access(8'h02, address, data, status, value);
    expect_equal($sformatf("write status at %04h", address), status, wanted);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    access(8'h01, address, 32'h0, status, value);
    expect_equal($sformatf("read status at %04h", address), status, 8'h00);
  endtask

  // the declared sizes come from a committed schema
  typedef enum { SCHEMA_NONE, SCHEMA_4095, SCHEMA_16383 } schema_choice_t;
  schema_choice_t schema_now = SCHEMA_NONE;
  logic [31:0] switch_status;
  realtime switch_time;

  task automatic commit_schema(input schema_choice_t choice);
    logic [31:0] columns [8];
    logic [13:0] maxima [4];
    columns = '{default: 32'h0};
    maxima = '{default: 14'h0};
    case (choice)
      SCHEMA_4095:
        for (int d = 0; d < 4; d++) begin
          columns[d] = 32'h3 | 32'(16 * d) << 12 | 32'(d) << 18;
          maxima[d] = 14'd4095;
        end
      SCHEMA_16383: begin
        columns[0] = 32'h3;
        maxima[0] = 14'd16383;
      end
      default:
        columns[0] = 32'h1 | 32'd8 << 5;
    endcase
    for (int i = 0; i < 8; i++)
      write_register(16'h0100 + 16'(4 * i), columns[i]);
    for (int i = 0; i < 4; i++)
      write_register(16'h0120 + 16'(4 * i), 32'(maxima[i]));
    write_register(16'h0140, 32'h1);
    schema_now = choice;
  endtask

  task automatic start_switch(input int image, input schema_choice_t choice, input logic mapping);
    if (choice != schema_now)
      commit_schema(choice);
    write_register(16'h000C, 32'(mapping));
    switch_time = $realtime;
    write_register(16'h0200, 32'(image));
  endtask

  task automatic wait_switch(input int limit_us = 3000);
    realtime begun = $realtime;
    do begin
      repeat (20) @(posedge ctrl_clk);
      read_register(16'h0200, switch_status);
    end while (switch_status[8] && $realtime - begun < limit_us * 1000.0);
    expect_true("switch finishes", !switch_status[8]);
  endtask

  function automatic logic [9:0] switch_outcome();
    return {switch_status[10:9], switch_status[7:0]};
  endfunction

  // sdram contents through the model backdoor
  function automatic logic [127:0] sdram_entry(input int image, input int index);
    logic [127:0] value;
    for (int j = 0; j < 4; j++) begin
      int word = image * 65536 + index * 4 + j;
      int page = word >> 9;
      int column = word & 511;
      value[127 - 32 * j -: 32] = {device[1].model.peek(page & 3, page >> 2, column),
                                   device[0].model.peek(page & 3, page >> 2, column)};
    end
    return value;
  endfunction

  task automatic check_sdram(input string what, input int image, ref logic [127:0] source [ENTRIES]);
    int bad = 0;
    for (int i = 0; i < ENTRIES; i++)
      if (sdram_entry(image, i) !== source[i]) begin
        if (bad < 5)
          $display("ERROR: %s entry %0d in sdram is %h, expected %h", what, i, sdram_entry(image, i), source[i]);
        bad++;
      end
    checks++;
    if (bad != 0) begin
      $display("ERROR: %s: %0d entries differ in sdram", what, bad);
      errors++;
    end
  endtask

  task automatic check_store(input string what, ref logic [127:0] source [ENTRIES]);
    int bad = 0;
    for (int i = 0; i < ENTRIES; i++)
      if (store[i] !== source[i]) begin
        if (bad < 5)
          $display("ERROR: %s entry %0d in the store is %h, expected %h", what, i, store[i], source[i]);
        bad++;
      end
    checks++;
    if (bad != 0) begin
      $display("ERROR: %s: %0d entries differ in the store", what, bad);
      errors++;
    end
  endtask

  task automatic reset_sdram(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    expect_true("upload port closed in reset", !upload_ready);
    rst = 1'b0;
  endtask


  initial begin
    realtime measured;
    int started, done, aborted, starts;
    logic [31:0] value, cycles;

    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "vectors";
    void'($value$plusargs("out_delay=%f", out_delay));
    void'($value$plusargs("back_delay=%f", back_delay));
    void'($value$plusargs("skew=%f", skew));
    void'($value$plusargs("pin_phase=%f", pin_phase));
    void'($value$plusargs("margin=%f", margin));
    void'($value$plusargs("grade=%d", grade));
    input_setup = grade == 7 ? 1.2 : 1.0;
    $display("board: pin clocks %0.2f ns after CLKOP, at the devices %0.2f ns after that, other outputs skewed by %0.2f ns",
             pin_phase, out_delay, skew);
    $display("board: read data %0.2f ns back, round trip %0.2f ns", back_delay, out_delay + back_delay);
    $display("capture: grade %0d, setup %0.2f ns and hold %0.2f ns at the pads, margin %0.2f ns", grade,
             input_setup, input_hold, margin);
    $readmemh({vectors, "/uniform/image.hex"}, image_uniform);
    $readmemh({vectors, "/full/image.hex"}, image_full);
    expect_true("uniform image read", image_uniform[0] == 128'h0fff2ffe0fff1fff0fff10000fff0001);
    expect_true("full image read", image_full[0] == 128'h3fff0001);
    for (int i = 0; i < ENTRIES; i++)
      image_patch[i] = {$urandom, $urandom, $urandom, $urandom};

    repeat (20) @(negedge clk);
    rst = 1'b0;
    rst_ctrl = 1'b0;
    repeat (20) @(negedge core_clk);
    rst_core = 1'b0;

    // credits stop at once even though the loader must wait for the sdram
    $display("switch to image 0 written while the sdram initializes");
    start_switch(0, SCHEMA_NONE, 1'b0);
    expect_true("switch written before initialization", !dut.initialized);
    wait (dut.initialized);
    $display("initialized at %0t ns", $time);
    wait_switch();
    expect_equal("switch status", switch_outcome(), 10'h000);
    expect_credits_resume("after the first switch");
    started = loads_started;
    done = loads_done;

    // upload, switch, load
    $display("upload of image 5 (uniform) and image 9 (full)");
    measured = $realtime;
    upload(5, image_uniform, 0, ENTRIES);
    $display("upload of 256 KB offered at every cycle but %0d%% took %0.1f us, %0.0f MB/s", upload_gap_percent,
             ($realtime - measured) / 1000.0, 262144.0 * 1000.0 / ($realtime - measured));
    expect_true("uploads sustain 400 MB/s", 262144.0 * 1000.0 / ($realtime - measured) >= 400.0);
    upload(9, image_full, 0, ENTRIES);
    wait_upload_idle();
    check_sdram("image 5 after upload", 5, image_uniform);
    check_sdram("image 9 after upload", 9, image_full);

    $display("switch to image 5 with rows in flight for 3 us");
    core_empty = 1'b0;
    start_switch(5, SCHEMA_4095, 1'b1);
    read_register(16'h0004, value);
    expect_equal("status load busy", value[2], 1'b1);
    fork
      begin
        wait (switch_starts == 1);
        #3us;
        measured = $realtime;
        core_empty = 1'b1;
      end
    join_none
    wait_switch();
    expect_true("no load before the core was empty", load_start_time > measured);
    expect_equal("switch status", switch_outcome(), 10'h005);
    expect_equal("loads", {loads_started, loads_done}, {started + 1, done + 1});
    expect_true("store valid", store_valid);
    expect_equal("mapping at load start", store_mapping, 1'b1);
    expect_equal("entries written", entries_written, ENTRIES);
    check_store("image 5", image_uniform);
    expect_true("credits released", !credit_hold);
    expect_credits_resume("after the first load");
    expect_equal("dictionary sizes seen by ctrl", active_sizes, {4{14'd4095}});

    $display("schema commits against the loaded dictionary sizes");
    write_register(16'h0120, 32'd4094);
    write_register(16'h0140, 32'h1);
    read_register(16'h0140, value);
    expect_equal("commit below a loaded dictionary", value[1:0], 2'd2);
    write_register(16'h0120, 32'd4095);
    write_register(16'h0140, 32'h1);
    read_register(16'h0140, value);
    expect_equal("commit at the loaded dictionary size", value[1:0], 2'd0);
    read_register(16'h0204, cycles);
    $display("load: LOAD_CYCLES %0d (%0.1f us), load_start to load_done %0.1f us",
             cycles, cycles * 0.008, (load_done_time - load_start_time) / 1000.0);
    expect_true("load within 0.75 ms", cycles * 8 <= 750000 && cycles > 65536);
    read_register(16'h0004, value);
    expect_equal("status after the load", {value[15:8], value[2:1]}, {8'd5, 2'b01});

    $display("switch to image 5 again, core empty");
    start_switch(5, SCHEMA_4095, 1'b0);
    wait_switch();
    measured = load_done_time - switch_time;
    read_register(16'h0204, cycles);
    $display("switch: command to load_done %0.1f us, LOAD_CYCLES %0d (%0.1f us)", measured / 1000.0,
             cycles, cycles * 0.008);
    expect_true("switch within 1 ms", measured <= 1.0e6);
    expect_equal("mapping at load start", store_mapping, 1'b0);
    check_store("image 5 again", image_uniform);

    $display("load into a slow core that stalls for 60 us");
    write_ready_percent = 20;
    start_switch(5, SCHEMA_4095, 1'b0);
    wait (entries_written == 3000);
    write_ready_percent = 0;
    #60us;
    write_ready_percent = 20;
    wait_switch(5000);
    write_ready_percent = 90;
    expect_equal("switch status", switch_outcome(), 10'h005);
    check_store("image 5 through a slow core", image_uniform);
    read_register(16'h0204, cycles);
    $display("slow core: LOAD_CYCLES %0d (%0.1f us)", cycles, cycles * 0.008);

    // refused switch
    $display("refused switch to image 9 (dictionary of 16383 over a declared 4095)");
    started = loads_started;
    start_switch(9, SCHEMA_4095, 1'b0);
    wait_switch();
    expect_equal("refused status", switch_outcome(), 10'h105);
    expect_credits_resume("after a refused switch");
    expect_equal("no load after a refusal", loads_started, started);
    expect_equal("sizes kept after a refusal", active_sizes, {4{14'd4095}});
    expect_true("store still valid", store_valid);
    check_store("image 5 after the refused switch", image_uniform);
    expect_equal("switch starts", switch_starts, 4);

    $display("switch to image 9 with the limit lifted");
    start_switch(9, SCHEMA_16383, 1'b0);
    wait_switch();
    expect_equal("switch status", switch_outcome(), 10'h009);
    check_store("image 9", image_full);
    expect_equal("dictionary sizes of image 9", active_sizes, {14'd0, 14'd0, 14'd0, 14'd16383});

    // switch while an upload runs
    $display("switch during an upload of image 7");
    fork
      upload(7, image_patch, 0, ENTRIES);
      begin
        realtime waited;
        repeat (3000) @(posedge clk);
        // image 9 is loaded, so a schema declaring 4,095 for its dictionary 0 would be refused
        start_switch(5, SCHEMA_16383, 1'b0);
        wait (dut.loader.state == 4'd2);
        waited = $realtime - switch_time;
        $display("switch waited %0.2f us for the upload row in progress", waited / 1000.0);
        expect_true("switch wait within one row write", waited < 6000.0);
        wait_switch();
        expect_equal("switch status", switch_outcome(), 10'h005);
        check_store("image 5 during an upload", image_uniform);
      end
    join
    wait_upload_idle();
    $display("longest upload wait %0.1f us", upload_stall_worst * 0.008);
    expect_true("upload waits at most for one load and a row", upload_stall_worst * 8 < 560000);
    check_sdram("image 7 after an upload around a switch", 7, image_patch);
    check_sdram("image 5 untouched", 5, image_uniform);

    // partial rows, masked
    $display("partial row uploads over image 7");
    for (int i = 0; i < 64; i++)
      image_patch[1000 + i] = ~image_patch[1000 + i];
    upload(7, image_patch, 1000, 64);
    for (int i = 0; i < 8; i++)
      image_patch[5000 + 4 * i] = 128'h0123456789ABCDEF_FEDCBA9876543210;
    for (int i = 0; i < 8; i++)
      upload(7, image_patch, 5000 + 4 * i, 1);
    wait_upload_idle();
    check_sdram("image 7 after partial rows", 7, image_patch);

    // sdram reset in mid-load
    $display("sdram reset in mid-load");
    started = loads_started;
    done = loads_done;
    aborted = loads_aborted;
    start_switch(9, SCHEMA_NONE, 1'b0);
    wait (entries_written == 6000);
    starts = switch_starts;
    reset_sdram(20);
    fork
      begin
        // an upload entry in the first cycle after the reset
        @(negedge clk);
        upload_valid = 1'b1;
        upload_data  = {8'd7, 14'd20, 128'hA5A5_0000_0000_0000_0000_0000_0000_5A5A};
        image_patch[20] = 128'hA5A5_0000_0000_0000_0000_0000_0000_5A5A;
        @(posedge clk);
        while (!upload_ready)
          @(posedge clk);
        @(negedge clk);
        upload_valid = 1'b0;
      end
    join
    wait_switch();
    expect_equal("aborted status", switch_status[10:9], 2'b10);
    expect_equal("no load done after the reset", loads_done, done);
    expect_equal("one load abort after the reset", loads_aborted, aborted + 1);
    expect_credits_resume("after a load aborted by an sdram reset");
    expect_equal("no switch start from the sdram reset", switch_starts, starts);
    expect_true("store invalid after an aborted load", !store_valid);
    wait_upload_idle();
    check_sdram("image 7 with an entry from the first cycle after reset", 7, image_patch);

    $display("switch right after the sdram reset");
    start_switch(9, SCHEMA_NONE, 1'b0);
    wait_switch();
    expect_equal("switch status", switch_outcome(), 10'h009);
    expect_true("store valid", store_valid);
    check_store("image 9 after the sdram reset", image_full);

    // core reset in mid-load
    $display("core reset in mid-load");
    done = loads_done;
    start_switch(5, SCHEMA_NONE, 1'b0);
    wait (entries_written == 9000);
    @(negedge core_clk);
    rst_core = 1'b1;
    repeat (20) @(negedge core_clk);
    rst_core = 1'b0;
    wait_switch();
    expect_equal("aborted status", switch_status[10:9], 2'b10);
    expect_equal("no load done after the core reset", loads_done, done);
    expect_true("store invalid after an aborted load", !store_valid);

    expect_credits_resume("after a load aborted by a core reset");

    // an idle sdram reset after an odd number of switch starts
    $display("sdram reset with no load running");
    if (!dut.loader.started_toggle) begin
      start_switch(5, SCHEMA_NONE, 1'b0);
      wait_switch();
    end
    expect_true("start toggle set before the idle reset", dut.loader.started_toggle);
    starts = switch_starts;
    aborted = loads_aborted;
    reset_sdram(20);
    repeat (200) @(posedge ctrl_clk);
    expect_equal("no switch start from an idle sdram reset", switch_starts, starts);
    expect_equal("no load abort from an idle sdram reset", loads_aborted, aborted);
    read_register(16'h0200, value);
    expect_equal("switch not busy after an idle sdram reset", value[8], 1'b0);

    $display("switch after the core reset");
    start_switch(5, SCHEMA_NONE, 1'b1);
    wait_switch();
    expect_equal("switch status", switch_outcome(), 10'h005);
    expect_true("store valid", store_valid);
    check_store("image 5 after the core reset", image_uniform);

    repeat (100) @(posedge clk);
    $display("sdram model: %0d refreshes, %0d activates, %0d reads, %0d writes on device 0",
             device[0].model.refreshes, device[0].model.activates, device[0].model.reads,
             device[0].model.writes);
    expect_true("refreshes issued", device[0].model.refreshes > 100);
    errors += device[0].model.errors + device[1].model.errors;
    $display("tb_sdram: %0d checks, %0d read words timed at the pads, %0d capture window violations, %0d errors",
             checks, captures, capture_errors, errors);
    if (errors == 0 && checks > 40 && captures > 100000)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #60ms;
    $display("ERROR: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
