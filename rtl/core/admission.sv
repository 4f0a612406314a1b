module admission
  import skn_pkg::*;
#(
  parameter int HOT_BASE = 108
)
(
  input  logic        clk,
  input  logic        rst,

  input  logic [6:0]  admission_cap,
  input  logic [12:0] window_length,
  input  logic        key_released,
  input  logic        key_counted,
  input  logic [31:0] bank_reads,
  input  logic        hold_now,
  input  logic        hold_next,

  input  logic [3:0]  epoch,
  input  logic [15:0] resume_row,
  output logic        epoch_live,
  output logic        epoch_change,
  output logic        epoch_start,
  output logic [15:0] epoch_row,

  output logic [15:0] credit_total,
  output logic [3:0]  credit_epoch,
  output logic [3:0]  credit_epoch_next,
  output logic        epoch_live_next,
  output logic [7:0]  outstanding,
  output logic [12:0] window_keys,
  output logic [6:0]  limit
);

  // epoch from the tx domain
  logic [3:0]  epoch_meta, epoch_sync, epoch_last;
  logic [15:0] resume_meta, resume_sync;

  always_ff @(posedge clk) begin
    epoch_meta  <= epoch;
    epoch_sync  <= epoch_meta;
    epoch_last  <= epoch_sync;
    resume_meta <= resume_row;
    resume_sync <= resume_meta;
  end

  // the synchronizer is not reset, so the first sample after a reset still shows the
  // epoch that ran before it, and credits wait for the next one. the change is a flop, found a
  // cycle after the new epoch has held for two samples, and it takes the epoch from the older one
  logic reference_taken;
  logic epoch_change_next;

  assign epoch_change_next = reference_taken && epoch_sync == epoch_last && epoch_sync != credit_epoch
                             && !epoch_change;

  // the epoch and live flag of the next cycle go to the core's row check, which decodes them a
  // cycle early
  initial credit_epoch = '0;

  assign credit_epoch_next = !reference_taken ? epoch_sync : epoch_change ? epoch_last : credit_epoch;
  assign epoch_live_next   = epoch_live || reference_taken && epoch_change;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reference_taken <= 1'b0;
      epoch_change    <= 1'b0;
      epoch_live      <= 1'b0;
      epoch_start     <= 1'b0;
      credit_epoch    <= '0;
      epoch_row       <= '0;
    end else begin
      reference_taken <= 1'b1;
      epoch_change    <= epoch_change_next;
      epoch_start     <= epoch_change;
      credit_epoch    <= credit_epoch_next;
      epoch_live      <= epoch_live_next;
      if (reference_taken && epoch_change)
        epoch_row <= resume_sync;
    end

  // release history, one bit per cycle in a ring
  // the ring is read three cycles ahead into a register, because the EBR output is slow.
  // a new window length restarts the count, because the ring still holds the old span
  logic [12:0] window_length_q;
  logic [12:0] write_address, age;
  logic        history [8192];
  logic        expired_read, expiring;
  logic        clear;

  always_ff @(posedge clk)
    history[write_address] <= key_released;

  always_ff @(posedge clk)
    expired_read <= history[write_address + 13'd3 - window_length];

  // the restart and the expiry are flops, worked out a cycle ahead
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_address   <= '0;
      age             <= '0;
      window_length_q <= '0;
      clear           <= 1'b0;
      expiring        <= 1'b0;
    end else begin
      window_length_q <= window_length;
      clear           <= reference_taken && window_length != window_length_q;
      expiring        <= expired_read && !clear && age >= window_length - 13'd2;
      write_address   <= write_address + 13'd1;
      if (clear)
        age <= '0;
      else if (age != 13'h1fff)
        age <= age + 13'd1;
    end

  // credit limit
  // The window count is held without this cycle's release, with the counts two above, one above
  // and one below it, so that the release and the expiry only choose among flops. The limit is the
  // count clamped between the floor and the cap, so C is compared with the count and with the
  // two bounds apart, and no limit is formed on the way to the grant.
  logic [12:0] window_base, window_plus, window_plus2, window_less;
  logic [12:0] window_base_next, window_plus_next;
  logic [6:0]  cap_bound, floor_bound;

  function automatic logic [6:0] limit_of(input logic [12:0] window, input logic [6:0] cap);
    logic [6:0] result;
    result = 7'(CREDIT_CAP);
    if (cap < result)
      result = cap;
    if (window < 13'(result))
      result = window < 13'(CREDIT_FLOOR) ? 7'(CREDIT_FLOOR) < result ? 7'(CREDIT_FLOOR) : result
                                          : 7'(window);
    return result;
  endfunction

  always_comb
    case ({clear, key_released, expiring})
      3'b010:  {window_base_next, window_plus_next} = {window_plus, window_plus2};
      3'b001:  {window_base_next, window_plus_next} = {window_less, window_base};
      3'b000,
      3'b011:  {window_base_next, window_plus_next} = {window_base, window_plus};
      default: {window_base_next, window_plus_next} = {13'd0, 13'd1};
    endcase

  assign window_keys = key_released ? window_plus : window_base;
  assign limit       = limit_of(window_keys, admission_cap);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_base <= '0;
      window_plus  <= 13'd1;
      window_plus2 <= 13'd2;
      window_less  <= '0;
      cap_bound   <= '0;
      floor_bound <= '0;
    end else begin
      window_base <= window_base_next;
      window_plus  <= window_base_next + 13'd1;
      window_plus2 <= window_base_next + 13'd2;
      window_less  <= window_base_next - 13'd1;
      cap_bound   <= limit_of(13'h1fff, admission_cap);
      floor_bound <= limit_of(13'd0, admission_cap);
    end

  // pace level
  // The level is kept as the sum of the level and the step from the previous cycle's window
  // count, which is what the full test compares, and with what the sum still lacks of N. Both
  // outcomes of the next cycle's test are worked out from flops here, one for each window count
  // that the release can leave.
  logic [14:0] pace_sum, pace_lack;
  logic [13:0] step_base, step_plus;
  logic        pace_full, pace_base, pace_plus, pace_granted;
  logic        grant;
  logic        hold, hold_later;

  function automatic logic [13:0] step_of(input logic [12:0] window);
    return {(window[12:3] == 10'd0 ? 13'(CREDIT_FLOOR) : window), 1'b0};
  endfunction

  always_comb begin
    step_base    = step_of(window_base);
    step_plus    = step_of(window_plus);
    pace_full    = pace_sum >= 15'(window_length);
    pace_base    = pace_full || 15'(step_base) >= pace_lack;
    pace_plus    = pace_full || 15'(step_plus) >= pace_lack;
    pace_granted = key_released ? 15'(step_plus) >= 15'(window_length)
                                : 15'(step_base) >= 15'(window_length);
  end

  // the grant only picks between sums worked out without it
  logic [14:0] step_keys, pace_sum_kept, pace_lack_kept;

  always_comb begin
    step_keys      = 15'(key_released ? step_plus : step_base);
    pace_sum_kept  = (pace_full ? 15'(window_length) : pace_sum) + step_keys;
    pace_lack_kept = pace_lack - step_keys;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pace_sum  <= 15'h1fff + 15'(step_of(13'd0));
      pace_lack <= '0;
    end else begin
      pace_sum  <= grant ? step_keys : pace_sum_kept;
      pace_lack <= grant ? 15'(window_length) - step_keys : pace_lack_kept;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      hold_later <= 1'b1;
    else
      hold_later <= hold_next;

  // busiest bank over a count period
  // Each bank keeps its gap below the busiest count instead of its own count. The busiest count
  // then rises exactly when a bank at a gap of 0 is read, which a flag per bank and an OR decide
  // without any compare. Reads and keys are registered once more here, so they count a cycle late.
  logic [31:0]      bank_read, at_busiest, gap_one;
  logic [31:0][8:0] bank_gap;
  logic [8:0]       busiest, busiest_next, count_keys, count_keys_next;
  logic [15:0]      allowance, allowance_next;
  logic             key_read, busiest_rise;
  logic [7:0]       count_cycle;
  logic             count_end;

  always_comb begin
    busiest_rise    = |(bank_read & at_busiest);
    busiest_next    = busiest + 9'(busiest_rise);
    count_keys_next = count_keys + 9'(key_read);
    allowance_next  = allowance + (key_read ? 16'(HOT_BASE) : 16'd0);
    for (int b = 0; b < 32; b++)
      gap_one[b] = bank_gap[b] == 9'd1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      bank_read   <= '0;
      key_read    <= 1'b0;
      count_cycle <= '0;
      count_end   <= 1'b0;
      busiest     <= '0;
      count_keys  <= '0;
      allowance   <= '0;
      at_busiest  <= '1;
      bank_gap    <= '0;
    end else begin
      bank_read   <= bank_reads;
      key_read    <= key_released;
      count_cycle <= count_cycle + 8'd1;
      count_end   <= count_cycle == 8'd254;
      busiest     <= count_end ? 9'd0 : busiest_next;
      count_keys  <= count_end ? 9'd0 : count_keys_next;
      allowance   <= count_end ? 16'd0 : allowance_next;
      for (int b = 0; b < 32; b++)
        if (count_end) begin
          at_busiest[b] <= 1'b1;
          bank_gap[b]   <= '0;
        end else if (busiest_rise) begin
          at_busiest[b] <= at_busiest[b] && bank_read[b];
          bank_gap[b]   <= bank_gap[b] + 9'(!bank_read[b]);
        end else if (bank_read[b]) begin
          at_busiest[b] <= gap_one[b];
          bank_gap[b]   <= bank_gap[b] - 9'd1;
        end
    end

  // hot bound
  // At the end of each 256-cycle period D = max(0, M - 2K) and B K are latched, and floor(B K / D)
  // is found by a shift-subtract divider in cycles 1 to 16 of the next period, saturated at 127
  // (D = 0 gives 127). The bound max(8, q + 1) from the smaller quotient of the last two periods
  // with keys is loaded in cycle 18. A period without keys is left out, because the first lookups
  // after a start would otherwise hold C at the floor for two periods once keys leave.
  logic [8:0]  hot_reads, hot_keys, divisor, remainder;
  logic [9:0]  remainder_shifted;
  logic [15:0] dividend;
  logic [6:0]  quotient, quotient_last, quotient_prev, quotient_least;
  logic        quotient_over, dividing;
  logic [7:0]  hot_bound;

  always_comb begin
    remainder_shifted = {remainder, dividend[15]};
    quotient_least    = quotient_last < quotient_prev ? quotient_last : quotient_prev;
  end

  assign dividing = count_cycle >= 8'd1 && count_cycle <= 8'd16;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hot_reads     <= '0;
      hot_keys      <= '0;
      dividend      <= '0;
      divisor       <= '0;
      remainder     <= '0;
      quotient      <= '0;
      quotient_over <= 1'b0;
      quotient_last <= 7'd127;
      quotient_prev <= 7'd127;
      hot_bound     <= 8'd128;
    end else begin
      if (count_end) begin
        hot_reads <= busiest_next;
        hot_keys  <= count_keys_next;
        dividend  <= allowance_next;
      end

      if (count_cycle == 8'd0) begin
        divisor       <= 10'(hot_reads) > {hot_keys, 1'b0} ? 9'(10'(hot_reads) - {hot_keys, 1'b0}) : 9'd0;
        remainder     <= '0;
        quotient      <= '0;
        quotient_over <= 1'b0;
      end else if (dividing) begin
        dividend      <= {dividend[14:0], 1'b0};
        quotient_over <= quotient_over || quotient[6];
        if (remainder_shifted >= 10'(divisor)) begin
          remainder <= 9'(remainder_shifted - 10'(divisor));
          quotient  <= {quotient[5:0], 1'b1};
        end else begin
          remainder <= remainder_shifted[8:0];
          quotient  <= {quotient[5:0], 1'b0};
        end
      end

      if (count_cycle == 8'd17 && hot_keys != 9'd0) begin
        quotient_last <= quotient_over ? 7'd127 : quotient;
        quotient_prev <= quotient_last;
      end

      if (count_cycle == 8'd18)
        hot_bound <= quotient_least < 7'(CREDIT_FLOOR - 1) ? 8'(CREDIT_FLOOR) : 8'(quotient_least) + 8'd1;
    end

  // grant
  // The grant is decided a cycle ahead into flops, from the state that the next cycle will hold,
  // for either outcome of this cycle's grant and for each outcome of the next cycle's release,
  // which comes from flops in the core. The release and the synchronized holds only pick the
  // flop in the grant's own cycle. The core's own holds are known a cycle ahead.
  logic [7:0] outstanding_less, outstanding_less2, outstanding_more;
  logic       ready_plain, ready_released, ready_counted, epoch_open_next;
  logic [1:0] plain_open_next, released_open_next, counted_open_next;
  logic [7:0] count_next [2], count_less_next [2];
  logic       pace_next [2];
  logic       hot_less2, hot_less, hot_same, hot_more;
  logic       hot_next [2], hot_less_next [2];

  assign grant = (key_counted ? ready_counted : key_released ? ready_released : ready_plain)
                 && !hold_now;
  assign hold  = hold_now || hold_later;

  // C below the limit of a window count
  function automatic logic below_limit(input logic [7:0] count, input logic [12:0] window);
    return count < 8'(cap_bound) && (count < 8'(floor_bound) || 13'(count) < window);
  endfunction

  // C in the next cycle and one below it, index 1 with this cycle's grant
  always_comb begin
    if (epoch_change) begin
      count_next      = '{8'd0, 8'd0};
      count_less_next = '{8'd0, 8'd0};
      hot_next        = '{1'b1, 1'b1};
      hot_less_next   = '{1'b1, 1'b1};
    end else if (key_counted) begin
      count_next      = '{outstanding_less, outstanding == 8'd0 ? outstanding_more : outstanding};
      count_less_next = '{outstanding_less2, outstanding_less};
      hot_next        = '{hot_less, outstanding == 8'd0 ? hot_more : hot_same};
      hot_less_next   = '{hot_less2, hot_less};
    end else begin
      count_next      = '{outstanding, outstanding_more};
      count_less_next = '{outstanding_less, outstanding};
      hot_next        = '{hot_same, hot_more};
      hot_less_next   = '{hot_less, hot_same};
    end
    pace_next = '{key_released ? pace_plus : pace_base, pace_granted};
    epoch_open_next = (epoch_live || epoch_change) && !epoch_change_next;

    for (int g = 0; g < 2; g++) begin
      plain_open_next[g]    = epoch_open_next && below_limit(count_next[g], window_base_next)
                              && hot_next[g] && (pace_next[g] || count_next[g] < 8'(CREDIT_FLOOR));
      released_open_next[g] = epoch_open_next && below_limit(count_next[g], window_plus_next)
                              && hot_next[g] && (pace_next[g] || count_next[g] < 8'(CREDIT_FLOOR));
      counted_open_next[g]  = epoch_open_next && below_limit(count_less_next[g], window_plus_next)
                              && hot_less_next[g]
                              && (pace_next[g] || count_less_next[g] < 8'(CREDIT_FLOOR));
    end
  end

  // The core's hold comes last, each decision kept apart from it, because the load hold arrives
  // from the sdram unit's output stage across the die and must meet one LUT before the flop.
  (* keep *)
  logic plain_open;
  (* keep *)
  logic released_open;
  (* keep *)
  logic counted_open;

  assign plain_open    = plain_open_next[grant];
  assign released_open = released_open_next[grant];
  assign counted_open  = counted_open_next[grant];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ready_plain    <= 1'b0;
      ready_released <= 1'b0;
      ready_counted  <= 1'b0;
    end else begin
      ready_plain    <= plain_open && !hold_next;
      ready_released <= released_open && !hold_next;
      ready_counted  <= counted_open && !hold_next;
    end

  // the counters choose between values worked out in advance, so that no adder follows the grant
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      outstanding       <= '0;
      outstanding_less  <= '0;
      outstanding_less2 <= '0;
      outstanding_more  <= 8'd1;
      credit_total      <= '0;
    end else begin
      if (epoch_change) begin
        outstanding       <= '0;
        outstanding_less  <= '0;
        outstanding_less2 <= '0;
        outstanding_more  <= 8'd1;
        credit_total      <= '0;
      end else begin
        if (key_counted && !grant) begin
          outstanding       <= outstanding_less;
          outstanding_less  <= outstanding_less2;
          outstanding_less2 <= outstanding_less2 == 8'd0 ? 8'd0 : outstanding_less2 - 8'd1;
          outstanding_more  <= outstanding == 8'd0 ? 8'd1 : outstanding;
        end else if (!key_counted && grant) begin
          outstanding       <= outstanding_more;
          outstanding_less  <= outstanding;
          outstanding_less2 <= outstanding_less;
          outstanding_more  <= outstanding_more + 8'd1;
        end else if (key_counted && grant && outstanding == 8'd0) begin
          outstanding       <= 8'd1;
          outstanding_less  <= 8'd0;
          outstanding_less2 <= 8'd0;
          outstanding_more  <= 8'd2;
        end
        if (grant)
          credit_total <= credit_total + 16'd1;
      end
    end

  // hot flags
  // A flag says that C, or C less 1 or 2, or C plus 1, is below the hot bound. The compares are made
  // before the release and the grant choose among them, as for the counts, so the gate adds only
  // flops to the grant decision. A flag compares with the bound of the cycle before, so a bound
  // loaded in cycle 18 of a period applies to grants from cycle 21.
  logic hot_less3_now, hot_less2_now, hot_less_now, hot_same_now, hot_more_now, hot_more2_now;

  always_comb begin
    hot_less3_now = outstanding_less2 <= hot_bound;
    hot_less2_now = outstanding_less2 < hot_bound;
    hot_less_now  = outstanding_less < hot_bound;
    hot_same_now  = outstanding < hot_bound;
    hot_more_now  = outstanding_more < hot_bound;
    hot_more2_now = 9'(outstanding_more) + 9'd1 < 9'(hot_bound);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      {hot_less2, hot_less, hot_same, hot_more} <= '1;
    else if (epoch_change || key_counted && grant && outstanding == 8'd0)
      {hot_less2, hot_less, hot_same, hot_more} <= '1;
    else if (key_counted && !grant)
      {hot_less2, hot_less, hot_same, hot_more} <= {hot_less3_now, hot_less2_now, hot_less_now, hot_same_now};
    else if (!key_counted && grant)
      {hot_less2, hot_less, hot_same, hot_more} <= {hot_less_now, hot_same_now, hot_more_now, hot_more2_now};
    else
      {hot_less2, hot_less, hot_same, hot_more} <= {hot_less2_now, hot_less_now, hot_same_now, hot_more_now};

endmodule
