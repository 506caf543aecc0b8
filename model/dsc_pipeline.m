-- Descriptor cache pipeline, one rule firing per core clock edge. Two
-- ports, two banks of one set and two ways, one region and one draw slot.
-- Every register of the pipeline is updated from its value before the edge.

const
  PORTS: 2;
  TAGS: 2;
  BANKS: 2;
  WAYS: 2;
  KEYS: 2;
  ENTRIES: 2;
  CREDITS: 2;
  FILL_QUEUE: 2;
  GENS: 2;
  LOOKUP_BUDGET: 3;
  PUBLISH_BUDGET: 2;

  -- reservation of a freed miss entry: 0 none, 1 held by a port until it
  -- has no refused lookup, 2 handed to the next refused port on use,
  -- 3 held for the port's oldest refused lookup and handed on once it is accepted
  RESERVATION: 3;

  -- fault switches, 0 in the clean model
  FAULT_STALE_MASK: 0;
  FAULT_FILL_NO_HOLD: 0;
  FAULT_ANSWER_NO_PORT_HOLD: 0;
  FAULT_MERGE_RELEASED: 0;
  FAULT_PORT_RESERVATION: 0;

type
  port_t: 0..PORTS-1;
  port_opt_t: 0..PORTS;
  tag_t: 0..TAGS-1;
  tag_opt_t: 0..TAGS;
  bank_t: 0..BANKS-1;
  way_t: 0..WAYS-1;
  way_opt_t: 0..WAYS;
  key_t: 0..KEYS-1;
  entry_t: 0..ENTRIES-1;
  credit_t: 0..CREDITS;
  gen_t: 0..GENS-1;
  queue_t: 0..FILL_QUEUE-1;
  queue_count_t: 0..FILL_QUEUE;
  kept_count_t: 0..PORTS;

  region_state_t: enum { NONE, LIVE, SCRUB };
  phase_t: enum { FREE, STAGED, ISSUED, REFUSED, WAITING };
  op_t: enum { OP_NONE, OP_LOOKUP, OP_ERROR, OP_ANSWER };
  out_t: enum { OUT_NONE, OUT_HIT, OUT_MISS, OUT_ERROR, OUT_ANSWER };
  engine_phase_t: enum { E_IDLE, E_WAIT, E_A, E_B, E_C, E_ANSWER };
  scrub_phase_t: enum { S_IDLE, S_READ, S_WRITE };
  command_t: enum { CMD_NONE, CMD_BEGIN, CMD_PUBLISH };

  way_r: record
    valid: boolean;
    key: key_t;
    gen: gen_t;
  end;
  word_t: array [way_t] of way_r;

  lookup_r: record
    phase: phase_t;
    key: key_t;
    gen: gen_t;
    err: boolean;
  end;

  answers_t: array [port_t] of tag_opt_t;
  waiters_t: array [port_t] of array [tag_t] of boolean;

  tag_stage_r: record
    op: op_t;
    port: port_t;
    tag: tag_t;
    answers: answers_t;
    data: way_r;
    err: boolean;
  end;

  out_r: record
    kind: out_t;
    port: port_t;
    tag: tag_t;
    data: way_r;
    err: boolean;
    answers: answers_t;
  end;

  entry_r: record
    valid: boolean;
    key: key_t;
    gen: gen_t;
    sent: boolean;
    waiters: waiters_t;
  end;

  fill_r: record
    entry: entry_t;
    err: boolean;
  end;

  engine_r: record
    phase: engine_phase_t;
    bank: bank_t;
    key: key_t;
    gen: gen_t;
    err: boolean;
    waiters: waiters_t;
    word: word_t;
    victim: way_opt_t;
    overwritten: boolean;
  end;

  scrub_r: record
    phase: scrub_phase_t;
    bank: bank_t;
    word: word_t;
    overwritten: boolean;
  end;

var
  -- generation table and draw slot
  cur: gen_t;
  region_state: region_state_t;
  mask: boolean;
  in_flight: boolean;
  command: command_t;
  lookups_left: 0..LOOKUP_BUDGET;
  publishes_left: 0..PUBLISH_BUDGET;

  -- ports
  lookups: array [port_t] of array [tag_t] of lookup_r;
  staged: array [port_t] of tag_opt_t;
  refusals: array [port_t] of array [tag_t] of tag_opt_t;
  round_robin: port_t;

  -- banks
  tags: array [bank_t] of word_t;
  data: array [bank_t] of array [way_t] of way_r;
  nru: array [bank_t] of way_t;
  tag_stage: array [bank_t] of tag_stage_r;
  output: array [bank_t] of out_r;

  -- miss buffer and link
  entries: array [entry_t] of entry_r;
  reserved: port_opt_t;
  reserve_turn: port_t;
  credits: credit_t;
  at_hub: array [entry_t] of boolean;
  kept_to_others: array [port_t] of kept_count_t;

  -- fill path and scrubber
  fill_queue: array [queue_t] of fill_r;
  fill_count: queue_count_t;
  engine: engine_r;
  scrub: scrub_r;
  scrubbed: array [bank_t] of boolean;

-- functions

function prev(g: gen_t): gen_t;
begin
  return (g + GENS - 1) % GENS;
end;

function bank_of(k: key_t): bank_t;
begin
  return k % BANKS;
end;

function has_refused(p: port_t): boolean;
begin
  for t: tag_t do
    if lookups[p][t].phase = REFUSED then
      return true;
    end;
  end;
  return false;
end;

-- refused lookups of a port in the order of their first refusal, the head first
procedure join_refusals(p: port_t; t: tag_t);
var placed: boolean;
begin
  placed := false;
  for i: tag_t do
    if !placed & (refusals[p][i] = t | refusals[p][i] = TAGS) then
      if refusals[p][i] = TAGS & i = 0 then
        kept_to_others[p] := 0;
      end;
      refusals[p][i] := t;
      placed := true;
    end;
  end;
end;

procedure leave_refusals(p: port_t; t: tag_t);
var found: boolean;
begin
  found := false;
  for i: tag_t do
    if refusals[p][i] = t then
      found := true;
      if i = 0 then
        kept_to_others[p] := 0;
      end;
    end;
    if found then
      if i < TAGS - 1 then
        refusals[p][i] := refusals[p][i + 1];
      else
        refusals[p][i] := TAGS;
      end;
    end;
  end;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function registrations(p: port_t; t: tag_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for e: entry_t do
    if entries[e].valid & entries[e].waiters[p][t] then
      n := n + 1;
    end;
  end;
  if engine.phase != E_IDLE & engine.waiters[p][t] then
    n := n + 1;
  end;
  for b: bank_t do
    if tag_stage[b].op = OP_ANSWER & tag_stage[b].answers[p] = t then
      n := n + 1;
    end;
    if output[b].kind = OUT_ANSWER & output[b].answers[p] = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function pinned(w: way_r): boolean;
begin
  return w.valid & region_state = LIVE & w.gen != cur;
end;

procedure answer(p: port_t; t: tag_t; d: way_r; err: boolean; from_fill: boolean);
begin
  if from_fill then
    assert lookups[p][t].phase = WAITING "fill answer to a lookup that is not waiting";
  else
    assert lookups[p][t].phase = ISSUED "hit to a lookup that is not issued";
    leave_refusals(p, t);
  end;
  if !err then
    assert d.key = lookups[p][t].key & d.gen = lookups[p][t].gen
      "lookup answered with another key's or generation's data";
  end;
  undefine lookups[p][t];
  lookups[p][t].phase := FREE;
end;

procedure clear_waiters(var w: waiters_t);
begin
  for p: port_t do
    for t: tag_t do
      w[p][t] := false;
    end;
  end;
end;

-- one clock edge

-- The environment gives at most one new lookup, one fill and one notice
-- at each edge. A retirement comes only with no lookup outstanding.
ruleset present: 0..PORTS*2*KEYS; fill_in: 0..2*ENTRIES; notice: 0..3 do
rule "clock edge"
  (notice != 3 | (in_flight
     & forall p: port_t do forall t: tag_t do lookups[p][t].phase = FREE endforall endforall))
  & (fill_in = 0 | at_hub[(fill_in - 1) / 2])
  & ((notice != 1 & notice != 2) | command = CMD_NONE)
  & (notice != 2 | publishes_left > 0)
  & (present = 0 | lookups_left > 0)
==>
var taken: array [bank_t] of boolean;
var port_busy: array [port_t] of boolean;
var hits: array [port_t] of 0..BANKS;
var next_stage: array [bank_t] of tag_stage_r;
var next_output: array [bank_t] of out_r;
var released: 0..ENTRIES;
var free_count: 0..ENTRIES;
var allocated_by: array [port_t] of boolean;
var refused_now: array [port_t] of boolean;
var head_before: array [port_t] of tag_opt_t;
var head_only: boolean;
var blocked: array [bank_t] of boolean;
var word: word_t;
var w: way_opt_t;
var e_new: 0..ENTRIES;
var matched: boolean;
var p: port_t;
var t: tag_opt_t;
var b: bank_t;
var k: key_t;
var g: gen_t;
var choice: 0..2*KEYS;
var q: port_t;
var before_retire: boolean;
var any_waiter: boolean;
var all_done: boolean;
var readable: boolean;
begin
  for q: port_t do
    head_before[q] := refusals[q][0];
  end;
  head_only := RESERVATION = 3 & FAULT_PORT_RESERVATION = 0;

  -- return registers
  for q: port_t do
    hits[q] := 0;
  end;
  for bb: bank_t do
    switch output[bb].kind
    case OUT_HIT, OUT_ERROR:
      hits[output[bb].port] := hits[output[bb].port] + 1;
      answer(output[bb].port, output[bb].tag, output[bb].data, output[bb].err, false);
    case OUT_ANSWER:
      for q: port_t do
        if output[bb].answers[q] != TAGS then
          hits[q] := hits[q] + 1;
          answer(q, output[bb].answers[q], output[bb].data, output[bb].err, true);
        end;
      end;
    else
    end;
  end;
  for q: port_t do
    assert hits[q] <= 1 "two results reach one return register in one cycle";
  end;

  -- fill engine takes the head of the fill queue and releases its entry
  released := ENTRIES;
  if engine.phase = E_IDLE & fill_count > 0 then
    released := fill_queue[0].entry;
    undefine engine;
    engine.key := entries[released].key;
    engine.gen := entries[released].gen;
    engine.err := fill_queue[0].err;
    engine.bank := bank_of(engine.key);
    engine.waiters := entries[released].waiters;
    engine.victim := WAYS;
    if engine.err then
      engine.phase := E_ANSWER;
    else
      engine.phase := E_WAIT;
    end;
    fill_queue[0] := fill_queue[1];
    undefine fill_queue[1];
    fill_count := fill_count - 1;
  end;

  -- miss buffer verdicts in bank order
  free_count := free_entries();
  for q: port_t do
    allocated_by[q] := false;
    refused_now[q] := false;
  end;
  for bb: bank_t do
    if output[bb].kind = OUT_MISS then
      p := output[bb].port;
      t := output[bb].tag;
      k := lookups[p][t].key;
      g := lookups[p][t].gen;
      matched := false;
      for e: entry_t do
        if !matched & entries[e].valid & entries[e].key = k & entries[e].gen = g then
          matched := true;
          if e = released & FAULT_MERGE_RELEASED = 0 then
            lookups[p][t].phase := REFUSED;
            join_refusals(p, t);
          else
            entries[e].waiters[p][t] := true;
            lookups[p][t].phase := WAITING;
            leave_refusals(p, t);
          end;
        end;
      end;
      if !matched then
        e_new := ENTRIES;
        if free_count >= 2 | (free_count = 1 & (RESERVATION = 0 | reserved = PORTS
             | (reserved = p & (!head_only | refusals[p][0] = t)))) then
          for e: entry_t do
            if e_new = ENTRIES & !entries[e].valid & e != released then
              e_new := e;
            end;
          end;
        end;
        if e_new < ENTRIES then
          undefine entries[e_new];
          entries[e_new].valid := true;
          entries[e_new].key := k;
          entries[e_new].gen := g;
          entries[e_new].sent := false;
          clear_waiters(entries[e_new].waiters);
          entries[e_new].waiters[p][t] := true;
          lookups[p][t].phase := WAITING;
          leave_refusals(p, t);

          -- last free entry, counted against the other ports' heads
          if free_count = 1 then
            for r: port_t do
              if r != p & refusals[r][0] != TAGS & kept_to_others[r] < PORTS then
                kept_to_others[r] := kept_to_others[r] + 1;
              end;
            end;
          end;
          free_count := free_count - 1;
          allocated_by[p] := true;
        else
          lookups[p][t].phase := REFUSED;
          join_refusals(p, t);
          refused_now[p] := true;
        end;
      end;
    end;
  end;
  if released < ENTRIES then
    undefine entries[released];
    entries[released].valid := false;
  end;

  -- turn passes once the holder's head is accepted, then goes round to
  -- the next port with a head
  if RESERVATION = 3 & reserved != PORTS then
    if refusals[reserved][0] != head_before[reserved]
       | (FAULT_PORT_RESERVATION = 1 & allocated_by[reserved]) then
      reserve_turn := (reserved + 1) % PORTS;
      reserved := PORTS;
    end;
  end;
  if RESERVATION = 3 & reserved = PORTS then
    for i: port_t do
      p := (reserve_turn + i) % PORTS;
      if reserved = PORTS & refusals[p][0] != TAGS then
        reserved := p;
        reserve_turn := (p + 1) % PORTS;
      end;
    end;
  end;

  -- reservation taken by a refused port, ties rotate
  if (RESERVATION = 1 | RESERVATION = 2) & reserved = PORTS then
    for i: port_t do
      p := (reserve_turn + i) % PORTS;
      if reserved = PORTS & refused_now[p] then
        reserved := p;
        reserve_turn := (p + 1) % PORTS;
      end;
    end;
  end;

  -- reservation release
  if RESERVATION = 1 & reserved != PORTS then
    if !has_refused(reserved) then
      reserved := PORTS;
    end;
  end;
  if RESERVATION = 2 & reserved != PORTS then
    if allocated_by[reserved] | !has_refused(reserved) then
      p := reserved;
      reserved := PORTS;
      for i: 1..PORTS do
        if reserved = PORTS & has_refused((p + i) % PORTS) then
          reserved := (p + i) % PORTS;
        end;
      end;
    end;
  end;

  -- tag read and compare, cycle 3
  for bb: bank_t do
    undefine next_output[bb];
    next_output[bb].kind := OUT_NONE;
    switch tag_stage[bb].op
    case OP_LOOKUP:
      p := tag_stage[bb].port;
      t := tag_stage[bb].tag;
      next_output[bb].port := p;
      next_output[bb].tag := t;
      next_output[bb].kind := OUT_MISS;
      for ww: way_t do
        if tags[bb][ww].valid & tags[bb][ww].key = lookups[p][t].key
           & tags[bb][ww].gen = lookups[p][t].gen then
          next_output[bb].kind := OUT_HIT;
          next_output[bb].data := data[bb][ww];
          next_output[bb].err := false;
          nru[bb] := (ww + 1) % WAYS;
        end;
      end;
    case OP_ERROR:
      next_output[bb].kind := OUT_ERROR;
      next_output[bb].port := tag_stage[bb].port;
      next_output[bb].tag := tag_stage[bb].tag;
      next_output[bb].err := true;
    case OP_ANSWER:
      next_output[bb].kind := OUT_ANSWER;
      next_output[bb].answers := tag_stage[bb].answers;
      next_output[bb].err := tag_stage[bb].err;
      next_output[bb].data := tag_stage[bb].data;
    else
    end;
  end;

  -- fill engine read, check and write cycles
  switch engine.phase
  case E_A:
    engine.word := tags[engine.bank];
    engine.overwritten := false;
    engine.phase := E_B;
  case E_B:
    word := engine.word;
    w := WAYS;
    matched := false;
    for ww: way_t do
      if word[ww].valid & word[ww].key = engine.key & word[ww].gen = engine.gen then
        matched := true;
      end;
    end;
    readable := engine.gen = cur | (engine.gen = prev(cur) & region_state = LIVE);
    if !matched & readable then
      for ww: way_t do
        if w = WAYS & !word[ww].valid then
          w := ww;
        end;
      end;
      if w = WAYS & !pinned(word[nru[engine.bank]]) then
        w := nru[engine.bank];
      end;
      if w = WAYS & !pinned(word[(nru[engine.bank] + 1) % WAYS]) then
        w := (nru[engine.bank] + 1) % WAYS;
      end;
    end;
    engine.victim := w;
    engine.phase := E_C;
  case E_C:
    assert !engine.overwritten "fill tag write would lose another write to its set";
    if scrub.phase = S_WRITE then
      if scrub.bank = engine.bank then
        scrub.overwritten := true;
      end;
    end;
    if engine.victim < WAYS then
      word := engine.word;
      word[engine.victim].valid := true;
      word[engine.victim].key := engine.key;
      word[engine.victim].gen := engine.gen;
      tags[engine.bank] := word;
      data[engine.bank][engine.victim] := word[engine.victim];
      nru[engine.bank] := (engine.victim + 1) % WAYS;
    end;
    undefine engine.word;
    engine.phase := E_ANSWER;
  else
  end;

  -- scrubber read and write cycles
  switch scrub.phase
  case S_READ:
    scrub.word := tags[scrub.bank];
    scrub.overwritten := false;
    scrub.phase := S_WRITE;
  case S_WRITE:
    assert !scrub.overwritten "scrub tag write would lose another write to its set";
    if engine.phase = E_B | engine.phase = E_C then
      if engine.bank = scrub.bank then
        engine.overwritten := true;
      end;
    end;
    word := scrub.word;
    for ww: way_t do
      if word[ww].valid & word[ww].gen != cur then
        undefine word[ww];
        word[ww].valid := false;
        undefine data[scrub.bank][ww];
      end;
    end;
    tags[scrub.bank] := word;
    scrubbed[scrub.bank] := true;
    undefine scrub;
    scrub.phase := S_IDLE;
  else
  end;

  -- issue matching, cycle 2
  for bb: bank_t do
    taken[bb] := false;
    undefine next_stage[bb];
    next_stage[bb].op := OP_NONE;
    blocked[bb] := scrub.phase = S_WRITE & scrub.bank = bb;
    if FAULT_FILL_NO_HOLD = 0 then
      blocked[bb] := blocked[bb] | ((engine.phase = E_B | engine.phase = E_C) & engine.bank = bb);
    end;
  end;
  for q: port_t do
    port_busy[q] := false;
  end;

  -- fill and fill answers first
  if engine.phase = E_WAIT & !blocked[engine.bank] then
    taken[engine.bank] := true;
    engine.phase := E_A;
  elsif engine.phase = E_ANSWER & !blocked[engine.bank] then
    taken[engine.bank] := true;
    next_stage[engine.bank].op := OP_ANSWER;
    next_stage[engine.bank].err := engine.err;
    if !engine.err then
      next_stage[engine.bank].data.valid := true;
      next_stage[engine.bank].data.key := engine.key;
      next_stage[engine.bank].data.gen := engine.gen;
    end;
    for q: port_t do
      next_stage[engine.bank].answers[q] := TAGS;
      for tt: tag_t do
        if next_stage[engine.bank].answers[q] = TAGS & engine.waiters[q][tt] then
          next_stage[engine.bank].answers[q] := tt;
          engine.waiters[q][tt] := false;
          if FAULT_ANSWER_NO_PORT_HOLD = 0 then
            port_busy[q] := true;
          end;
        end;
      end;
    end;
    any_waiter := false;
    for q: port_t do
      for tt: tag_t do
        any_waiter := any_waiter | engine.waiters[q][tt];
      end;
    end;
    if !any_waiter then
      undefine engine;
      engine.phase := E_IDLE;
    end;
  end;

  -- replays, then new lookups, round robin over ports
  for pass: 0..1 do
    for i: port_t do
      p := (round_robin + i) % PORTS;
      t := TAGS;
      if pass = 0 then
        for j: tag_t do
          if t = TAGS & refusals[p][j] != TAGS then
            if lookups[p][refusals[p][j]].phase = REFUSED then
              t := refusals[p][j];
            end;
          end;
        end;
      elsif !has_refused(p) then
        t := staged[p];
      end;
      if !port_busy[p] & t != TAGS then
        b := bank_of(lookups[p][t].key);
        if !taken[b] & !blocked[b] then
          taken[b] := true;
          port_busy[p] := true;
          next_stage[b].port := p;
          next_stage[b].tag := t;
          if lookups[p][t].err then
            next_stage[b].op := OP_ERROR;
          else
            next_stage[b].op := OP_LOOKUP;
          end;
          lookups[p][t].phase := ISSUED;
          if pass = 1 then
            staged[p] := TAGS;
            round_robin := (p + 1) % PORTS;
          end;
        end;
      end;
    end;
  end;

  -- scrubber in a bank that nothing else wants
  if region_state = SCRUB & scrub.phase = S_IDLE then
    for bb: bank_t do
      if scrub.phase = S_IDLE & !scrubbed[bb] & !taken[bb] & !blocked[bb] then
        taken[bb] := true;
        scrub.phase := S_READ;
        scrub.bank := bb;
      end;
    end;
  end;

  tag_stage := next_stage;
  output := next_output;

  -- miss requests over the credit link
  for e: entry_t do
    if entries[e].valid & !entries[e].sent & credits > 0 then
      entries[e].sent := true;
      at_hub[e] := true;
      credits := credits - 1;
    end;
  end;

  -- fills from the hub, any order
  if fill_in > 0 & fill_count < FILL_QUEUE then
    fill_queue[fill_count].entry := (fill_in - 1) / 2;
    fill_queue[fill_count].err := (fill_in - 1) % 2 = 1;
    fill_count := fill_count + 1;
    at_hub[(fill_in - 1) / 2] := false;
    credits := credits + 1;
  end;

  -- retirement first, then the command register
  before_retire := in_flight;
  if notice = 3 then
    in_flight := false;
    mask := false;
  end;
  switch command
  case CMD_BEGIN:
    if !in_flight then
      in_flight := true;
      command := CMD_NONE;
    end;
  case CMD_PUBLISH:
    if region_state = NONE then
      cur := (cur + 1) % GENS;
      if FAULT_STALE_MASK = 1 then
        mask := before_retire;
      else
        mask := in_flight;
      end;
      if mask then
        region_state := LIVE;
      else
        region_state := SCRUB;
      end;
      command := CMD_NONE;
    end;
  else
  end;
  if notice = 1 then
    command := CMD_BEGIN;
  elsif notice = 2 then
    command := CMD_PUBLISH;
    publishes_left := publishes_left - 1;
  end;

  -- region state
  all_done := true;
  for bb: bank_t do
    all_done := all_done & scrubbed[bb];
  end;
  if region_state = LIVE & !mask then
    region_state := SCRUB;
  elsif region_state = SCRUB & all_done & scrub.phase = S_IDLE then
    region_state := NONE;
    for bb: bank_t do
      scrubbed[bb] := false;
    end;
  end;

  -- lookups presented to the ports, live check on the updated table
  if present > 0 then
    q := (present - 1) / (2 * KEYS);
    choice := (present - 1) % (2 * KEYS) + 1;
    if staged[q] = TAGS then
      t := TAGS;
      for tt: tag_t do
        if t = TAGS & lookups[q][tt].phase = FREE then
          t := tt;
        end;
      end;
      if t != TAGS then
        k := (choice - 1) / 2;
        if (choice - 1) % 2 = 0 then
          g := cur;
        else
          g := prev(cur);
        end;
        lookups[q][t].phase := STAGED;
        lookups[q][t].key := k;
        lookups[q][t].gen := g;
        lookups[q][t].err := !(g = cur | (g = prev(cur) & region_state = LIVE & mask));
        staged[q] := t;
        lookups_left := lookups_left - 1;
      end;
    end;
  end;
end;
end;

-- reset state

startstate
begin
  cur := 0;
  region_state := NONE;
  mask := false;
  in_flight := false;
  command := CMD_NONE;
  lookups_left := LOOKUP_BUDGET;
  publishes_left := PUBLISH_BUDGET;
  for p: port_t do
    for t: tag_t do
      undefine lookups[p][t];
      lookups[p][t].phase := FREE;
    end;
    staged[p] := TAGS;
    for t: tag_t do
      refusals[p][t] := TAGS;
    end;
    kept_to_others[p] := 0;
  end;
  round_robin := 0;
  for b: bank_t do
    for w: way_t do
      undefine tags[b][w];
      tags[b][w].valid := false;
      undefine data[b][w];
    end;
    nru[b] := 0;
    undefine tag_stage[b];
    tag_stage[b].op := OP_NONE;
    undefine output[b];
    output[b].kind := OUT_NONE;
    scrubbed[b] := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
    at_hub[e] := false;
  end;
  reserved := PORTS;
  reserve_turn := 0;
  credits := CREDITS;
  undefine fill_queue;
  fill_count := 0;
  undefine engine;
  engine.phase := E_IDLE;
  undefine scrub;
  scrub.phase := S_IDLE;
end;

-- invariants

invariant "every waiting lookup is registered exactly once"
  forall p: port_t do forall t: tag_t do
    (lookups[p][t].phase = WAITING -> registrations(p, t) = 1)
    & (lookups[p][t].phase != WAITING -> registrations(p, t) = 0)
  endforall endforall;

invariant "one miss entry per key"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].valid & entries[f].valid) ->
      !(entries[e].key = entries[f].key & entries[e].gen = entries[f].gen)
  endforall endforall;

invariant "tag and data agree"
  forall b: bank_t do forall w: way_t do
    tags[b][w].valid -> (data[b][w].key = tags[b][w].key & data[b][w].gen = tags[b][w].gen)
  endforall endforall;

invariant "no previous generation resident after scrub"
  region_state = NONE ->
    forall b: bank_t do forall w: way_t do
      tags[b][w].valid -> tags[b][w].gen = cur
    endforall endforall;

invariant "mask names only a draw in flight"
  mask -> in_flight;

invariant "a head waits for at most one kept entry per other port"
  forall p: port_t do kept_to_others[p] <= PORTS - 1 endforall;
