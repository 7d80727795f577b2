-- One sketch row's update pipeline with both lanes, cycle by cycle

const
  BANKS        : 1;
  WORDS        : 2;      -- words per bank
  ADDRS        : 2;      -- BANKS * WORDS
  COUNTERS     : 2;      -- counters per word
  COUNT_MAX    : 3;      -- counters saturate here
  DEPTH        : 1;      -- lane buffer entries
  SWEEP_WAIT   : 3;      -- cycles between the epoch change and the first sweep access
  HOLDS        : 1;      -- 1: a lane may be held at L1 while its tick entry waits
  OTHER_BANKS  : 1;      -- 1: the other banks of the row finish their sweep at any time
  TICKS        : true;
  LANE_SPLIT   : false;  -- lane 0 keeps to the upper half of the words, lane 1 to the lower
  DRAIN_CHECK  : true;   -- the liveness check of the lane buffers, slow on large runs
  KEYS         : 4;      -- ADDRS * COUNTERS
  WATCH        : 0;      -- the word whose counts are kept

  -- design rules, each a switch so that its absence can be shown to fail
  MERGE_SAME_WORD : true;   -- both lanes on one word in one cycle add both increments
  BUFFER_CLASH    : true;   -- hold a lane when the bank's port and posted entry are both planned
  READ_CLASH      : true;   -- hold a lane when both need one bank's read port
  FORWARD_HISTORY : true;   -- L1 finds the updates in L3, whose value L3 later takes from the history
  SWEEP_GUARD     : true;   -- the sweep leaves a word alone while the posted buffer holds it

type
  lane_t    : 0..1;
  addr_t    : 0..ADDRS-1;
  bank_t    : 0..BANKS-1;
  word_t    : 0..WORDS-1;
  ctr_t     : 0..COUNTERS-1;
  count_t   : 0..COUNT_MAX;
  value_t   : array [ctr_t] of count_t;
  add_t     : array [ctr_t] of 0..2;
  select_t  : 0..4;      -- none, write stage lane 0, write stage lane 1, history lane 0, history lane 1
  slot_t    : 1..DEPTH;
  key_t     : 0..KEYS;   -- no key, or the key's number plus one

  entry_t : record
    tick    : boolean;
    has_key : boolean;
    addr    : addr_t;
    ctr     : ctr_t;
  end;

  fifo_t : record
    count : 0..DEPTH;
    slot  : array [slot_t] of entry_t;
  end;

  stage_t : record
    valid  : boolean;
    addr   : addr_t;
    add    : add_t;
    halve  : boolean;
    select : select_t;
    base   : value_t;   -- L2: the snapshot or the bank read; L3: the same, one cycle on
    port   : boolean;
    park   : boolean;
    expect : value_t;   -- checker: the word as the reference gives it after this update
  end;

  write_t : record
    valid : boolean;
    addr  : addr_t;
    value : value_t;
    port  : boolean;
    park  : boolean;
  end;

  buffer_t : record
    valid : boolean;
    word  : word_t;
    value : value_t;
  end;

  plan_t : record
    valid : boolean;
    word  : word_t;
  end;

var
  -- lane side
  lane        : array [lane_t] of fifo_t;
  tick_passed : array [lane_t] of boolean;
  epoch       : boolean;

  -- row
  sram        : array [addr_t] of value_t;
  tag         : array [addr_t] of boolean;
  l2          : array [lane_t] of stage_t;
  l3          : array [lane_t] of stage_t;
  wr          : array [lane_t] of write_t;
  history     : array [lane_t] of value_t;
  buffer      : array [bank_t] of buffer_t;
  plan        : array [bank_t] of plan_t;
  l2_drain    : array [bank_t] of boolean;
  l2_busy     : array [bank_t] of boolean;
  l3_drain    : array [bank_t] of boolean;
  l3_busy     : array [bank_t] of boolean;
  w_drain     : array [bank_t] of boolean;
  sweep_active : array [bank_t] of boolean;
  sweep_pointer : array [bank_t] of word_t;
  sweep_write : array [bank_t] of boolean;
  sweep_word  : array [bank_t] of word_t;
  sweep_wait  : 0..SWEEP_WAIT;

  -- checker
  watched     : addr_t;
  reference   : array [addr_t] of value_t;

-- helpers

function bank_of(a : addr_t) : bank_t;
begin
  return a / WORDS;
end;

function word_of(a : addr_t) : word_t;
begin
  return a % WORDS;
end;

function addr_of(b : bank_t; w : word_t) : addr_t;
begin
  return b * WORDS + w;
end;

function halved(v : value_t) : value_t;
var r : value_t;
begin
  for k : ctr_t do
    r[k] := v[k] / 2;
  endfor;
  return r;
end;

function plus(v : value_t; a : add_t) : value_t;
var r : value_t;
begin
  for k : ctr_t do
    if v[k] + a[k] > COUNT_MAX then
      r[k] := COUNT_MAX;
    else
      r[k] := v[k] + a[k];
    endif;
  endfor;
  return r;
end;

function key_addr(k : key_t) : addr_t;
begin
  return (k - 1) / COUNTERS;
end;

function key_ctr(k : key_t) : ctr_t;
begin
  return (k - 1) % COUNTERS;
end;

-- a key of an unwatched word uses counter 0 only, since its counts are not kept
function key_allowed(k : key_t) : boolean;
begin
  return k = 0 | key_addr(k) = watched | key_ctr(k) = 0;
end;

-- With one entry per lane a hold is the same as a later arrival, except on a tick entry
-- that the other lane's tick is waiting for.
function tick_head(l : lane_t) : boolean;
begin
  return lane[l].count > 0 & lane[l].slot[1].tick & !tick_passed[l];
end;

function tick_pending() : boolean;
begin
  return exists l : lane_t do
           exists i : slot_t do i <= lane[l].count & lane[l].slot[i].tick endexists
         endexists;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_write(var s : write_t);
begin
  undefine s;
  s.valid := false;
end;

-- The word as a new update would find it: the youngest of the write stage, the sweep's
-- write, the posted buffer and the bank, halved when its tag is from the last epoch.
-- Only meaningful for a word with no update in L2 or L3.
function settled(a : addr_t) : value_t;
var
  raw : value_t;
  b : bank_t;
begin
  b := bank_of(a);
  if wr[0].valid & wr[0].addr = a then
    raw := wr[0].value;
  elsif wr[1].valid & wr[1].addr = a then
    raw := wr[1].value;
  elsif sweep_write[b] & sweep_word[b] = word_of(a) then
    raw := halved(sram[a]);
  elsif buffer[b].valid & buffer[b].word = word_of(a) then
    raw := buffer[b].value;
  else
    raw := sram[a];
  endif;
  if tag[a] != epoch then
    return halved(raw);
  endif;
  return raw;
end;

function in_flight(a : addr_t) : boolean;
begin
  return exists l : lane_t do (l2[l].valid & l2[l].addr = a) | (l3[l].valid & l3[l].addr = a) endexists;
end;

-- one core_clk cycle

-- A tick goes to both lanes in one cycle, with or without a key, and only one is in flight
-- at a time because an epoch lasts far longer than a lane's backlog. Either lane may go
-- first in a conflict, which covers the design's older-head rule.
ruleset tick : boolean; in0 : key_t; in1 : key_t; hold0 : 0..HOLDS; hold1 : 0..HOLDS; first : lane_t; others : 0..OTHER_BANKS do
rule "cycle"
  key_allowed(in0) & key_allowed(in1)
  & (!LANE_SPLIT | ((in0 = 0 | key_addr(in0) >= ADDRS / 2) & (in1 = 0 | key_addr(in1) < ADDRS / 2)))
  & (!tick | (TICKS & !tick_pending()))
  & (first = 1 | (lane[0].count > 0 & lane[1].count > 0))
  & (hold0 = 0 | tick_head(0))
  & (hold1 = 0 | tick_head(1))
  & (others = 1 | ((tick_head(0) | tick_head(1)) & forall b : bank_t do !sweep_active[b] endforall))
==>
var
  hold        : array [lane_t] of boolean;
  head_valid  : array [lane_t] of boolean;
  head        : array [lane_t] of entry_t;
  at_tick     : array [lane_t] of boolean;
  keyed       : array [lane_t] of boolean;
  ready       : array [lane_t] of boolean;
  go          : array [lane_t] of boolean;
  take        : array [lane_t] of boolean;
  enter       : array [lane_t] of boolean;
  sweep_done  : boolean;
  epoch_change : boolean;
  sweep_priority : boolean;
  epoch_now   : boolean;

  addr        : array [lane_t] of addr_t;
  bank        : array [lane_t] of bank_t;
  word        : array [lane_t] of word_t;
  ctr         : array [lane_t] of ctr_t;
  match_l2    : array [lane_t] of array [lane_t] of boolean;
  match_l3    : array [lane_t] of array [lane_t] of boolean;
  match_w     : array [lane_t] of array [lane_t] of boolean;
  match_buffer : array [lane_t] of boolean;
  match_sweep : array [lane_t] of boolean;
  hit         : array [lane_t] of boolean;
  need_read   : array [lane_t] of boolean;
  same_addr   : boolean;
  same_bank   : boolean;
  clash       : boolean;
  merged      : boolean;

  write_new   : array [lane_t] of boolean;
  replaces    : array [lane_t] of boolean;
  old         : boolean;
  port_lane   : array [lane_t] of boolean;
  park_lane   : array [lane_t] of boolean;
  to_port     : array [lane_t] of boolean;
  to_park     : array [lane_t] of boolean;
  park_one    : lane_t;
  drain       : array [bank_t] of boolean;
  busy        : array [bank_t] of boolean;
  plan_next   : array [bank_t] of plan_t;
  lane_read   : array [bank_t] of boolean;
  read_word   : array [bank_t] of word_t;
  sweep_issue : array [bank_t] of boolean;
  sweep_skip  : array [bank_t] of boolean;
  port_free   : boolean;

  new_l2      : array [lane_t] of stage_t;
  new_w       : array [lane_t] of write_t;
  new_history : array [lane_t] of value_t;
  value       : value_t;
  writers     : 0..4;
  parkers     : 0..2;
  replaced    : boolean;
  next_ref    : array [addr_t] of value_t;
  e           : entry_t;
  k           : key_t;
  tick_room   : boolean;
begin
  hold[0] := hold0 = 1;
  hold[1] := hold1 = 1;

  -- L1 heads and the tick barrier
  for l : lane_t do
    head_valid[l] := lane[l].count > 0;
    if head_valid[l] then
      head[l] := lane[l].slot[1];
      at_tick[l] := head[l].tick & !tick_passed[l];
      keyed[l] := head[l].has_key;
    else
      undefine head[l];
      at_tick[l] := false;
      keyed[l] := false;
    endif;
  endfor;

  sweep_done := (forall b : bank_t do !sweep_active[b] endforall) & (OTHER_BANKS = 0 | others = 1);
  epoch_change := at_tick[0] & at_tick[1] & sweep_done;
  sweep_priority := (at_tick[0] | at_tick[1]) & !sweep_done;
  epoch_now := epoch != epoch_change;

  for l : lane_t do
    ready[l] := head_valid[l] & !(at_tick[l] & !epoch_change) & !hold[l] & !sweep_priority;
    go[l] := ready[l] & keyed[l];
  endfor;

  -- L1 compare
  for l : lane_t do
    if go[l] then
      addr[l] := head[l].addr;
      ctr[l] := head[l].ctr;
    else
      addr[l] := 0;
      ctr[l] := 0;
    endif;
    bank[l] := bank_of(addr[l]);
    word[l] := word_of(addr[l]);
    for k : lane_t do
      match_l2[l][k] := l2[k].valid & l2[k].addr = addr[l];
      match_l3[l][k] := l3[k].valid & l3[k].addr = addr[l];
      match_w[l][k] := wr[k].valid & wr[k].addr = addr[l];
    endfor;
    match_buffer[l] := buffer[bank[l]].valid & buffer[bank[l]].word = word[l];
    match_sweep[l] := sweep_write[bank[l]] & sweep_word[bank[l]] = word[l];
    if !FORWARD_HISTORY then
      match_l3[l][0] := false;
      match_l3[l][1] := false;
    endif;
    hit[l] := match_l2[l][0] | match_l2[l][1] | match_l3[l][0] | match_l3[l][1]
            | match_w[l][0] | match_w[l][1] | match_buffer[l] | match_sweep[l];
    need_read[l] := go[l] & !hit[l];
  endfor;

  same_addr := addr[0] = addr[1];
  same_bank := bank[0] = bank[1];
  clash := false;
  if READ_CLASH & same_bank & !same_addr & need_read[0] & need_read[1] then
    clash := true;
  endif;
  if BUFFER_CLASH & same_bank & !same_addr & go[0] & go[1] & plan[bank[0]].valid then
    if plan[bank[0]].word != word[0] & plan[bank[0]].word != word[1] then
      clash := true;
    endif;
  endif;

  for l : lane_t do
    take[l] := ready[l];
  endfor;
  take[1 - first] := ready[1 - first] & !clash;
  for l : lane_t do
    enter[l] := take[l] & keyed[l];
  endfor;
  merged := enter[0] & enter[1] & same_addr;
  if enter[0] & enter[1] & same_addr & !MERGE_SAME_WORD then
    merged := false;
  endif;

  -- write plan for the write stage three cycles on
  for l : lane_t do
    to_port[l] := false;
    to_park[l] := false;
  endfor;
  for b : bank_t do
    write_new[0] := enter[0] & bank[0] = b;
    write_new[1] := enter[1] & bank[1] = b & !merged;
    for l : lane_t do
      replaces[l] := write_new[l] & plan[b].valid;
      if replaces[l] then
        replaces[l] := plan[b].word = word[l];
      endif;
      port_lane[l] := false;
      park_lane[l] := false;
    endfor;
    old := plan[b].valid & !replaces[0] & !replaces[1];
    if old then
      park_lane[0] := write_new[0];
      park_lane[1] := write_new[1];
    elsif write_new[0] & write_new[1] then
      if replaces[0] then
        park_one := 0;
      elsif replaces[1] then
        park_one := 1;
      elsif hit[1] | !hit[0] then
        park_one := 1;
      else
        park_one := 0;
      endif;
      park_lane[park_one] := true;
      port_lane[1 - park_one] := true;
    elsif sweep_active[b] then
      park_lane[0] := write_new[0];
      park_lane[1] := write_new[1];
    else
      port_lane[0] := write_new[0];
      port_lane[1] := write_new[1];
    endif;
    drain[b] := old;
    busy[b] := old | port_lane[0] | port_lane[1];
    plan_next[b].valid := park_lane[0] | park_lane[1];
    if park_lane[0] then
      plan_next[b].word := word[0];
    elsif park_lane[1] then
      plan_next[b].word := word[1];
    else
      undefine plan_next[b].word;
    endif;
    for l : lane_t do
      to_port[l] := to_port[l] | port_lane[l];
      to_park[l] := to_park[l] | park_lane[l];
    endfor;
  endfor;

  -- bank read ports: the first lane, the other lane, then the sweep
  for b : bank_t do
    lane_read[b] := false;
    undefine read_word[b];
    if need_read[first] & bank[first] = b then
      lane_read[b] := true;
      read_word[b] := word[first];
    elsif need_read[1 - first] & bank[1 - first] = b then
      lane_read[b] := true;
      read_word[b] := word[1 - first];
    endif;
  endfor;

  for b : bank_t do
    sweep_issue[b] := false;
    sweep_skip[b] := false;
    if sweep_active[b] & sweep_wait = 0 then
      if tag[addr_of(b, sweep_pointer[b])] = epoch_now then
        sweep_skip[b] := true;
      else
        port_free := !lane_read[b] & !l3_busy[b];
        if SWEEP_GUARD & buffer[b].valid then
          if buffer[b].word = sweep_pointer[b] then
            port_free := false;
          endif;
        endif;
        sweep_issue[b] := port_free;
      endif;
    endif;
  endfor;

  -- A one-bit tag tells only this epoch from the last, so every word must carry the
  -- current tag before the epoch changes again.
  if epoch_change then
    assert forall a : addr_t do tag[a] = epoch endforall "a word missed the last epoch's halving";
  endif;

  -- reference: the halving at the tick, then this cycle's increments in order
  next_ref := reference;
  if epoch_change then
    for a : addr_t do
      next_ref[a] := halved(next_ref[a]);
    endfor;
  endif;
  for l : lane_t do
    if enter[l] & addr[l] = watched then
      if next_ref[addr[l]][ctr[l]] < COUNT_MAX then
        next_ref[addr[l]][ctr[l]] := next_ref[addr[l]][ctr[l]] + 1;
      endif;
    endif;
  endfor;

  -- L1 into L2: the snapshot or the bank read
  for l : lane_t do
    clear_stage(new_l2[l]);
    if enter[l] then
      new_l2[l].valid := true;
      new_l2[l].addr := addr[l];
      for k : ctr_t do
        new_l2[l].add[k] := 0;
        if ctr[l] = k & addr[l] = watched then
          new_l2[l].add[k] := new_l2[l].add[k] + 1;
        endif;
        if merged & ctr[1 - l] = k & addr[l] = watched then
          new_l2[l].add[k] := new_l2[l].add[k] + 1;
        endif;
      endfor;
      new_l2[l].halve := tag[addr[l]] != epoch_now;
      if match_l2[l][0] then
        new_l2[l].select := 1;
      elsif match_l2[l][1] then
        new_l2[l].select := 2;
      elsif match_l3[l][0] then
        new_l2[l].select := 3;
      elsif match_l3[l][1] then
        new_l2[l].select := 4;
      else
        new_l2[l].select := 0;
      endif;
      if new_l2[l].select = 0 then
        if match_sweep[l] then
          new_l2[l].base := halved(sram[addr[l]]);
        elsif match_w[l][0] then
          new_l2[l].base := wr[0].value;
        elsif match_w[l][1] then
          new_l2[l].base := wr[1].value;
        elsif match_buffer[l] then
          new_l2[l].base := buffer[bank[l]].value;
        else
          assert lane_read[bank[l]] & read_word[bank[l]] = word[l] "update admitted without its bank read";
          new_l2[l].base := sram[addr[l]];
        endif;
      endif;
      new_l2[l].port := to_port[l];
      new_l2[l].park := to_park[l];
      new_l2[l].expect := next_ref[addr[l]];

      -- only the control of other words matters
      if addr[l] != watched then
        new_l2[l].halve := false;
        new_l2[l].select := 0;
        new_l2[l].base := sram[addr[l]];
      endif;
    endif;
  endfor;

  -- a bank read of a word that the write stage writes on the same edge is undefined
  for b : bank_t do
    if lane_read[b] | sweep_issue[b] then
      for l : lane_t do
        if wr[l].valid & wr[l].port & bank_of(wr[l].addr) = b then
          assert !(lane_read[b] & word_of(wr[l].addr) = read_word[b]) "lane read of a word written on the same edge";
          assert !(sweep_issue[b] & word_of(wr[l].addr) = sweep_pointer[b]) "sweep read of a word written on the same edge";
        endif;
      endfor;
      if w_drain[b] & buffer[b].valid then
        assert !(lane_read[b] & buffer[b].word = read_word[b]) "lane read of a word drained on the same edge";
        assert !(sweep_issue[b] & buffer[b].word = sweep_pointer[b]) "sweep read of a word drained on the same edge";
      endif;
      if sweep_write[b] then
        assert !(lane_read[b] & sweep_word[b] = read_word[b]) "lane read of a word swept on the same edge";
      endif;
    endif;
  endfor;

  -- L3: forward, halve, add
  for l : lane_t do
    clear_write(new_w[l]);
    if l3[l].valid then
      switch l3[l].select
      case 0: value := l3[l].base;
      case 1: value := wr[0].value;
      case 2: value := wr[1].value;
      case 3: value := history[0];
      case 4: value := history[1];
      endswitch;
      if l3[l].halve then
        value := halved(value);
      endif;
      value := plus(value, l3[l].add);
      assert value = l3[l].expect "update computes a value other than the reference";
      new_w[l].valid := true;
      new_w[l].addr := l3[l].addr;
      new_w[l].value := value;
      new_w[l].port := l3[l].port;
      new_w[l].park := l3[l].park;
    endif;
  endfor;

  -- write stage: one write port and one posted entry per bank
  for b : bank_t do
    writers := 0;
    parkers := 0;
    for l : lane_t do
      if wr[l].valid & wr[l].port & bank_of(wr[l].addr) = b then
        writers := writers + 1;
      endif;
      if wr[l].valid & wr[l].park & bank_of(wr[l].addr) = b then
        parkers := parkers + 1;
      endif;
    endfor;
    if w_drain[b] then
      writers := writers + 1;
    endif;
    if sweep_write[b] then
      writers := writers + 1;
    endif;
    assert writers <= 1 "two writes meet at one bank write port";
    assert parkers <= 1 "posted write buffer overflows";

    -- a posted word that is neither drained nor replaced is lost
    if buffer[b].valid & !w_drain[b] then
      replaced := false;
      for l : lane_t do
        if wr[l].valid & wr[l].addr = addr_of(b, buffer[b].word) then
          replaced := true;
        endif;
      endfor;
      assert replaced "posted write dropped";
    endif;
    assert !w_drain[b] | buffer[b].valid "drain of an empty posted buffer";
  endfor;

  -- bank writes land at the end of the cycle
  for b : bank_t do
    if sweep_write[b] then
      sram[addr_of(b, sweep_word[b])] := halved(sram[addr_of(b, sweep_word[b])]);
    endif;
    if w_drain[b] & buffer[b].valid then
      sram[addr_of(b, buffer[b].word)] := buffer[b].value;
    endif;
  endfor;
  for l : lane_t do
    if wr[l].valid & wr[l].port then
      sram[wr[l].addr] := wr[l].value;
    endif;
  endfor;

  -- posted buffers hold what the write stage parks, for one cycle
  for b : bank_t do
    undefine buffer[b];
    buffer[b].valid := false;
    for l : lane_t do
      if wr[l].valid & wr[l].park & bank_of(wr[l].addr) = b & !buffer[b].valid then
        buffer[b].valid := true;
        buffer[b].word := word_of(wr[l].addr);
        buffer[b].value := wr[l].value;
      endif;
    endfor;
  endfor;

  -- history holds the write stage one more cycle
  for l : lane_t do
    if wr[l].valid then
      new_history[l] := wr[l].value;
    else
      undefine new_history[l];
    endif;
  endfor;

  -- epoch tags
  for l : lane_t do
    if enter[l] then
      tag[addr[l]] := epoch_now;
    endif;
  endfor;
  for b : bank_t do
    if sweep_issue[b] then
      tag[addr_of(b, sweep_pointer[b])] := epoch_now;
    endif;
  endfor;

  -- sweep engine
  if epoch_change then
    for b : bank_t do
      sweep_write[b] := false;
      undefine sweep_word[b];
      sweep_active[b] := true;
      sweep_pointer[b] := 0;
    endfor;
    sweep_wait := SWEEP_WAIT;
  else
    if sweep_wait > 0 then
      sweep_wait := sweep_wait - 1;
    endif;
    for b : bank_t do
      sweep_write[b] := sweep_issue[b];
      if sweep_issue[b] then
        sweep_word[b] := sweep_pointer[b];
      else
        undefine sweep_word[b];
      endif;
      if sweep_issue[b] | sweep_skip[b] then
        if sweep_pointer[b] = WORDS - 1 then
          sweep_active[b] := false;
          undefine sweep_pointer[b];
        else
          sweep_pointer[b] := sweep_pointer[b] + 1;
        endif;
      endif;
    endfor;
  endif;

  -- pipeline registers
  history := new_history;
  wr := new_w;
  l3 := l2;
  l2 := new_l2;
  w_drain := l3_drain;
  l3_drain := l2_drain;
  l3_busy := l2_busy;
  l2_drain := drain;
  l2_busy := busy;
  plan := plan_next;
  reference := next_ref;

  -- lane buffers, barrier state and the epoch
  for l : lane_t do
    if take[l] then
      for i : slot_t do
        if i < DEPTH then
          lane[l].slot[i] := lane[l].slot[i + 1];
        endif;
      endfor;
      undefine lane[l].slot[DEPTH];
      lane[l].count := lane[l].count - 1;
    endif;
  endfor;
  for l : lane_t do
    if epoch_change then
      tick_passed[l] := !take[l];
    elsif take[l] & head[l].tick then
      tick_passed[l] := false;
    endif;
  endfor;
  epoch := epoch_now;

  -- new entries from the dispatch stage
  tick_room := lane[0].count < DEPTH & lane[1].count < DEPTH;
  for l : lane_t do
    undefine e;
    e.tick := tick;
    if l = 0 then
      k := in0;
    else
      k := in1;
    endif;
    e.has_key := k != 0;
    if e.has_key then
      e.addr := key_addr(k);
      e.ctr := key_ctr(k);
    endif;
    -- The dispatch stage sends into a slot that frees in this cycle, as the credits of a
    -- deeper buffer would let it. A tick needs room in both lanes.
    if tick & !tick_room then
      e.tick := false;
      e.has_key := false;
    endif;
    if (e.tick | e.has_key) & lane[l].count < DEPTH then
      lane[l].count := lane[l].count + 1;
      lane[l].slot[lane[l].count] := e;
    endif;
  endfor;
end;
end;

-- The pipeline's control never looks at a count, so only the watched word counts and every
-- other word stays at zero. Each word is watched in a run of its own.
startstate "after the clear"
begin
  watched := WATCH;
  for l : lane_t do
    lane[l].count := 0;
    undefine lane[l].slot;
    tick_passed[l] := false;
    clear_stage(l2[l]);
    clear_stage(l3[l]);
    clear_write(wr[l]);
    undefine history[l];
  endfor;
  epoch := false;
  for a : addr_t do
    for k : ctr_t do
      sram[a][k] := 0;
      reference[a][k] := 0;
    endfor;
    tag[a] := false;
  endfor;
  for b : bank_t do
    undefine buffer[b];
    buffer[b].valid := false;
    undefine plan[b];
    plan[b].valid := false;
    l2_drain[b] := false;
    l2_busy[b] := false;
    l3_drain[b] := false;
    l3_busy[b] := false;
    w_drain[b] := false;
    sweep_active[b] := false;
    undefine sweep_pointer[b];
    sweep_write[b] := false;
    undefine sweep_word[b];
  endfor;
  sweep_wait := 0;
end;

-- every word that no update holds in L2 or L3 reads as the reference
function word_holds(a : addr_t) : boolean;
var v : value_t;
begin
  if in_flight(a) then
    return true;
  endif;
  v := settled(a);
  return v = reference[a];
end;

invariant "settled words equal the reference"
  forall a : addr_t do word_holds(a) endforall;

liveness "every lane entry is taken"
  !DRAIN_CHECK | (lane[0].count = 0 & lane[1].count = 0);
