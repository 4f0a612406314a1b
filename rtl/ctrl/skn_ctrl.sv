module skn_ctrl
  import skn_pkg::*;
#(
  parameter int FLASH_HALF_PERIOD = 2,
  parameter int QUERY_TIMEOUT = 255,
  parameter int INJECT_TIMEOUT = 12500
) (
  input  logic         ctrl_clk,
  input  logic         rst_ctrl,

  // register requests and responses
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [63:0]  request_data,
  output logic         response_valid,
  input  logic         response_ready,
  output logic [63:0]  response_data,

  // link status, ctrl domain
  input  logic         status_rx_locked,
  input  logic         status_tx_locked,
  input  logic [3:0]   status_epoch,
  input  logic [31:0]  crc_error_count,
  input  logic [31:0]  relock_count,
  input  logic [31:0]  protocol_error_count,
  input  logic [31:0]  replay_count,

  output logic [4:0]   soft_reset,

  // core configuration copy, core domain
  input  logic         core_clk,
  output logic         config_request,
  input  logic         config_ack,
  output schema_t      schema_staged,
  output logic [6:0]   admission_cap_staged,
  output logic [11:0]  link_rtt_staged,

  // scrub and injection, core domain
  output logic [15:0]  scrub_interval,
  output logic         inject_request,
  output logic         inject_table,
  output logic [13:0]  inject_address,
  output logic [7:0]   inject_bit0,
  output logic [7:0]   inject_bit1,
  output logic         inject_two,
  input  logic         inject_answer,
  input  logic         inject_refused,

  // core events, core domain
  input  logic         event_row,
  input  logic         event_key,
  input  logic         event_lookup,
  input  logic [2:0]   event_misses,
  input  logic [2:0]   event_longs,
  input  logic         event_dropped,
  input  logic [3:0]   event_replays,
  input  logic         event_corrected,
  input  logic         event_uncorrectable,
  input  logic [31:0]  bank_read_strobe,
  input  logic [15:0]  max_latency,
  input  logic         store_valid,

  // image switch and uploads, ctrl side of the sdram crossing
  output logic         switch_toggle,
  output logic [7:0]   switch_image,
  output logic         switch_mapping,
  output logic [3:0][13:0] switch_limit,
  input  logic         switch_done,
  input  logic         switch_refused,
  input  logic         switch_aborted,
  input  logic         switch_started,
  input  logic [7:0]   active_image,
  input  logic [3:0][13:0] active_sizes,
  input  logic         load_busy,
  input  logic         upload_busy,
  input  logic [7:0]   upload_image,
  input  logic [31:0]  load_cycles,
  output logic         switch_start,

  // flash and reboot
  output logic         flash_cs_n,
  output logic         flash_mosi,
  input  logic         flash_miso,
  output logic         reboot_n
);

  localparam logic [31:0] ID_VALUE     = 32'h534B4E31;
  localparam logic [31:0] REBOOT_MAGIC = 32'h52424F54;

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [7:0] STATUS_OK       = 8'h00;
  localparam logic [7:0] STATUS_ADDRESS  = 8'h01;
  localparam logic [7:0] STATUS_REFUSED  = 8'h02;

  localparam logic [1:0] COMMIT_SWITCH_BUSY = 2'd3;

  // staged registers
  logic              mapping;
  logic [6:0]        admission_cap;
  logic [11:0]       link_rtt;
  logic [7:0][19:0]  column;
  logic [3:0][13:0]  string_max;
  logic [15:0]       scrub_setting;
  logic              inject_table_setting;
  logic [13:0]       inject_address_setting;
  logic [16:0]       inject_bits_setting;
  logic [15:0]       commit_result;
  logic              schema_valid = 1'b0;
  logic              reboot_armed;

  // schema check and the committed copy
  logic              check_start, check_busy, check_done;
  logic [1:0]        check_status;
  logic [10:0]       check_total;
  logic              check_write;
  logic [2:0]        check_index;
  column_t           check_column;
  logic [3:0][13:0]  check_limit;
  schema_t           schema_active;
  logic [3:0][13:0]  limit_active;

  logic store_valid_synced, config_ack_synced;

  // injection request in flight to the core
  logic        inject_toggle = 1'b0;
  logic        inject_table_request = 1'b0;
  logic [13:0] inject_address_request = '0;
  logic [16:0] inject_bits_request = '0;
  logic        inject_answer_synced, inject_refused_synced;
  logic        inject_open, inject_accepted;
  logic [13:0] inject_timer;

  ctrl_schema_check check (
    .clk(ctrl_clk), .rst(rst_ctrl), .start(check_start), .column, .string_max,
    .image_valid(store_valid_synced), .image_sizes(active_sizes), .busy(check_busy),
    .done(check_done), .status(check_status), .total(check_total), .write_enable(check_write),
    .write_index(check_index), .write_column(check_column), .dictionary_limit(check_limit)
  );

  // request decode
  typedef enum logic [2:0] { IDLE, DECODE, EXECUTE, QUERY, CHECK, RESPOND, INJECT } state_t;
  state_t      state;
  logic [7:0]  op, tag;
  logic [15:0] address;
  logic [31:0] data;
  logic [7:0]  response_status;
  logic [31:0] response_value;
  logic [4:0]  reset_pending;
  logic        ctrl_reset_owed;

  // a request taken between the response to a ctrl reset write and the reset itself would be lost
  assign request_ready = state == IDLE && !ctrl_reset_owed && !rst_ctrl;
  assign response_valid = state == RESPOND;
  assign response_data = {response_status, tag, address, response_value};

  wire is_write = op == OP_WRITE;
  wire is_read  = op == OP_READ;

  // counters kept in the core domain
  localparam int COUNTERS = 41;

  logic        query_request, answer_done;
  logic [5:0]  query_index;
  logic [31:0] answer_value;
  logic [7:0]  query_timer;

  logic [COUNTERS-1:0][3:0] increment;

  always_comb begin
    increment      = '0;
    increment[0]   = 4'(event_row);
    increment[1]   = 4'(event_key);
    increment[2]   = 4'(event_lookup);
    increment[3]   = 4'(event_misses);
    increment[4]   = 4'(event_longs);
    increment[5]   = event_replays;
    increment[6]   = 4'(event_corrected);
    increment[7]   = 4'(event_uncorrectable);
    for (int b = 0; b < BANKS; b++)
      increment[8 + b] = 4'(bank_read_strobe[b]);
    increment[40]  = 4'(event_dropped);
  end

  // query and answer cross as held copies, each with its toggle
  logic        core_query_request, core_query_done;
  logic [5:0]  core_query_index;
  logic [31:0] core_query_value;

  skn_handshake #(.WIDTH(7)) query_copy (
    .source_clk(ctrl_clk), .source_data({query_index, query_request}),
    .destination_clk(core_clk), .destination_data({core_query_index, core_query_request}),
    .destination_update()
  );

  ctrl_counters #(.COUNTERS(COUNTERS), .WIDE(COUNTERS'('h38))) counters (
    .clk(core_clk), .increment, .max_latency, .query_request(core_query_request),
    .query_index(core_query_index), .query_done(core_query_done), .query_value(core_query_value)
  );

  skn_handshake #(.WIDTH(33)) answer_copy (
    .source_clk(core_clk), .source_data({core_query_value, core_query_done}),
    .destination_clk(ctrl_clk), .destination_data({answer_value, answer_done}),
    .destination_update()
  );

  function automatic logic [6:0] core_counter(input logic [15:0] where);
    if (where >= 16'h0400 && where <= 16'h041C)
      return {1'b1, 6'(where[4:2])};
    if (where == 16'h0428)
      return {1'b1, 6'd63};
    if (where == 16'h0434)
      return {1'b1, 6'd40};
    if (where >= 16'h0480 && where <= 16'h04FC)
      return {1'b1, 6'd8 + 6'(where[6:2])};
    return '0;
  endfunction

  wire [6:0] counter_slot = core_counter(address);

  // address decode, registered a cycle ahead of its use
  logic       address_bad;
  logic       counter_read;
  logic [5:0] counter_index;
  logic       column_address, string_address;
  logic       write_reset, write_mapping, write_cap, write_rtt, write_commit, write_switch;
  logic       write_scrub, write_inject_address, write_inject_bits, write_inject_go;
  logic       write_flash, write_reboot, reboot_magic;
  logic [7:0] write_columns;
  logic [3:0] write_string_max;

  wire write_allowed = is_write && known(address) && writable(address);
  wire in_columns    = address >= 16'h0100 && address <= 16'h011C;
  wire in_string_max = address >= 16'h0120 && address <= 16'h012C;

  // core-domain status
  skn_sync #(.WIDTH(1)) store_valid_sync (.clk(ctrl_clk), .d(store_valid), .q(store_valid_synced));
  skn_sync #(.WIDTH(1)) config_ack_sync (.clk(ctrl_clk), .d(config_ack), .q(config_ack_synced));

  // flash
  logic       flash_start, flash_hold, flash_busy;
  logic [7:0] flash_send, flash_received;
  logic       flash_clk;

  ctrl_flash #(.HALF_PERIOD(FLASH_HALF_PERIOD)) flash (
    .clk(ctrl_clk), .rst(rst_ctrl), .start(flash_start), .send(flash_send), .hold(flash_hold),
    .busy(flash_busy), .received(flash_received), .flash_cs_n, .flash_mosi, .flash_miso, .flash_clk
  );

  USRMCLK flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

  // read data
  wire switch_busy = switch_toggle != switch_done;

  function automatic logic known(input logic [15:0] where);
    return where[1:0] == 2'b00 && (
      where <= 16'h0014 || (where >= 16'h0100 && where <= 16'h012C) || where == 16'h0140 ||
      (where >= 16'h0200 && where <= 16'h0208) || (where >= 16'h0300 && where <= 16'h030C) ||
      (where >= 16'h0400 && where <= 16'h0434) || (where >= 16'h0480 && where <= 16'h04FC) ||
      where == 16'h0500 || where == 16'h0504 || where == 16'h0510);
  endfunction

  function automatic logic writable(input logic [15:0] where);
    return (where >= 16'h0008 && where <= 16'h0014) || (where >= 16'h0100 && where <= 16'h012C) ||
           where == 16'h0140 ||
           where == 16'h0200 || (where >= 16'h0300 && where <= 16'h030C) || where == 16'h0500 ||
           where == 16'h0510;
  endfunction

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      16'h0000: read_value = ID_VALUE;
      16'h0004: read_value = {12'b0, status_epoch, active_image, 2'b0, status_tx_locked,
                              schema_valid, upload_busy, load_busy || switch_busy,
                              store_valid_synced, status_rx_locked};
      16'h000C: read_value = 32'(mapping);
      16'h0010: read_value = 32'(admission_cap);
      16'h0014: read_value = 32'(link_rtt);
      16'h0140: read_value = 32'(commit_result);
      16'h0200: read_value = {21'b0, switch_aborted, switch_refused, switch_busy, active_image};
      16'h0204: read_value = load_cycles;
      16'h0208: read_value = {16'b0, upload_image, 7'b0, upload_busy};
      16'h0300: read_value = 32'(scrub_setting);
      16'h0304: read_value = {16'b0, inject_table_setting, 1'b0, inject_address_setting};
      16'h0308: read_value = 32'(inject_bits_setting);
      16'h0420: read_value = crc_error_count;
      16'h0424: read_value = relock_count;
      16'h042C: read_value = protocol_error_count;
      16'h0430: read_value = replay_count;
      16'h0500: read_value = {15'b0, flash_busy, 6'b0, flash_hold, 1'b0, flash_send};
      16'h0504: read_value = 32'(flash_received);
      default: begin
        if (column_address)
          read_value = 32'(column[address[4:2]]);
        else if (string_address)
          read_value = 32'(string_max[address[3:2]]);
      end
    endcase
  end

  // register file
  always_ff @(posedge ctrl_clk or posedge rst_ctrl)
    if (rst_ctrl) begin
      state                  <= IDLE;
      op                     <= '0;
      tag                    <= '0;
      address                <= '0;
      data                   <= '0;
      address_bad            <= 1'b0;
      counter_read           <= 1'b0;
      counter_index          <= '0;
      column_address         <= 1'b0;
      string_address         <= 1'b0;
      write_reset            <= 1'b0;
      write_mapping          <= 1'b0;
      write_cap              <= 1'b0;
      write_rtt              <= 1'b0;
      write_commit           <= 1'b0;
      write_switch           <= 1'b0;
      write_scrub            <= 1'b0;
      write_inject_address   <= 1'b0;
      write_inject_bits      <= 1'b0;
      write_inject_go        <= 1'b0;
      write_flash            <= 1'b0;
      write_reboot           <= 1'b0;
      reboot_magic           <= 1'b0;
      write_columns          <= '0;
      write_string_max       <= '0;
      response_status        <= '0;
      response_value         <= '0;
      reset_pending          <= '0;
      ctrl_reset_owed        <= 1'b0;
      soft_reset             <= '0;
      mapping                <= 1'b0;
      admission_cap          <= 7'(CREDIT_CAP);
      link_rtt               <= 12'd108;
      column                 <= '0;
      string_max             <= '0;
      scrub_setting          <= 16'd64;
      inject_table_setting   <= 1'b0;
      inject_address_setting <= '0;
      inject_bits_setting    <= '0;
      inject_timer           <= '0;
      commit_result          <= '0;
      reboot_armed           <= 1'b0;
      flash_start            <= 1'b0;
      check_start            <= 1'b0;
      flash_send             <= '0;
      flash_hold             <= 1'b0;
      query_request          <= 1'b0;
      query_index            <= '0;
      query_timer            <= '0;
    end else begin
      soft_reset  <= '0;
      flash_start <= 1'b0;
      check_start <= 1'b0;

      case (state)
        IDLE:
          if (request_valid && !ctrl_reset_owed) begin
            {op, tag, address, data} <= request_data;
            state <= DECODE;
          end

        DECODE: begin
          address_bad    <= !known(address) || (is_write && !writable(address));
          counter_read   <= is_read && counter_slot[6];
          counter_index  <= counter_slot[5:0];
          column_address <= in_columns;
          string_address <= in_string_max;

          write_reset          <= write_allowed && address == 16'h0008;
          write_mapping        <= write_allowed && address == 16'h000C;
          write_cap            <= write_allowed && address == 16'h0010;
          write_rtt            <= write_allowed && address == 16'h0014;
          write_commit         <= write_allowed && address == 16'h0140;
          write_switch         <= write_allowed && address == 16'h0200;
          write_scrub          <= write_allowed && address == 16'h0300;
          write_inject_address <= write_allowed && address == 16'h0304;
          write_inject_bits    <= write_allowed && address == 16'h0308;
          write_inject_go      <= write_allowed && address == 16'h030C;
          write_flash          <= write_allowed && address == 16'h0500;
          write_reboot         <= write_allowed && address == 16'h0510;
          reboot_magic         <= data == REBOOT_MAGIC;
          for (int i = 0; i < 8; i++)
            write_columns[i] <= write_allowed && in_columns && address[4:2] == 3'(i);
          for (int i = 0; i < 4; i++)
            write_string_max[i] <= write_allowed && in_string_max && address[3:2] == 2'(i);
          state <= EXECUTE;
        end

        EXECUTE: begin
          response_status <= STATUS_OK;
          response_value  <= is_write ? data : read_value;
          state           <= RESPOND;

          if (!is_read && !is_write) begin
            response_status <= STATUS_REFUSED;
            response_value  <= '0;
          end else if (address_bad) begin
            response_status <= STATUS_ADDRESS;
            response_value  <= '0;
          end else if (counter_read) begin
            // a query that timed out is still outstanding, and its index must hold until the
            // core answers
            if (answer_done != query_request) begin
              response_status <= STATUS_REFUSED;
              response_value  <= '0;
            end else begin
              query_index   <= counter_index;
              query_request <= !query_request;
              query_timer   <= '0;
              state         <= QUERY;
            end
          end

          // writes
          if (write_reset)
            reset_pending <= data[4:0];
          if (write_mapping)
            mapping <= data[0];
          if (write_cap)
            admission_cap <= data[6:0];
          if (write_rtt)
            link_rtt <= data[11:0];
          if (write_commit) begin
            if (switch_busy)
              commit_result <= 16'(COMMIT_SWITCH_BUSY);
            else begin
              check_start <= 1'b1;
              state       <= CHECK;
            end
          end
          if (write_switch && switch_busy)
            response_status <= STATUS_REFUSED;
          if (write_scrub)
            scrub_setting <= data[15:0];
          if (write_inject_address) begin
            inject_table_setting   <= data[15];
            inject_address_setting <= data[13:0];
          end
          if (write_inject_bits)
            inject_bits_setting <= data[16:0];
          if (write_inject_go && data[0]) begin
            inject_timer <= '0;
            if (inject_open)
              response_status <= STATUS_REFUSED;
            else
              state <= INJECT;
          end
          if (write_flash) begin
            if (flash_busy)
              response_status <= STATUS_REFUSED;
            else begin
              flash_send  <= data[7:0];
              flash_hold  <= data[9];
              flash_start <= data[8];
            end
          end
          if (write_reboot) begin
            if (reboot_magic)
              reboot_armed <= 1'b1;
            else
              response_status <= STATUS_REFUSED;
          end
          for (int i = 0; i < 8; i++)
            if (write_columns[i])
              column[i] <= data[19:0];
          for (int i = 0; i < 4; i++)
            if (write_string_max[i])
              string_max[i] <= data[13:0];
        end

        // A core clock that has stopped must not hang the register bus, so a counter read gives
        // up after QUERY_TIMEOUT cycles and is answered as refused.
        QUERY:
          if (answer_done == query_request) begin
            response_value <= answer_value;
            state          <= RESPOND;
          end else if (query_timer == 8'(QUERY_TIMEOUT)) begin
            response_status <= STATUS_REFUSED;
            response_value  <= '0;
            state           <= RESPOND;
          end else
            query_timer <= query_timer + 1'b1;

        CHECK:
          if (check_done) begin
            commit_result <= {check_total[7:0], 6'b0, check_status};
            state <= RESPOND;
          end

        // the response waits until the core has made or refused the injection
        INJECT:
          if (!inject_open) begin
            if (inject_refused_synced)
              response_status <= STATUS_REFUSED;
            state <= RESPOND;
          end else if (inject_timer == 14'(INJECT_TIMEOUT)) begin
            response_status <= STATUS_REFUSED;
            state           <= RESPOND;
          end else
            inject_timer <= inject_timer + 1'b1;

        RESPOND:
          if (response_ready) begin
            state         <= IDLE;
            soft_reset    <= reset_pending;
            reset_pending <= '0;
            ctrl_reset_owed <= reset_pending[4];
          end

        default:
          state <= IDLE;
      endcase
    end

  wire commit_accepted = state == CHECK && check_done && check_status == 2'd0;

  assign inject_open     = inject_toggle != inject_answer_synced;
  assign inject_accepted = state == EXECUTE && write_inject_go && data[0] && !inject_open;
  wire switch_accepted = state == EXECUTE && write_switch && !switch_busy;

  // committed schema and the image switch command
  logic [6:0]  switch_cap;
  logic [11:0] switch_rtt;

  // These registers are quasi-static data for crossings and are left out of the ctrl reset, so
  // that a reset in mid-transfer never changes what the other side is copying.
  initial begin
    schema_active  = '0;
    limit_active   = {4{14'h3FFF}};
    switch_toggle  = 1'b0;
    switch_image   = '0;
    switch_mapping = 1'b0;
    switch_limit   = {4{14'h3FFF}};
    switch_cap     = 7'(CREDIT_CAP);
    switch_rtt     = 12'd108;
  end

  // A ctrl reset in the middle of the column writes leaves a mixed schema, which is then never
  // offered to the core until a later commit completes.
  logic schema_torn = 1'b0;

  always_ff @(posedge ctrl_clk) begin
    if (check_write && !rst_ctrl)
      schema_active[check_index] <= check_column;
    if (check_done)
      schema_torn <= 1'b0;
    else if (check_write)
      schema_torn <= 1'b1;
    if (commit_accepted)
      limit_active <= check_limit;

    // the core keeps its copy of the schema through a ctrl reset, and so does this flag
    if (commit_accepted)
      schema_valid <= 1'b1;
    if (switch_accepted) begin
      switch_toggle  <= !switch_toggle;
      switch_image   <= data[7:0];
      switch_mapping <= mapping;
      switch_limit   <= limit_active;
      switch_cap     <= admission_cap;
      switch_rtt     <= link_rtt;
    end
  end

  // copy into the core, four-phase, only while the core is empty
  // The copy machine and the values it carries are left out of the ctrl reset, so that a copy owed
  // to an accepted commit or a started switch still reaches the core after a reset.
  typedef enum logic [1:0] { COPY_IDLE, COPY_REQUEST, COPY_RELEASE } copy_state_t;
  copy_state_t copy_state = COPY_IDLE;
  logic        copy_wanted = 1'b0;
  logic        copy_begin;
  logic        copy_request = 1'b0;

  assign copy_begin = copy_state == COPY_IDLE && copy_wanted && !config_ack_synced && !check_busy &&
                      !schema_torn && !switch_started && !rst_ctrl;

  // the cap and rtt travel with every copy, but take new values only at a switch
  logic [6:0]  cap_applied = 7'(CREDIT_CAP);
  logic [11:0] rtt_applied = 12'd108;
  schema_t     schema_copy = '0;
  logic [6:0]  cap_copy = 7'(CREDIT_CAP);
  logic [11:0] rtt_copy = 12'd108;

  always_ff @(posedge ctrl_clk) begin
    if (switch_started) begin
      cap_applied <= switch_cap;
      rtt_applied <= switch_rtt;
    end
    if (copy_begin) begin
      schema_copy <= schema_active;
      cap_copy    <= cap_applied;
      rtt_copy    <= rtt_applied;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (commit_accepted || switch_started)
      copy_wanted <= 1'b1;
    case (copy_state)
      COPY_IDLE:
        if (copy_begin) begin
          copy_wanted  <= 1'b0;
          copy_request <= 1'b1;
          copy_state   <= COPY_REQUEST;
        end
      COPY_REQUEST:
        if (config_ack_synced) begin
          copy_request <= 1'b0;
          copy_state   <= COPY_RELEASE;
        end
      default:
        if (!config_ack_synced)
          copy_state <= COPY_IDLE;
    endcase
  end

  // the request level travels in the held copy with its data, so the core never sees a request
  // ahead of the data it asks for
  skn_handshake #(
    .WIDTH($bits(schema_t) + 20), .INITIAL({{$bits(schema_t){1'b0}}, 7'(CREDIT_CAP), 12'd108, 1'b0}),
    .ALWAYS(1'b1)
  ) config_copy (
    .source_clk(ctrl_clk), .source_data({schema_copy, cap_copy, rtt_copy, copy_request}),
    .destination_clk(core_clk),
    .destination_data({schema_staged, admission_cap_staged, link_rtt_staged, config_request}),
    .destination_update()
  );

  assign switch_start = switch_started;

  // scrub and injection settings into the core
  // An injection request is a toggle carried with its own fields, which hold until the core answers
  // it, so no later write can change or merge them. The toggle and the fields stay out of the ctrl
  // reset, so a reset neither makes a request nor takes back one already made.
  logic [48:0] core_settings;

  always_ff @(posedge ctrl_clk)
    if (inject_accepted) begin
      inject_toggle          <= !inject_toggle;
      inject_table_request   <= inject_table_setting;
      inject_address_request <= inject_address_setting;
      inject_bits_request    <= inject_bits_setting;
    end

  skn_handshake #(.WIDTH(49), .INITIAL({16'd64, 1'b0, 14'd0, 17'd0, 1'b0})) settings_copy (
    .source_clk(ctrl_clk),
    .source_data({scrub_setting, inject_table_request, inject_address_request, inject_bits_request,
                  inject_toggle}),
    .destination_clk(core_clk), .destination_data(core_settings), .destination_update()
  );

  assign scrub_interval = core_settings[48:33];
  assign inject_table   = core_settings[32];
  assign inject_address = core_settings[31:18];
  assign inject_two     = core_settings[17];
  assign inject_bit1    = core_settings[16:9];
  assign inject_bit0    = core_settings[8:1];
  assign inject_request = core_settings[0];

  // the answer toggles once per request, with its refusal
  skn_handshake #(.WIDTH(2)) inject_answer_copy (
    .source_clk(core_clk), .source_data({inject_refused, inject_answer}),
    .destination_clk(ctrl_clk), .destination_data({inject_refused_synced, inject_answer_synced}),
    .destination_update()
  );

  // reboot
  always_ff @(posedge ctrl_clk or posedge rst_ctrl)
    if (rst_ctrl)
      reboot_n <= 1'b1;
    else if (reboot_armed && state == IDLE)
      reboot_n <= 1'b0;

endmodule
