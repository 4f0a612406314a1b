module admission
  import skn_pkg::*;
#(
  parameter int WINDOW_BASE = 315
)
(
  input  logic        clk,
  input  logic        rst,

  input  logic [6:0]  admission_cap,
  input  logic [11:0] link_rtt,
  input  logic        key_released,
  input  logic        key_counted,
  input  logic        hold,

  input  logic [3:0]  epoch,
  input  logic [15:0] resume_row,
  output logic        epoch_live,
  output logic        epoch_change,
  output logic        epoch_start,
  output logic [15:0] epoch_row,

  output logic [15:0] credit_total,
  output logic [3:0]  credit_epoch,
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
  // epoch that ran before it, and credits wait for the next one
  logic        reference_taken;

  assign epoch_change = reference_taken && epoch_sync == epoch_last && epoch_sync != credit_epoch;

  initial credit_epoch = '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reference_taken <= 1'b0;
      epoch_live      <= 1'b0;
      epoch_start     <= 1'b0;
      credit_epoch    <= '0;
      epoch_row       <= '0;
    end else begin
      reference_taken <= 1'b1;
      epoch_start     <= epoch_change;
      if (!reference_taken)
        credit_epoch <= epoch_sync;
      else if (epoch_change) begin
        credit_epoch <= epoch_sync;
        epoch_row    <= resume_sync;
        epoch_live   <= 1'b1;
      end
    end

  // release history, one bit per cycle in a ring
  // the ring is read three cycles ahead into a register, because the EBR output is slow.
  // a new window length restarts the count, because the ring still holds the old span
  logic [12:0] window_length, window_length_q;
  logic [12:0] write_address, age;
  logic        history [8192];
  logic        expired_read, expired_next;
  logic        clear;

  assign window_length = 13'(WINDOW_BASE) + 13'(link_rtt);
  assign clear         = reference_taken && window_length != window_length_q;

  always_ff @(posedge clk)
    history[write_address] <= key_released;

  always_ff @(posedge clk) begin
    expired_read <= history[write_address + 13'd3 - window_length];
    expired_next <= expired_read;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_address   <= '0;
      age             <= '0;
      window_length_q <= '0;
    end else begin
      window_length_q <= window_length;
      write_address   <= write_address + 13'd1;
      if (clear)
        age <= '0;
      else if (age != 13'h1fff)
        age <= age + 13'd1;
    end

  // pace level
  // the level rises with the previous cycle's window count, held in its own register, so that the
  // late release reaches the grant only through the floor compare
  logic [12:0] pace_level, pace_window;
  logic [13:0] pace_step;
  logic [14:0] pace_sum;
  logic        pace_full;
  logic        grant;

  assign pace_step = {(pace_window < 13'(CREDIT_FLOOR) ? 13'(CREDIT_FLOOR) : pace_window), 1'b0};
  assign pace_sum  = 15'(pace_level) + 15'(pace_step);
  assign pace_full = pace_sum >= 15'(window_length);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pace_level  <= 13'h1fff;
      pace_window <= '0;
    end else begin
      pace_window <= window_keys;
      if (grant)
        pace_level <= '0;
      else if (pace_full)
        pace_level <= window_length;
      else
        pace_level <= 13'(pace_sum);
    end

  // credit limit
  // the window count is held without this cycle's release, which arrives late from the key
  // port, and the limit and grant are worked out for both outcomes of it
  logic [12:0] window_base, window_base_next;
  logic [12:0] window_plus;
  logic [6:0]  limit_none, limit_one;
  logic [7:0]  outstanding_less;
  logic        grant_none, grant_one, grant_kept;
  logic        paced;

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

  always_comb begin
    limit_none       = limit_of(window_base, admission_cap);
    limit_one        = limit_of(window_plus, admission_cap);
    outstanding_less = outstanding == 0 ? 8'd0 : outstanding - 8'd1;
    grant_none       = outstanding < 8'(limit_none);
    grant_one        = outstanding_less < 8'(limit_one);
    grant_kept       = outstanding < 8'(limit_one);

    window_keys = key_released ? window_plus : window_base;
    limit       = key_released ? limit_one : limit_none;
    paced       = pace_full || (key_released && key_counted ? outstanding_less < 8'(CREDIT_FLOOR)
                                                                : outstanding < 8'(CREDIT_FLOOR));
    grant       = epoch_live && !epoch_change && !hold && paced
                  && (key_released ? key_counted ? grant_one : grant_kept : grant_none);
  end

  // the window plus one is kept in its own register, and the counters choose between values
  // worked out in advance, so that no adder follows the late release or the grant
  logic [7:0] outstanding_more;

  assign window_base_next = clear ? 13'd0
                                  : window_keys - 13'(expired_next && age >= window_length - 13'd1);
  assign outstanding_more = outstanding + 8'd1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      window_base  <= '0;
      window_plus  <= 13'd1;
      outstanding  <= '0;
      credit_total <= '0;
    end else begin
      window_base <= window_base_next;
      window_plus <= window_base_next + 13'd1;
      if (epoch_change) begin
        outstanding  <= '0;
        credit_total <= '0;
      end else begin
        if (key_counted && !grant)
          outstanding <= outstanding_less;
        else if (!key_counted && grant)
          outstanding <= outstanding_more;
        else if (key_counted && grant && outstanding == 8'd0)
          outstanding <= 8'd1;
        if (grant)
          credit_total <= credit_total + 16'd1;
      end
    end

endmodule
