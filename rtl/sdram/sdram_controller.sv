module sdram_controller #(
  parameter int POWER_UP         = 25000,  // 200 us at 125 MHz
  parameter int INIT_REFRESHES   = 8,
  parameter int REFRESH_INTERVAL = 950,    // under 7.8125 us
  parameter int REFRESH_URGENT   = 4,
  parameter int T_RCD = 3,
  parameter int T_RP  = 3,
  parameter int T_RAS = 6,
  parameter int T_RC  = 8,
  parameter int T_RFC = 9,
  parameter int T_RRD = 2,
  parameter int T_WR  = 2,
  parameter int T_MRD = 2,
  parameter int CAS_LATENCY = 3,
  parameter int READ_DELAY = 3 + CAS_LATENCY + 1 + 1,  // pin stages, CL, round trip, read_data
  parameter bit PADS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  output logic        initialized,

  // pages: one SDRAM row in one bank, bursts of 8 words from column 0
  input  logic        page_valid,
  output logic        page_ready,
  input  logic        page_write,
  input  logic [14:0] page_address,
  input  logic [5:0]  page_last,     // bursts in the page, less one
  output logic        page_done,

  // read data
  input  logic        read_allow,
  output logic        read_burst,
  output logic        read_valid,
  output logic [31:0] read_data,

  // write data, two cycles after write_fetch
  output logic        write_fetch,
  output logic [8:0]  write_column,
  input  logic [31:0] write_data,
  input  logic        write_mask,

  // pins
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  localparam int BURST = 8;
  localparam int PAGE_CYCLES = 64 * BURST + 16;  // a whole page at full speed, with its activate
  localparam logic [12:0] MODE = {3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b011};

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // The device keeps its mode register and contents through a reset of this domain, so only the
  // first initialization after configuration waits for power-up.
  logic warm = 1'b0;

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, RUN, REFRESH_CLOSE,
    REFRESH_ISSUE, REFRESH_WAIT
  } state_t;

  state_t      state;
  // The power-up wait has a counter of its own, so the command waits (at most T_RFC) need only
  // four bits.
  logic [14:0] settle_count;
  logic        settle_done;
  logic [3:0]  wait_count;
  logic        wait_done;
  logic [3:0]  refresh_left;

  // command stage
  logic [3:0]  command;
  logic [1:0]  command_bank;
  logic [12:0] command_address;

  // banks
  // Every timer has a done flag that is set exactly when the timer is at zero, so that no
  // decision waits on a compare.
  logic [3:0]       bank_open;
  logic [3:0][3:0]  bank_wait;
  logic [3:0][1:0]  bank_rcd;
  logic [3:0][2:0]  bank_ras;
  logic [3:0]       bank_wait_done, bank_rcd_done, bank_ras_done;
  logic [3:0]       bank_ready;   // open and past tRCD
  logic [3:0]       bank_closed;  // closed and past its wait
  logic [1:0]       rrd_wait;
  logic [3:0]       burst_wait;
  logic [3:0]       turn_wait;
  logic [3:0]       recovery_wait;
  logic             rrd_done, burst_done, turn_done, recovery_done;

  // The same flags one cycle ahead, as they will be next cycle unless a command loads their timer.
  logic [3:0]       bank_ready_soon, bank_closed_soon;
  logic             rrd_soon, burst_soon, turn_soon;

  // current and next page
  logic        current_valid, current_write;
  logic [14:0] current_page;
  logic [5:0]  current_burst, current_last;
  logic        last_burst, page_open;
  logic        next_valid, next_write;
  logic [14:0] next_page;
  logic [5:0]  next_last;

  wire [1:0]  current_bank = current_page[1:0];
  wire [12:0] current_row  = current_page[14:2];
  wire [1:0]  next_bank    = next_page[1:0];
  wire [12:0] next_row     = next_page[14:2];

  // set exactly in the RUN state, so the decisions start at a flop instead of the state decoder
  logic running;

  // refresh timer
  logic [9:0] refresh_timer;
  logic       refresh_near;
  logic [3:0] owed_ahead;
  logic       owed_any_ahead, urgent_ahead;
  logic       refresh_owed_any, refresh_urgent;

  // timer_one is set exactly when the timer is at 1, so the tick needs no compare
  logic timer_one;

  wire refresh_issue = state == REFRESH_ISSUE && wait_done;
  wire tick_ahead    = initialized && timer_one;

  assign page_ready = !next_valid && !rst;

  // command decision
  // The decision is registered a cycle ahead of the command it loads. It is taken from the flags
  // as they will be in the cycle that acts on it, from the soon flags and the command in progress.
  // A page taken into the queue in the decision's cycle is not yet seen, so its early activate can
  // come a cycle later. The read credit is a cycle older, which the credit's margin of two bursts
  // covers, because the burst before is always counted in it by then.
  // An open bank always holds the row of the current page or of the next one, because every page
  // closes its row with its last burst and only the next page's own bank opens early. The open
  // flag of the current bank therefore says that its row is open.
  // A refresh waits while the current page's row is open, even before its first burst or when it
  // was opened early, because its precharge would close the row unread. No row opens early while
  // a refresh is owed or within a page's time of the refresh tick, so a refresh seldom waits for
  // more than the rest of the page, and never for more than one more page unless a stalled page
  // lets refreshes pile up to REFRESH_URGENT.
  logic take_refresh, take_burst, take_activate_current, take_activate_next;

  wire take_activate = take_activate_current || take_activate_next;
  wire closing       = take_burst && last_burst;
  wire move_up       = (!current_valid || closing) && next_valid;
  wire same_bank     = next_bank == current_bank;

  wire running_ahead = take_refresh ? 1'b0 :
                       (state == INIT_MODE || state == REFRESH_WAIT) && wait_done ? 1'b1 : running;
  wire burst_done_ahead = take_burst ? 4'(BURST - 1) == 0 : burst_soon;
  wire turn_done_ahead  = take_burst && !current_write ? 4'(BURST + CAS_LATENCY + 2) == 0 : turn_soon;
  wire rrd_done_ahead   = take_activate ? 2'(T_RRD - 1) == 0 : rrd_soon;
  wire opened_ready     = 2'(T_RCD - 1) == 0;
  wire closing_same     = closing && same_bank;
  wire next_closed      = bank_closed_soon[next_bank] && !take_activate_next;

  // The decision is worked out for both outcomes of the page move-up, each from flops, and the
  // move-up only selects between them. If the current page stays, its bank, write flag and open
  // row decide; if the next page moves up, it has no page queued behind it, and its row is open
  // only if it was opened early.
  wire stay_valid    = current_valid && !closing;
  wire stay_ready    = take_activate_current ? opened_ready : bank_ready_soon[current_bank];
  wire stay_closed   = bank_closed_soon[current_bank] && !take_activate_current;
  wire stay_open     = take_activate_current || (take_burst ? !last_burst : page_open);
  wire stay_refresh  = owed_any_ahead && (!stay_open || urgent_ahead);
  wire stay_burst    = stay_valid && stay_ready && burst_done_ahead &&
                       (current_write ? turn_done_ahead : read_allow);
  wire stay_current  = stay_valid && stay_closed && rrd_done_ahead;
  wire stay_next     = next_valid && stay_valid && !same_bank && next_closed && rrd_done_ahead &&
                       !owed_any_ahead && !refresh_near;

  wire move_open     = bank_open[next_bank] && !closing_same;
  wire move_refresh  = owed_any_ahead && (!move_open || urgent_ahead);
  wire move_ready    = take_activate_next ? opened_ready : bank_ready_soon[next_bank] && !closing_same;
  wire move_closed   = next_closed && !closing_same;
  wire move_burst    = move_ready && burst_done_ahead && (next_write ? turn_done_ahead : read_allow);
  wire move_current  = move_closed && rrd_done_ahead;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take_refresh          <= 1'b0;
      take_burst            <= 1'b0;
      take_activate_current <= 1'b0;
      take_activate_next    <= 1'b0;
    end else if (move_up) begin
      take_refresh          <= running_ahead && move_refresh;
      take_burst            <= running_ahead && !move_refresh && move_burst;
      take_activate_current <= running_ahead && !move_refresh && !move_burst && move_current;
      take_activate_next    <= 1'b0;
    end else begin
      take_refresh          <= running_ahead && stay_refresh;
      take_burst            <= running_ahead && !stay_refresh && stay_burst;
      take_activate_current <= running_ahead && !stay_refresh && !stay_burst && stay_current;
      take_activate_next    <= running_ahead && !stay_refresh && !stay_burst && !stay_current &&
                               stay_next;
    end

  // Every timer of the refresh's precharge, registered. A cycle late is safe, because only
  // REFRESH_CLOSE reads it and no command loads a timer in that state or in the cycle before it.
  logic all_settled, settled;

  always_comb begin
    all_settled = burst_done && recovery_done && rrd_done;
    for (int b = 0; b < 4; b++)
      if (!bank_wait_done[b] || (bank_open[b] && !bank_ras_done[b]))
        all_settled = 1'b0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      settled <= 1'b0;
    else
      settled <= all_settled;

  // write beats
  logic       write_active;
  logic [2:0] write_beat;
  logic [8:0] write_base;

  // The upload buffer takes the fetch from a copy of its own, which can sit beside the buffer.
  (* keep *) logic fetch_copy;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      fetch_copy <= 1'b0;
    else if (take_burst && current_write)
      fetch_copy <= 1'b1;
    else if (fetch_copy && write_beat == 3'(BURST - 1))
      fetch_copy <= 1'b0;

  assign write_fetch  = fetch_copy;
  assign write_column = {write_base[8:3], write_beat};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= INIT_WAIT;
      settle_count    <= '0;
      settle_done     <= 1'b1;
      wait_count      <= '0;
      wait_done       <= 1'b1;
      refresh_left    <= '0;
      initialized     <= 1'b0;
      command         <= CMD_NOP;
      bank_open       <= '0;
      bank_ready      <= '0;
      bank_closed     <= '1;
      bank_ready_soon <= '0;
      bank_closed_soon <= '1;
      bank_wait       <= '0;
      bank_rcd        <= '0;
      bank_ras        <= '0;
      bank_wait_done  <= '1;
      bank_rcd_done   <= '1;
      bank_ras_done   <= '1;
      rrd_wait        <= '0;
      burst_wait      <= '0;
      turn_wait       <= '0;
      recovery_wait   <= '0;
      rrd_done        <= 1'b1;
      burst_done      <= 1'b1;
      turn_done       <= 1'b1;
      recovery_done   <= 1'b1;
      rrd_soon        <= 1'b1;
      burst_soon      <= 1'b1;
      turn_soon       <= 1'b1;
      current_valid   <= 1'b0;
      running         <= 1'b0;
      current_write   <= 1'b0;
      current_page    <= '0;
      current_burst   <= '0;
      current_last    <= '0;
      last_burst      <= 1'b0;
      page_open       <= 1'b0;
      next_valid      <= 1'b0;
      next_write      <= 1'b0;
      next_page       <= '0;
      next_last       <= '0;
      page_done       <= 1'b0;
      read_burst      <= 1'b0;
      write_active    <= 1'b0;
      write_beat      <= '0;
      write_base      <= '0;
    end else begin
      command       <= CMD_NOP;
      page_done     <= 1'b0;
      read_burst    <= 1'b0;

      // timers
      for (int b = 0; b < 4; b++) begin
        if (!bank_wait_done[b]) begin
          bank_wait[b]        <= bank_wait[b] - 1'b1;
          bank_wait_done[b]   <= bank_wait[b] == 1;
          bank_closed[b]      <= !bank_open[b] && bank_wait[b] == 1;
          bank_closed_soon[b] <= !bank_open[b] && bank_wait[b] <= 2;
        end
        if (!bank_rcd_done[b]) begin
          bank_rcd[b]        <= bank_rcd[b] - 1'b1;
          bank_rcd_done[b]   <= bank_rcd[b] == 1;
          bank_ready[b]      <= bank_open[b] && bank_rcd[b] == 1;
          bank_ready_soon[b] <= bank_open[b] && bank_rcd[b] <= 2;
        end
        if (!bank_ras_done[b]) begin
          bank_ras[b]      <= bank_ras[b] - 1'b1;
          bank_ras_done[b] <= bank_ras[b] == 1;
        end
      end
      if (!rrd_done) begin
        rrd_wait <= rrd_wait - 1'b1;
        rrd_done <= rrd_wait == 1;
        rrd_soon <= rrd_wait <= 2;
      end
      if (!burst_done) begin
        burst_wait <= burst_wait - 1'b1;
        burst_done <= burst_wait == 1;
        burst_soon <= burst_wait <= 2;
      end
      if (!turn_done) begin
        turn_wait <= turn_wait - 1'b1;
        turn_done <= turn_wait == 1;
        turn_soon <= turn_wait <= 2;
      end
      if (!recovery_done) begin
        recovery_wait <= recovery_wait - 1'b1;
        recovery_done <= recovery_wait == 1;
      end
      if (!wait_done) begin
        wait_count <= wait_count - 1'b1;
        wait_done  <= wait_count == 1;
      end
      if (!settle_done) begin
        settle_count <= settle_count - 1'b1;
        settle_done  <= settle_count == 1;
      end

      if (write_active) begin
        write_beat <= write_beat + 1'b1;
        if (write_beat == 3'(BURST - 1))
          write_active <= 1'b0;
      end

      // page queue
      // An empty queue takes the offered page every cycle, valid or not, so its enable is the
      // queue's own flop and the source's valid is only a data input.
      if (!next_valid) begin
        next_valid <= page_valid;
        next_write <= page_write;
        next_page  <= page_address;
        next_last  <= page_last;
      end

      case (state)
        // initialization
        INIT_WAIT:
          if (warm)
            state <= INIT_PRECHARGE;
          else begin
            settle_count <= 15'(POWER_UP);
            settle_done  <= 15'(POWER_UP) == 0;
            state      <= INIT_SETTLE;
          end
        INIT_SETTLE:
          if (settle_done)
            state <= INIT_PRECHARGE;
        INIT_PRECHARGE: begin
          command            <= CMD_PRECHARGE;
          wait_count         <= 4'(T_RP);
          wait_done          <= 4'(T_RP) == 0;
          refresh_left       <= 4'(warm ? 2 : INIT_REFRESHES);
          state              <= INIT_REFRESH;
        end
        INIT_REFRESH:
          if (wait_done) begin
            if (refresh_left == 0) begin
              command         <= CMD_MODE;
              wait_count      <= 4'(T_MRD);
              wait_done       <= 4'(T_MRD) == 0;
              state           <= INIT_MODE;
            end else begin
              command      <= CMD_REFRESH;
              wait_count   <= 4'(T_RFC);
              wait_done    <= 4'(T_RFC) == 0;
              refresh_left <= refresh_left - 1'b1;
            end
          end
        INIT_MODE:
          if (wait_done) begin
            initialized <= 1'b1;
            warm        <= 1'b1;
            state       <= RUN;
            running     <= 1'b1;
          end

        // refresh between pages, or in a stalled page once refreshes pile up
        REFRESH_CLOSE:
          if (settled) begin
            if (bank_open != 0) begin
              command         <= CMD_PRECHARGE;
              bank_open        <= '0;
              bank_ready       <= '0;
              bank_closed      <= bank_wait_done;
              bank_ready_soon  <= '0;
              bank_closed_soon <= bank_wait_done;
              wait_count      <= 4'(T_RP);
              wait_done       <= 4'(T_RP) == 0;
            end
            state <= REFRESH_ISSUE;
          end
        REFRESH_ISSUE:
          if (refresh_issue) begin
            command       <= CMD_REFRESH;
            wait_count    <= 4'(T_RFC);
            wait_done     <= 4'(T_RFC) == 0;
            state         <= REFRESH_WAIT;
          end
        REFRESH_WAIT:
          if (wait_done) begin
            state   <= RUN;
            running <= 1'b1;
          end

        default: ;
      endcase

      // commands
      if (take_refresh) begin
        state     <= REFRESH_CLOSE;
        running   <= 1'b0;
        page_open <= 1'b0;
      end

      if (take_burst) begin
        command    <= current_write ? CMD_WRITE : CMD_READ;
        burst_wait <= 4'(BURST - 1);
        burst_done <= 4'(BURST - 1) == 0;
        burst_soon <= BURST - 1 <= 1;
        if (current_write) begin
          write_active  <= 1'b1;
          write_beat    <= '0;
          write_base    <= {current_burst, 3'b000};
          recovery_wait <= 4'(BURST + T_WR);
          recovery_done <= 4'(BURST + T_WR) == 0;
        end else begin
          read_burst <= 1'b1;
          turn_wait  <= 4'(BURST + CAS_LATENCY + 2);
          turn_done  <= 4'(BURST + CAS_LATENCY + 2) == 0;
          turn_soon  <= BURST + CAS_LATENCY + 2 <= 1;
        end
        if (last_burst) begin
          bank_open[current_bank]        <= 1'b0;
          bank_ready[current_bank]       <= 1'b0;
          bank_closed[current_bank]      <= 1'b0;
          bank_ready_soon[current_bank]  <= 1'b0;
          bank_closed_soon[current_bank] <= 1'b0;
          bank_wait[current_bank]        <= current_write ? 4'(BURST - 1 + T_WR + T_RP + 1) :
                                                            4'(BURST + T_RP + 1);
          bank_wait_done[current_bank]   <= 1'b0;
          page_done     <= 1'b1;
          current_valid <= 1'b0;
          page_open     <= 1'b0;
        end
        current_burst <= current_burst + 1'b1;
        last_burst    <= 6'(current_burst + 1'b1) == current_last;
      end

      if (take_activate) begin
        command  <= CMD_ACTIVE;
        rrd_wait <= 2'(T_RRD - 1);
        rrd_done <= 2'(T_RRD - 1) == 0;
        rrd_soon <= T_RRD - 1 <= 1;
        if (take_activate_current)
          page_open <= 1'b1;
        for (int b = 0; b < 4; b++)
          if (take_activate_current ? current_bank == 2'(b) : next_bank == 2'(b)) begin
            bank_open[b]        <= 1'b1;
            bank_ready[b]       <= 2'(T_RCD - 1) == 0;
            bank_closed[b]      <= 1'b0;
            bank_ready_soon[b]  <= T_RCD - 1 <= 1;
            bank_closed_soon[b] <= 1'b0;
            bank_wait[b]        <= 4'(T_RC);
            bank_rcd[b]         <= 2'(T_RCD - 1);
            bank_ras[b]         <= 3'(T_RAS);
            bank_wait_done[b]   <= 4'(T_RC) == 0;
            bank_rcd_done[b]    <= 2'(T_RCD - 1) == 0;
            bank_ras_done[b]    <= 3'(T_RAS) == 0;
          end
      end

      // the next page moves up once the current one has issued its last burst
      if (move_up) begin
        current_valid <= 1'b1;
        current_write <= next_write;
        current_page  <= next_page;
        current_burst <= '0;
        current_last  <= next_last;
        last_burst    <= next_last == 0;
        page_open     <= bank_open[next_bank] && !closing_same;
        next_valid    <= 1'b0;
      end
    end

  // bank and address beside the command
  always_ff @(posedge clk)
    case (state)
      INIT_PRECHARGE, REFRESH_CLOSE: begin
        command_bank    <= '0;
        command_address <= 13'b0_0100_0000_0000;
      end
      INIT_REFRESH: begin
        command_bank    <= '0;
        command_address <= MODE;
      end
      default:
        if (take_burst) begin
          command_bank    <= current_bank;
          command_address <= {2'b00, last_burst, 1'b0, current_burst, 3'b000};
        end else if (take_activate_current) begin
          command_bank    <= current_bank;
          command_address <= current_row;
        end else begin
          command_bank    <= next_bank;
          command_address <= next_row;
        end
    endcase

`ifndef SYNTHESIS
  // the registered decision against the same decision taken from this cycle's flags
  logic credit_seen, near_seen, next_fresh;

  always_ff @(posedge clk) begin
    credit_seen <= read_allow;
    near_seen   <= refresh_near;
    next_fresh  <= page_valid && page_ready;
  end

  wire refresh_due      = refresh_owed_any && (!page_open || refresh_urgent);
  wire burst_legal      = current_valid && bank_ready[current_bank] && burst_done &&
                          (current_write ? turn_done : credit_seen);
  wire activate_current = current_valid && bank_closed[current_bank] && rrd_done;
  wire activate_next    = next_valid && !next_fresh && current_valid && next_bank != current_bank &&
                          bank_closed[next_bank] && rrd_done && !refresh_owed_any && !near_seen;

  always_ff @(posedge clk)
    if (!rst && {take_refresh, take_burst, take_activate_current, take_activate_next} !=
                {running && refresh_due, running && !refresh_due && burst_legal,
                 running && !refresh_due && !burst_legal && activate_current,
                 running && !refresh_due && !burst_legal && !activate_current && activate_next})
      $error("ERROR: registered command decision %b differs at %0t", {take_refresh, take_burst,
             take_activate_current, take_activate_next}, $time);
`endif

  // refresh requests
  // The owed count is kept a cycle ahead, from the next values of the timer's tick and of the
  // refresh command, so the decision a cycle ahead reads its flags from flops.
  logic [3:0] owed_next;

  always_comb
    if (tick_ahead && !refresh_issue && owed_ahead != 4'hF)
      owed_next = owed_ahead + 1'b1;
    else if (refresh_issue && !tick_ahead)
      owed_next = owed_ahead - 1'b1;
    else
      owed_next = owed_ahead;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_timer    <= 10'(REFRESH_INTERVAL - 1);
      refresh_near     <= 1'b0;
      timer_one        <= 1'b0;
      owed_ahead       <= '0;
      owed_any_ahead   <= 1'b0;
      urgent_ahead     <= 1'b0;
      refresh_owed_any <= 1'b0;
      refresh_urgent   <= 1'b0;
    end else begin
      if (!initialized)
        refresh_timer <= 10'(REFRESH_INTERVAL - 1);
      else if (refresh_timer == 0)
        refresh_timer <= 10'(REFRESH_INTERVAL - 1);
      else
        refresh_timer <= refresh_timer - 1'b1;
      timer_one <= initialized && refresh_timer == 2;
      refresh_near <= initialized && refresh_timer < 10'(PAGE_CYCLES);
      owed_ahead       <= owed_next;
      owed_any_ahead   <= owed_next != 0;
      urgent_ahead     <= owed_next >= 4'(REFRESH_URGENT);
      refresh_owed_any <= owed_any_ahead;
      refresh_urgent   <= urgent_ahead;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && running && page_open != (current_valid && bank_open[current_bank]))
      $error("ERROR: page open flag %b differs from the current bank at %0t", page_open, $time);

  always_ff @(posedge clk)
    if (!rst && fetch_copy != write_active)
      $error("ERROR: fetch copy %b differs at %0t", fetch_copy, $time);

  always_ff @(posedge clk)
    if (!rst && timer_one != (refresh_timer == 1))
      $error("ERROR: timer_one %b with the refresh timer at %0d at %0t", timer_one, refresh_timer, $time);
`endif

  // pipeline to the pins, aligned with the write data read from the buffer
  logic [1:0][3:0]  command_stage;
  logic [1:0][1:0]  bank_stage;
  logic [1:0][12:0] address_stage;
  logic [1:0]       write_stage;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      command_stage <= {2{CMD_NOP}};
      write_stage   <= '0;
    end else begin
      command_stage <= {command_stage[0], command};
      write_stage   <= {write_stage[0], write_active};
    end

  always_ff @(posedge clk) begin
    bank_stage    <= {bank_stage[0], command_bank};
    address_stage <= {address_stage[0], command_address};
  end

  // registered pins
  // Every pin flop but the data enable is meant for its I/O cell, so that its pad timing is fixed
  // silicon. The enable is one fabric flop, as nextpnr-ecp5 does not pack a tristate flop there.
  // Without pads (out of context) they stay in the fabric.
  (* syn_useioff = PADS *) logic        cke_q, cs_q, ras_q, cas_q, we_q;
  (* syn_useioff = PADS *) logic [1:0]  ba_q;
  (* syn_useioff = PADS *) logic [12:0] a_q;
  (* syn_useioff = PADS *) logic [3:0]  dqm_q;
  (* syn_useioff = PADS *) logic [31:0] dq_q, dq_in_q;

  // Pin flops that share an input would be merged by yosys into one flop that no I/O cell can
  // take, so every pin process is kept as written. The reset goes through the data input, because
  // the I/O cells of a pair share their clock and set/reset nets and the address pins have none.
  (* keep *)
  always_ff @(posedge clk) begin
    cke_q <= 1'b1;
    {cs_q, ras_q, cas_q, we_q} <= rst ? 4'b1111 : command_stage[1];
    sdram_dq_oe <= !rst && write_stage[1];
  end

  for (genvar lane = 0; lane < 4; lane++) begin : mask_pin
    (* keep *)
    always_ff @(posedge clk)
      dqm_q[lane] <= rst || write_stage[1] && write_mask;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ba_q <= bank_stage[1];
    a_q  <= address_stage[1];
    dq_q <= write_data;
  end

  // read capture
  // The input flop shares the data pin's I/O cell and its one clock with the write data flop, so it
  // has neither enable nor reset.
  (* keep *)
  always_ff @(posedge clk)
    dq_in_q <= sdram_dq_in;

  assign sdram_cke = cke_q;
  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = {cs_q, ras_q, cas_q, we_q};
  assign sdram_ba = ba_q;
  assign sdram_a = a_q;
  assign sdram_dqm = dqm_q;
  assign sdram_dq_out = dq_q;

  // read data
  // READ_DELAY counts from the cycle that issues a READ to the first word in read_data. The word
  // reaches the input flop on the fourth edge after the READ leaves its pin flop, CL plus one
  // cycle for the pin clock's delay and the flight back.
  localparam int EXPECTED = READ_DELAY + BURST;

  logic [EXPECTED-1:0] read_expected;

  always_ff @(posedge clk)
    read_data <= dq_in_q;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      read_expected <= '0;
    else
      read_expected <= (read_expected >> 1) | (read_burst ? EXPECTED'(8'hFF) << (READ_DELAY - 1) : '0);

  assign read_valid = read_expected[0];

endmodule
