-- sizes
const
  LANES: 3;
  SHARE: 2;
  PORTS: 2;
  CONTEXTS: 2;
  BANKS: 2;
  GROUP_BANKS: 2;
  SLOTS: 2;
  COLUMNS: 2;
  LEVELS: 2;
  ARBITRATION: 3;
  LATENCY: 1;
  ROWMOD: 4;
  FORCE: 3;
  SCRUB_BOUND: 14;
  RELEASE_BOUND: 35;

-- variants, 0 for the design
  KEEP_DONE_BITS: 0;
  NO_PORT_STAGE: 0;
  NO_URGENT_SCRUB: 0;
  GRANT_SKEW: 0;

type
  lane_t: 0..LANES-1;
  port_t: 0..PORTS-1;
  share_t: 0..SHARE-1;
  context_t: 0..CONTEXTS-1;
  bank_t: 0..BANKS-1;
  group_t: 0..(BANKS-1)/GROUP_BANKS;
  slot_t: 0..SLOTS-1;
  column_t: 0..COLUMNS-1;
  row_t: 0..ROWMOD-1;
  stage_t: 1..ARBITRATION;
  owner_t: 0..LANES*CONTEXTS;

  state_t: enum { FREE, READY, CHOSEN, REQUEST, FLIGHT, FINISHED };

  lookup_t: record
    state: state_t;
    slot: slot_t;
    column: column_t;
    row: row_t;
    level: 0..LEVELS-1;
    bank: bank_t;
    timer: stage_t;
    passed: boolean;
  end;

  lane_table_t: record
    context: array [context_t] of lookup_t;
    older: context_t;
  end;

  reorder_t: record
    valid: boolean;
    row: row_t;
    need: array [column_t] of boolean;
    done: array [column_t] of boolean;
  end;

  parser_t: record
    valid: boolean;
    slot: slot_t;
    row: row_t;
    column: column_t;
    last: column_t;
  end;

  scrub_state_t: enum { READ, ISSUED };

  scrubber_t: record
    state: scrub_state_t;
    take: boolean;
    urgent: boolean;
    passed: boolean;
    timer: stage_t;
    waited: 0..FORCE;
    age: 0..SCRUB_BOUND;
    bank: bank_t;
  end;

  -- owner is not in the RTL; it names the request that a bank granted, for the checks
  pipe_t: record
    lane: array [lane_t] of lane_table_t;
    port_first: array [group_t] of array [port_t] of share_t;
    bank_first: array [bank_t] of port_t;
    bank_grant: array [bank_t] of 0..PORTS;
    bank_owner: array [bank_t] of owner_t;
    result_pointer: lane_t;
    dispatch_pointer: lane_t;
    reorder: array [slot_t] of reorder_t;
    head: slot_t;
    tail: slot_t;
    used: 0..SLOTS;
    parser: parser_t;
    scrub: scrubber_t;
    idle_release: 0..RELEASE_BOUND;
    next_row: row_t;
  end;

  -- the request of a lane in one stage of arbitration
  request_t: record
    valid: boolean;
    passed: boolean;
    bank: bank_t;
    owner: owner_t;
  end;

  -- per-cycle choices
  outcome_t: 0..BANKS;

var
  p: pipe_t;

procedure clear_lookup(var entry: lookup_t);
begin
  undefine entry;
  entry.state := FREE;
end;

function port_of(l: lane_t): port_t;
begin
  return l / SHARE;
end;

function group_of(b: bank_t): group_t;
begin
  return b / GROUP_BANKS;
end;

-- a lane whose probe returns this cycle with a level still to go
function continues(var table: lane_table_t): boolean;
begin
  return exists c: context_t do
           table.context[c].state = FLIGHT & table.context[c].timer = 1 &
           table.context[c].level < LEVELS-1
         endexists;
end;

function busy(var entry: lookup_t): boolean;
begin
  return entry.state != FREE;
end;

function has_free(var table: lane_table_t): boolean;
begin
  return exists c: context_t do table.context[c].state = FREE endexists;
end;

-- A returning probe with a level still to go can be chosen in its decision cycle, before the
-- decision is known. If the lookup ends there, the choice is dropped in the next cycle.
function candidate(var entry: lookup_t): boolean;
begin
  return entry.state = READY |
         (entry.state = FLIGHT & entry.timer = 1 & entry.level < LEVELS-1);
end;

-- oldest candidate of a lane, CONTEXTS when none
function pick(var table: lane_table_t): 0..CONTEXTS;
begin
  if candidate(table.context[table.older]) then
    return table.older;
  end;
  if candidate(table.context[(table.older + 1) % CONTEXTS]) then
    return (table.older + 1) % CONTEXTS;
  end;
  return CONTEXTS;
end;

function request_at(var pipe: pipe_t; l: lane_t; stage: stage_t): request_t;
var
  request: request_t;
begin
  undefine request;
  request.valid := false;
  for c: context_t do
    if pipe.lane[l].context[c].state = REQUEST & pipe.lane[l].context[c].timer = stage then
      request.valid := true;
      request.bank := pipe.lane[l].context[c].bank;
      request.owner := l * CONTEXTS + c;
      if stage < ARBITRATION then
        request.passed := pipe.lane[l].context[c].passed;
      end;
    end;
  end;
  if l = 0 & pipe.scrub.state = ISSUED & pipe.scrub.timer = stage then
    assert !request.valid "two requests of one lane in one stage";
    request.valid := true;
    request.bank := pipe.scrub.bank;
    request.owner := LANES * CONTEXTS;
    if stage < ARBITRATION then
      request.passed := pipe.scrub.passed;
    end;
  end;
  return request;
end;

-- Rows are numbered from the next one to leave, so that states which differ only in the
-- numbering are one state. Every check compares rows for equality only.
procedure renumber(var pipe: pipe_t);
begin
  for s: slot_t do
    if pipe.reorder[s].valid then
      pipe.reorder[s].row := (pipe.reorder[s].row + ROWMOD - 1) % ROWMOD;
    end;
  end;
  for l: lane_t do
    for c: context_t do
      if busy(pipe.lane[l].context[c]) then
        pipe.lane[l].context[c].row := (pipe.lane[l].context[c].row + ROWMOD - 1) % ROWMOD;
      end;
    end;
  end;
  if pipe.parser.valid then
    pipe.parser.row := (pipe.parser.row + ROWMOD - 1) % ROWMOD;
  end;
  pipe.next_row := (pipe.next_row + ROWMOD - 1) % ROWMOD;
end;

startstate
begin
  undefine p;
  for l: lane_t do
    for c: context_t do
      clear_lookup(p.lane[l].context[c]);
    end;
    p.lane[l].older := 0;
  end;
  for g: group_t do
    for q: port_t do
      p.port_first[g][q] := 0;
    end;
  end;
  for b: bank_t do
    p.bank_first[b] := 0;
    p.bank_grant[b] := PORTS;
  end;
  p.result_pointer := 0;
  p.dispatch_pointer := 0;
  for s: slot_t do
    p.reorder[s].valid := false;
  end;
  p.head := 0;
  p.tail := 0;
  p.used := 0;
  p.parser.valid := false;
  p.scrub.state := READ;
  p.scrub.take := false;
  p.scrub.urgent := false;
  p.scrub.waited := 0;
  p.scrub.age := 0;
  p.scrub.bank := 0;
  p.idle_release := 0;
  p.next_row := 0;
end;

-- One outcome per lane, so the ruleset fixes LANES at 3. Arrivals and first banks that cannot
-- take effect in the cycle are left out, because they would repeat the next state of arrive = 0
-- or first_bank = 0.
ruleset arrive: 0..COLUMNS; first_bank: bank_t;
        outcome0: outcome_t; outcome1: outcome_t; outcome2: outcome_t do
rule "core clock"
  (arrive = 0 | (p.used < SLOTS & !p.reorder[p.tail].valid &
                 (!p.parser.valid | p.parser.column = p.parser.last))) &
  (first_bank = 0 | (p.parser.valid & exists l: lane_t do has_free(p.lane[l]) endexists)) &
  (outcome0 = 0 | continues(p.lane[0])) &
  (outcome1 = 0 | continues(p.lane[1])) &
  (outcome2 = 0 | continues(p.lane[2]))
==>
var
  o: pipe_t;
  chosen: array [lane_t] of 0..CONTEXTS;
  decided: array [lane_t] of request_t;
  arbitrated: array [lane_t] of request_t;
  requested: array [lane_t] of request_t;
  granted: array [lane_t] of boolean;
  passed: array [lane_t] of boolean;
  winner: 0..PORTS;
  candidate: lane_t;
  port: port_t;
  rank: array [lane_t] of share_t;
  urgent: boolean;
  words: 0..LANES;
  outcome: outcome_t;
  target: lookup_t;
  placed: boolean;
  lane: 0..LANES;
  released: boolean;
  finished: 0..LANES;
  won: boolean;
begin
  o := p;

  -- reorder release
  released := false;
  if o.used > 0 & forall col: column_t do o.reorder[o.head].done[col] endforall then
    assert o.reorder[o.head].row = 0 "row released out of order";
    p.reorder[o.head].valid := false;
    undefine p.reorder[o.head].row;
    if KEEP_DONE_BITS = 0 then
      undefine p.reorder[o.head].need;
      undefine p.reorder[o.head].done;
    end;
    p.head := (o.head + 1) % SLOTS;
    p.used := o.used - 1;
    released := true;
  end;

  -- release progress
  if released | o.used = 0 then
    p.idle_release := 0;
  else
    assert o.idle_release < RELEASE_BOUND "oldest row not released within the bound";
    p.idle_release := o.idle_release + 1;
  end;

  -- result port, one lookup per cycle in round-robin lane order
  finished := LANES;
  for k: 0..LANES-1 do
    candidate := (o.result_pointer + k) % LANES;
    if finished = LANES then
      for c: context_t do
        if finished = LANES & o.lane[candidate].context[c].state = FINISHED then
          finished := candidate;
          target := o.lane[candidate].context[c];
          assert o.reorder[target.slot].valid "result for a free reorder slot";
          assert o.reorder[target.slot].row = target.row "result written to another row";
          assert o.reorder[target.slot].need[target.column] "result for a column without a lookup";
          assert !o.reorder[target.slot].done[target.column] "result written twice";
          p.reorder[target.slot].done[target.column] := true;
          clear_lookup(p.lane[candidate].context[c]);
        end;
      end;
    end;
  end;
  if finished != LANES then
    p.result_pointer := (finished + 1) % LANES;
  end;
  cover "two lanes wait for the result port"
    exists l: lane_t do exists c: context_t do
      o.lane[l].context[c].state = FINISHED & l != finished endexists endexists;

  -- choice of the oldest candidate, issued from the next cycle
  for l: lane_t do
    chosen[l] := pick(o.lane[l]);
    cover "two ready contexts in one lane"
      forall c: context_t do o.lane[l].context[c].state = READY endforall;
  end;

  -- probe returns and decisions
  for l: lane_t do
    assert (exists c: context_t do exists d: context_t do
              c < d & o.lane[l].context[c].state = FLIGHT & o.lane[l].context[c].timer = 1 &
              o.lane[l].context[d].state = FLIGHT & o.lane[l].context[d].timer = 1
            endexists endexists) = false
           "two probes return to one lane in a cycle";
  end;
  for l: lane_t do
    for c: context_t do
      if o.lane[l].context[c].state = FLIGHT then
        if o.lane[l].context[c].timer > 1 then
          p.lane[l].context[c].timer := o.lane[l].context[c].timer - 1;
        else
          outcome := (l = 0) ? outcome0 : ((l = 1) ? outcome1 : outcome2);
          if outcome = 0 | o.lane[l].context[c].level = LEVELS-1 then
            cover "chosen probe ends in its decision cycle" chosen[l] = c;
            p.lane[l].context[c].state := FINISHED;
            undefine p.lane[l].context[c].level;
            undefine p.lane[l].context[c].bank;
          else
            cover "returning probe chosen in its decision cycle" chosen[l] = c;
            p.lane[l].context[c].state := (chosen[l] = c) ? CHOSEN : READY;
            p.lane[l].context[c].level := o.lane[l].context[c].level + 1;
            p.lane[l].context[c].bank := outcome - 1;
          end;
          undefine p.lane[l].context[c].timer;
        end;
      elsif o.lane[l].context[c].state = READY & chosen[l] = c then
        p.lane[l].context[c].state := CHOSEN;
      end;
    end;
  end;

  -- requests of each stage of arbitration
  for l: lane_t do
    decided[l] := request_at(o, l, 1);
    arbitrated[l] := request_at(o, l, 2);
    requested[l] := request_at(o, l, 3);
  end;

  -- Outcome at the lanes, from the grant registered beside each bank. The variant matches the
  -- grant against the lane's next request, one stage behind.
  for l: lane_t do
    granted[l] := false;
    if decided[l].valid then
      if GRANT_SKEW = 0 then
        granted[l] := decided[l].passed & o.bank_grant[decided[l].bank] = port_of(l);
      else
        granted[l] := arbitrated[l].valid & arbitrated[l].passed &
                      o.bank_grant[arbitrated[l].bank] = port_of(l);
      end;
    end;
  end;

  -- return buses, one word per port and group
  for q: port_t do
    for g: group_t do
      words := 0;
      for l: lane_t do
        if port_of(l) = q & granted[l] & group_of(decided[l].bank) = g then
          words := words + 1;
        end;
      end;
      assert words <= 1 "two words on one return bus";
    end;
  end;

  -- every grant reaches exactly the request it was given to
  for l: lane_t do
    if granted[l] then
      assert o.bank_owner[decided[l].bank] = decided[l].owner "grant taken for another request";
    end;
  end;
  for b: bank_t do
    if o.bank_grant[b] != PORTS then
      assert exists l: lane_t do
               granted[l] & decided[l].bank = b & decided[l].owner = o.bank_owner[b]
             endexists "granted read not taken";
    end;
  end;

  -- granted probes go on to the read, lost ones are candidates from the next cycle
  for l: lane_t do
    for c: context_t do
      if o.lane[l].context[c].state = REQUEST & o.lane[l].context[c].timer = 1 then
        cover "probe loses its bank to another port"
          o.lane[l].context[c].passed & !granted[l];
        cover "probe loses the port stage" !o.lane[l].context[c].passed;
        if granted[l] then
          p.lane[l].context[c].state := FLIGHT;
          p.lane[l].context[c].timer := LATENCY;
        else
          p.lane[l].context[c].state := READY;
          undefine p.lane[l].context[c].timer;
        end;
        undefine p.lane[l].context[c].passed;
      end;
    end;
  end;

  -- scrub read outcome; the next read is pending at once
  won := false;
  if o.scrub.state = ISSUED & o.scrub.timer = 1 then
    won := granted[0];
    cover "scrub read loses" !won;
    p.scrub.state := READ;
    p.scrub.urgent := false;
    undefine p.scrub.passed;
    undefine p.scrub.timer;
    if won then
      p.scrub.bank := (o.scrub.bank + 1) % BANKS;
      p.scrub.waited := 0;
      p.scrub.age := 0;
    end;
  end;
  if !won then
    assert o.scrub.age < SCRUB_BOUND "bank not scrubbed within the bound";
    p.scrub.age := o.scrub.age + 1;
  end;

  -- bus pointers move past the lane granted, from the registered grant
  for l: lane_t do
    if granted[l] then
      p.port_first[group_of(decided[l].bank)][port_of(l)] := (l % SHARE + 1) % SHARE;
    end;
  end;

  -- Bank stage, from the registered result of the port stage. A forced scrub read is urgent
  -- and is granted its bank ahead of the round robin, because a read offered only in some
  -- cycles can lose to both round robins for ever.
  urgent := o.scrub.state = ISSUED & o.scrub.timer = 2 & o.scrub.urgent;
  for b: bank_t do
    winner := PORTS;
    if urgent & arbitrated[0].passed & arbitrated[0].bank = b then
      cover "urgent scrub read takes its bank out of turn"
        o.bank_first[b] != port_of(0) &
        exists l: lane_t do
          port_of(l) != port_of(0) & arbitrated[l].valid & arbitrated[l].passed &
          arbitrated[l].bank = b
        endexists;
      winner := port_of(0);
    end;
    for k: 0..PORTS-1 do
      port := (o.bank_first[b] + k) % PORTS;
      if winner = PORTS &
         exists l: lane_t do
           port_of(l) = port & arbitrated[l].valid & arbitrated[l].passed & arbitrated[l].bank = b
         endexists then
        winner := port;
      end;
    end;
    p.bank_grant[b] := winner;
    undefine p.bank_owner[b];
    if winner != PORTS then
      p.bank_first[b] := (winner + 1) % PORTS;
      for l: lane_t do
        if port_of(l) = winner & arbitrated[l].valid & arbitrated[l].passed &
           arbitrated[l].bank = b & isundefined(p.bank_owner[b]) then
          p.bank_owner[b] := arbitrated[l].owner;
        end;
      end;
    end;
  end;
  for l: lane_t do
    for c: context_t do
      if o.lane[l].context[c].state = REQUEST & o.lane[l].context[c].timer = 2 then
        p.lane[l].context[c].timer := 1;
      end;
    end;
  end;
  if o.scrub.state = ISSUED & o.scrub.timer = 2 then
    p.scrub.timer := 1;
  end;

  -- Port stage, one lane of a port per group of banks, registered for the bank stage. A forced
  -- scrub read goes on ahead of its port-mates.
  urgent := o.scrub.state = ISSUED & o.scrub.timer = 3 & o.scrub.urgent;
  for l: lane_t do
    passed[l] := requested[l].valid;
    if requested[l].valid then
      rank[l] := (l % SHARE + SHARE - o.port_first[group_of(requested[l].bank)][port_of(l)]) % SHARE;
    else
      undefine rank[l];
    end;
  end;
  for l: lane_t do
    for m: lane_t do
      if l != m & port_of(l) = port_of(m) & requested[l].valid & requested[m].valid &
         group_of(requested[l].bank) = group_of(requested[m].bank) then
        cover "port conflict on two banks of one group" requested[l].bank != requested[m].bank;
        cover "urgent scrub read passes a port-mate ahead of it" urgent & l = 0 & rank[m] < rank[l];
        if NO_PORT_STAGE = 0 &
           ((urgent & m = 0) | (!(urgent & l = 0) & rank[m] < rank[l])) then
          passed[l] := false;
        end;
      end;
    end;
  end;
  for l: lane_t do
    cover "lane passes the port stage again before its pointer moves"
      passed[l] & arbitrated[l].valid & arbitrated[l].passed &
      group_of(arbitrated[l].bank) = group_of(requested[l].bank) &
      exists m: lane_t do m != l & port_of(m) = port_of(l) & requested[m].valid &
        group_of(requested[m].bank) = group_of(requested[l].bank) endexists;
  end;
  for l: lane_t do
    for c: context_t do
      if o.lane[l].context[c].state = REQUEST & o.lane[l].context[c].timer = 3 then
        p.lane[l].context[c].timer := 2;
        p.lane[l].context[c].passed := passed[l];
      end;
    end;
  end;
  if o.scrub.state = ISSUED & o.scrub.timer = 3 then
    p.scrub.timer := 2;
    p.scrub.passed := passed[0];
  end;

  -- issue register: the choice of the last cycle is issued, or gives way to a scrub read in
  -- lane 0 and is a candidate again from the next cycle
  for l: lane_t do
    for c: context_t do
      if o.lane[l].context[c].state = CHOSEN then
        if l = 0 & o.scrub.take then
          cover "scrub read displaces a chosen probe" true;
          p.lane[l].context[c].state := READY;
        else
          p.lane[l].context[c].state := REQUEST;
          p.lane[l].context[c].timer := ARBITRATION;
        end;
      end;
    end;
  end;
  if o.scrub.take then
    p.scrub.state := ISSUED;
    p.scrub.timer := ARBITRATION;
  end;

  -- scrub slot for lane 0, taken in the next cycle when this cycle chose nothing there, or
  -- by force
  p.scrub.take := o.scrub.state = READ & !o.scrub.take &
                  (o.scrub.waited = FORCE | chosen[0] = CONTEXTS);
  if p.scrub.take then
    p.scrub.urgent := o.scrub.waited = FORCE & NO_URGENT_SCRUB = 0;
  end;
  cover "forced scrub slot chosen over a ready probe"
    p.scrub.take & chosen[0] != CONTEXTS;
  if o.scrub.state = READ & o.scrub.waited < FORCE then
    p.scrub.waited := o.scrub.waited + 1;
  end;

  -- dispatch one lookup of the parsed row, lanes in round-robin order
  placed := false;
  if o.parser.valid then
    lane := LANES;
    for k: 0..LANES-1 do
      candidate := (o.dispatch_pointer + k) % LANES;
      if lane = LANES & has_free(o.lane[candidate]) then
        lane := candidate;
      end;
    end;
    if lane != LANES then
      p.dispatch_pointer := (lane + 1) % LANES;
      for c: context_t do
        if !placed & o.lane[lane].context[c].state = FREE then
          placed := true;
          assert forall m: lane_t do forall n: context_t do
                   !(busy(o.lane[m].context[n]) & o.lane[m].context[n].slot = o.parser.slot &
                     o.lane[m].context[n].column = o.parser.column)
                 endforall endforall "lookup already owns a context";
          p.lane[lane].context[c].state := READY;
          p.lane[lane].context[c].slot := o.parser.slot;
          p.lane[lane].context[c].column := o.parser.column;
          p.lane[lane].context[c].row := o.parser.row;
          p.lane[lane].context[c].level := 0;
          p.lane[lane].context[c].bank := first_bank;
          if busy(o.lane[lane].context[(c + 1) % CONTEXTS]) then
            p.lane[lane].older := (c + 1) % CONTEXTS;
          else
            p.lane[lane].older := c;
          end;
        end;
      end;
    end;
    if placed then
      if o.parser.column = o.parser.last then
        p.parser.valid := false;
        undefine p.parser.slot;
        undefine p.parser.row;
        undefine p.parser.column;
        undefine p.parser.last;
      else
        p.parser.column := o.parser.column + 1;
      end;
    end;
  end;

  -- row arrival takes the next reorder slot
  cover "reorder buffer full" o.used = SLOTS;
  if arrive > 0 & o.used < SLOTS & (!o.parser.valid | (placed & o.parser.column = o.parser.last)) &
     !o.reorder[o.tail].valid then
    p.reorder[o.tail].valid := true;
    p.reorder[o.tail].row := o.next_row;
    for col: column_t do
      p.reorder[o.tail].need[col] := col < arrive;
      if KEEP_DONE_BITS = 0 | isundefined(o.reorder[o.tail].done[col]) then
        p.reorder[o.tail].done[col] := col >= arrive;
      end;
    end;
    p.parser.valid := true;
    p.parser.slot := o.tail;
    p.parser.row := o.next_row;
    p.parser.column := 0;
    p.parser.last := arrive - 1;
    p.tail := (o.tail + 1) % SLOTS;
    p.used := p.used + 1;
    p.next_row := (o.next_row + 1) % ROWMOD;
  end;

  if released then
    renumber(p);
  end;

  -- the age order means nothing unless both contexts are busy
  for l: lane_t do
    if !busy(p.lane[l].context[p.lane[l].older]) then
      p.lane[l].older := busy(p.lane[l].context[(p.lane[l].older + 1) % CONTEXTS])
                         ? (p.lane[l].older + 1) % CONTEXTS : 0;
    end;
  end;
end;
end;
