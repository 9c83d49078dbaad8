const
  QUEUES : 2;
  ENTRIES : 4;
  PER_BANK : 2;                       -- entries 0 and 1 in bank 0, 2 and 3 in bank 1
  FREE_EDGE : 2;                      -- edge after the grant at which the entry is freed, 2 or 3 (3 when steered)

  -- LINK WORD SCHEME
  -- false: one link macro per bank, one pending word per queue whose next is the
  -- tail, claimed by an arriving flit, else written by a round robin.
  -- true: the link macro of an entry is its bank, swapped on odd entries; an
  -- arriving flit writes the old tail's word, or when that macro is read, the
  -- pending word, and the old tail's word becomes pending; with no read both
  -- words are written; a new entry avoids the link macro of the word left pending.
  STEERED : false;

  -- RULE SWITCHES
  -- Each switch set to false drops one rule, and the model must then fail. The
  -- first three give the rules as they stood before the reviews.
  WRITE_CLAIM : true;                 -- false: the round robin alone picks the word to write
  SOURCE_AT_EDGE3 : true;             -- false: the tail test of the word source is made at edge 1
  WRITE_WORD_SOURCE : true;           -- false: three word sources (pending, tail, macro)
  AVOID_PENDING_MACRO : true;         -- steered only; false: a new entry may share the pending word's macro
  PARITY_PER_BANK : true;             -- steered only; false: the earlier allocator, one parity preference
                                      -- for both banks and both parities ready in every cycle

type
  queue_t : 0..QUEUES-1;
  entry_t : 0..ENTRIES-1;
  bank_t : 0..1;
  slot_t : 0..PER_BANK-1;
  choice_t : 0..QUEUES;               -- QUEUES stands for none
  parity_t : 0..1;

  stage_t : record
    valid : boolean;
    queue : queue_t;
    entry : entry_t;
    tail_at_edge1 : boolean;          -- only without SOURCE_AT_EDGE3
    read_valid : boolean;             -- third stage: sideband word read at edge 2
    read_next : entry_t;
  end;

  word_write_t : record
    valid : boolean;
    entry : entry_t;
    next : entry_t;
    current : boolean;                -- false for the word of an entry already read
  end;

  data_write_t : record
    valid : boolean;
    entry : entry_t;
  end;

  queue_regs_t : record
    has_head : boolean;
    head : entry_t;
    tail : entry_t;
    has_pending : boolean;
    pending : entry_t;                -- its word is {pending, pending_next}
    pending_next : entry_t;
  end;

var
  -- FREE BITMAP AND MACROS
  free : array [entry_t] of boolean;
  data_written : array [entry_t] of boolean;
  word_valid : array [entry_t] of boolean;   -- sideband word written since allocation
  word_next : array [entry_t] of entry_t;

  -- QUEUE STATE
  queues : array [queue_t] of queue_regs_t;

  -- ALLOCATOR, STEERED MACROS
  -- At two entries per bank each bank holds one entry of each parity, so the ready
  -- register of a bank and parity is a flag on that entry.
  ready : array [entry_t] of boolean;
  prefer_bank : bank_t;
  prefer_parity : array [bank_t] of parity_t;  -- bank 0's alone when shared

  -- REGISTERED WRITES, TO THE MACROS AT THE NEXT EDGE
  data_write : data_write_t;
  word_write : array [bank_t] of word_write_t;   -- port register of each link macro

  -- DEQUEUE PIPELINE, GRANT AT EDGE 0
  stage1 : stage_t;
  stage2 : stage_t;
  stage3 : stage_t;

  -- INGRESS BUFFER HEAD
  waiting : choice_t;

  -- CHECKER: EACH QUEUE AS A LIST OF ENTRIES IN ARRIVAL ORDER
  ghost_has_head : array [queue_t] of boolean;
  ghost_head : array [queue_t] of entry_t;
  ghost_tail : array [queue_t] of entry_t;
  ghost_next : array [entry_t] of entry_t;
  ghost_has_next : array [entry_t] of boolean;


-- HELPERS

function bank(e : entry_t) : bank_t;
begin
  return e / PER_BANK;
end;

function link_macro(e : entry_t) : bank_t;
begin
  if STEERED then
    return (bank(e) + e % 2) % 2;
  else
    return bank(e);
  end;
end;

function entry_of(b : bank_t; p : parity_t) : entry_t;
begin
  return b * PER_BANK + p;
end;

-- Parity whose entries of bank b lie outside link macro m.
function parity_outside(b : bank_t; m : bank_t) : parity_t;
begin
  return (b + m + 1) % 2;
end;

function has_free(b : bank_t) : boolean;
begin
  return exists i : 0..PER_BANK-1 do free[b * PER_BANK + i] endexists;
end;

function pick_free(b : bank_t; first : slot_t) : entry_t;
begin
  for offset := 0 to PER_BANK - 1 do
    if free[b * PER_BANK + (first + offset) % PER_BANK] then
      return b * PER_BANK + (first + offset) % PER_BANK;
    end;
  end;
  error "no free entry";
end;

function busy(q : queue_t) : boolean;
begin
  return (stage1.valid & stage1.queue = q)
       | (stage2.valid & stage2.queue = q)
       | (stage3.valid & stage3.queue = q);
end;

function eligible(q : queue_t) : boolean;
begin
  return queues[q].has_head
       & !busy(q)
       & data_written[queues[q].head];
end;

function in_ghost_list(e : entry_t) : boolean;
var found : boolean;
var at : entry_t;
var more : boolean;
begin
  found := false;
  for q : queue_t do
    more := ghost_has_head[q];
    if more then
      at := ghost_head[q];
    end;
    for step := 1 to ENTRIES do
      if more then
        if at = e then
          found := true;
        end;
        more := ghost_has_next[at];
        if more then
          at := ghost_next[at];
        end;
      end;
    end;
  end;
  return found;
end;

function awaiting_read(e : entry_t) : boolean;
begin
  return (stage1.valid & stage1.entry = e) | (stage2.valid & stage2.entry = e);
end;

function awaiting_release(e : entry_t) : boolean;
begin
  return awaiting_read(e) | (FREE_EDGE = 3 & stage3.valid & stage3.entry = e);
end;

procedure set_word(var write : word_write_t; e : entry_t; next : entry_t; current : boolean);
begin
  assert !write.valid "two words written in one link macro";
  write.valid := true;
  write.entry := e;
  write.next := next;
  write.current := current;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ghost_enqueue(q : queue_t; e : entry_t);
begin
  ghost_has_next[e] := false;
  undefine ghost_next[e];
  if ghost_has_head[q] then
    ghost_has_next[ghost_tail[q]] := true;
    ghost_next[ghost_tail[q]] := e;
  else
    ghost_has_head[q] := true;
    ghost_head[q] := e;
  end;
  ghost_tail[q] := e;
end;

procedure ghost_dequeue(q : queue_t);
var h : entry_t;
begin
  h := ghost_head[q];
  if ghost_has_next[h] then
    ghost_head[q] := ghost_next[h];
  else
    ghost_has_head[q] := false;
    undefine ghost_head[q];
    undefine ghost_tail[q];
  end;
  ghost_has_next[h] := false;
  undefine ghost_next[h];
end;


-- START

startstate
begin
  for e : entry_t do
    free[e] := true;
    data_written[e] := false;
    word_valid[e] := false;
    undefine word_next[e];
    ghost_has_next[e] := false;
    undefine ghost_next[e];
  end;
  for q : queue_t do
    undefine queues[q];
    queues[q].has_head := false;
    queues[q].has_pending := false;
    ghost_has_head[q] := false;
    undefine ghost_head[q];
    undefine ghost_tail[q];
  end;
  undefine data_write;
  data_write.valid := false;
  for m : bank_t do
    undefine word_write[m];
    word_write[m].valid := false;
  end;
  for e : entry_t do
    ready[e] := false;
  end;
  prefer_bank := 0;
  for b : bank_t do
    prefer_parity[b] := 0;
  end;
  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  waiting := QUEUES;
end;


-- ONE CLOCK EDGE
-- arrival: queue of a new flit entering the ingress buffer head, or none
-- grant: queue granted at this edge, or none
-- prefer: bank for the flit when neither bank is read at the write edge
-- slot: first entry tried within the bank, so that every free-entry pick is covered
-- word_pick: queue whose pending word is written when no flit claims the write,
-- any queue or none, so that every round robin order is covered
-- The last three are choices of the specification's scheme only. With steered
-- macros the bank, the parity and the link writes follow from the registers.

ruleset arrival : choice_t; grant : choice_t; prefer : bank_t; slot : slot_t; word_pick : choice_t do
  rule "clock edge"
    (grant = QUEUES | eligible(grant))
    & (!STEERED | (word_pick = QUEUES & prefer = 0 & slot = 0))
  ==>
  var next_queues : array [queue_t] of queue_regs_t;
  var next_free : array [entry_t] of boolean;
  var next_word_write : array [bank_t] of word_write_t;
  var next_data_write : data_write_t;
  var next_stage1 : stage_t;
  var next_stage3 : stage_t;
  var read_bank_now : bank_t;
  var reading_now : boolean;
  var read_bank_next : bank_t;
  var read_macro_now : bank_t;
  var read_macro_next : bank_t;
  var reading_next : boolean;
  var filled : boolean;
  var tail_blocked : boolean;
  var pending_write : boolean;
  var avoid : boolean;
  var avoid_macro : bank_t;
  var parity : array [bank_t] of parity_t;
  var bank_ok : array [bank_t] of boolean;
  var allocated : boolean;
  var word_entry : entry_t;
  var h : entry_t;
  var q : queue_t;
  var has_successor : boolean;
  var successor : entry_t;
  var stall : boolean;
  var claim : boolean;
  var flit_bank : bank_t;
  var e : entry_t;
  begin
    next_queues := queues;
    next_free := free;
    for m : bank_t do
      undefine next_word_write[m];
      next_word_write[m].valid := false;
    end;
    undefine next_data_write;
    next_data_write.valid := false;
    allocated := false;

    -- BANK RULE
    -- The grant of edge t-2 reads at edge t, and the one of edge t-1 at edge t+1.
    reading_now := stage2.valid;
    if reading_now then
      read_bank_now := bank(stage2.entry);
      read_macro_now := link_macro(stage2.entry);
    end;
    reading_next := stage1.valid;
    if reading_next then
      read_bank_next := bank(stage1.entry);
      read_macro_next := link_macro(stage1.entry);
    end;

    -- MACRO WRITES
    if data_write.valid then
      if reading_now then
        assert bank(data_write.entry) != read_bank_now "flit written in the bank being read";
      end;
      data_written[data_write.entry] := true;
    end;
    for m : bank_t do
      if word_write[m].valid then
        assert link_macro(word_write[m].entry) = m "word written in another link macro";
        if reading_now then
          assert m != read_macro_now "word written in the link macro being read";
        end;
        if word_write[m].current then
          word_valid[word_write[m].entry] := true;
          word_next[word_write[m].entry] := word_write[m].next;
        end;
      end;
    end;

    -- MACRO READ, EDGE 2
    -- With FREE_EDGE 2 the entry goes back to the bitmap here.
    next_stage3 := stage2;
    if stage2.valid then
      h := stage2.entry;
      assert data_written[h] "flit read before its write";
      next_stage3.read_valid := word_valid[h];
      if word_valid[h] then
        next_stage3.read_next := word_next[h];
      else
        undefine next_stage3.read_next;
      end;
      if FREE_EDGE = 2 then
        next_free[h] := true;
      end;
    end;

    -- WORD SOURCE, EDGE 3
    if stage3.valid then
      q := stage3.queue;
      h := stage3.entry;
      if FREE_EDGE = 3 then
        next_free[h] := true;
      end;
      if !SOURCE_AT_EDGE3 & stage3.tail_at_edge1 then
        has_successor := false;
      elsif queues[q].has_pending & queues[q].pending = h then
        has_successor := true;
        successor := queues[q].pending_next;
        next_queues[q].has_pending := false;
        undefine next_queues[q].pending;
        undefine next_queues[q].pending_next;
      elsif queues[q].tail = h then
        has_successor := false;
      elsif WRITE_WORD_SOURCE & word_write[link_macro(h)].valid & word_write[link_macro(h)].entry = h then
        assert word_write[link_macro(h)].current "successor taken from the word of an earlier use";
        has_successor := true;
        successor := word_write[link_macro(h)].next;
      else
        assert stage3.read_valid "successor taken from a word not yet written";
        has_successor := true;
        successor := stage3.read_next;
      end;

      if has_successor then
        assert ghost_has_head[q] & ghost_head[q] = successor "wrong successor";
        next_queues[q].head := successor;
      else
        assert !ghost_has_head[q] "entries lost behind an emptied queue";
        next_queues[q].has_head := false;
        undefine next_queues[q].head;
        if queues[q].tail = h then
          undefine next_queues[q].tail;
        end;
      end;
    end;

    -- PENDING WORD WRITE, ONE LINK MACRO PER BANK
    -- The flit's own queue claims the write. Its pending word is taken as it stood
    -- before this edge, even when this edge's word source has just used it, and a
    -- word in the bank read at the next edge makes the flit wait.
    stall := false;
    claim := false;
    if !STEERED & waiting != QUEUES then
      q := waiting;
      if WRITE_CLAIM & queues[q].has_pending then
        if reading_next & link_macro(queues[q].pending) = read_macro_next then
          stall := true;
        else
          claim := true;
        end;
      end;
    end;
    if claim then
      q := waiting;
    elsif word_pick != QUEUES then
      q := word_pick;
    end;
    if claim | word_pick != QUEUES then
      if queues[q].has_pending
         & !(reading_next & link_macro(queues[q].pending) = read_macro_next) then
        word_entry := queues[q].pending;
        set_word(next_word_write[link_macro(word_entry)], word_entry, queues[q].pending_next,
                 !free[word_entry] & !(stage3.valid & stage3.entry = word_entry));
        if next_queues[q].has_pending & next_queues[q].pending = word_entry then
          next_queues[q].has_pending := false;
          undefine next_queues[q].pending;
          undefine next_queues[q].pending_next;
        end;
      end;
    end;

    -- ALLOCATION, ONE LINK MACRO PER BANK
    -- The flit sees its queue after this edge's word source, and its data is
    -- written at the next edge, outside the bank read then.
    if !STEERED & waiting != QUEUES & !stall then
      if reading_next then
        flit_bank := 1 - read_bank_next;
      elsif has_free(prefer) then
        flit_bank := prefer;
      else
        flit_bank := 1 - prefer;
      end;
      stall := !has_free(flit_bank);
      if !stall then
        e := pick_free(flit_bank, slot);
        allocated := true;
      end;
    end;

    -- LINK WORDS, STEERED MACROS
    -- Taken from the queue as it stood before the edge, as the queue state does.
    avoid := false;
    avoid_macro := 0;
    tail_blocked := false;
    pending_write := false;
    filled := false;
    if STEERED & waiting != QUEUES then
      q := waiting;
      filled := queues[q].has_head;
      tail_blocked := filled & reading_next & link_macro(queues[q].tail) = read_macro_next;
      pending_write := filled & queues[q].has_pending & (tail_blocked | !reading_next);
      if tail_blocked & queues[q].has_pending then
        assert link_macro(queues[q].pending) != read_macro_next
          "pending word to write lies in the link macro being read";
      end;
      avoid := AVOID_PENDING_MACRO & reading_next & filled & (tail_blocked | queues[q].has_pending);
      if tail_blocked then
        avoid_macro := link_macro(queues[q].tail);
      elsif avoid then
        avoid_macro := link_macro(queues[q].pending);
      end;
    end;

    -- ALLOCATION, STEERED MACROS
    -- In a read cycle the flit takes the bank not read, and that bank must have a
    -- ready entry of both parities. With no read the preferred bank takes it on a
    -- ready entry of either parity, else the other bank.
    if STEERED & waiting != QUEUES then
      for b : bank_t do
        if avoid then
          parity[b] := parity_outside(b, avoid_macro);
        elsif !PARITY_PER_BANK then
          parity[b] := prefer_parity[0];
        elsif ready[entry_of(b, prefer_parity[b])] then
          parity[b] := prefer_parity[b];
        else
          parity[b] := 1 - prefer_parity[b];
        end;
        if reading_next | !PARITY_PER_BANK then
          bank_ok[b] := ready[entry_of(b, 0)] & ready[entry_of(b, 1)];
        else
          bank_ok[b] := ready[entry_of(b, 0)] | ready[entry_of(b, 1)];
        end;
      end;
      if reading_next then
        flit_bank := 1 - read_bank_next;
      elsif bank_ok[prefer_bank] then
        flit_bank := prefer_bank;
      else
        flit_bank := 1 - prefer_bank;
      end;
      stall := !bank_ok[flit_bank];

      -- A flit waits only while the bank it must take has no ready entry of a
      -- parity it could use, or in a read cycle lacks one of the two parities.
      if stall then
        assert (!exists i : entry_t do
                   ready[i]
                   & !(reading_next & bank(i) = read_bank_next)
                   & !(avoid & link_macro(i) = avoid_macro)
                 endexists)
               | (reading_next
                  & !(ready[entry_of(1 - read_bank_next, 0)] & ready[entry_of(1 - read_bank_next, 1)]))
          "flit waits while the bank it must take has an entry it could use";
      else
        e := entry_of(flit_bank, parity[flit_bank]);
        assert ready[e] & free[e] "flit takes an entry that is not ready";
        allocated := true;
        if !reading_next then
          prefer_bank := 1 - flit_bank;
        end;
        if PARITY_PER_BANK then
          prefer_parity[flit_bank] := 1 - parity[flit_bank];
        elsif !avoid then
          prefer_parity[0] := 1 - parity[flit_bank];
        end;
      end;
    end;

    -- READY ENTRIES
    -- A ready register reloads from the bitmap before the edge, so a freed entry is
    -- ready one edge after it returns to the bitmap.
    if STEERED then
      for i : entry_t do
        if ready[i] then
          if allocated then
            ready[i] := e != i;
          end;
        else
          ready[i] := free[i];
        end;
      end;
    end;

    -- ENQUEUE
    if allocated then
      q := waiting;
      assert !awaiting_read(e) "entry reused before its read";
      next_free[e] := false;
      data_written[e] := false;
      word_valid[e] := false;
      undefine word_next[e];
      next_data_write.valid := true;
      next_data_write.entry := e;
      ghost_enqueue(q, e);

      -- The old tail's word goes to its own link macro unless that one is read, and
      -- the pending word to the other one when it must be written.
      if STEERED & filled then
        if !tail_blocked then
          word_entry := queues[q].tail;
          set_word(next_word_write[link_macro(word_entry)], word_entry, e,
                   !free[word_entry] & !(stage3.valid & stage3.entry = word_entry));
        end;
        if pending_write then
          word_entry := queues[q].pending;
          set_word(next_word_write[link_macro(word_entry)], word_entry, queues[q].pending_next,
                   !free[word_entry] & !(stage3.valid & stage3.entry = word_entry));
        end;
      end;

      if !next_queues[q].has_head then
        next_queues[q].has_head := true;
        next_queues[q].head := e;
        next_queues[q].has_pending := false;
        undefine next_queues[q].pending;
        undefine next_queues[q].pending_next;
      elsif !STEERED | tail_blocked then
        next_queues[q].has_pending := true;
        next_queues[q].pending := next_queues[q].tail;
        next_queues[q].pending_next := e;
      elsif !reading_next then
        next_queues[q].has_pending := false;
        undefine next_queues[q].pending;
        undefine next_queues[q].pending_next;
      end;
      next_queues[q].tail := e;
    end;

    -- GRANT, EDGE 0
    clear_stage(next_stage1);
    if grant != QUEUES then
      assert ghost_has_head[grant] & ghost_head[grant] = queues[grant].head "grant out of order";
      next_stage1.valid := true;
      next_stage1.queue := grant;
      next_stage1.entry := queues[grant].head;
      ghost_dequeue(grant);
    end;

    -- PIPELINE
    stage3 := next_stage3;
    stage2 := stage1;
    if stage2.valid & !SOURCE_AT_EDGE3 then
      stage2.tail_at_edge1 := queues[stage2.queue].tail = stage2.entry;
    end;
    stage1 := next_stage1;
    queues := next_queues;
    free := next_free;
    data_write := next_data_write;
    word_write := next_word_write;

    -- INGRESS
    if !stall then
      waiting := arrival;
    end;
  end;
end;


-- PROPERTIES

invariant "every entry free, queued or in the dequeue pipeline, exactly once"
  forall e : entry_t do
    (free[e] ? 1 : 0) + (in_ghost_list(e) ? 1 : 0) + (awaiting_release(e) ? 1 : 0) = 1
  endforall;

invariant "a ready entry is free"
  forall e : entry_t do
    ready[e] -> free[e]
  endforall;

invariant "pending word only behind a head and before the tail"
  forall q : queue_t do
    queues[q].has_pending -> (queues[q].has_head & queues[q].pending != queues[q].tail)
  endforall;

invariant "pending word points at the tail, or lies in the other link macro"
  forall q : queue_t do
    queues[q].has_pending ->
      (STEERED ? link_macro(queues[q].pending) != link_macro(queues[q].tail)
               : queues[q].pending_next = queues[q].tail)
  endforall;

liveness "buffer drains"
  waiting = QUEUES
  & !stage1.valid & !stage2.valid & !stage3.valid
  & forall q : queue_t do !ghost_has_head[q] endforall;
