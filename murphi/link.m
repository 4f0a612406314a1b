-- sizes
const
  ROWS: 3;
  LIMIT: 2;
  SEQMOD: 4;
  WINDOW: 2;
  CHANNEL: 2;
  ROW_FIFO: 2;
  KEY_FIFO: 2;
  TOTALMOD: 4;
  EPOCHMOD: 4;
  LOSSES: 2;
  FLUSHES: 0;
  UNLOCKS: 0;
  STALLS: 6;

-- variants, 0 for the design
  STATUS_SEQUENCED: 0;
  CREDIT_DELTA: 0;
  RX_RESET_FLUSHES_FIFO: 0;
  EPOCH_CHECK_AT_RX: 0;
  DUPLICATE_RETRANSMIT: 0;
  RESUME_AT_WRAP: 0;
  CREDIT_BEFORE_KEYS: 0;

type
  seq_t: 0..SEQMOD-1;
  row_t: 0..ROWS;
  total_t: 0..TOTALMOD-1;
  epoch_t: 0..EPOCHMOD-1;
  count_t: 0..2;
  kind_t: enum { ROWS_FRAME, REQUEST_FRAME, ACK_FRAME, KEYS_FRAME, RESPONSE_FRAME, STATUS_FRAME };

  frame_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    retransmit: boolean;
    epoch: epoch_t;
    row: row_t;
    count: count_t;
    total: total_t;
    locked: boolean;
  end;

  channel_t: record
    used: 0..CHANNEL;
    slot: array [0..CHANNEL-1] of frame_t;
  end;

  fifo_entry_t: record
    row: row_t;
    epoch: epoch_t;
  end;

  request_t: enum { REQUEST_IDLE, REQUEST_WAIT, REQUEST_DONE };

var
  -- wires
  to_card: channel_t;
  to_host: channel_t;
  losses: 0..LOSSES;
  flushes: 0..FLUSHES;
  unlocks: 0..UNLOCKS;
  stalls: 0..STALLS;
  timer_turn: 0..2;

  -- host
  host_epoch: epoch_t;
  host_total: total_t;
  host_sent: total_t;
  host_next_row: row_t;
  host_high_row: row_t;
  host_key_row: row_t;
  host_training: boolean;
  host_awaiting: boolean;
  host_request: request_t;
  host_tx_base: seq_t;
  host_tx_next: seq_t;
  host_tx_send: seq_t;
  host_replay: array [0..WINDOW-1] of frame_t;
  host_rx_expect: seq_t;
  host_rx_retransmit: boolean;
  host_ack_owed: boolean;

  -- card receiver
  card_locked: boolean;
  card_rx_expect: seq_t;
  card_rx_retransmit: boolean;
  card_rx_row: row_t;
  card_rx_moved: boolean;
  row_fifo: array [0..ROW_FIFO-1] of fifo_entry_t;
  row_fifo_used: 0..ROW_FIFO;
  request_fifo: boolean;
  response_fifo: boolean;

  -- card core
  card_epoch: epoch_t;
  card_granted: total_t;
  card_reported: total_t;
  card_c: 0..LIMIT;
  card_credited: boolean;
  card_switching: boolean;
  card_epoch_row: row_t;
  card_resume_row: row_t;
  card_next_row: row_t;
  card_release_row: row_t;

  -- card transmitter
  card_frame_row: row_t;
  card_acked_row: row_t;
  card_tx_base: seq_t;
  card_tx_next: seq_t;
  card_tx_send: seq_t;
  card_replay: array [0..WINDOW-1] of frame_t;
  card_status_owed: boolean;

-- sequence arithmetic
function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (b + SEQMOD - a) % SEQMOD;
end;

function next_seq(a: seq_t): seq_t;
begin
  return (a + 1) % SEQMOD;
end;

function card_ack(): seq_t;
begin
  return (card_rx_expect + SEQMOD - 1) % SEQMOD;
end;

function host_ack(): seq_t;
begin
  return (host_rx_expect + SEQMOD - 1) % SEQMOD;
end;

-- wire queues
procedure push(var channel: channel_t; frame: frame_t);
begin
  assert channel.used < CHANNEL "channel overflow";
  channel.slot[channel.used] := frame;
  channel.used := channel.used + 1;
end;

procedure pop(var channel: channel_t);
begin
  for i: 0..CHANNEL-2 do
    channel.slot[i] := channel.slot[i + 1];
  end;
  undefine channel.slot[CHANNEL-1];
  channel.used := channel.used - 1;
end;

-- host side
function host_credits(): total_t;
begin
  return (host_total + TOTALMOD - host_sent) % TOTALMOD;
end;

function host_busy(): boolean;
begin
  return !host_training &
         (host_tx_send != host_tx_next | host_ack_owed | host_rx_retransmit |
          (distance(host_tx_base, host_tx_next) < WINDOW &
           ((host_credits() >= 1 & host_next_row < ROWS) | host_request = REQUEST_IDLE)));
end;

function status_sendable(): boolean;
begin
  return to_host.used < CHANNEL &
         (STATUS_SEQUENCED = 0 |
          (card_locked & card_tx_send = card_tx_next & distance(card_tx_base, card_tx_next) < WINDOW));
end;

-- the first credit of an epoch waits until the keys of rows parsed before it are in key frames
function credit_grantable(): boolean;
begin
  return !card_switching & card_c < LIMIT &
         (card_credited | card_frame_row = card_release_row | CREDIT_BEFORE_KEYS = 1);
end;

function card_busy(): boolean;
begin
  return row_fifo_used > 0 | (card_status_owed & status_sendable()) | (request_fifo & !response_fifo) |
         (card_release_row < card_next_row & card_release_row - card_frame_row < KEY_FIFO) |
         credit_grantable() |
         (card_switching & card_release_row = card_next_row) |
         (!card_locked & host_training) |
         (card_locked & card_tx_send != card_tx_next) |
         (card_locked & card_tx_send = card_tx_next & distance(card_tx_base, card_tx_next) < WINDOW &
          (card_frame_row < card_release_row | response_fifo));
end;

-- timers run only once everything else has settled, because their periods are far longer than a frame
function quiet(): boolean;
begin
  return to_card.used = 0 & to_host.used = 0 & !host_busy() & !card_busy();
end;

-- timer 0 is the status refresh, 1 the card replay timeout and 2 the host replay timeout
function timer_armed(timer: 0..2): boolean;
begin
  if timer = 0 then
    return status_sendable();
  elsif timer = 1 then
    return card_locked & card_tx_base != card_tx_next;
  else
    return !host_training & host_tx_base != host_tx_next;
  end;
end;

-- timers take turns, so that none is put off for ever
function timer_may_fire(timer: 0..2): boolean;
var next: 0..2;
begin
  for k: 0..2 do
    next := (timer_turn + k) % 3;
    if timer_armed(next) then
      return quiet() & next = timer;
    end;
  end;
  return false;
end;

function finished(): boolean;
begin
  return host_key_row = ROWS & host_next_row = ROWS & host_request = REQUEST_DONE;
end;

-- timer firings without progress between them mean a livelock
procedure timer_fired(timer: 0..2);
begin
  timer_turn := (timer + 1) % 3;
  if !finished() then
    assert stalls < STALLS "no progress across repeated timeouts";
    stalls := stalls + 1;
  end;
end;

procedure host_send(frame: frame_t);
var f: frame_t;
begin
  f := frame;
  f.ack := host_ack();
  f.retransmit := host_rx_retransmit;
  push(to_card, f);
  host_rx_retransmit := false;
  host_ack_owed := false;
end;

procedure host_honour(ack: seq_t; retransmit: boolean);
var acked: seq_t;
begin
  acked := distance(host_tx_base, ack);
  if acked < distance(host_tx_base, host_tx_next) then
    for i: 0..WINDOW-1 do
      if distance(host_tx_base, host_tx_send) <= acked then
        host_tx_send := next_seq(host_tx_send);
      end;
    end;
    stalls := 0;
    while host_tx_base != next_seq(ack) do
      undefine host_replay[host_tx_base % WINDOW];
      host_tx_base := next_seq(host_tx_base);
    end;
  end;
  if retransmit then
    host_tx_send := host_tx_base;
  end;
end;

procedure host_take_keys(frame: frame_t);
begin
  for i: 0..1 do
    if i < frame.count then
      if frame.row + i = host_key_row then
        assert host_key_row < host_high_row "key for a row never sent";
        host_key_row := host_key_row + 1;
      else
        assert frame.row + i < host_key_row "key out of row order";
      end;
    end;
  end;
end;

procedure host_take_status(frame: frame_t);
var before: total_t;
begin
  before := host_credits();
  if frame.epoch != host_epoch then
    stalls := 0;
    host_epoch := frame.epoch;
    host_sent := 0;
    host_total := 0;
    host_awaiting := true;
  end;

  -- the resume row is taken with the first credit, since a switch moves it until then
  if host_awaiting & frame.total != 0 then
    host_awaiting := false;
    assert frame.row <= host_high_row "resume row beyond the rows sent";
    host_next_row := frame.row;
  end;
  if CREDIT_DELTA = 1 then
    host_total := (host_total + frame.total) % TOTALMOD;
  else
    host_total := frame.total;
  end;
  assert host_credits() <= LIMIT "host holds more credits than the limit";
  if host_credits() > before then
    stalls := 0;
  end;

  if !frame.locked then
    host_training := true;
  elsif host_training then
    stalls := 0;
    host_training := false;
    host_tx_send := host_tx_base;
  end;
end;

procedure host_receive(frame: frame_t);
var ahead: seq_t;
begin
  host_honour(frame.ack, frame.retransmit);
  if frame.kind = STATUS_FRAME & STATUS_SEQUENCED = 0 then
    host_take_status(frame);
  else
    ahead := distance(host_rx_expect, frame.seq);
    if ahead = 0 then
      stalls := 0;
      host_rx_expect := next_seq(host_rx_expect);
      cover "host receive sequence wraps" host_rx_expect = 0;
      host_ack_owed := true;
      if frame.kind = KEYS_FRAME then
        host_take_keys(frame);
      elsif frame.kind = RESPONSE_FRAME then
        assert host_request = REQUEST_WAIT "response without a request";
        host_request := REQUEST_DONE;
      else
        assert frame.kind = STATUS_FRAME "unexpected frame type at the host";
        host_take_status(frame);
      end;
    elsif ahead < WINDOW then
      host_rx_retransmit := true;
    elsif DUPLICATE_RETRANSMIT = 1 then
      host_rx_retransmit := true;
    else
      -- a duplicate is acknowledged again, since the ack that freed it may have been lost
      host_ack_owed := true;
    end;
  end;
end;

-- card side
procedure card_send(frame: frame_t);
var f: frame_t;
begin
  f := frame;
  f.ack := card_ack();
  f.retransmit := card_rx_retransmit;
  push(to_host, f);
  card_rx_retransmit := false;
end;

procedure card_honour(ack: seq_t; retransmit: boolean);
var acked: seq_t;
    slot: 0..WINDOW-1;
begin
  acked := distance(card_tx_base, ack);
  if acked < distance(card_tx_base, card_tx_next) then
    for i: 0..WINDOW-1 do
      if distance(card_tx_base, card_tx_send) <= acked then
        card_tx_send := next_seq(card_tx_send);
      end;
    end;
    stalls := 0;
    while card_tx_base != next_seq(ack) do
      slot := card_tx_base % WINDOW;
      if card_replay[slot].kind = KEYS_FRAME & FLUSHES > 0 then
        card_acked_row := card_replay[slot].row + card_replay[slot].count;
      end;
      undefine card_replay[slot];
      card_tx_base := next_seq(card_tx_base);
    end;
  end;
  if retransmit then
    card_tx_send := card_tx_base;
  end;
end;

procedure card_receive(frame: frame_t);
var ahead: seq_t;
begin
  card_honour(frame.ack, frame.retransmit);
  if frame.kind != ACK_FRAME then
    ahead := distance(card_rx_expect, frame.seq);
    if ahead = 0 & frame.kind = ROWS_FRAME & row_fifo_used + frame.count > ROW_FIFO then
      -- a full row fifo refuses the whole frame and asks for it again
      card_rx_retransmit := true;
    elsif ahead = 0 then
      stalls := 0;
      card_rx_expect := next_seq(card_rx_expect);
      cover "card receive sequence wraps" card_rx_expect = 0;
      card_status_owed := true;
      if frame.kind = ROWS_FRAME then
        -- acknowledged in any case, rows kept only in their own epoch
        if !card_rx_moved & frame.epoch = card_epoch then
          assert frame.row = card_rx_row "row frame out of sequence in its own epoch";
          for i: 0..1 do
            if i < frame.count then
              row_fifo[row_fifo_used].row := frame.row + i;
              row_fifo[row_fifo_used].epoch := frame.epoch;
              row_fifo_used := row_fifo_used + 1;
            end;
          end;
          card_rx_row := card_rx_row + frame.count;
        end;
      else
        assert frame.kind = REQUEST_FRAME "unexpected frame type at the card";
        assert !request_fifo "request fifo overflow";
        request_fifo := true;
      end;
    elsif ahead < WINDOW then
      card_rx_retransmit := true;
    elsif DUPLICATE_RETRANSMIT = 1 then
      card_rx_retransmit := true;
    else
      card_status_owed := true;
    end;
  end;
end;

-- rows below the epoch's first row are charged to the old epoch, and once all are released the
-- value no longer matters, so it is kept at 0
procedure settle_epoch_row();
begin
  if card_release_row >= card_epoch_row then
    card_epoch_row := 0;
  end;
end;

-- the receiver takes the epoch and resume row through a handshake, and a row frame in reception
-- while they change is decided against an ended epoch
procedure receiver_update();
begin
  card_rx_row := card_resume_row;
  if card_locked & to_card.used > 0 then
    if to_card.slot[0].kind = ROWS_FRAME then
      card_rx_moved := true;
    end;
  end;
end;

procedure new_epoch();
begin
  card_epoch := (card_epoch + 1) % EPOCHMOD;
  card_granted := 0;
  card_reported := 0;
  card_c := 0;
  card_credited := false;
  card_resume_row := card_frame_row;
  card_epoch_row := card_next_row;
  settle_epoch_row();
  card_status_owed := true;
  receiver_update();
end;

-- a switch epoch moves its resume row with the keys placed until its first credit
procedure follow_placed();
begin
  if (RESUME_AT_WRAP = 0 & !card_credited) | (RESUME_AT_WRAP = 1 & card_granted = 0) then
    if card_resume_row != card_frame_row then
      card_resume_row := card_frame_row;
      receiver_update();
    end;
  end;
end;

procedure clear_core(resume: row_t);
begin
  card_next_row := resume;
  card_release_row := resume;
  card_frame_row := resume;
  card_switching := false;
end;

startstate
begin
  undefine to_card;
  undefine to_host;
  to_card.used := 0;
  to_host.used := 0;
  losses := 0;
  flushes := 0;
  unlocks := 0;
  stalls := 0;
  timer_turn := 0;

  host_epoch := 0;
  host_total := 0;
  host_sent := 0;
  host_next_row := 0;
  host_high_row := 0;
  host_key_row := 0;
  host_training := false;
  host_awaiting := false;
  host_request := REQUEST_IDLE;
  host_tx_base := 0;
  host_tx_next := 0;
  host_tx_send := 0;
  undefine host_replay;
  host_rx_expect := 0;
  host_rx_retransmit := false;
  host_ack_owed := false;

  card_locked := true;
  card_rx_expect := 0;
  card_rx_retransmit := false;
  card_rx_row := 0;
  card_rx_moved := false;
  undefine row_fifo;
  row_fifo_used := 0;
  request_fifo := false;
  response_fifo := false;

  card_epoch := 0;
  card_granted := 0;
  card_reported := 0;
  card_c := 0;
  card_credited := false;
  card_switching := false;
  card_epoch_row := 0;
  card_resume_row := 0;
  card_next_row := 0;
  card_release_row := 0;

  card_frame_row := 0;
  card_acked_row := 0;
  card_tx_base := 0;
  card_tx_next := 0;
  card_tx_send := 0;
  undefine card_replay;
  card_status_owed := false;
end;

-- host transmitter
ruleset n: 1..2 do
  rule "host sends rows"
    !host_training & to_card.used < CHANNEL & host_tx_send = host_tx_next &
    distance(host_tx_base, host_tx_next) < WINDOW &
    host_credits() >= n & host_next_row + n <= ROWS
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := ROWS_FRAME;
    f.seq := host_tx_next;
    f.epoch := host_epoch;
    f.row := host_next_row;
    f.count := n;
    host_replay[host_tx_next % WINDOW] := f;
    host_tx_next := next_seq(host_tx_next);
    host_tx_send := host_tx_next;
    host_send(f);
    host_sent := (host_sent + n) % TOTALMOD;
    host_next_row := host_next_row + n;
    if host_next_row > host_high_row then
      host_high_row := host_next_row;
    end;
  end;
end;

rule "host sends a register request"
  !host_training & to_card.used < CHANNEL & host_tx_send = host_tx_next &
  distance(host_tx_base, host_tx_next) < WINDOW & host_request = REQUEST_IDLE
==>
var f: frame_t;
begin
  undefine f;
  f.kind := REQUEST_FRAME;
  f.seq := host_tx_next;
  host_replay[host_tx_next % WINDOW] := f;
  host_tx_next := next_seq(host_tx_next);
  host_tx_send := host_tx_next;
  host_send(f);
  host_request := REQUEST_WAIT;
end;

rule "host replays"
  !host_training & to_card.used < CHANNEL & host_tx_send != host_tx_next
==>
begin
  host_send(host_replay[host_tx_send % WINDOW]);
  host_tx_send := next_seq(host_tx_send);
end;

rule "host acknowledges"
  !host_training & to_card.used = 0 & (host_ack_owed | host_rx_retransmit)
==>
var f: frame_t;
begin
  undefine f;
  f.kind := ACK_FRAME;
  host_send(f);
end;

rule "host replay timeout"
  timer_may_fire(2)
==>
begin
  timer_fired(2);
  host_tx_send := host_tx_base;
end;

-- wire to the card
rule "frame reaches the card"
  to_card.used > 0
==>
var f: frame_t;
begin
  f := to_card.slot[0];
  pop(to_card);
  if card_locked then
    card_receive(f);
  end;
  card_rx_moved := false;
end;

rule "frame to the card corrupted"
  to_card.used > 0 & losses < LOSSES
==>
begin
  pop(to_card);
  card_rx_moved := false;
  losses := losses + 1;
  stalls := 0;
  if card_locked then
    card_rx_retransmit := true;
  end;
end;

-- card core
rule "parser takes a row"
  row_fifo_used > 0
==>
begin
  if row_fifo[0].epoch = card_epoch | EPOCH_CHECK_AT_RX = 1 then
    assert !card_switching "row accepted during a switch";
    assert row_fifo[0].row = card_next_row "row number out of sequence";
    card_next_row := card_next_row + 1;
    stalls := 0;
  end;
  for i: 0..ROW_FIFO-2 do
    row_fifo[i] := row_fifo[i + 1];
  end;
  undefine row_fifo[ROW_FIFO-1];
  row_fifo_used := row_fifo_used - 1;
end;

rule "key released"
  card_release_row < card_next_row & card_release_row - card_frame_row < KEY_FIFO
==>
begin
  if card_release_row >= card_epoch_row then
    card_c := card_c - 1;
  end;
  card_release_row := card_release_row + 1;
  settle_epoch_row();
end;

rule "credit granted"
  credit_grantable()
==>
begin
  card_c := card_c + 1;
  cover "credit limit reached" card_c = LIMIT;
  card_granted := (card_granted + 1) % TOTALMOD;
  cover "credit total wraps" card_granted = 0;
  card_credited := true;
  follow_placed();
  card_status_owed := true;
end;

rule "register request served"
  request_fifo & !response_fifo
==>
begin
  request_fifo := false;
  response_fifo := true;
end;

-- card transmitter
ruleset n: 1..2 do
  rule "card sends keys"
    card_locked & to_host.used < CHANNEL & card_tx_send = card_tx_next &
    distance(card_tx_base, card_tx_next) < WINDOW &
    card_frame_row + n <= card_release_row
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.kind := KEYS_FRAME;
    f.seq := card_tx_next;
    f.row := card_frame_row;
    f.count := n;
    card_replay[card_tx_next % WINDOW] := f;
    card_tx_next := next_seq(card_tx_next);
    card_tx_send := card_tx_next;
    card_send(f);
    card_frame_row := card_frame_row + n;
    follow_placed();
  end;
end;

rule "card sends a register response"
  card_locked & to_host.used < CHANNEL & card_tx_send = card_tx_next &
  distance(card_tx_base, card_tx_next) < WINDOW & response_fifo
==>
var f: frame_t;
begin
  undefine f;
  f.kind := RESPONSE_FRAME;
  f.seq := card_tx_next;
  card_replay[card_tx_next % WINDOW] := f;
  card_tx_next := next_seq(card_tx_next);
  card_tx_send := card_tx_next;
  card_send(f);
  response_fifo := false;
end;

rule "card replays"
  card_locked & to_host.used < CHANNEL & card_tx_send != card_tx_next
==>
begin
  if card_replay[card_tx_send % WINDOW].kind != STATUS_FRAME then
    card_send(card_replay[card_tx_send % WINDOW]);
  end;
  card_tx_send := next_seq(card_tx_send);
end;

rule "card replay timeout"
  timer_may_fire(1)
==>
begin
  timer_fired(1);
  card_tx_send := card_tx_base;
end;

rule "card sends status"
  status_sendable() & (card_status_owed | timer_may_fire(0))
==>
var f: frame_t;
begin
  if !card_status_owed then
    timer_fired(0);
  end;
  undefine f;
  f.kind := STATUS_FRAME;
  f.epoch := card_epoch;
  f.row := card_resume_row;
  f.locked := card_locked;
  if CREDIT_DELTA = 1 then
    f.total := (card_granted + TOTALMOD - card_reported) % TOTALMOD;
    card_reported := card_granted;
  else
    f.total := card_granted;
  end;
  if STATUS_SEQUENCED = 1 then
    -- numbered but never kept for replay
    f.seq := card_tx_next;
    card_replay[card_tx_next % WINDOW] := f;
    card_tx_next := next_seq(card_tx_next);
    card_tx_send := card_tx_next;
  end;
  card_send(f);
  card_status_owed := false;
end;

-- wire to the host
rule "frame reaches the host"
  to_host.used > 0
==>
var f: frame_t;
begin
  f := to_host.slot[0];
  pop(to_host);
  host_receive(f);
end;

rule "frame to the host corrupted"
  to_host.used > 0 & losses < LOSSES
==>
begin
  pop(to_host);
  losses := losses + 1;
  stalls := 0;
  host_rx_retransmit := true;
end;

-- loss of lock
rule "card loses lock"
  card_locked & unlocks < UNLOCKS
==>
begin
  unlocks := unlocks + 1;
  stalls := 0;
  card_locked := false;
  card_rx_retransmit := false;
  card_status_owed := true;
  if RX_RESET_FLUSHES_FIFO = 1 then
    undefine row_fifo;
    row_fifo_used := 0;
  end;
end;

rule "card relocks"
  !card_locked & host_training & to_card.used = 0
==>
begin
  card_locked := true;
  card_status_owed := true;
  stalls := 0;
end;

-- flushes
rule "core reset"
  flushes < FLUSHES
==>
begin
  flushes := flushes + 1;
  stalls := 0;
  clear_core(card_frame_row);
  new_epoch();
end;

rule "tx reset"
  flushes < FLUSHES
==>
begin
  flushes := flushes + 1;
  stalls := 0;
  clear_core(card_acked_row);
  new_epoch();
  undefine to_host;
  to_host.used := 0;
  card_tx_send := card_tx_base;
end;

rule "image switch starts"
  flushes < FLUSHES & !card_switching
==>
begin
  flushes := flushes + 1;
  stalls := 0;
  card_switching := true;
  new_epoch();
end;

rule "image switch ends"
  card_switching & card_release_row = card_next_row
==>
begin
  card_switching := false;
end;

-- checks
invariant "keys never run ahead of rows"
  host_key_row <= host_high_row & card_next_row <= host_high_row;

invariant "card credit count within the limit"
  card_c <= LIMIT;

liveness "every row keyed and the register answered"
  host_key_row = ROWS & host_request = REQUEST_DONE;

liveness "host can send again"
  host_credits() > 0 | host_next_row = ROWS;
