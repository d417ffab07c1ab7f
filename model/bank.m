-- Set-merge-claim pipeline of one bitmap bank, one rule firing per clock cycle

const
  WORDS : 2;
  BITS : 2;
  PAGES : 4;
  QUEUE_DEPTH : 6;
  HOLD_THRESHOLD : 3;
  HOST_THRESHOLD : 3;
  STALL_CYCLES : 2;
  GUARD_SETS : 2;
  -- Two set operations of two cycles each and the slot in use bound the wait
  -- at 5 cycles once the guard is in.
  WAIT_LIMIT : 6;
  HOST_PAGE : 3;

  -- false gives the plan as first written
  FIX_STARVATION_GUARD : true;

type
  word_t : 0..WORDS-1;
  bit_t : 0..BITS-1;
  page_t : 0..PAGES-1;
  input_t : 0..PAGES;        -- PAGES stands for no write in this cycle
  count_t : 0..QUEUE_DEPTH;

  operation_t : enum { NONE, SET_RMW, CLAIM_RMW };

  slot_r : record
    valid : boolean;
    page : page_t;
  end;

var
  -- bitmap and set queue
  ram : array [word_t] of array [bit_t] of boolean;
  queued : array [page_t] of boolean;
  word_count : array [word_t] of count_t;
  queue_total : count_t;

  -- read-modify-write in its write cycle
  operation : operation_t;
  operation_word : word_t;
  read_data : array [bit_t] of boolean;

  -- observe paths
  device_split : slot_r;
  host_split : slot_r;
  device_filter : slot_r;
  host_filter : slot_r;
  hold : boolean;
  hold_cycles : 0..STALL_CYCLES+1;
  host_accept : boolean;

  -- scan and claim output
  scan_active : boolean;
  scan_word : 0..WORDS;
  scan_has_last : boolean;
  scan_last : bit_t;
  found : slot_r;
  sets_granted : 0..GUARD_SETS;
  scan_wait : 0..WAIT_LIMIT;

  -- checker state
  owed : array [page_t] of boolean;
  claimed_any : boolean;
  last_claimed : page_t;

function word_of(p : page_t) : word_t;
begin
  return p / BITS;
end;

function bit_of(p : page_t) : bit_t;
begin
  return p % BITS;
end;

function page_at(w : word_t; b : bit_t) : page_t;
begin
  return w * BITS + b;
end;

function scan_wants_slot() : boolean;
begin
  return scan_active & scan_word < WORDS & !found.valid;
end;

function sets_waiting() : boolean;
begin
  return queue_total > 0;
end;

function word_has_sets(w : word_t) : boolean;
begin
  return word_count[w] > 0;
end;

-- Sets win the free slot unless the scan has already waited through
-- GUARD_SETS set operations.
function set_wins() : boolean;
begin
  if !sets_waiting() then
    return false;
  end;
  if FIX_STARVATION_GUARD & scan_wants_slot() & sets_granted = GUARD_SETS then
    return false;
  end;
  return true;
end;

function on_its_way(p : page_t) : boolean;
begin
  return (device_split.valid & device_split.page = p)
       | (host_split.valid & host_split.page = p)
       | queued[p];
end;

startstate "bank after clear"
begin
  for w : word_t do
    for b : bit_t do
      ram[w][b] := false;
    end;
  end;
  for w : word_t do
    word_count[w] := 0;
  end;
  for p : page_t do
    queued[p] := false;
    owed[p] := false;
  end;
  claimed_any := false;
  undefine last_claimed;
  queue_total := 0;
  operation := NONE;
  undefine operation_word;
  undefine read_data;
  device_split.valid := false;
  undefine device_split.page;
  host_split.valid := false;
  undefine host_split.page;
  device_filter.valid := false;
  undefine device_filter.page;
  host_filter.valid := false;
  undefine host_filter.page;
  hold := false;
  hold_cycles := 0;
  host_accept := true;
  scan_active := false;
  scan_word := 0;
  scan_has_last := false;
  undefine scan_last;
  found.valid := false;
  undefine found.page;
  sets_granted := 0;
  scan_wait := 0;
end;

ruleset device_write : input_t; host_write : boolean; found_ready : boolean;
        pick : word_t; start_pass : boolean do
  rule "clock cycle"
    (device_write < PAGES -> !(hold & hold_cycles > STALL_CYCLES))
    & (host_write -> host_accept)
    & (found_ready -> found.valid)
    & (start_pass -> !scan_active)
    & (operation = NONE & set_wins() -> word_has_sets(pick))
    & (!(operation = NONE & set_wins()) -> pick = 0)
  ==>
  var merged : array [bit_t] of boolean;
  var new_data : array [bit_t] of boolean;
  var cleared_valid : boolean;
  var cleared_page : page_t;
  var found_bit : boolean;
  var writing : boolean;
  var writing_word : word_t;
  var claim_bit : bit_t;
  begin
    cleared_valid := false;
    writing := operation != NONE;

    -- write cycle of a read-modify-write
    if writing then
      writing_word := operation_word;
      for b : bit_t do
        merged[b] := queued[page_at(operation_word, b)]
                   | (device_split.valid & device_split.page = page_at(operation_word, b))
                   | (host_split.valid & host_split.page = page_at(operation_word, b));
        new_data[b] := read_data[b] | merged[b];
      end;

      if operation = CLAIM_RMW then
        found_bit := false;
        for b : bit_t do
          if !found_bit & read_data[b] & (!scan_has_last | b > scan_last) then
            found_bit := true;
            claim_bit := b;
          end;
        end;
        if found_bit then
          new_data[claim_bit] := false;
          cleared_valid := true;
          cleared_page := page_at(operation_word, claim_bit);
          if claimed_any then
            if cleared_page <= last_claimed then
              error "page claimed twice in one pass";
            end;
          end;
          claimed_any := true;
          last_claimed := cleared_page;
          found.valid := true;
          found.page := cleared_page;
          scan_has_last := true;
          scan_last := claim_bit;
        else
          scan_word := scan_word + 1;
          scan_has_last := false;
          undefine scan_last;
        end;
      end;

      for b : bit_t do
        ram[operation_word][b] := new_data[b];
        queued[page_at(operation_word, b)] := false;
      end;
      queue_total := queue_total - word_count[operation_word];
      word_count[operation_word] := 0;
    end;

    -- next RAM slot, read issued this cycle
    if operation != NONE then
      operation := NONE;
      undefine operation_word;
      undefine read_data;
    elsif set_wins() then
      operation := SET_RMW;
      operation_word := pick;
      for b : bit_t do
        read_data[b] := ram[pick][b];
      end;
      if scan_wants_slot() then
        if sets_granted < GUARD_SETS then
          sets_granted := sets_granted + 1;
        end;
      end;
    elsif scan_wants_slot() then
      operation := CLAIM_RMW;
      operation_word := scan_word;
      for b : bit_t do
        read_data[b] := ram[scan_word][b];
      end;
      sets_granted := 0;
    end;

    -- arriving sets that the write did not merge join the queue
    if device_split.valid then
      if !writing | word_of(device_split.page) != writing_word then
        if queue_total = QUEUE_DEPTH then
          error "set queue overflow";
        end;
        queued[device_split.page] := true;
        word_count[word_of(device_split.page)] := word_count[word_of(device_split.page)] + 1;
        queue_total := queue_total + 1;
      end;
    end;
    if host_split.valid then
      if !writing | word_of(host_split.page) != writing_word then
        if queue_total = QUEUE_DEPTH then
          error "set queue overflow";
        end;
        queued[host_split.page] := true;
        word_count[word_of(host_split.page)] := word_count[word_of(host_split.page)] + 1;
        queue_total := queue_total + 1;
      end;
    end;

    if scan_wants_slot() & operation != CLAIM_RMW then
      if scan_wait < WAIT_LIMIT then
        scan_wait := scan_wait + 1;
      end;
    else
      scan_wait := 0;
    end;

    -- observe, filter and split
    device_split.valid := false;
    undefine device_split.page;
    if device_write < PAGES then
      owed[device_write] := true;
      if !(device_filter.valid & device_filter.page = device_write) then
        device_split.valid := true;
        device_split.page := device_write;
        device_filter.valid := true;
        device_filter.page := device_write;
      end;
    end;
    host_split.valid := false;
    undefine host_split.page;
    if host_write then
      owed[HOST_PAGE] := true;
      if !(host_filter.valid & host_filter.page = HOST_PAGE) then
        host_split.valid := true;
        host_split.page := HOST_PAGE;
        host_filter.valid := true;
        host_filter.page := HOST_PAGE;
      end;
    end;

    -- A clear flushes both filters in its own cycle. A write observed in
    -- that cycle counts as seen before the clear.
    if cleared_valid then
      owed[cleared_page] := false;
      device_filter.valid := false;
      undefine device_filter.page;
      host_filter.valid := false;
      undefine host_filter.page;
    end;

    -- claim output
    if found_ready & !cleared_valid then
      found.valid := false;
      undefine found.page;
    end;

    -- pass control
    if start_pass then
      scan_active := true;
      scan_word := 0;
      scan_has_last := false;
      undefine scan_last;
      sets_granted := 0;
      claimed_any := false;
      undefine last_claimed;
    elsif scan_active & scan_word = WORDS & !found.valid & operation != CLAIM_RMW then
      scan_active := false;
    end;

    -- backpressure registers
    hold := queue_total >= HOLD_THRESHOLD;
    if !hold then
      hold_cycles := 0;
    elsif hold_cycles <= STALL_CYCLES then
      hold_cycles := hold_cycles + 1;
    end;
    host_accept := queue_total < HOST_THRESHOLD;
  end;
endruleset;

invariant "no set lost: a logged write is in the bitmap or on its way"
  forall p : page_t do
    owed[p] -> (ram[word_of(p)][bit_of(p)] | on_its_way(p))
  endforall;

invariant "a filter entry only for a page that is set or on its way"
  (device_filter.valid -> (ram[word_of(device_filter.page)][bit_of(device_filter.page)]
                           | on_its_way(device_filter.page)))
  & (host_filter.valid -> (ram[word_of(host_filter.page)][bit_of(host_filter.page)]
                           | on_its_way(host_filter.page)));

invariant "the scan gets a RAM slot within the bound"
  scan_wait < WAIT_LIMIT;
