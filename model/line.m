-- Line copy protocol of the dirty-page tracking engine

const
  -- The specification's C is 24. With 3 the commit bound, the countdown and
  -- the wait after the hold keep their relations, at a far smaller state space.
  C : 3;
  ENTRIES : 2;
  SLOTS : 2;
  LINES : 3;
  PAGES : 2;
  PASSES : 2;
  DEVICE_WRITES : 2;
  HOST_OWNERSHIPS : 1;
  HOST_LINE : 0;
  MATCH_WINDOW : 2;
  STALL_CYCLES : 2;
  CLAIM_DEPTH : 2;
  QUEUE_DEPTH : 3;
  FIFO_DEPTH : 4;

  -- false gives the plan as first written
  FINAL_REVISION : true;
  FIX_COUNTDOWN : true;
  FIX_HOST_PASS : true;
  FIX_KEEP_PAGE : true;
  FIX_RESTART_WAIT : true;
  FIX_QUEUE_RESTART : true;

type
  line_t : 0..LINES-1;
  page_t : 0..PAGES-1;
  entry_t : 0..ENTRIES-1;
  age_t : 0..C;
  pass_t : 0..PASSES-1;
  line_index_t : 0..2;

  phase_t : enum { FREE, ALLOCATED, REQ_VALID, WAIT_RSP, RSP_TAKEN, AR_VALID, WAIT_R };
  entry_r : record
    phase : phase_t;
    line : line_t;
    hazard : 0..3;           -- matched in cycle t, holds the port from t+2 (3)
    final : boolean;
  end;

  kind_t : enum { DEVICE, HOST };
  write_r : record
    kind : kind_t;
    line : line_t;
    age : age_t;
  end;

  beat_t : enum { LINE_BEAT, MARKER };
  item_r : record
    beat : beat_t;
    line : line_t;
    first : boolean;
    entry : entry_t;
    arrived : boolean;
    fresh : boolean;
    pass : pass_t;
  end;

  claim_r : record
    page : page_t;
    countdown : age_t;
  end;

  observed_r : record
    valid : boolean;
    line : line_t;
  end;

  control_t : enum { CLEARING, RUNNING, IDLE, FINAL_MARKER, DONE };

var
  -- engine
  control : control_t;
  pass : pass_t;
  scan_position : 0..PAGES;
  claims : array [0..CLAIM_DEPTH-1] of claim_r;
  claim_count : 0..CLAIM_DEPTH;
  current_valid : boolean;
  current_page : page_t;
  next_index : line_index_t;
  restart_pending : boolean;
  restart_wait : age_t;
  entries : array [entry_t] of entry_r;
  allocated_this_cycle : boolean;
  fifo : array [0..FIFO_DEPTH-1] of item_r;
  fifo_count : 0..FIFO_DEPTH;
  hold : boolean;
  hold_cycles : 0..STALL_CYCLES+1;
  since_fall : age_t;
  observed : array [0..MATCH_WINDOW] of observed_r;
  dirty : array [page_t] of boolean;
  set_pending : array [page_t] of boolean;

  -- channel controller, coherence agent, memory
  writes : array [0..QUEUE_DEPTH-1] of write_r;
  write_count : 0..QUEUE_DEPTH;
  agent_busy : array [entry_t] of boolean;
  slave_busy : array [entry_t] of boolean;
  host_owned : boolean;
  device_budget : 0..DEVICE_WRITES;
  host_budget : 0..HOST_OWNERSHIPS;

  -- checker state
  copied_fresh : array [line_t] of boolean;
  exempt : array [line_t] of boolean;
  record_open : boolean;
  record_page : page_t;
  record_next : line_index_t;
  markers_out : 0..PASSES;
  finished : boolean;

-- address map
function page_of(l : line_t) : page_t;
begin
  return (l < 2) ? 0 : 1;
end;

function index_of(l : line_t) : line_index_t;
begin
  return (l = 1) ? 1 : 0;
end;

function line_count(p : page_t) : line_index_t;
begin
  return (p = 0) ? 2 : 1;
end;

function line_at(p : page_t; i : line_index_t) : line_t;
begin
  return (p = 0) ? i : 2;
end;

function final_pass() : boolean;
begin
  return pass = PASSES-1;
end;

function restart_enabled() : boolean;
begin
  return FINAL_REVISION & final_pass() & control = RUNNING;
end;

function page_in_flight(p : page_t) : boolean;
begin
  return exists e : entry_t do
           entries[e].phase != FREE & page_of(entries[e].line) = p
         endexists;
end;

function page_in_final_flight(p : page_t) : boolean;
begin
  return exists e : entry_t do
           entries[e].phase != FREE & entries[e].final & page_of(entries[e].line) = p
         endexists;
end;

function page_claimed(p : page_t) : boolean;
begin
  return exists i : 0..CLAIM_DEPTH-1 do
           i < claim_count & claims[i].page = p
         endexists;
end;

function page_active(p : page_t) : boolean;
begin
  return page_claimed(p) | page_in_final_flight(p) | (current_valid & current_page = p);
end;

-- The final revision keeps a page current until its last read data is back,
-- because a write to a line still in flight must restart the page.
function current_released() : boolean;
begin
  if !current_valid then
    return true;
  end;
  if next_index < line_count(current_page) | restart_pending then
    return false;
  end;
  if FINAL_REVISION & FIX_KEEP_PAGE & final_pass() then
    return !page_in_flight(current_page);
  end;
  return true;
end;

-- controller ordering
function blocked(i : 0..QUEUE_DEPTH-1; hold_now : boolean) : boolean;
begin
  if FIX_HOST_PASS then
    return writes[i].kind = DEVICE & hold_now;
  end;
  return exists j : 0..QUEUE_DEPTH-1 do
           j <= i & writes[j].kind = DEVICE & hold_now
         endexists;
end;

function host_write_queued(l : line_t) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
           i < write_count & writes[i].kind = HOST & writes[i].line = l
         endexists;
end;

function lines_buffered() : 0..FIFO_DEPTH;
var n : 0..FIFO_DEPTH;
begin
  n := 0;
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].beat = LINE_BEAT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function quiet() : boolean;
begin
  return write_count = 0 & claim_count = 0 & fifo_count = 0 & !restart_pending
       & (forall p : page_t do !set_pending[p] endforall)
       & (forall e : entry_t do entries[e].phase = FREE endforall)
       & (control = IDLE | control = DONE);
end;

procedure enqueue_write(k : kind_t; l : line_t);
begin
  writes[write_count].kind := k;
  writes[write_count].line := l;
  writes[write_count].age := 0;
  write_count := write_count + 1;
end;

procedure log_write(l : line_t);
begin
  if control = RUNNING | control = IDLE | control = FINAL_MARKER then
    set_pending[page_of(l)] := true;
  end;
end;

procedure push_item(b : beat_t);
begin
  fifo[fifo_count].beat := b;
  fifo[fifo_count].pass := pass;
  fifo[fifo_count].arrived := false;
  fifo_count := fifo_count + 1;
end;

procedure pop_item();
begin
  for i : 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure push_claim(p : page_t);
begin
  claims[claim_count].page := p;
  claims[claim_count].countdown := FIX_COUNTDOWN ? C : 0;
  claim_count := claim_count + 1;
end;

procedure commit_line(l : line_t);
begin
  copied_fresh[l] := false;
  for i : 0..FIFO_DEPTH-1 do
    if i < fifo_count then
      if fifo[i].beat = LINE_BEAT & fifo[i].arrived & fifo[i].line = l then
        fifo[i].fresh := false;
      end;
    end;
  end;
end;

startstate "armed, clear running"
begin
  control := CLEARING;
  pass := 0;
  scan_position := PAGES;
  undefine claims;
  claim_count := 0;
  current_valid := false;
  undefine current_page;
  next_index := 0;
  restart_pending := false;
  restart_wait := 0;
  for e : entry_t do
    entries[e].phase := FREE;
    undefine entries[e].line;
    entries[e].hazard := 0;
    entries[e].final := false;
    agent_busy[e] := false;
    slave_busy[e] := false;
  end;
  allocated_this_cycle := false;
  undefine fifo;
  fifo_count := 0;
  hold := false;
  hold_cycles := 0;
  since_fall := C;
  for i : 0..MATCH_WINDOW do
    observed[i].valid := false;
    undefine observed[i].line;
  end;
  for p : page_t do
    dirty[p] := false;
    set_pending[p] := false;
  end;
  undefine writes;
  write_count := 0;
  host_owned := false;
  device_budget := DEVICE_WRITES;
  host_budget := HOST_OWNERSHIPS;
  for l : line_t do
    copied_fresh[l] := false;
    exempt[l] := false;
  end;
  record_open := false;
  undefine record_page;
  record_next := 0;
  markers_out := 0;
  finished := false;
end;

-- clock

-- A write that is not held must commit within C cycles, so the clock cannot
-- advance past its last cycle while it is still queued.
rule "cycle"
  !(exists i : 0..QUEUE_DEPTH-1 do
      i < write_count & writes[i].age = C & !blocked(i, hold)
    endexists)
==>
var hold_next : boolean;
begin
  for e : entry_t do
    if entries[e].hazard = 1 | entries[e].hazard = 2 then
      entries[e].hazard := entries[e].hazard + 1;
    end;
    if entries[e].phase = ALLOCATED then
      entries[e].phase := REQ_VALID;
    elsif entries[e].phase = RSP_TAKEN then
      entries[e].phase := AR_VALID;
    end;
  end;
  hold_next := exists e : entry_t do entries[e].hazard = 3 endexists;

  if hold_next then
    hold_cycles := (hold_cycles = STALL_CYCLES+1) ? hold_cycles : hold_cycles + 1;
  else
    hold_cycles := 0;
  end;
  if hold_next | hold then
    since_fall := 0;
  elsif since_fall < C then
    since_fall := since_fall + 1;
  end;
  hold := hold_next;

  for i : 0..QUEUE_DEPTH-1 do
    if i < write_count then
      if blocked(i, hold) then
        writes[i].age := 0;
      elsif writes[i].age < C then
        writes[i].age := writes[i].age + 1;
      end;
    end;
  end;

  for i : 0..CLAIM_DEPTH-1 do
    if i < claim_count then
      if claims[i].countdown > 0 then
        claims[i].countdown := claims[i].countdown - 1;
      end;
    end;
  end;
  if restart_wait > 0 then
    restart_wait := restart_wait - 1;
  end;

  for i := MATCH_WINDOW to 1 by -1 do
    observed[i] := observed[i-1];
  end;
  observed[0].valid := false;
  undefine observed[0].line;
  allocated_this_cycle := false;
end;

-- device port and channel controller

ruleset l : line_t do
  rule "device write observed"
    device_budget > 0 & !observed[0].valid & control != DONE
    & !(hold & hold_cycles > STALL_CYCLES)
  ==>
  begin
    device_budget := device_budget - 1;
    enqueue_write(DEVICE, l);
    observed[0].valid := true;
    observed[0].line := l;
    log_write(l);

    for e : entry_t do
      if entries[e].phase != FREE & entries[e].line = l & entries[e].hazard = 0 then
        entries[e].hazard := 1;
      end;
    end;

    if final_pass() & (control = RUNNING | control = FINAL_MARKER) & !page_active(page_of(l)) then
      exempt[l] := true;
    end;

    if restart_enabled() then
      if current_valid & current_page = page_of(l) then
        restart_pending := true;
        restart_wait := FIX_RESTART_WAIT ? C : 0;
      elsif FIX_QUEUE_RESTART then
        for i : 0..CLAIM_DEPTH-1 do
          if i < claim_count then
            if claims[i].page = page_of(l) then
              claims[i].countdown := C;
            end;
          end;
        end;
      end;
    end;
  end;
endruleset;

ruleset i : 0..QUEUE_DEPTH-1 do
  rule "controller commits a write"
    i < write_count & !blocked(i, hold)
    & (FIX_HOST_PASS
         -> !(exists j : 0..QUEUE_DEPTH-1 do
                j < i & writes[j].kind = writes[i].kind
              endexists))
    & (!FIX_HOST_PASS -> i = 0)
  ==>
  begin
    commit_line(writes[i].line);
    for j : 0..QUEUE_DEPTH-2 do
      if j >= i then
        writes[j] := writes[j+1];
      end;
    end;
    undefine writes[QUEUE_DEPTH-1];
    write_count := write_count - 1;
  end;
endruleset;

-- host

rule "host takes ownership"
  host_budget > 0 & !host_owned & !final_pass() & control != DONE
  & !(exists e : entry_t do agent_busy[e] & entries[e].line = HOST_LINE endexists)
==>
begin
  host_budget := host_budget - 1;
  host_owned := true;
end;

rule "host writes back"
  host_owned & !final_pass()
==>
begin
  host_owned := false;
  enqueue_write(HOST, HOST_LINE);
  log_write(HOST_LINE);
end;

-- bitmap

ruleset p : page_t do
  rule "set reaches the bank"
    set_pending[p]
  ==>
  begin
    set_pending[p] := false;
    dirty[p] := true;
  end;
endruleset;

rule "clear ends, pass 0 starts"
  control = CLEARING
==>
begin
  control := RUNNING;
  for p : page_t do
    push_claim(p);
  end;
end;

ruleset absorb : boolean do
  rule "scan claims a page"
    control = RUNNING & scan_position < PAGES & claim_count < CLAIM_DEPTH
    & dirty[scan_position] & (absorb -> set_pending[scan_position])
  ==>
  begin
    dirty[scan_position] := false;
    if absorb then
      set_pending[scan_position] := false;
    end;
    push_claim(scan_position);
    if final_pass() then
      for l : line_t do
        if page_of(l) = scan_position then
          exempt[l] := false;
        end;
      end;
    end;
    scan_position := scan_position + 1;
  end;
endruleset;

rule "scan passes a clean page"
  control = RUNNING & scan_position < PAGES & !dirty[scan_position]
==>
begin
  scan_position := scan_position + 1;
end;

-- sequencer

rule "sequencer takes the next page"
  control = RUNNING & claim_count > 0 & claims[0].countdown = 0 & current_released()
==>
begin
  current_valid := true;
  current_page := claims[0].page;
  next_index := 0;
  for i : 0..CLAIM_DEPTH-2 do
    claims[i] := claims[i+1];
  end;
  undefine claims[CLAIM_DEPTH-1];
  claim_count := claim_count - 1;
end;

rule "restart from line 0"
  restart_pending & restart_wait = 0 & !hold & since_fall = C
==>
begin
  restart_pending := false;
  next_index := 0;
end;

rule "sequencer allocates a line"
  current_valid & next_index < line_count(current_page) & !restart_pending
  & !allocated_this_cycle & !hold & since_fall = C
  & (exists e : entry_t do entries[e].phase = FREE endexists)
  & lines_buffered() < SLOTS & fifo_count < FIFO_DEPTH
==>
var e : entry_t;
var l : line_t;
begin
  for k : entry_t do
    if entries[k].phase = FREE then
      e := k;
    end;
  end;
  l := line_at(current_page, next_index);
  entries[e].phase := ALLOCATED;
  entries[e].line := l;
  entries[e].hazard := 0;
  entries[e].final := final_pass();
  for i : 0..MATCH_WINDOW do
    if observed[i].valid then
      if observed[i].line = l then
        entries[e].hazard := 1;
      end;
    end;
  end;

  push_item(LINE_BEAT);
  fifo[fifo_count-1].line := l;
  fifo[fifo_count-1].first := next_index = 0;
  fifo[fifo_count-1].entry := e;
  next_index := next_index + 1;
  allocated_this_cycle := true;
end;

rule "pass ends, marker pushed"
  control = RUNNING & scan_position = PAGES & claim_count = 0 & current_released()
  & fifo_count < FIFO_DEPTH
==>
begin
  push_item(MARKER);
  current_valid := false;
  undefine current_page;
  next_index := 0;
  control := final_pass() ? FINAL_MARKER : IDLE;
end;

-- A command starts only once every logged set has reached its bank, which is
-- what the visibility rule promises for writes observed 6 cycles before it.
rule "epoch close or stop-and-copy starts a scan pass"
  control = IDLE & pass < PASSES-1
  & (forall p : page_t do !set_pending[p] endforall)
==>
begin
  pass := pass + 1;
  control := RUNNING;
  scan_position := 0;
end;

-- recall agent and memory

ruleset e : entry_t do
  rule "agent takes the recall"
    entries[e].phase = REQ_VALID
  ==>
  begin
    if agent_busy[e] then
      error "recall with a tag that is already outstanding";
    end;
    entries[e].phase := WAIT_RSP;
    agent_busy[e] := true;
    if entries[e].line = HOST_LINE & host_owned then
      host_owned := false;
      enqueue_write(HOST, HOST_LINE);
      log_write(HOST_LINE);
    end;
  end;

  rule "agent answers the recall"
    agent_busy[e] & !host_write_queued(entries[e].line)
  ==>
  begin
    agent_busy[e] := false;
    if entries[e].phase != WAIT_RSP then
      error "unexpected recall response";
    end;
    entries[e].phase := RSP_TAKEN;
  end;

  rule "memory takes the read"
    entries[e].phase = AR_VALID
  ==>
  begin
    if slave_busy[e] then
      error "read with an id that is already outstanding";
    end;
    entries[e].phase := WAIT_R;
    slave_busy[e] := true;
  end;

  rule "memory returns read data"
    slave_busy[e]
  ==>
  var found : boolean;
  begin
    slave_busy[e] := false;
    if entries[e].phase != WAIT_R then
      error "unexpected read data";
    end;
    found := false;
    for i : 0..FIFO_DEPTH-1 do
      if i < fifo_count & !found then
        if fifo[i].beat = LINE_BEAT & !fifo[i].arrived then
          if fifo[i].entry = e then
            fifo[i].arrived := true;
            fifo[i].fresh := true;
            undefine fifo[i].entry;
            found := true;
          end;
        end;
      end;
    end;
    if !found then
      error "read data without a buffer slot";
    end;
    entries[e].phase := FREE;
    undefine entries[e].line;
    entries[e].hazard := 0;
    entries[e].final := false;
  end;
endruleset;

-- copy stream

rule "stream sends a line"
  fifo_count > 0 & fifo[0].beat = LINE_BEAT & fifo[0].arrived
==>
var l : line_t;
begin
  l := fifo[0].line;
  if fifo[0].pass < markers_out then
    error "line sent after the marker of its pass";
  end;
  if fifo[0].first then
    if record_open & record_next < line_count(record_page) & record_page != page_of(l) then
      error "page left before its last line";
    end;
    record_open := true;
    record_page := page_of(l);
    record_next := 1;
  else
    if !record_open | record_page != page_of(l) | record_next != index_of(l) then
      error "line out of order";
    end;
    record_next := record_next + 1;
  end;
  copied_fresh[l] := fifo[0].fresh;
  pop_item();
end;

rule "stream sends a marker"
  fifo_count > 0 & fifo[0].beat = MARKER
==>
begin
  if record_open & record_next < line_count(record_page) then
    error "marker before the last line of a page";
  end;
  record_open := false;
  undefine record_page;
  record_next := 0;
  markers_out := markers_out + 1;
  if fifo[0].pass = PASSES-1 then
    control := DONE;
  end;
  pop_item();
end;

-- Time passing alone never changes a quiet, disarmed engine, so this rule
-- keeps the finished state from reading as a deadlock.
rule "disarmed and quiet"
  control = DONE & quiet()
==>
begin
  finished := !finished;
end;

-- properties

invariant "every write is copied or leaves its page dirty"
  (quiet() & (control = IDLE | (control = DONE & !FINAL_REVISION)))
  -> forall l : line_t do copied_fresh[l] | dirty[page_of(l)] endforall;

invariant "final pass copies every write to a page it has not passed"
  (quiet() & control = DONE & FINAL_REVISION)
  -> forall l : line_t do copied_fresh[l] | exempt[l] endforall;

invariant "write queue never overflows"
  write_count <= QUEUE_DEPTH;


cover "a line is recalled twice at once"
  exists e : entry_t do exists f : entry_t do
    e != f & entries[e].phase != FREE & entries[f].phase != FREE
    & entries[e].line = entries[f].line
  endexists endexists;

cover "final pass restarts a page"
  restart_pending | !FINAL_REVISION;
