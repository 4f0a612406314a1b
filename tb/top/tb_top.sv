module tb_top #(
  parameter int CORE_CLKI_DIV = 5,
  parameter int CORE_CLKFB_DIV = 18,
  parameter int CORE_CLKOP_DIV = 5,
  parameter int SDRAM_POWER_UP = 25000,
  parameter real SDRAM_MODEL_POWER_UP = 100000.0
) (
  input  logic        osc_clk,
  input  logic        link_rx_clk,
  input  logic [15:0] link_rx_data,
  output logic        link_tx_clk,
  output logic [7:0]  link_tx_data,
  output logic        reboot_n,

  // probes
  output logic [7:0]  core_clki_div,
  output logic [7:0]  core_clkfb_div,
  output logic [31:0] core_cycles,
  output logic [4:0]  domain_reset,
  output logic        rx_pll_locked,
  output logic [31:0] sdram_errors,
  output logic [31:0] fires_in_reset [6],
  output logic [31:0] first_fire_cycles [6],
  output logic [31:0] releases [6],
  input  logic        outstanding_clear,
  output logic [7:0]  outstanding_max,
  output logic [11:0] core_link_rtt,
  output logic [6:0]  core_admission_cap,
  output logic [31:0] rows_read_in_rx_reset,
  output logic [31:0] epoch_changes,
  output logic [31:0] epoch_change_cycle,
  output logic [31:0] hold_release_cycle,
  output logic [7:0]  hold_release_carried,
  output logic [31:0] old_key_cycle,
  output logic [31:0] first_grant_cycle,
  output logic [7:0]  first_grant_carried,
  output logic [31:0] window_cycles,
  output logic [31:0] copy_cycle,
  output logic [31:0] old_key_grants,
  output logic [31:0] flash_half_min_ps,
  output logic [31:0] flash_mosi_min_ps,
  output logic [7:0]  flash_byte_seen,
  output logic [31:0] flash_bits_seen,
  output logic [31:0] epoch_header_meets,
  output logic [31:0] epoch_header_commits,
  output logic [31:0] epoch_row_updates,
  output logic [31:0] access_releases [12],
  output logic [31:0] access_ready_first [12],
  output logic [31:0] access_offered [12],
  output logic [31:0] access_taken [12],
  output logic [31:0] access_in_reset [12],
  output logic [31:0] access_late_most [12],
  output logic [31:0] access_full [12],
  input  logic        sweep_arm,
  input  logic        sweep_at_done,
  input  logic        sweep_sdram,
  input  logic [7:0]  sweep_delay,
  input  logic [7:0]  sweep_again,
  output logic        sweep_fired,
  output logic [63:0] sweep_reference_ps,
  output logic [63:0] sweep_mark_ps,
  output logic [63:0] sweep_reset_ps
);

  wire  [31:0] sdram_dq;
  logic [1:0]  sdram_clk;
  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic        flash_cs_n, flash_mosi, flash_miso;

  // a synthesized netlist keeps the parameters of its synthesis, the defaults of skn_top
`ifdef NETLIST
  initial begin
    if (SDRAM_POWER_UP != 25000)
      $fatal(1, "the netlist was synthesized with SDRAM_POWER_UP 25000, not %0d", SDRAM_POWER_UP);
    if (CORE_CLKI_DIV != 5 || CORE_CLKFB_DIV != 18 || CORE_CLKOP_DIV != 5)
      $fatal(1, "the netlist was synthesized with the 90 MHz core PLL, not %0d/%0d/%0d", CORE_CLKI_DIV,
             CORE_CLKFB_DIV, CORE_CLKOP_DIV);
  end

  skn_top dut (
`else
  skn_top #(
    .CORE_CLKI_DIV(CORE_CLKI_DIV), .CORE_CLKFB_DIV(CORE_CLKFB_DIV), .CORE_CLKOP_DIV(CORE_CLKOP_DIV),
`ifdef WINDOW_NS
    .WINDOW_NS(`WINDOW_NS),
`endif
`ifdef WINDOW_CYCLES
    .WINDOW_CYCLES(`WINDOW_CYCLES),
`endif
    .SDRAM_POWER_UP(SDRAM_POWER_UP)
  ) dut (
`endif
    .osc_clk, .link_rx_clk, .link_rx_data, .link_tx_clk, .link_tx_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .flash_cs_n, .flash_mosi, .flash_miso, .reboot_n
  );

  // core PLL setting of this build, and the core clock counted for the host to check it
  assign core_clki_div  = 8'(CORE_CLKI_DIV);
  assign core_clkfb_div = 8'(CORE_CLKFB_DIV);

  initial core_cycles = '0;
  always @(posedge dut.core_clk)
    core_cycles <= core_cycles + 1;

  assign domain_reset = {dut.rst_ctrl, dut.rst_sdram, dut.rst_core, dut.rst_tx, dut.rst_rx};
  assign rx_pll_locked = dut.rx_pll_locked;

  // board delays, the slow corner of the SDRAM timing budget
  // Every output, the pin clocks included, reaches the devices one I/O clock-to-pad time plus a
  // flight after its clock edge, and read data comes back one flight later. The SDRAM read capture
  // depends on them, as the data sheet window lies between two sdram clock edges at the pads
  // without them.
  localparam realtime SDRAM_OUT_DELAY  = 4.0ns;
  localparam realtime SDRAM_BACK_DELAY = 0.5ns;

  wire  [57:0] sdram_pins = {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                             sdram_ba, sdram_a, sdram_dqm, sdram_dq};
  // the pin clocks start low, so that the models see no clock edge at time 0
  logic [57:0] sdram_at_device = {2'b00, {56{1'b1}}};
  logic [1:0]  device_clock, device_ba;
  logic        device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n;
  logic [12:0] device_a;
  logic [3:0]  device_dqm;
  logic [31:0] device_dq;

  task automatic to_devices(input logic [57:0] value);
    fork
      begin
        #(SDRAM_OUT_DELAY);
        sdram_at_device = value;
      end
    join_none
  endtask

  always @(sdram_pins)
    to_devices(sdram_pins);

  assign {device_clock, device_cke, device_cs_n, device_ras_n, device_cas_n, device_we_n, device_ba,
          device_a, device_dqm, device_dq} = sdram_at_device;

  // two x16 devices, bits 31:16 on device 1
  logic [15:0] device_out [2];
  logic        device_oe [2];
  logic [15:0] pad_out [2];
  logic        pad_oe [2] = '{1'b0, 1'b0};

  for (genvar d = 0; d < 2; d++) begin : device
    sdram_model #(.NAME(d == 0 ? "sdram0" : "sdram1"), .T_POWER_UP(SDRAM_MODEL_POWER_UP)) memory (
      .clk(device_clock[d]), .cke(device_cke), .cs_n(device_cs_n), .ras_n(device_ras_n),
      .cas_n(device_cas_n), .we_n(device_we_n), .ba(device_ba), .a(device_a),
      .dqm(device_dqm[2*d +: 2]), .dq_in(device_dq[16*d +: 16]),
      .dq_out(device_out[d]), .dq_oe(device_oe[d])
    );

    task automatic to_pads(input logic [15:0] value, input logic enable);
      fork
        begin
          #(SDRAM_BACK_DELAY);
          pad_out[d] = value;
          pad_oe[d]  = enable;
        end
      join_none
    endtask

    always @(device_out[d], device_oe[d])
      to_pads(device_out[d], device_oe[d]);

    assign sdram_dq[16*d +: 16] = pad_oe[d] ? pad_out[d] : 'z;
  end

  // pin clock phase against CLKOP, as the timing budget is derived for it
  localparam realtime SDRAM_PIN_PHASE = 3.25ns;
  realtime sdram_clock_rise = 0.0;
  int      pin_phase_errors = 0;

  always @(posedge dut.sdram_clock)
    sdram_clock_rise = $realtime;

  always @(posedge sdram_clk[0])
    if (!dut.rst_sdram && ($realtime - sdram_clock_rise > SDRAM_PIN_PHASE + 1ps ||
                           $realtime - sdram_clock_rise < SDRAM_PIN_PHASE - 1ps)) begin
      if (pin_phase_errors == 0)
        $display("ERROR: sdram pin clock %0.3f ns after CLKOP, not %0.3f ns", ($realtime - sdram_clock_rise) / 1ns,
                 SDRAM_PIN_PHASE / 1ns);
      pin_phase_errors++;
    end

  // page openings of each load at the devices
  // Every ACTIVE to a page of the image being loaded is counted while the loader is busy. Each page
  // may open once, and page 0 once more for the descriptor check before the load. The gap between
  // refresh commands in the load is reported beside them.
  int page_open_errors = 0;

`ifdef NETLIST
  initial $display("netlist: page openings of a load not checked");
`else
  logic [3:0]  device_command;
  logic [6:0]  device_page;
  int          page_opens [128];
  bit          load_seen = 1'b0;
  int          load_activates, load_refreshes;
  realtime     load_refresh_last, load_refresh_gap;

  assign device_command = {device_cs_n, device_ras_n, device_cas_n, device_we_n};
  assign device_page = {device_a[4:0], device_ba};

  always @(posedge device_clock[0]) begin
    if (dut.memory.loader.load_busy && !load_seen) begin
      foreach (page_opens[p])
        page_opens[p] = 0;
      load_activates = 0;
      load_refreshes = 0;
      load_refresh_last = $realtime;
      load_refresh_gap = 0;
    end

    if (dut.memory.loader.load_busy) begin
      if (device_command == 4'b0011 && device_a[12:5] == dut.memory.loader.image) begin
        page_opens[device_page]++;
        load_activates++;
      end
      if (device_command == 4'b0001) begin
        load_refreshes++;
        if (load_refreshes > 1 && $realtime - load_refresh_last > load_refresh_gap)
          load_refresh_gap = $realtime - load_refresh_last;
        load_refresh_last = $realtime;
      end
    end

    if (!dut.memory.loader.load_busy && load_seen) begin
      automatic int opened = 0, twice = 0;
      foreach (page_opens[p]) begin
        opened += page_opens[p] != 0;
        twice += page_opens[p] > (p == 0 ? 2 : 1);
      end
      $display("load of image %0d: %0d activates over %0d pages, %0d pages opened more than allowed",
               dut.memory.loader.image, load_activates, opened, twice);
      $display("load of image %0d: %0d refreshes, longest gap between them %0.3f us", dut.memory.loader.image,
               load_refreshes, load_refresh_gap / 1us);
      if (twice) begin
        $display("ERROR: %0d pages of image %0d opened more than once in a load", twice, dut.memory.loader.image);
        page_open_errors += twice;
      end
    end
    load_seen <= dut.memory.loader.load_busy;
  end
`endif

  assign sdram_errors = device[0].memory.errors + device[1].memory.errors + pin_phase_errors + page_open_errors;

  // transfers at the port behind each domain: rx row fifo write, core row read, core key write
  // toward tx, sdram upload read, ctrl request read and the tx reads of its key and response fifos
  logic [5:0] port_clock, port_reset, port_fire;

  assign port_clock = {dut.tx_clk, dut.ctrl_clk, dut.sdram_clock, dut.core_clk, dut.core_clk, dut.rx_clk};
  assign port_reset = {dut.rst_tx, dut.rst_ctrl, dut.rst_sdram, dut.rst_core, dut.rst_core, dut.rst_rx};

  // The handshakes, the row fifo, the admission count and the core's copy of LINK_RTT are gone from a
  // netlist. Their probes then read as a transfer in every reset, no row drained, a count of 255 and
  // a LINK_RTT of 4095, so that every check built on them fails rather than passes unseen.
`ifdef NETLIST
  initial $display("netlist: no probes of port transfers, rows drained in rx reset or the admission count");

  assign port_fire = '1;
`else
  assign port_fire  = {dut.transmitter.key_pop || dut.transmitter.response_pop,
                       dut.request_valid && dut.request_ready, dut.upload_valid && dut.upload_ready,
                       dut.key_valid && dut.key_ready, dut.row_valid && dut.row_ready,
                       dut.receiver.row_write && dut.receiver.row_ready_w};
`endif

  // +plant=probe stretches every reset by 300 cycles at the probe, to show that it sees transfers
  bit stretch;
  initial stretch = $test$plusargs("plant=probe");

  // the counts are kept in each port's block, since Verilator loses updates of one output array
  // made from several processes
  for (genvar p = 0; p < 6; p++) begin : port
    logic        was_reset = 1'b0, waiting = 1'b0;
    logic [31:0] cycles = '0;
    logic [8:0]  late = '0;
    logic [31:0] fires = '0, first_fire = '0, released = '0;
    wire         in_reset = port_reset[p] || late != 0;

    assign fires_in_reset[p] = fires;
    assign first_fire_cycles[p] = first_fire;
    assign releases[p] = released;

    always @(posedge port_clock[p])
      late <= port_reset[p] && stretch ? 9'd300 : late != 0 ? late - 1'b1 : 9'd0;

    always @(posedge port_clock[p]) begin
      was_reset <= in_reset;
      if (in_reset) begin
        if (port_fire[p])
          fires <= fires + 1;
      end else begin
        if (was_reset) begin
          released <= released + 1;
          waiting <= 1'b1;
          cycles <= '0;
          first_fire <= '1;
        end else if (waiting)
          cycles <= cycles + 1;
        if ((was_reset || waiting) && port_fire[p]) begin
          waiting <= 1'b0;
          first_fire <= was_reset ? 32'd0 : cycles + 1;
        end
      end
    end
  end

`ifdef NETLIST
  assign rows_read_in_rx_reset = '0;
  assign outstanding_max = '1;
  assign core_link_rtt = '1;
  assign core_admission_cap = '1;
  assign epoch_changes = '0;
  assign {epoch_change_cycle, hold_release_cycle, old_key_cycle, first_grant_cycle} = '0;
  assign {hold_release_carried, first_grant_carried} = '1;
  assign window_cycles = '0;
  assign {copy_cycle, old_key_grants} = '0;
`else
  initial $display("credit window %0d core cycles and LINK_RTT", dut.WINDOW_BASE);

  // the core's own copies of LINK_RTT, which sets the window, and of the cap
  assign core_link_rtt = dut.core.link_rtt;
  assign core_admission_cap = dut.core.admission_cap;

  // rows the core drains from the row fifo while rx is in reset
  initial rows_read_in_rx_reset = '0;
  always @(posedge dut.core_clk)
    if (dut.rst_rx && dut.row_valid && dut.row_ready)
      rows_read_in_rx_reset <= rows_read_in_rx_reset + 1;

  // largest admission count C
  always @(posedge dut.core_clk)
    if (outstanding_clear)
      outstanding_max <= '0;
    else if (dut.core.admission_unit.outstanding > outstanding_max)
      outstanding_max <= dut.core.admission_unit.outstanding;

  // epoch edge in core cycles
  // Each is stamped at the clock edge that writes it: the release of the synchronized credit hold,
  // the key fifo write of the old epoch's last key, and the first grant counted in the new epoch.
  // The old key's stamp starts at the epoch change, for a change with no key carried. The window
  // counts cycles with old keys carried and no hold but the wait for them. The copy's stamp is the
  // configuration copy's first cycle, and starts at the epoch change as well. Every grant made with
  // an old key carried is counted, the one in the cycle that writes the last of them included.
  logic hold_was = 1'b0, grant_armed = 1'b0;

  initial begin
    epoch_changes = '0;
    epoch_change_cycle = '0;
    hold_release_cycle = '0;
    hold_release_carried = '0;
    old_key_cycle = '0;
    first_grant_cycle = '0;
    first_grant_carried = '0;
    window_cycles = '0;
    copy_cycle = '0;
    old_key_grants = '0;
  end

  always @(posedge dut.core_clk) begin
    if (!dut.core.carried_none && !dut.core.hold_sync && !dut.core.config_wait && !dut.core.loading)
      window_cycles <= window_cycles + 1;

    hold_was <= dut.core.hold_sync;
    if (hold_was && !dut.core.hold_sync) begin
      hold_release_cycle <= core_cycles;
      hold_release_carried <= dut.core.carried_none ? 8'd0 : dut.core.carried;
    end

    if (dut.core.admission_unit.grant && !dut.core.carried_none)
      old_key_grants <= old_key_grants + 1;

    if (dut.core.epoch_change) begin
      epoch_changes <= epoch_changes + 1;
      epoch_change_cycle <= core_cycles;
      grant_armed <= 1'b1;
      old_key_cycle <= core_cycles;
      copy_cycle <= core_cycles;
    end else begin
      if (dut.core.key_taken && !dut.core.carried_none)
        old_key_cycle <= core_cycles;
      if (dut.core.config_copy[0])
        copy_cycle <= core_cycles;
      if (grant_armed && dut.core.admission_unit.grant) begin
        grant_armed <= 1'b0;
        first_grant_cycle <= core_cycles;
        first_grant_carried <= dut.core.carried_none ? 8'd0 : dut.core.carried;
      end
    end
  end
`endif

  // spi flash at the pins, replying FLASH_REPLY to every byte
  // Its output holds a bit only from 20 ns after the falling clock (the budget's clock-to-output
  // path) to 10 ns after the rising one and reads as the complement otherwise, so that ctrl receives
  // the reply only if it takes MISO with the rising clock. Each edge cancels the updates scheduled
  // by the one before it.
  localparam logic [7:0] FLASH_REPLY = 8'hA7;
  localparam realtime FLASH_VALID_AFTER = 20.0ns;
  localparam realtime FLASH_HOLD_AFTER  = 10.0ns;

  wire flash_clock_pin;
`ifdef NETLIST
  assign flash_clock_pin = 1'b0;
`else
  assign flash_clock_pin = dut.control.flash_clock.pin;
`endif

  int      flash_bit = 0, flash_phase = 0;
  logic [7:0] flash_in = '0;
  realtime flash_edge = 0.0, flash_mosi_change = -1.0;

  initial begin
    flash_miso = 1'b1;
    flash_half_min_ps = '1;
    flash_mosi_min_ps = '1;
    flash_byte_seen = '0;
    flash_bits_seen = '0;
  end

  task automatic flash_output(input logic value, input realtime after);
    automatic int phase = flash_phase;
    fork
      begin
        #(after);
        if (phase == flash_phase && !flash_cs_n)
          flash_miso = value;
      end
    join_none
  endtask

  function automatic void flash_interval();
    realtime gap = $realtime - flash_edge;
    if (gap < flash_half_min_ps * 1.0ps)
      flash_half_min_ps = 32'($rtoi(gap / 1ps));
    flash_edge = $realtime;
    flash_phase++;
  endfunction

  always @(negedge flash_cs_n) begin
    flash_bit = 0;
    flash_edge = $realtime;
    flash_phase++;
    flash_miso = !FLASH_REPLY[7];
    flash_output(FLASH_REPLY[7], FLASH_VALID_AFTER);
  end

  always @(posedge flash_cs_n)
    flash_mosi_change = -1.0;

  always @(posedge flash_clock_pin)
    if (!flash_cs_n) begin
      flash_interval();
      flash_in = {flash_in[6:0], flash_mosi};
      flash_bits_seen++;
      if (flash_bit == 7)
        flash_byte_seen = flash_in;
      flash_output(!FLASH_REPLY[7 - flash_bit], FLASH_HOLD_AFTER);
    end

  always @(negedge flash_clock_pin)
    if (!flash_cs_n) begin
      flash_interval();
      flash_bit = (flash_bit + 1) % 8;
      flash_miso = !FLASH_REPLY[7 - flash_bit];
      flash_output(FLASH_REPLY[7 - flash_bit], FLASH_VALID_AFTER);
    end

  always @(flash_mosi)
    if (!flash_cs_n) begin
      if (flash_mosi_change >= 0.0 && $realtime - flash_mosi_change < flash_mosi_min_ps * 1.0ps)
        flash_mosi_min_ps = 32'($rtoi(($realtime - flash_mosi_change) / 1ps));
      flash_mosi_change = $realtime;
    end

  // Row frames whose header reaches the receiver in the cycle of a new epoch, and which pass their
  // epoch, sequence and row checks against the epoch that ends and are then taken in sequence, and
  // those of them whose rows are committed to the row fifo. The last count is of new epochs that
  // arrive while a row frame starts or is being received.
`ifdef NETLIST
  assign {epoch_header_meets, epoch_header_commits, epoch_row_updates} = '0;
`else
  wire new_epoch = dut.receiver.epoch_update && dut.receiver.epoch_view[19:16] != dut.receiver.current_epoch;
  wire row_header = dut.receiver.starts && dut.receiver.word_header.kind == link_pkg::TYPE_ROWS;
  logic meet_started = 1'b0, meet_written = 1'b0;

  initial begin
    epoch_header_meets = '0;
    epoch_header_commits = '0;
    epoch_row_updates = '0;
  end

  always @(posedge dut.rx_clk) begin
    meet_started <= row_header && new_epoch && dut.receiver.header_epoch_ok;
    if (meet_started)
      meet_written <= dut.receiver.frame_write_now;
    else if (dut.receiver.end_valid || dut.rst_rx)
      meet_written <= 1'b0;
    if (meet_written && dut.receiver.end_valid && dut.receiver.accept_seq)
      epoch_header_meets <= epoch_header_meets + 1;
    if (meet_written && dut.receiver.end_valid && dut.receiver.row_commit)
      epoch_header_commits <= epoch_header_commits + 1;
    if (new_epoch && (row_header || (dut.receiver.in_frame && dut.receiver.header.kind == link_pkg::TYPE_ROWS)))
      epoch_row_updates <= epoch_row_updates + 1;
  end
`endif

  // first-cycle access at every crossing port
  // A port is in reset while any logic on either side of its handshake is, through the design's own
  // copies of the reset: the core's registered copies, the sdram unit's, and for a fifo's write side
  // the read side's reset as its synchronizer delivers it. At each release the ready and valid of
  // the first cycle out of reset are sampled, and every transfer made in reset is counted.
  // A release at a port without room, a full fifo or the transmitter's full response store, is
  // counted apart, since the port could not take a word then whatever the reset did.
  logic [11:0] access_clock, access_reset, access_valid, access_ready, access_room;

`ifdef NETLIST
  assign {access_clock, access_reset, access_valid, access_ready, access_room} = '0;
`else
  wire key_write_stopped = dut.transmitter.key_fifo[0].part.write_stopped ||
                           dut.transmitter.key_fifo[1].part.write_stopped ||
                           dut.transmitter.key_fifo[2].part.write_stopped ||
                           dut.transmitter.key_fifo[3].part.write_stopped;

  assign access_clock = {dut.tx_clk, dut.tx_clk, dut.ctrl_clk, dut.ctrl_clk, dut.sdram_clock, dut.sdram_clock,
                         dut.core_clk, dut.core_clk, dut.core_clk, dut.rx_clk, dut.rx_clk, dut.rx_clk};

  assign access_reset = {dut.rst_tx || dut.transmitter.key_flush[3],
                         dut.rst_tx,
                         dut.transmitter.response_fifo.write_stopped,
                         dut.rst_ctrl,
                         dut.memory.rst_entries || dut.memory.entry_fifo.read_side_reset,
                         dut.rst_sdram || dut.memory.rst_upload,
                         dut.rst_core || dut.core.rst_search,
                         key_write_stopped || dut.rst_core,
                         dut.rst_core || dut.core.rst_parser,
                         dut.receiver.upload_stopped,
                         dut.receiver.request_stopped,
                         dut.receiver.row_stopped};

  assign access_valid = {dut.transmitter.key_waiting, dut.transmitter.response_arrived, dut.response_valid,
                         dut.request_valid, dut.memory.fifo_valid, dut.upload_valid, dut.write_valid,
                         dut.key_valid, dut.row_valid, dut.receiver.upload_write, dut.receiver.request_write,
                         dut.receiver.row_write};

  assign access_room = {1'b1, !dut.transmitter.held_full, dut.transmitter.response_fifo.space_left, 1'b1,
                        dut.memory.entry_fifo.room, 3'b111,
                        dut.transmitter.key_fifo[0].part.space_left && dut.transmitter.key_fifo[1].part.space_left &&
                        dut.transmitter.key_fifo[2].part.space_left && dut.transmitter.key_fifo[3].part.space_left,
                        1'b1, dut.receiver.upload_fifo.space_left, dut.receiver.request_fifo.space_left,
                        dut.receiver.row_fifo.space_left};

  // the transmitter takes keys only into a key frame, so its pop stands for its ready
  assign access_ready = {dut.transmitter.key_pop[3], !dut.transmitter.held_full, dut.response_ready,
                         dut.request_ready, dut.memory.fifo_ready, dut.upload_ready, dut.write_ready,
                         dut.key_ready, dut.row_ready, dut.receiver.upload_ready_w, dut.receiver.request_ready_w,
                         dut.receiver.row_ready_w};
`endif

  // +plant=access_late hides each ready in the first cycle, and +plant=access_stretch holds each
  // reset a cycle longer at the probe, so that a first-cycle transfer counts as one made in reset
  bit access_late_plant, access_stretch_plant;
  initial begin
    access_late_plant = $test$plusargs("plant=access_late");
    access_stretch_plant = $test$plusargs("plant=access_stretch");
  end

  // Each port keeps its counts in its own block, because updates of one output array from
  // several processes on one clock edge overwrite each other in Verilator.
  for (genvar p = 0; p < 12; p++) begin : access
    logic        reset_was = 1'b1, stretched = 1'b0, late = 1'b0;
    logic [31:0] late_cycles = '0;
    logic [31:0] releases = '0, ready_first = '0, offered = '0, taken = '0, in_reset_count = '0, full = '0;
    logic [31:0] late_most = '0;
    wire         in_reset = access_reset[p] || (access_stretch_plant && stretched);
    wire         first = !in_reset && reset_was;
    wire         ready = access_ready[p] && !(access_late_plant && first);

    assign access_releases[p] = releases;
    assign access_ready_first[p] = ready_first;
    assign access_offered[p] = offered;
    assign access_taken[p] = taken;
    assign access_in_reset[p] = in_reset_count;
    assign access_late_most[p] = late_most;
    assign access_full[p] = full;

    always @(posedge access_clock[p]) begin
      stretched <= access_reset[p];
      reset_was <= in_reset;

      if (in_reset) begin
        late <= 1'b0;
        if (access_valid[p] && access_ready[p])
          in_reset_count <= in_reset_count + 1;
      end else if (first && !access_room[p]) begin
        releases <= releases + 1;
        full <= full + 1;
      end else if (first) begin
        releases <= releases + 1;
        ready_first <= ready_first + 32'(ready);
        offered <= offered + 32'(access_valid[p]);
        taken <= taken + 32'(access_valid[p] && ready);
        late <= !ready;
        late_cycles <= 32'd1;
      end else if (late) begin
        if (ready) begin
          late <= 1'b0;
          if (late_cycles > late_most)
            late_most <= late_cycles;
        end else
          late_cycles <= late_cycles + 1;
      end
    end
  end

  // backdoor image preload, +image<k>=FILE with one 32-digit entry a line
  // byte address 4j of an image holds bytes 4j..4j+3 with byte 4j on dq[31:24], and the address
  // splits into column [10:2], bank [12:11] and row [25:13]
  logic [127:0] entries [16384];

  initial begin
    string file;
    for (int k = 0; k < 256; k++)
      if ($value$plusargs($sformatf("image%0d=%%s", k), file)) begin
        $readmemh(file, entries);
        for (int i = 0; i < 16384; i++)
          for (int w = 0; w < 4; w++) begin
            automatic logic [31:0] word = entries[i][127 - 32*w -: 32];
            automatic logic [25:0] address = 26'(k) << 18 | 26'(16*i + 4*w);
            device[1].memory.poke(int'(address[12:11]), int'(address[25:13]), int'(address[10:2]), word[31:16]);
            device[0].memory.poke(int'(address[12:11]), int'(address[25:13]), int'(address[10:2]), word[15:0]);
          end
        $display("image %0d preloaded from %s", k, file);
      end
  end

  // core reset timed from the loader
  // Once armed, the reference is taken when the loader's wait for an empty core has 16 sdram cycles
  // left, or with sweep_at_done when its second to last entry is ready. sweep_delay core periods
  // later the core's soft reset flop is forced high, and with sweep_sdram the sdram one as well.
  // The force falls between core edges, as a PLL unlock would, so that the resets step by exactly
  // one core period against the marker, which the sdram clock places. A nonzero sweep_again forces
  // a second core reset that many core cycles after the first has ended. The reference, the first
  // load start or done marker written into the loader FIFO and the rise of rst_core are stamped in
  // ps.
`ifdef NETLIST
  assign sweep_fired = 1'b0;
  assign {sweep_reference_ps, sweep_mark_ps, sweep_reset_ps} = '0;
`else
  localparam int SWEEP_REFERENCE = 16;
  localparam realtime CORE_PERIOD = 40.0ns * CORE_CLKI_DIV / CORE_CLKFB_DIV;
  localparam logic [3:0] LOADER_EMPTY_WAIT = 4'd5, LOADER_START = 4'd6, LOADER_LOAD = 4'd7, LOADER_FINISH = 4'd8;

  logic sweep_waiting = 1'b0;

  task automatic sweep_pulse(input bit sdram);
    force dut.clocks.soft_core = 1'b1;
    if (sdram)
      force dut.clocks.soft_sdram = 1'b1;
    @(posedge dut.core_clk);
    release dut.clocks.soft_core;
    if (sdram)
      release dut.clocks.soft_sdram;
  endtask

  initial begin
    sweep_fired = 1'b0;
    {sweep_reference_ps, sweep_mark_ps, sweep_reset_ps} = '0;
    forever begin
      @(posedge sweep_arm);
      sweep_fired = 1'b0;
      {sweep_reference_ps, sweep_mark_ps, sweep_reset_ps} = '0;
      sweep_waiting = 1'b1;
      do
        @(posedge dut.sdram_clock);
      while (sweep_at_done ? !(dut.memory.loader.state == LOADER_LOAD && dut.memory.loader.entry_ready &&
                                dut.memory.loader.entries_sent == 15'd16382)
                           : !(dut.memory.loader.state == LOADER_EMPTY_WAIT && dut.memory.loader.core_empty &&
                               dut.memory.loader.wait_count == 14'(SWEEP_REFERENCE)));
      sweep_reference_ps = 64'($time);
      #(CORE_PERIOD * sweep_delay);
      sweep_pulse(sweep_sdram);
      @(negedge dut.rst_core);
      if (sweep_again != 0) begin
        repeat (sweep_again) @(posedge dut.core_clk);
        sweep_pulse(1'b0);
        @(negedge dut.rst_core);
      end
      sweep_fired = 1'b1;
      sweep_waiting = 1'b0;
    end
  end

  always @(posedge dut.sdram_clock)
    if (sweep_arm && sweep_mark_ps == 0 && dut.memory.loader.fifo_ready && !dut.memory.loader.core_reset &&
        dut.memory.loader.state == (sweep_at_done ? LOADER_FINISH : LOADER_START))
      sweep_mark_ps <= 64'($time);

  always @(posedge dut.rst_core)
    if (sweep_waiting && sweep_reset_ps == 0)
      sweep_reset_ps = 64'($time);
`endif

endmodule
