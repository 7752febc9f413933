const
  LANES: 2;
  ENGINES: 1;
  BUFFERS: 2;
  CONTEXTS: 2;
  PAGES: 3;                 -- dispatched per round, then the block drains
  PAGE_DESCS: 2;            -- at most, per page
  LANE_QUEUE: 2;
  MERGE_QUEUE: 2;

type
  lane_t: 0..LANES-1;
  engine_t: 0..ENGINES-1;
  buffer_t: 0..BUFFERS-1;
  context_t: 0..CONTEXTS-1;
  page_count_t: 0..PAGES;
  desc_count_t: 0..PAGES*PAGE_DESCS;
  hashed_t: 0..PAGES;       -- pages hashed in the open write, which is all a record holds here

  page_t: record
    staged: boolean;
    ctx: context_t;
    seq: page_count_t;
    close: boolean;
    descs: 1..PAGE_DESCS;
    expect: hashed_t;       -- record this page must load, from ingest order
  end;

  desc_t: record
    ctx: context_t;
    buffer: buffer_t;
    ordinal: desc_count_t;  -- position in the context's descriptor stream
  end;

  engine_state_t: enum { IDLE, ASKING, HASHING, DRAINING, STORE_ASKING };

  engine_rec_t: record
    state: engine_state_t;
    buffer: buffer_t;
    loaded: hashed_t;
    emitted: 0..PAGE_DESCS;
  end;

  answer_t: enum { NO_ANSWER, BUSY, LOAD };

  lane_rec_t: record
    buffers: array [buffer_t] of page_t;
    engines: array [engine_t] of engine_rec_t;
    queue: array [0..LANE_QUEUE-1] of desc_t;
    queued: 0..LANE_QUEUE;

    -- grant_req and its answer
    grant_pending: boolean;
    grant_engine: engine_t;
    grant_ctx: context_t;
    grant_seq: page_count_t;
    answer: answer_t;
    answer_record: hashed_t;

    -- ctx_st_req, ctx_st_ack and the store beats
    store_pending: boolean;
    store_engine: engine_t;
    store_ctx: context_t;
    store_close: boolean;
    store_acked: boolean;
    store_sent: boolean;
    store_record: hashed_t;
  end;

  context_rec_t: record
    granted: boolean;
    owner: lane_t;
    next_dispatch: page_count_t;
    next_grant: page_count_t;
    valid: boolean;
    stored: hashed_t;
    -- ingest order, for the checks
    write_pages: hashed_t;
    emitted: desc_count_t;
    delivered: desc_count_t;
  end;

var
  lanes: array [lane_t] of lane_rec_t;
  contexts: array [context_t] of context_rec_t;
  credits: array [lane_t] of 0..BUFFERS;
  merge_queue: array [0..MERGE_QUEUE-1] of desc_t;
  merged: 0..MERGE_QUEUE;
  dispatched: page_count_t;

-- FUNCTIONS
function owning(s: engine_state_t): boolean;
begin
  return s = HASHING | s = DRAINING | s = STORE_ASKING;
end;

function holds(l: lane_t; e: engine_t; c: context_t): boolean;
begin
  return owning(lanes[l].engines[e].state)
         & lanes[l].buffers[lanes[l].engines[e].buffer].ctx = c;
end;

function queued_for(l: lane_t; b: buffer_t): boolean;
begin
  for i: 0..LANE_QUEUE-1 do
    if i < lanes[l].queued & lanes[l].queue[i].buffer = b then
      return true;
    endif;
  endfor;
  return false;
end;

function owned_by(c: context_t; l: lane_t): boolean;
begin
  return contexts[c].granted & contexts[c].owner = l;
end;

function quiet(): boolean;
begin
  return forall l: lane_t do
           credits[l] = BUFFERS & !lanes[l].grant_pending & !lanes[l].store_pending
           & lanes[l].answer = NO_ANSWER & !lanes[l].store_sent & lanes[l].queued = 0
         endforall
         & forall c: context_t do !contexts[c].granted endforall;
end;

function drained(): boolean;
begin
  return dispatched = PAGES & quiet() & merged = 0;
end;

procedure free_buffer(l: lane_t; b: buffer_t);
begin
  lanes[l].buffers[b].staged := false;
  undefine lanes[l].buffers[b].ctx;
  undefine lanes[l].buffers[b].seq;
  undefine lanes[l].buffers[b].close;
  undefine lanes[l].buffers[b].descs;
  undefine lanes[l].buffers[b].expect;
end;

procedure idle_engine(l: lane_t; e: engine_t);
begin
  lanes[l].engines[e].state := IDLE;
  undefine lanes[l].engines[e].buffer;
  undefine lanes[l].engines[e].loaded;
  undefine lanes[l].engines[e].emitted;
end;

procedure clear_lane(l: lane_t);
begin
  for b: buffer_t do
    free_buffer(l, b);
  endfor;
  for e: engine_t do
    idle_engine(l, e);
  endfor;
  undefine lanes[l].queue;
  lanes[l].queued := 0;
  lanes[l].grant_pending := false;
  undefine lanes[l].grant_engine;
  undefine lanes[l].grant_ctx;
  undefine lanes[l].grant_seq;
  lanes[l].answer := NO_ANSWER;
  undefine lanes[l].answer_record;
  lanes[l].store_pending := false;
  lanes[l].store_acked := false;
  lanes[l].store_sent := false;
  undefine lanes[l].store_engine;
  undefine lanes[l].store_ctx;
  undefine lanes[l].store_close;
  undefine lanes[l].store_record;
end;

procedure clear_all();
begin
  for l: lane_t do
    clear_lane(l);
    credits[l] := BUFFERS;
  endfor;
  for c: context_t do
    contexts[c].granted := false;
    undefine contexts[c].owner;
    contexts[c].next_dispatch := 0;
    contexts[c].next_grant := 0;
    contexts[c].valid := false;
    undefine contexts[c].stored;
    contexts[c].write_pages := 0;
    contexts[c].emitted := 0;
    contexts[c].delivered := 0;
  endfor;
  undefine merge_queue;
  merged := 0;
  dispatched := 0;
end;

startstate "reset"
  clear_all();
endstartstate;

-- DISPATCH
-- The lowest free buffer is taken, because the choice of buffer is invisible to the top.
ruleset l: lane_t; c: context_t; close: boolean; descs: 1..PAGE_DESCS do
  rule "dispatch a page"
    dispatched < PAGES & credits[l] > 0
  ==>
  var b: buffer_t;
  begin
    b := 0;
    while lanes[l].buffers[b].staged do
      b := b + 1;
    endwhile;
    lanes[l].buffers[b].staged := true;
    lanes[l].buffers[b].ctx := c;
    lanes[l].buffers[b].seq := contexts[c].next_dispatch;
    lanes[l].buffers[b].close := close;
    lanes[l].buffers[b].descs := descs;
    lanes[l].buffers[b].expect := contexts[c].write_pages;
    contexts[c].next_dispatch := contexts[c].next_dispatch + 1;
    contexts[c].write_pages := close ? 0 : contexts[c].write_pages + 1;
    credits[l] := credits[l] - 1;
    dispatched := dispatched + 1;
  endrule;
endruleset;

-- GRANT REQUEST
ruleset l: lane_t; e: engine_t; b: buffer_t do
  rule "engine asks for a staged page"
    lanes[l].engines[e].state = IDLE & lanes[l].buffers[b].staged & !lanes[l].grant_pending
    & lanes[l].answer = NO_ANSWER
    & !exists o: engine_t do lanes[l].engines[o].state != IDLE & lanes[l].engines[o].buffer = b endexists
  ==>
  begin
    lanes[l].engines[e].state := ASKING;
    lanes[l].engines[e].buffer := b;
    lanes[l].grant_pending := true;
    lanes[l].grant_engine := e;
    lanes[l].grant_ctx := lanes[l].buffers[b].ctx;
    lanes[l].grant_seq := lanes[l].buffers[b].seq;
  endrule;
endruleset;

ruleset l: lane_t do
  rule "top answers a grant request"
    lanes[l].grant_pending
  ==>
  var c: context_t;
  begin
    c := lanes[l].grant_ctx;
    if !contexts[c].granted & lanes[l].grant_seq = contexts[c].next_grant then
      contexts[c].granted := true;
      contexts[c].owner := l;
      contexts[c].next_grant := contexts[c].next_grant + 1;
      lanes[l].answer := LOAD;
      lanes[l].answer_record := contexts[c].valid ? contexts[c].stored : 0;
    else
      lanes[l].answer := BUSY;
    endif;
    lanes[l].grant_pending := false;
    undefine lanes[l].grant_ctx;
    undefine lanes[l].grant_seq;
  endrule;
endruleset;

ruleset l: lane_t do
  rule "lane takes the answer"
    lanes[l].answer != NO_ANSWER
  ==>
  var e: engine_t;
  begin
    e := lanes[l].grant_engine;
    if lanes[l].engines[e].state != ASKING then
      error "grant answer to an engine that did not ask";
    endif;
    switch lanes[l].answer
      case BUSY:
        idle_engine(l, e);
      case LOAD:
        lanes[l].engines[e].state := HASHING;
        lanes[l].engines[e].loaded := lanes[l].answer_record;
        lanes[l].engines[e].emitted := 0;
    endswitch;
    lanes[l].answer := NO_ANSWER;
    undefine lanes[l].answer_record;
    undefine lanes[l].grant_engine;
  endrule;
endruleset;

-- HASHING
ruleset l: lane_t; e: engine_t do
  rule "engine queues a descriptor"
    lanes[l].engines[e].state = HASHING & lanes[l].queued < LANE_QUEUE
  ==>
  var b: buffer_t;
  var c: context_t;
  begin
    b := lanes[l].engines[e].buffer;
    c := lanes[l].buffers[b].ctx;
    lanes[l].queue[lanes[l].queued].ctx := c;
    lanes[l].queue[lanes[l].queued].buffer := b;
    lanes[l].queue[lanes[l].queued].ordinal := contexts[c].emitted;
    lanes[l].queued := lanes[l].queued + 1;
    contexts[c].emitted := contexts[c].emitted + 1;
    lanes[l].engines[e].emitted := lanes[l].engines[e].emitted + 1;
    if lanes[l].engines[e].emitted = lanes[l].buffers[b].descs then
      lanes[l].engines[e].state := DRAINING;
    endif;
  endrule;
endruleset;

-- MERGE AND OUTPUT
-- Any lane with a descriptor may win, which covers every round-robin order.
ruleset l: lane_t do
  rule "merge takes a descriptor"
    lanes[l].queued > 0 & merged < MERGE_QUEUE
  ==>
  begin
    merge_queue[merged] := lanes[l].queue[0];
    merged := merged + 1;
    for i: 0..LANE_QUEUE-2 do
      lanes[l].queue[i] := lanes[l].queue[i + 1];
    endfor;
    lanes[l].queued := lanes[l].queued - 1;
    undefine lanes[l].queue[lanes[l].queued];
  endrule;
endruleset;

rule "descriptor leaves on the east port"
  merged > 0
==>
var c: context_t;
begin
  c := merge_queue[0].ctx;
  assert merge_queue[0].ordinal = contexts[c].delivered "descriptors of a context out of order";
  contexts[c].delivered := contexts[c].delivered + 1;
  for i: 0..MERGE_QUEUE-2 do
    merge_queue[i] := merge_queue[i + 1];
  endfor;
  merged := merged - 1;
  undefine merge_queue[merged];
endrule;

-- STORE
ruleset l: lane_t; e: engine_t do
  rule "engine asks to store"
    lanes[l].engines[e].state = DRAINING & !queued_for(l, lanes[l].engines[e].buffer)
    & !lanes[l].store_pending & !lanes[l].store_acked & !lanes[l].store_sent
  ==>
  var b: buffer_t;
  begin
    b := lanes[l].engines[e].buffer;
    lanes[l].engines[e].state := STORE_ASKING;
    lanes[l].store_pending := true;
    lanes[l].store_engine := e;
    lanes[l].store_ctx := lanes[l].buffers[b].ctx;
    lanes[l].store_close := lanes[l].buffers[b].close;
  endrule;
endruleset;

ruleset l: lane_t do
  rule "top acknowledges a store request"
    lanes[l].store_pending
  ==>
  var c: context_t;
  begin
    c := lanes[l].store_ctx;
    if !owned_by(c, l) then
      error "store request from a lane that does not own the context";
    endif;
    lanes[l].store_pending := false;
    lanes[l].store_acked := true;
  endrule;
endruleset;

-- The store beats leave with the acknowledge and the buffer is released with them.
ruleset l: lane_t do
  rule "lane sends the store"
    lanes[l].store_acked
  ==>
  var e: engine_t;
  var b: buffer_t;
  begin
    e := lanes[l].store_engine;
    if lanes[l].engines[e].state != STORE_ASKING then
      error "store acknowledge to an engine that did not ask";
    endif;
    b := lanes[l].engines[e].buffer;
    lanes[l].store_acked := false;
    lanes[l].store_sent := true;
    lanes[l].store_record := lanes[l].engines[e].loaded + 1;

    free_buffer(l, b);
    idle_engine(l, e);
    undefine lanes[l].store_engine;
    credits[l] := credits[l] + 1;
  endrule;
endruleset;

ruleset l: lane_t do
  rule "top writes the store"
    lanes[l].store_sent
  ==>
  var c: context_t;
  begin
    c := lanes[l].store_ctx;
    if !owned_by(c, l) then
      error "store beats from a lane that does not own the context";
    endif;
    if lanes[l].store_close then
      contexts[c].valid := false;
      undefine contexts[c].stored;
    else
      contexts[c].valid := true;
      contexts[c].stored := lanes[l].store_record;
    endif;
    contexts[c].granted := false;
    undefine contexts[c].owner;
    lanes[l].store_sent := false;
    undefine lanes[l].store_ctx;
    undefine lanes[l].store_close;
    undefine lanes[l].store_record;
  endrule;
endruleset;

-- BIST AND THE NEXT ROUND
rule "BIST clears every record"
  quiet() & exists c: context_t do contexts[c].valid | contexts[c].write_pages != 0 endexists
==>
begin
  for c: context_t do
    contexts[c].valid := false;
    undefine contexts[c].stored;
    contexts[c].write_pages := 0;
  endfor;
endrule;

rule "drained, start the next round"
  drained()
==>
begin
  clear_all();
endrule;

-- CHECKS
invariant "at most one lane owns a context"
  forall c: context_t do
    forall l1: lane_t do forall e1: engine_t do
      forall l2: lane_t do forall e2: engine_t do
        (holds(l1, e1, c) & holds(l2, e2, c)) -> (l1 = l2 & e1 = e2)
      endforall endforall
    endforall endforall
  endforall;

invariant "an owning engine holds the top's grant"
  forall c: context_t do forall l: lane_t do forall e: engine_t do
    holds(l, e, c) -> owned_by(c, l)
  endforall endforall endforall;

invariant "a loaded record is the one its page must see"
  forall l: lane_t do forall e: engine_t do
    owning(lanes[l].engines[e].state)
    -> lanes[l].engines[e].loaded = lanes[l].buffers[lanes[l].engines[e].buffer].expect
  endforall endforall;

liveness "every round drains"
  drained();
