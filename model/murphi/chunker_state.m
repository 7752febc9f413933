const
  CONTEXTS: 2;
  GAP: 2;             -- idle page bus cycles between pages
  DEPTH: 5;           -- stage k holds a beat k cycles after its page bus cycle
  VALID_STAGE: 1;     -- valid vector read for every beat, written for a last beat
  HASH_READ: 2;
  HASH_STORE: 4;
  LENGTH_READ: 3;
  LENGTH_STORE: 5;
  VALUES: 2;
  ZERO: 0;
  JUNK: VALUES + 1;   -- left in the SRAMs by reset or BIST

type
  context_t: 0..CONTEXTS-1;
  stage_t: 1..DEPTH;
  sram_t: enum { HASH_RAM, LENGTH_RAM };
  value_t: 0..JUNK;
  data_t: 1..VALUES;

  beat_t: record
    valid: boolean;
    first: boolean;
    last: boolean;
    ctx: context_t;
    bad: boolean;
    close: boolean;
    held: boolean;      -- the context's valid bit, read at VALID_STAGE
    value: data_t;      -- state after the page, if it is good
    expect: value_t;    -- state the page must load
  end;

var
  -- page bus as the top drives it
  open: boolean;
  page_ctx: context_t;
  page_value: data_t;
  page_expect: value_t;
  page_beats: 0..DEPTH;       -- saturates: a good page is far longer than the pipeline
  idle: 0..GAP;

  -- chunker
  pipe: array [stage_t] of beat_t;
  ram: array [sram_t] of array [context_t] of value_t;
  read_data: array [sram_t] of value_t;
  address: array [sram_t] of context_t;   -- set by the read, used by the store
  ctx_valid: array [context_t] of boolean;

  -- state each context must hold, in page bus order
  expected: array [context_t] of value_t;

function read_stage(s: sram_t): stage_t;
begin
  return s = HASH_RAM ? HASH_READ : LENGTH_READ;
end;

function store_stage(s: sram_t): stage_t;
begin
  return s = HASH_RAM ? HASH_STORE : LENGTH_STORE;
end;

procedure clear_beat(var b: beat_t);
begin
  b.valid := false;
  undefine b.first;
  undefine b.last;
  undefine b.ctx;
  undefine b.bad;
  undefine b.close;
  undefine b.held;
  undefine b.value;
  undefine b.expect;
end;

procedure clear_port();
begin
  open := false;
  undefine page_ctx;
  undefine page_value;
  undefine page_expect;
  page_beats := 0;
  idle := GAP;
end;

-- Reset and BIST leave junk in the SRAMs, so a load that trusts a cleared entry is seen.
procedure forget_all();
begin
  for k: stage_t do
    clear_beat(pipe[k]);
  endfor;
  for s: sram_t do
    for c: context_t do
      ram[s][c] := JUNK;
    endfor;
    read_data[s] := JUNK;
    undefine address[s];
  endfor;
  for c: context_t do
    ctx_valid[c] := false;
    expected[c] := ZERO;
  endfor;
  clear_port();
end;

-- One clock edge, with the beat on the page bus in this cycle.
procedure clock(var incoming: beat_t);
var
  reading: boolean;
  writing: boolean;
  load: beat_t;
  store: beat_t;
begin
  -- SRAM ACCESSES IN THIS CYCLE
  -- Bad pages and close pages store nothing.
  for s: sram_t do
    reading := pipe[read_stage(s)].valid & pipe[read_stage(s)].first;
    store := pipe[store_stage(s)];
    writing := store.valid & store.last & !store.bad & !store.close;
    assert !(reading & writing) "state SRAM read and written in one cycle";

    load := pipe[read_stage(s) + 1];
    if load.valid & load.first then
      assert (load.held ? read_data[s] : ZERO) = load.expect
        "page loaded a state other than its context's last good page";
    endif;

    if writing then
      assert !isundefined(address[s]) & address[s] = store.ctx "store to another context's entry";
      ram[s][address[s]] := store.value;
    endif;
    if reading then
      read_data[s] := ram[s][pipe[read_stage(s)].ctx];
      address[s] := pipe[read_stage(s)].ctx;
    endif;
  endfor;

  -- VALID VECTOR
  if pipe[VALID_STAGE].valid then
    pipe[VALID_STAGE].held := ctx_valid[pipe[VALID_STAGE].ctx];
    if pipe[VALID_STAGE].last & !pipe[VALID_STAGE].bad then
      ctx_valid[pipe[VALID_STAGE].ctx] := !pipe[VALID_STAGE].close;
    endif;
  endif;

  -- SHIFT
  for k := DEPTH to 2 by -1 do
    pipe[k] := pipe[k - 1];
  endfor;
  pipe[1] := incoming;
end;

startstate "reset"
  forget_all();
endstartstate;

-- PAGE BUS
rule "idle cycle"
  true
==>
var none: beat_t;
begin
  clear_beat(none);
  clock(none);
  if !open & idle < GAP then
    idle := idle + 1;
  endif;
endrule;

procedure send_beat(first: boolean; last: boolean; bad: boolean; close: boolean);
var b: beat_t;
begin
  clear_beat(b);
  b.valid := true;
  b.first := first;
  b.last := last;
  b.ctx := page_ctx;
  b.value := page_value;
  b.expect := page_expect;
  if last then
    b.bad := bad;
    b.close := close;
    if !bad then
      expected[page_ctx] := close ? ZERO : page_value;
    endif;
  endif;
  clock(b);
  if last then
    clear_port();
    idle := 0;
  elsif page_beats < DEPTH then
    page_beats := page_beats + 1;
  endif;
end;

-- A page shorter than the pipeline can only be a bad page, since a good page has 512 beats.
ruleset c: context_t; v: data_t; last: boolean; close: boolean do
  rule "first beat"
    !open & idle = GAP & (last | !close)
  ==>
  begin
    open := true;
    page_ctx := c;
    page_value := v;
    page_expect := expected[c];
    send_beat(true, last, last, close);
  endrule;
endruleset;

ruleset last: boolean; bad: boolean; close: boolean do
  rule "next beat"
    open & (!last | bad | page_beats = DEPTH) & (last | (!bad & !close))
  ==>
  begin
    send_beat(false, last, bad, close);
  endrule;
endruleset;

-- RESET AND BIST
rule "core reset"
  true
==>
begin
  forget_all();
endrule;

-- The top starts BIST only after every lane has drained, long after the chunker's last store.
rule "BIST"
  !open & forall k: stage_t do !pipe[k].valid endforall
==>
begin
  forget_all();
endrule;
