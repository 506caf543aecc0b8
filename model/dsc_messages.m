-- Descriptor cache protocol at message level: one heap region, one set
-- of two ways, the miss buffer, the credit link, the hub, the command
-- and retire channels, the scrubber and the driver's two heap copies.
-- Every step is one message taken by the block or by its environment.

const
  DRAWS: 2;
  CONSUMERS: 2;
  KEYS: 2;
  WAYS: 2;
  ENTRIES: 2;
  CREDITS: 2;
  GENS: 4;
  COMMANDS: 2;

  -- fault switches, 0 in the clean model
  FAULT_STALE_MASK: 0;
  FAULT_EARLY_WRITE: 0;
  FAULT_RETIRE_IN_COMMANDS: 0;
  FAULT_BYPASS: 0;
  FAULT_NO_PIN: 0;

type
  draw_t: 0..DRAWS-1;
  count_t: 0..CONSUMERS;
  key_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  credit_t: 0..CREDITS;
  gen_t: 0..GENS-1;
  slot_t: 0..COMMANDS-1;
  fill_t: 0..COMMANDS;

  region_state_t: enum { NONE, LIVE, SCRUB };
  op_t: enum { DRAW_BEGIN, PREPARE, PUBLISH, RETIRE };
  phase_t: enum { IDLE, PRESENTED, WAITING };
  driver_t: enum { DRIVER_IDLE, PREPARE_SENT, PREPARED, WRITTEN, PUBLISH_SENT };

  way_r: record
    valid: boolean;
    key: key_t;
    gen: gen_t;
    data: gen_t;
  end;

  lookup_r: record
    phase: phase_t;
    key: key_t;
    gen: gen_t;
    registered: 0..2;
  end;

  draw_r: record
    in_flight: boolean;
    count: count_t;
    gen: gen_t;
    begin_queued: boolean;
    retire_queued: boolean;
  end;

  command_r: record
    op: op_t;
    draw: draw_t;
    consumers: count_t;
    gen: gen_t;
  end;

  entry_r: record
    valid: boolean;
    key: key_t;
    gen: gen_t;
    sent: boolean;
    waiter: array [draw_t] of boolean;
  end;

  response_r: record
    valid: boolean;
    data: gen_t;
    err: boolean;
  end;

  engine_r: record
    busy: boolean;
    installed: boolean;
    key: key_t;
    gen: gen_t;
    data: gen_t;
    err: boolean;
    waiter: array [draw_t] of boolean;
  end;

var
  -- block
  cur: gen_t;
  region_state: region_state_t;
  mask: array [draw_t] of boolean;
  scrubbed: boolean;
  draw: array [draw_t] of draw_r;
  ways: array [way_t] of way_r;
  nru: way_t;
  entries: array [entry_t] of entry_r;
  credits: credit_t;
  engine: engine_r;

  -- environment
  lookups: array [draw_t] of lookup_r;
  queue: array [slot_t] of command_r;
  queue_count: fill_t;
  published: gen_t;
  driver: driver_t;
  memory: array [0..1] of gen_t;
  at_hub: array [entry_t] of boolean;
  responses: array [entry_t] of response_r;

-- functions

function prev(g: gen_t): gen_t;
begin
  return (g + GENS - 1) % GENS;
end;

function readable(g: gen_t; d: draw_t): boolean;
begin
  return g = cur | (g = prev(cur) & region_state = LIVE & mask[d]);
end;

function pinned(w: way_t): boolean;
begin
  if FAULT_NO_PIN = 1 then
    return false;
  end;
  return ways[w].valid & region_state = LIVE & ways[w].gen != cur;
end;

function mask_empty(): boolean;
begin
  for d: draw_t do
    if mask[d] then
      return false;
    end;
  end;
  return true;
end;

function hub_count(): credit_t;
var n: credit_t;
begin
  n := 0;
  for e: entry_t do
    if at_hub[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure answer(d: draw_t; data: gen_t; err: boolean);
begin
  assert lookups[d].phase != IDLE "answer to a lookup that is not outstanding";
  if !err then
    assert data = lookups[d].gen "lookup answered with another generation's data";
  end;
  undefine lookups[d];
  lookups[d].phase := IDLE;
  lookups[d].registered := 0;
end;

procedure retire(d: draw_t);
begin
  draw[d].count := draw[d].count - 1;
  if draw[d].count = 0 then
    draw[d].in_flight := false;
    undefine draw[d].gen;
    mask[d] := false;
  end;
end;

procedure pop_command(s: slot_t);
begin
  for i: slot_t do
    if i >= s & i < COMMANDS - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[COMMANDS - 1];
  queue_count := queue_count - 1;
end;

procedure push_command(op: op_t; d: draw_t; c: count_t; g: gen_t);
begin
  undefine queue[queue_count];
  queue[queue_count].op := op;
  if op = DRAW_BEGIN | op = RETIRE then
    queue[queue_count].draw := d;
  end;
  if op = DRAW_BEGIN then
    queue[queue_count].consumers := c;
    queue[queue_count].gen := g;
  end;
  queue_count := queue_count + 1;
end;

procedure publish();
begin
  cur := (cur + 1) % GENS;
  for d: draw_t do
    mask[d] := draw[d].in_flight;
  end;
  if mask_empty() then
    region_state := SCRUB;
    scrubbed := false;
  else
    region_state := LIVE;
  end;
  driver := DRIVER_IDLE;
end;

-- command processor and driver

ruleset d: draw_t; c: count_t do
  rule "command processor sends begin"
    queue_count < COMMANDS & !draw[d].begin_queued & !draw[d].in_flight
  ==>
  begin
    push_command(DRAW_BEGIN, d, c, published);
    draw[d].begin_queued := true;
  end;
end;

rule "driver sends prepare"
  queue_count < COMMANDS & driver = DRIVER_IDLE
==>
begin
  push_command(PREPARE, 0, 0, 0);
  driver := PREPARE_SENT;
end;

rule "driver writes spare copy"
  driver = PREPARED | (FAULT_EARLY_WRITE = 1 & driver = PREPARE_SENT)
==>
var next: gen_t;
begin
  next := (published + 1) % GENS;
  memory[next % 2] := next;
  driver := WRITTEN;
end;

rule "driver sends publish"
  queue_count < COMMANDS & driver = WRITTEN
==>
begin
  push_command(PUBLISH, 0, 0, 0);
  published := (published + 1) % GENS;
  driver := PUBLISH_SENT;
end;

-- Retirements go on their own channel, which is always ready. With the
-- fault switch they queue behind commands instead.
ruleset d: draw_t do
  rule "consumer retires"
    draw[d].in_flight & !draw[d].retire_queued
    & (draw[d].count > 1 | lookups[d].phase = IDLE)
  ==>
  begin
    if FAULT_RETIRE_IN_COMMANDS = 1 then
      if queue_count < COMMANDS then
        push_command(RETIRE, d, 0, 0);
        draw[d].retire_queued := true;
      end;
    else
      retire(d);
    end;
  end;
end;

-- command channel

ruleset s: slot_t do
  rule "block takes command"
    s < queue_count & (s = 0 | FAULT_BYPASS = 1)
  ==>
  var d: draw_t;
  begin
    switch queue[s].op
    case DRAW_BEGIN:
      d := queue[s].draw;
      if !draw[d].in_flight then
        assert queue[s].gen = cur "begin handled out of channel order";
        draw[d].begin_queued := false;
        if queue[s].consumers > 0 then
          draw[d].in_flight := true;
          draw[d].count := queue[s].consumers;
          draw[d].gen := queue[s].gen;
        end;
        pop_command(s);
      end;
    case PREPARE:
      if region_state = NONE then
        if driver = PREPARE_SENT then
          driver := PREPARED;
        end;
        pop_command(s);
      end;
    case PUBLISH:
      if region_state = NONE then
        publish();
        pop_command(s);
      end;
    case RETIRE:
      d := queue[s].draw;
      draw[d].retire_queued := false;
      retire(d);
      pop_command(s);
    end;
  end;
end;

-- A publish and the last retirement of a draw in one cycle. The fault
-- copies the in-flight mask as it was before the retirement.
ruleset d: draw_t do
  rule "publish with last retirement in one cycle"
    FAULT_RETIRE_IN_COMMANDS = 0 & queue_count > 0 & queue[0].op = PUBLISH
    & region_state = NONE & draw[d].in_flight & draw[d].count = 1
    & lookups[d].phase = IDLE
  ==>
  var before: array [draw_t] of boolean;
  begin
    for i: draw_t do
      before[i] := draw[i].in_flight;
    end;
    retire(d);
    publish();
    if FAULT_STALE_MASK = 1 then
      for i: draw_t do
        mask[i] := before[i];
      end;
      region_state := LIVE;
    end;
    pop_command(0);
  end;
end;

-- generation table and scrubber

rule "live region with empty mask enters scrub"
  region_state = LIVE & mask_empty()
==>
begin
  region_state := SCRUB;
  scrubbed := false;
end;

rule "scrubber clears previous generation"
  region_state = SCRUB & !scrubbed
==>
begin
  for w: way_t do
    if ways[w].valid & ways[w].gen != cur then
      undefine ways[w];
      ways[w].valid := false;
    end;
  end;
  scrubbed := true;
end;

rule "scrubber finishes"
  region_state = SCRUB & scrubbed
==>
begin
  region_state := NONE;
  undefine scrubbed;
end;

-- lookups

ruleset d: draw_t; k: key_t do
  rule "draw presents lookup"
    draw[d].in_flight & lookups[d].phase = IDLE
    & !(draw[d].retire_queued & draw[d].count = 1)
  ==>
  begin
    lookups[d].phase := PRESENTED;
    lookups[d].key := k;
    lookups[d].gen := draw[d].gen;
  end;
end;

-- A refused miss leaves the lookup presented, which is its replay.
ruleset d: draw_t do
  rule "block checks lookup"
    lookups[d].phase = PRESENTED
  ==>
  var k: key_t;
  var g: gen_t;
  var done: boolean;
  begin
    k := lookups[d].key;
    g := lookups[d].gen;
    assert readable(g, d) "in-flight draw's generation not readable";
    done := false;

    for w: way_t do
      if !done & ways[w].valid & ways[w].key = k & ways[w].gen = g then
        nru := (w + 1) % WAYS;
        answer(d, ways[w].data, false);
        done := true;
      end;
    end;

    for e: entry_t do
      if !done & entries[e].valid & entries[e].key = k & entries[e].gen = g then
        assert !entries[e].waiter[d] "waiter registered twice";
        entries[e].waiter[d] := true;
        lookups[d].phase := WAITING;
        lookups[d].registered := lookups[d].registered + 1;
        done := true;
      end;
    end;

    for e: entry_t do
      if !done & !entries[e].valid then
        undefine entries[e];
        entries[e].valid := true;
        entries[e].key := k;
        entries[e].gen := g;
        entries[e].sent := false;
        for i: draw_t do
          entries[e].waiter[i] := (i = d);
        end;
        lookups[d].phase := WAITING;
        lookups[d].registered := lookups[d].registered + 1;
        done := true;
      end;
    end;
  end;
end;

-- credit link and hub

ruleset e: entry_t do
  rule "miss request sent"
    entries[e].valid & !entries[e].sent & credits > 0
  ==>
  begin
    entries[e].sent := true;
    credits := credits - 1;
    at_hub[e] := true;
  end;
end;

-- The hub reads the copy selected by the generation's low bit when it
-- dequeues the request, and returns the credit at the same time.
ruleset e: entry_t; err: boolean do
  rule "hub serves miss"
    at_hub[e]
  ==>
  begin
    at_hub[e] := false;
    credits := credits + 1;
    responses[e].valid := true;
    responses[e].data := memory[entries[e].gen % 2];
    responses[e].err := err;
  end;
end;

-- fill path

ruleset e: entry_t do
  rule "fill enters fill engine"
    responses[e].valid & !engine.busy
  ==>
  begin
    assert entries[e].valid & entries[e].sent "fill for an entry not sent";
    engine.busy := true;
    engine.installed := false;
    engine.key := entries[e].key;
    engine.gen := entries[e].gen;
    engine.data := responses[e].data;
    engine.err := responses[e].err;
    engine.waiter := entries[e].waiter;
    undefine responses[e];
    responses[e].valid := false;
    undefine entries[e];
    entries[e].valid := false;
  end;
end;

rule "fill engine installs"
  engine.busy & !engine.installed
==>
var present: boolean;
var installable: boolean;
var victim: 0..WAYS;
begin
  present := false;
  for w: way_t do
    if ways[w].valid & ways[w].key = engine.key & ways[w].gen = engine.gen then
      present := true;
    end;
  end;
  installable := engine.gen = cur | (engine.gen = prev(cur) & region_state = LIVE);

  victim := WAYS;
  for w: way_t do
    if victim = WAYS & !ways[w].valid then
      victim := w;
    end;
  end;
  if victim = WAYS & !pinned(nru) then
    victim := nru;
  end;
  if victim = WAYS & !pinned((nru + 1) % WAYS) then
    victim := (nru + 1) % WAYS;
  end;

  if !engine.err & !present & installable & victim < WAYS then
    ways[victim].valid := true;
    ways[victim].key := engine.key;
    ways[victim].gen := engine.gen;
    ways[victim].data := engine.data;
    nru := (victim + 1) % WAYS;
  end;
  engine.installed := true;
end;

ruleset d: draw_t do
  rule "fill answers waiter"
    engine.busy & engine.installed & engine.waiter[d]
  ==>
  begin
    assert lookups[d].phase = WAITING & lookups[d].registered = 1
      "fill answer to a lookup not registered exactly once";
    engine.waiter[d] := false;
    answer(d, engine.data, engine.err);
  end;
end;

rule "fill engine done"
  engine.busy & engine.installed
  & forall d: draw_t do !engine.waiter[d] endforall
==>
begin
  undefine engine;
  engine.busy := false;
end;

-- reset state

startstate
begin
  cur := 0;
  region_state := NONE;
  undefine scrubbed;
  for d: draw_t do
    mask[d] := false;
    undefine draw[d];
    draw[d].in_flight := false;
    draw[d].count := 0;
    draw[d].begin_queued := false;
    draw[d].retire_queued := false;
    undefine lookups[d];
    lookups[d].phase := IDLE;
    lookups[d].registered := 0;
  end;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  nru := 0;
  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
    at_hub[e] := false;
    undefine responses[e];
    responses[e].valid := false;
  end;
  credits := CREDITS;
  undefine engine;
  engine.busy := false;

  undefine queue;
  queue_count := 0;
  published := 0;
  driver := DRIVER_IDLE;
  -- copy 1 holds the generation before reset, which no draw may read
  memory[0] := 0;
  memory[1] := GENS - 1;
end;

-- invariants

invariant "every waiting lookup is registered exactly once"
  forall d: draw_t do
    lookups[d].phase = WAITING ->
      (exists e: entry_t do entries[e].valid & entries[e].waiter[d] endexists
       | (engine.busy & engine.waiter[d]))
      & lookups[d].registered = 1
  endforall;

invariant "no lookup registered in two places"
  forall d: draw_t do
    forall e: entry_t do
      (entries[e].valid & entries[e].waiter[d]) ->
        (lookups[d].phase = WAITING
         & !(engine.busy & engine.waiter[d])
         & forall f: entry_t do (f != e & entries[f].valid) -> !entries[f].waiter[d] endforall)
    endforall
  endforall;

invariant "mask names only draws in flight"
  forall d: draw_t do mask[d] -> draw[d].in_flight endforall;

invariant "resident data matches its generation"
  forall w: way_t do ways[w].valid -> ways[w].data = ways[w].gen endforall;

invariant "only the current or live previous generation is resident"
  forall w: way_t do
    ways[w].valid ->
      (ways[w].gen = cur | (ways[w].gen = prev(cur) & region_state != NONE))
  endforall;

invariant "credits conserved"
  credits + hub_count() = CREDITS;

liveness "work drains"
  queue_count = 0
  & forall d: draw_t do lookups[d].phase = IDLE endforall
  & forall e: entry_t do !entries[e].valid endforall
  & !engine.busy;
