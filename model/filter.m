-- Filter pipeline of rse, cycle by cycle

const
  MESSAGES: 5;
  KEYS: 2;
  HASHES: 1;
  WORDS: 2;
  BITS: 3;

  -- Every valid window entry of a generation is an insert of that
  -- generation's current epoch (checked below), so a deeper window only
  -- forwards more bits that are already set. Two entries are fewer than
  -- the inserts of one epoch, so the macro and retry paths are exercised.
  WINDOW_DEPTH: 2;

  -- Register sel only delays the grant by one edge, and nothing compares
  -- against it, so the grant writes ra directly. The model's swap is the
  -- edge at which the first lookup of the new epoch would enter ra, one
  -- edge after the block's swap edge S. The sweeper starts at S+8, which
  -- is 7 edges after the model's swap.
  SWEEP_START: 7;

  -- Epoch floor, scaled with the sweep. The block clears 128 words and
  -- swaps at least 256 edges apart. The model clears WORDS words and lets
  -- the next swap come as soon as the sweep has ended.
  EPOCH_MIN: 9;
  TIMER_MAX: 8;

  -- ages are shifted after every edge, so this is only the model's range
  AGE_MAX: 15;

  -- unstalled edges a head may lose: the other side holds four events
  WAIT_BOUND: 4;

type
  part_t: enum { INPUT_STAGES, LOOKUP_PIPELINE };
  side_t: 0..1;
  message_t: 0..MESSAGES-1;
  input_t: 0..MESSAGES;
  key_t: 0..KEYS-1;
  key_input_t: 0..KEYS;
  hash_t: 0..HASHES-1;
  word_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  generation_t: 0..1;
  age_t: 0..AGE_MAX;
  slot_t: 0..WINDOW_DEPTH-1;
  timer_t: 0..TIMER_MAX;
  wait_t: 0..WAIT_BOUND;
  cell_t: enum { ZERO, ONE, UNKNOWN };
  flags_t: array [hash_t] of boolean;
  mask_t: array [bit_t] of boolean;

  -- Age counts the accepting edges since the event was accepted. The
  -- input stages compare messages only for the merge, and the pairs of
  -- heads that meet form a chain, so two keys give every pattern of equal
  -- and different heads.
  event_t: record
    valid: boolean;
    key: key_t;
    age: age_t;
  end;

  queue_t: record
    ready: boolean;
    fifo: array [0..1] of event_t;
    h1: event_t;
    head: event_t;
  end;

  lookup_t: record
    valid: boolean;
    message: message_t;
    generation: generation_t;
    expect_hit: boolean;
  end;

  read_stage_t: record
    valid: boolean;
    message: message_t;
    generation: generation_t;
    expect_hit: boolean;
    seen: flags_t;
    pending_rb: flags_t;
    pending_macro: flags_t;
  end;

  select_stage_t: record
    valid: boolean;
    message: message_t;
    generation: generation_t;
    expect_hit: boolean;
    seen: flags_t;
    pending_previous: flags_t;
  end;

  decision_t: record
    valid: boolean;
    message: message_t;
    generation: generation_t;
    insert: boolean;
  end;

  insert_t: record
    valid: boolean;
    message: message_t;
    generation: generation_t;
  end;

  retry_t: record
    valid: boolean;
    word: word_t;
    mask: mask_t;
  end;

  macro_t: array [word_t] of array [bit_t] of cell_t;

var
  part: part_t;
  clearing: boolean;
  clear_word: word_t;

  -- input stages and grant
  queue: array [side_t] of queue_t;
  pointer: side_t;
  tie_turn: side_t;
  waited: array [side_t] of wait_t;

  -- lookup pipeline
  ra: lookup_t;
  at_macro: read_stage_t;
  rb: select_stage_t;
  dec: decision_t;
  wq: insert_t;
  memory: array [generation_t] of array [hash_t] of macro_t;
  retry: array [generation_t] of array [hash_t] of retry_t;
  window: array [slot_t] of insert_t;
  active: generation_t;
  timer: timer_t;
  sweep_pending: boolean;
  awaiting_grant: boolean;

  -- sequential filter of the current epoch, in grant order
  reference: array [hash_t] of array [word_t] of mask_t;

-- Hash table: message m sits in word m mod 2 at bit m div 2, so messages
-- 0, 2 and 4 share word 0 and messages 1 and 3 share word 1.
function index_word(m: message_t; h: hash_t): word_t;
begin
  return m % 2;
end;

function index_bit(m: message_t; h: hash_t): bit_t;
begin
  return m / 2;
end;

function same_index(a: message_t; b: message_t; h: hash_t): boolean;
begin
  return index_word(a, h) = index_word(b, h) & index_bit(a, h) = index_bit(b, h);
end;

-- idle entries
procedure drop_event(var e: event_t);
begin
  undefine e;
  e.valid := false;
end;

procedure drop_lookup(var l: lookup_t);
begin
  undefine l;
  l.valid := false;
end;

procedure drop_read_stage(var l: read_stage_t);
begin
  undefine l;
  l.valid := false;
end;

procedure drop_select_stage(var l: select_stage_t);
begin
  undefine l;
  l.valid := false;
end;

procedure drop_decision(var d: decision_t);
begin
  undefine d;
  d.valid := false;
end;

procedure drop_insert(var i: insert_t);
begin
  undefine i;
  i.valid := false;
end;

procedure drop_retry(var r: retry_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_reference();
begin
  for h: hash_t do
    for w: word_t do
      for b: bit_t do
        reference[h][w][b] := false;
      endfor;
    endfor;
  endfor;
end;

-- core reset: every valid bit drops, the macros keep their words
procedure core_reset();
begin
  clearing := true;
  clear_word := 0;

  if part = INPUT_STAGES then
    for s: side_t do
      queue[s].ready := false;
      drop_event(queue[s].fifo[0]);
      drop_event(queue[s].fifo[1]);
      drop_event(queue[s].h1);
      drop_event(queue[s].head);
    endfor;
    pointer := 0;
    tie_turn := 0;
    waited[0] := 0;
    waited[1] := 0;
  else
    drop_lookup(ra);
    drop_read_stage(at_macro);
    drop_select_stage(rb);
    drop_decision(dec);
    drop_insert(wq);
    for g: generation_t do
      for h: hash_t do
        drop_retry(retry[g][h]);
      endfor;
    endfor;
    for k: slot_t do
      drop_insert(window[k]);
    endfor;
    active := 0;
    undefine timer;
    sweep_pending := false;
    awaiting_grant := false;
    clear_reference();
  endif;
end;

function waiting_age_max(): age_t;
var
  oldest: age_t;
begin
  oldest := 0;
  for s: side_t do
    if queue[s].head.valid & queue[s].head.age > oldest then
      oldest := queue[s].head.age;
    endif;
    if queue[s].h1.valid & queue[s].h1.age > oldest then
      oldest := queue[s].h1.age;
    endif;
    for k: 0..1 do
      if queue[s].fifo[k].valid & queue[s].fifo[k].age > oldest then
        oldest := queue[s].fifo[k].age;
      endif;
    endfor;
  endfor;
  return oldest;
end;

function waiting_age_min(): age_t;
var
  youngest: age_t;
begin
  youngest := AGE_MAX;
  for s: side_t do
    if queue[s].head.valid & queue[s].head.age < youngest then
      youngest := queue[s].head.age;
    endif;
    if queue[s].h1.valid & queue[s].h1.age < youngest then
      youngest := queue[s].h1.age;
    endif;
    for k: 0..1 do
      if queue[s].fifo[k].valid & queue[s].fifo[k].age < youngest then
        youngest := queue[s].fifo[k].age;
      endif;
    endfor;
  endfor;
  if youngest = AGE_MAX then
    return 0;
  endif;
  return youngest;
end;

-- tag compare of the block: (tag_other - tag_this) mod 16 in 1..7
function older(this: age_t; other: age_t): boolean;
var
  difference: 0..15;
begin
  difference := (this + 16 - other) % 16;
  return difference >= 1 & difference <= 7;
end;

function reference_hit(m: message_t): boolean;
begin
  return forall h: hash_t do reference[h][index_word(m, h)][index_bit(m, h)] endforall;
end;

procedure age_event(var e: event_t);
begin
  if e.valid then
    assert e.age < AGE_MAX "age beyond the range of the model";
    e.age := e.age + 1;
  endif;
end;

procedure rebase_event(var e: event_t; youngest: age_t);
begin
  if e.valid then
    e.age := e.age - youngest;
  endif;
end;

-- core_clk edge at the input stages and the grant
procedure input_edge(ig_input: key_input_t; eg_input: key_input_t; stall: boolean);
var
  granted: array [side_t] of boolean;
  held: array [side_t] of boolean;
  winner: side_t;
  oldest: age_t;
  youngest: age_t;
  accepted: array [side_t] of boolean;
  any_accept: boolean;
  head_free: boolean;
  h1_free: boolean;
  input: key_input_t;
  count: 0..2;
begin
  -- grant
  granted[0] := false;
  granted[1] := false;
  if !stall & (queue[0].head.valid | queue[1].head.valid) then
    oldest := waiting_age_max();

    if queue[0].head.valid & queue[1].head.valid then
      assert queue[0].head.age <= queue[1].head.age + 7 & queue[1].head.age <= queue[0].head.age + 7 "head tags 8 or more apart";
      if queue[0].head.age = queue[1].head.age then
        winner := pointer;
        pointer := 1 - pointer;
      elsif older(queue[0].head.age, queue[1].head.age) then
        winner := 0;
      else
        winner := 1;
      endif;

      -- equal messages merge, the winner is the reported copy
      if queue[0].head.key = queue[1].head.key then
        granted[0] := true;
        granted[1] := true;
      else
        granted[winner] := true;
      endif;

      if queue[0].head.age = queue[1].head.age then
        assert winner = tie_turn "tie not decided by round robin";
        tie_turn := 1 - tie_turn;
      endif;
    elsif queue[0].head.valid then
      winner := 0;
      granted[0] := true;
    else
      winner := 1;
      granted[1] := true;
    endif;

    assert queue[winner].head.age = oldest "grant out of acceptance order";
  endif;

  for s: side_t do
    held[s] := queue[s].head.valid & !granted[s];
  endfor;

  -- handshakes
  any_accept := false;
  for s: side_t do
    if s = 0 then
      input := ig_input;
    else
      input := eg_input;
    endif;
    accepted[s] := input > 0 & queue[s].ready;
    if accepted[s] then
      any_accept := true;
    endif;
  endfor;

  -- head, h1 and the two-entry buffer
  for s: side_t do
    head_free := !queue[s].head.valid | granted[s];
    h1_free := !queue[s].h1.valid | head_free;

    if head_free then
      if queue[s].h1.valid then
        queue[s].head := queue[s].h1;
      else
        drop_event(queue[s].head);
      endif;
    endif;

    if h1_free then
      if queue[s].fifo[0].valid then
        queue[s].h1 := queue[s].fifo[0];
        queue[s].fifo[0] := queue[s].fifo[1];
        drop_event(queue[s].fifo[1]);
      else
        drop_event(queue[s].h1);
      endif;
    endif;

    if any_accept then
      age_event(queue[s].head);
      age_event(queue[s].h1);
      age_event(queue[s].fifo[0]);
      age_event(queue[s].fifo[1]);
    endif;

    if s = 0 then
      input := ig_input;
    else
      input := eg_input;
    endif;
    if accepted[s] then
      assert !queue[s].fifo[1].valid "input buffer overflow";
      if queue[s].fifo[0].valid then
        queue[s].fifo[1].valid := true;
        queue[s].fifo[1].key := input - 1;
        queue[s].fifo[1].age := 0;
      else
        queue[s].fifo[0].valid := true;
        queue[s].fifo[0].key := input - 1;
        queue[s].fifo[0].age := 0;
      endif;
    endif;
  endfor;

  -- head wait, in unstalled edges
  for s: side_t do
    if !held[s] then
      waited[s] := 0;
    elsif !stall then
      assert waited[s] < WAIT_BOUND "a head loses more unstalled edges than the other side holds events";
      waited[s] := waited[s] + 1;
    endif;
  endfor;

  -- Only tag differences reach the grant, so the ages are shifted to
  -- make the youngest waiting event age 0.
  youngest := waiting_age_min();
  for s: side_t do
    rebase_event(queue[s].head, youngest);
    rebase_event(queue[s].h1, youngest);
    rebase_event(queue[s].fifo[0], youngest);
    rebase_event(queue[s].fifo[1], youngest);
  endfor;

  -- clear after reset
  if clearing then
    if clear_word = WORDS - 1 then
      clearing := false;
      undefine clear_word;
    else
      clear_word := clear_word + 1;
    endif;
  endif;

  -- ready flops: a free entry at the next edge even without a pop
  for s: side_t do
    count := 0;
    for k: 0..1 do
      if queue[s].fifo[k].valid then
        count := count + 1;
      endif;
    endfor;
    queue[s].ready := !clearing & count <= 1;
  endfor;
end;

-- core_clk edge in the lookup pipeline: registers and macros
procedure pipeline_edge();
var
  new_macro: read_stage_t;
  new_rb: select_stage_t;
  new_dec: decision_t;
  new_wq: insert_t;
  next_retry: array [generation_t] of array [hash_t] of retry_t;
  next_memory: array [generation_t] of array [hash_t] of macro_t;

  dec_insert: boolean;
  hit: boolean;

  read_valid: boolean;
  read_word: word_t;
  wq_here: boolean;
  wq_word: word_t;
  wq_bit: bit_t;
  write_valid: boolean;
  write_word: word_t;
  write_mask: mask_t;

  sweep_active: boolean;
  sweep_first: boolean;
  sweep_last: boolean;
  sweep_word: word_t;
  sweep_generation: generation_t;

  word: word_t;
  position: bit_t;
  cell: cell_t;
begin
  -- test of the lookup in rb against its M-1 match
  dec_insert := dec.valid & dec.insert;
  if rb.valid then
    hit := forall h: hash_t do rb.seen[h] | (rb.pending_previous[h] & dec_insert) endforall;
    assert !(rb.expect_hit & !hit) "lost insert: a lookup misses bits set earlier in its epoch";
    assert !(!rb.expect_hit & hit) "stale hit: a lookup hits on bits its epoch never set";
    new_dec.valid := true;
    new_dec.message := rb.message;
    new_dec.generation := rb.generation;
    new_dec.insert := !hit;
  else
    drop_decision(new_dec);
  endif;

  -- insert request
  if dec_insert then
    new_wq.valid := true;
    new_wq.message := dec.message;
    new_wq.generation := dec.generation;
  else
    drop_insert(new_wq);
  endif;

  -- sweeper position at this edge
  sweep_active := false;
  sweep_first := false;
  sweep_last := false;
  if !clearing & sweep_pending then
    if timer + 1 >= SWEEP_START & timer + 1 < SWEEP_START + WORDS then
      sweep_active := true;
      sweep_word := timer + 1 - SWEEP_START;
      sweep_generation := 1 - active;
      sweep_first := sweep_word = 0;
      sweep_last := sweep_word = WORDS - 1;
    endif;
  endif;

  -- write port of each macro: the retry entry first, then the new insert
  for g: generation_t do
    for h: hash_t do
      next_memory[g][h] := memory[g][h];
      next_retry[g][h] := retry[g][h];

      read_valid := ra.valid & ra.generation = g;
      if read_valid then
        read_word := index_word(ra.message, h);
      endif;

      wq_here := wq.valid & wq.generation = g;
      if wq_here then
        wq_word := index_word(wq.message, h);
        wq_bit := index_bit(wq.message, h);
      endif;

      write_valid := false;
      if retry[g][h].valid & !(read_valid & retry[g][h].word = read_word) then
        write_valid := true;
        write_word := retry[g][h].word;
        write_mask := retry[g][h].mask;
        if wq_here & wq_word = retry[g][h].word then
          write_mask[wq_bit] := true;
          drop_retry(next_retry[g][h]);
        elsif wq_here then
          next_retry[g][h].word := wq_word;
          for b: bit_t do
            next_retry[g][h].mask[b] := b = wq_bit;
          endfor;
        else
          drop_retry(next_retry[g][h]);
        endif;
      elsif retry[g][h].valid then
        if wq_here & wq_word = retry[g][h].word then
          next_retry[g][h].mask[wq_bit] := true;
        elsif wq_here then
          write_valid := true;
          write_word := wq_word;
          for b: bit_t do
            write_mask[b] := b = wq_bit;
          endfor;
        endif;
      elsif wq_here then
        if read_valid & wq_word = read_word then
          next_retry[g][h].valid := true;
          next_retry[g][h].word := wq_word;
          for b: bit_t do
            next_retry[g][h].mask[b] := b = wq_bit;
          endfor;
        else
          write_valid := true;
          write_word := wq_word;
          for b: bit_t do
            write_mask[b] := b = wq_bit;
          endfor;
        endif;
      endif;

      if write_valid then
        assert !(read_valid & write_word = read_word) "insert write meets a read of its word";
        for b: bit_t do
          if write_mask[b] then
            next_memory[g][h][write_word][b] := ONE;
          endif;
        endfor;
      endif;

      if sweep_active & sweep_generation = g then
        assert !write_valid "sweeper and an insert on one write port";
        assert !next_retry[g][h].valid "insert still in the retry register at the sweep";
        assert !(read_valid & sweep_word = read_word) "sweeper write meets a read of its word";
        for b: bit_t do
          next_memory[g][h][sweep_word][b] := ZERO;
        endfor;
      endif;

      if clearing then
        assert !write_valid "clear and an insert on one write port";
        for b: bit_t do
          next_memory[g][h][clear_word][b] := ZERO;
        endfor;
      endif;
    endfor;
  endfor;

  -- read, retry bit and forward matches of the lookup in ra
  if ra.valid then
    new_macro.valid := true;
    new_macro.message := ra.message;
    new_macro.generation := ra.generation;
    new_macro.expect_hit := ra.expect_hit;
    for h: hash_t do
      word := index_word(ra.message, h);
      position := index_bit(ra.message, h);
      cell := memory[ra.generation][h][word][position];
      assert cell != UNKNOWN "read of an unwritten word";
      new_macro.seen[h] := cell = ONE;

      if next_retry[ra.generation][h].valid & next_retry[ra.generation][h].word = word & next_retry[ra.generation][h].mask[position] then
        new_macro.seen[h] := true;
      endif;

      for k: slot_t do
        if window[k].valid & window[k].generation = ra.generation & same_index(window[k].message, ra.message, h) then
          new_macro.seen[h] := true;
        endif;
      endfor;

      if dec_insert & dec.generation = ra.generation & same_index(dec.message, ra.message, h) then
        new_macro.seen[h] := true;
      endif;

      new_macro.pending_rb[h] := rb.valid & rb.generation = ra.generation & same_index(rb.message, ra.message, h);
      new_macro.pending_macro[h] := at_macro.valid & at_macro.generation = ra.generation & same_index(at_macro.message, ra.message, h);

      -- a pending match under a set bit cannot change the test
      if new_macro.seen[h] then
        new_macro.pending_rb[h] := false;
        new_macro.pending_macro[h] := false;
      endif;
    endfor;
  else
    drop_read_stage(new_macro);
  endif;

  -- bit select register, the M-2 match qualified by its decision
  if at_macro.valid then
    new_rb.valid := true;
    new_rb.message := at_macro.message;
    new_rb.generation := at_macro.generation;
    new_rb.expect_hit := at_macro.expect_hit;
    for h: hash_t do
      new_rb.seen[h] := at_macro.seen[h] | (at_macro.pending_rb[h] & dec_insert);
      new_rb.pending_previous[h] := at_macro.pending_macro[h] & !new_rb.seen[h];
    endfor;
  else
    drop_select_stage(new_rb);
  endif;

  -- window invalidation at sweep start, then the push from dec
  if sweep_first then
    for k: slot_t do
      if window[k].valid & window[k].generation = sweep_generation then
        drop_insert(window[k]);
      endif;
    endfor;
  endif;
  if dec_insert then
    for i := 0 to WINDOW_DEPTH - 2 do
      window[WINDOW_DEPTH - 1 - i] := window[WINDOW_DEPTH - 2 - i];
    endfor;
    window[0].valid := true;
    window[0].message := dec.message;
    window[0].generation := dec.generation;
  endif;

  -- pipeline registers
  wq := new_wq;
  dec := new_dec;
  rb := new_rb;
  at_macro := new_macro;
  drop_lookup(ra);
  memory := next_memory;
  retry := next_retry;
  if sweep_last then
    sweep_pending := false;
  endif;
  awaiting_grant := true;
end;

-- the same edge: grant into ra, with 0 for a bubble, and the epoch
-- controller, which may swap once the floor has passed
procedure pipeline_grant(grant: input_t; swap: boolean);
begin
  -- granted lookup, with the result of a sequential filter
  if grant > 0 then
    ra.valid := true;
    ra.message := grant - 1;
    ra.generation := active;
    ra.expect_hit := reference_hit(grant - 1);
    if !ra.expect_hit then
      for h: hash_t do
        reference[h][index_word(grant - 1, h)][index_bit(grant - 1, h)] := true;
      endfor;
    endif;
  endif;

  -- clear after reset, epoch timer, swap
  if clearing then
    if clear_word = WORDS - 1 then
      clearing := false;
      undefine clear_word;
      timer := 0;
    else
      clear_word := clear_word + 1;
    endif;
  else
    if swap then
      active := 1 - active;
      timer := 0;
      sweep_pending := true;
      clear_reference();
    elsif timer < TIMER_MAX then
      timer := timer + 1;
    endif;
  endif;
  awaiting_grant := false;
end;

-- The input stages and the lookup pipeline meet only in the grant stream.
-- One input stage alone can grant any message at any edge, with bubbles
-- from the credit stall, so the pipeline is driven by a free stream of
-- lookups instead of by the queues. Each start state checks one part,
-- and the two state spaces add instead of multiplying.
startstate "input stages after core reset"
begin
  part := INPUT_STAGES;
  undefine ra;
  undefine at_macro;
  undefine rb;
  undefine dec;
  undefine wq;
  undefine memory;
  undefine retry;
  undefine window;
  undefine active;
  undefine timer;
  undefine sweep_pending;
  undefine awaiting_grant;
  undefine reference;
  core_reset();
end;

startstate "lookup pipeline after core reset, macros unwritten"
begin
  part := LOOKUP_PIPELINE;
  undefine queue;
  undefine pointer;
  undefine tie_turn;
  undefine waited;
  for g: generation_t do
    for h: hash_t do
      for w: word_t do
        for b: bit_t do
          memory[g][h][w][b] := UNKNOWN;
        endfor;
      endfor;
    endfor;
  endfor;
  core_reset();
end;

ruleset ig_input: key_input_t; eg_input: key_input_t; stall: boolean do
  rule "core_clk edge at the input stages"
    part = INPUT_STAGES &
    (ig_input > 0 -> queue[0].ready) &
    (eg_input > 0 -> queue[1].ready) &
    (stall -> (queue[0].head.valid | queue[1].head.valid))
  ==>
  begin
    input_edge(ig_input, eg_input, stall);
  end;
end;

-- A pipeline edge takes two firings: the registers move, then the grant
-- and the epoch controller's choice land. The first firing has no inputs,
-- so its work is done once per state instead of once per choice.
rule "core_clk edge in the lookup pipeline"
  part = LOOKUP_PIPELINE & !awaiting_grant
==>
begin
  pipeline_edge();
end;

ruleset grant: input_t; swap: boolean do
  rule "grant and epoch at the same edge"
    part = LOOKUP_PIPELINE & awaiting_grant &
    (grant > 0 -> !clearing) &
    (swap -> (!clearing & timer >= EPOCH_MIN - 1))
  ==>
  begin
    pipeline_grant(grant, swap);
  end;
end;

rule "core reset"
  part = INPUT_STAGES | !awaiting_grant
==>
begin
  core_reset();
end;

invariant "the oldest waiting event is at a head"
  part = INPUT_STAGES ->
    forall s: side_t do
      (!queue[s].head.valid & queue[1 - s].head.valid) ->
        ((queue[s].h1.valid -> queue[s].h1.age < queue[1 - s].head.age) &
         (queue[s].fifo[0].valid -> queue[s].fifo[0].age < queue[1 - s].head.age))
    endforall;

invariant "window entries of the active generation are inserts of this epoch"
  part = LOOKUP_PIPELINE ->
    forall k: slot_t do
      (window[k].valid & window[k].generation = active) ->
        forall h: hash_t do
          reference[h][index_word(window[k].message, h)][index_bit(window[k].message, h)]
        endforall
    endforall;

invariant "no window entry of a generation the sweeper has started on"
  part = LOOKUP_PIPELINE ->
    forall k: slot_t do
      (window[k].valid & window[k].generation != active) ->
        (!clearing & sweep_pending & timer < SWEEP_START)
    endforall;

invariant "the active macros and retry registers hold only this epoch's inserts"
  (part = LOOKUP_PIPELINE & !clearing) ->
    forall h: hash_t do
      (forall w: word_t do
        forall b: bit_t do
          memory[active][h][w][b] = ONE -> reference[h][w][b]
        endforall
      endforall) &
      (retry[active][h].valid ->
        forall b: bit_t do
          retry[active][h].mask[b] -> reference[h][retry[active][h].word][b]
        endforall)
    endforall;
