const
  CLASSES : 2;
  SLOTS : 2;                          -- peer buffer entries per class
  SEQ_MOD : 8;                        -- three-bit sequence numbers
  WINDOW_MAX : SEQ_MOD - 1;
  FIFO_DEPTH : 2;
  RESETS : 2;                         -- resets in one run, either domain
  WRITES : 4;                         -- configuration writes after each reset

  -- RULE SWITCHES
  -- Each switch set to false drops one rule or assumption, and the model must
  -- then fail. The first five give the rules as they stood before the reviews.
  LIMIT_ADDS_DIFFERENCE : true;       -- false: a CREDIT_LIMIT write loads credit with the limit
  CLAMP_RETURNS : true;               -- false: a return may lift credit above the limit
  ACK_RANGE_CHECK : true;             -- false: every acknowledgement is taken
  WINDOW_WITHOUT_WRAP : true;         -- false: window space is (window - outstanding) mod 8
  CONFIG_WAITS_FOR_READY : true;      -- false: writes during a link reset are taken and lost
  RECONFIG_WHEN_QUIET : true;         -- false: software reconfigures while stale updates are on the way
  CONFIG_TAKEN_AT_ONCE : true;        -- false: writes wait in a two-entry channel that no reset clears

type
  class_t : 0..CLASSES-1;
  seq_t : 0..SEQ_MOD-1;
  count_t : 1..SLOTS;
  credit_t : -SLOTS..3*SLOTS;
  update_kind_t : enum { CREDIT_RETURN, ACKNOWLEDGE };
  value_t : 0..WINDOW_MAX;

  config_t : record
    is_limit : boolean;
    class : class_t;                  -- limit only
    value : value_t;
  end;

  update_t : record
    kind : update_kind_t;
    class : class_t;                  -- return only
    count : count_t;                  -- return only
    seq : seq_t;                      -- acknowledgement only
  end;

var
  -- RESETS
  core_reset : boolean;
  link_reset : boolean;
  resets_left : 0..RESETS;

  -- CREDIT TABLE
  credit : array [class_t] of credit_t;
  limit : array [class_t] of 0..SLOTS;
  limit_written : array [class_t] of boolean;
  window : 0..WINDOW_MAX;
  window_written : boolean;
  sent : seq_t;
  acked : seq_t;

  -- LINK FIFO
  fifo : array [0..FIFO_DEPTH-1] of update_t;
  fifo_count : 0..FIFO_DEPTH;

  -- PEER
  peer_held : array [class_t] of 0..SLOTS;
  peer_expected : seq_t;
  peer_ack_due : boolean;
  linked : boolean;                   -- peer quiet and restarted since the last reset

  -- CONFIGURATION CHANNEL, ONLY WITHOUT CONFIG_TAKEN_AT_ONCE
  channel : array [0..1] of config_t;
  channel_count : 0..2;

  -- SOFTWARE
  writes_left : 0..WRITES;
  software_limit : array [class_t] of 0..SLOTS;
  software_window : 0..WINDOW_MAX;

  -- CHECKER
  unacked : 0..SEQ_MOD;               -- flits sent since the peer restarted, not yet acknowledged


-- HELPERS

function outstanding() : seq_t;
begin
  return (sent - acked + SEQ_MOD) % SEQ_MOD;
end;

function window_open() : boolean;
begin
  if WINDOW_WITHOUT_WRAP then
    return outstanding() < window;
  else
    return (window - outstanding() + SEQ_MOD) % SEQ_MOD > 0;
  end;
end;

function in_reset() : boolean;
begin
  return core_reset | link_reset;
end;

function eligible(c : class_t) : boolean;
begin
  return !in_reset()
       & limit_written[c]
       & window_written
       & credit[c] > 0
       & window_open();
end;

function returns_in_fifo(c : class_t) : 0..SLOTS * FIFO_DEPTH;
var total : 0..SLOTS * FIFO_DEPTH;
begin
  total := 0;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count then
      if fifo[i].kind = CREDIT_RETURN & fifo[i].class = c then
        total := total + fifo[i].count;
      end;
    end;
  end;
  return total;
end;

function software_open() : boolean;
begin
  return software_window > 0
       & exists c : class_t do software_limit[c] > 0 endexists;
end;

procedure push(update : update_t);
begin
  -- The FIFO is held empty in either reset, so the update is dropped.
  if !in_reset() then
    assert fifo_count < FIFO_DEPTH "link FIFO overflow";
    fifo[fifo_count] := update;
    fifo_count := fifo_count + 1;
  end;
end;

procedure pop();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

procedure clear_table();
begin
  for c : class_t do
    credit[c] := 0;
    limit[c] := 0;
    limit_written[c] := false;
    software_limit[c] := 0;
  end;
  window := 0;
  window_written := false;
  software_window := 0;
  sent := 0;
  acked := 0;
  unacked := 0;
  undefine fifo;
  fifo_count := 0;
  linked := false;
  writes_left := WRITES;
end;

procedure relink();
begin
  peer_expected := 0;
  linked := true;
end;


-- START

startstate
begin
  core_reset := false;
  link_reset := false;
  resets_left := RESETS;
  for c : class_t do
    peer_held[c] := 0;
  end;
  peer_expected := 0;
  peer_ack_due := false;
  undefine channel;
  channel_count := 0;
  clear_table();
  linked := true;
end;


-- GRANT

ruleset c : class_t do
  rule "grant"
    eligible(c) & (c = 0 | !eligible(0))
  ==>
  begin
    assert peer_held[c] < SLOTS "peer buffer overrun";
    if linked then
      assert peer_expected = sent "flit out of sequence at the peer";
    end;
    peer_held[c] := peer_held[c] + 1;
    peer_expected := (peer_expected + 1) % SEQ_MOD;
    peer_ack_due := true;
    credit[c] := credit[c] - 1;
    sent := (sent + 1) % SEQ_MOD;
    assert unacked < SEQ_MOD "sequence numbers wrap inside the window";
    unacked := unacked + 1;
  end;
end;


-- PEER

ruleset c : class_t; k : count_t do
  rule "peer frees slots and returns credit"
    peer_held[c] >= k & fifo_count < FIFO_DEPTH
  ==>
  var update : update_t;
  begin
    peer_held[c] := peer_held[c] - k;
    undefine update;
    update.kind := CREDIT_RETURN;
    update.class := c;
    update.count := k;
    push(update);
  end;
end;

rule "peer acknowledges"
  peer_ack_due & fifo_count < FIFO_DEPTH
==>
var update : update_t;
begin
  undefine update;
  update.kind := ACKNOWLEDGE;
  update.seq := peer_expected;
  push(update);
  peer_ack_due := false;
end;

rule "peer restarts when quiet"
  RECONFIG_WHEN_QUIET
  & !linked
  & fifo_count = 0
  & !peer_ack_due
  & forall c : class_t do peer_held[c] = 0 endforall
==>
begin
  relink();
end;


-- LINK UPDATES

rule "take credit return"
  !in_reset() & fifo_count > 0 & fifo[0].kind = CREDIT_RETURN
==>
var c : class_t;
var sum : credit_t;
begin
  c := fifo[0].class;
  sum := credit[c] + fifo[0].count;
  if sum > limit[c] then
    assert !linked "credit return beyond the limit";
    if CLAMP_RETURNS then
      sum := limit[c];
    end;
  end;
  credit[c] := sum;
  pop();
end;

rule "take acknowledgement"
  !in_reset() & fifo_count > 0 & fifo[0].kind = ACKNOWLEDGE
==>
var distance : seq_t;
begin
  distance := (fifo[0].seq - acked + SEQ_MOD) % SEQ_MOD;
  if distance >= 1 & distance <= outstanding() then
    assert unacked >= distance "acknowledgement of a flit never sent";
    unacked := unacked - distance;
    acked := fifo[0].seq;
  else
    assert !linked "acknowledgement outside the window";
    if !ACK_RANGE_CHECK then
      acked := fifo[0].seq;
    end;
  end;
  pop();
end;


-- CONFIGURATION
-- A write that arrives while the credit table is held in a link reset is lost.

procedure apply_write(write : config_t);
begin
  if !link_reset then
    if write.is_limit then
      if LIMIT_ADDS_DIFFERENCE then
        credit[write.class] := credit[write.class] + write.value - limit[write.class];
      else
        credit[write.class] := write.value;
      end;
      limit[write.class] := write.value;
      limit_written[write.class] := true;
    else
      window := write.value;
      window_written := true;
    end;
  end;
end;

function config_ready() : boolean;
begin
  return !core_reset & (!link_reset | !CONFIG_WAITS_FOR_READY);
end;

ruleset is_limit : boolean; c : class_t; value : value_t do
  rule "software writes configuration"
    writes_left > 0
    & (is_limit -> value <= SLOTS)
    & (!is_limit -> c = 0)
    & (linked | !RECONFIG_WHEN_QUIET)
    & (CONFIG_TAKEN_AT_ONCE ? config_ready() : channel_count < 2)
  ==>
  var write : config_t;
  begin
    writes_left := writes_left - 1;
    if !linked then
      relink();
    end;
    undefine write;
    write.is_limit := is_limit;
    write.value := value;
    if is_limit then
      write.class := c;
      software_limit[c] := value;
    else
      software_window := value;
    end;
    if CONFIG_TAKEN_AT_ONCE then
      apply_write(write);
    else
      channel[channel_count] := write;
      channel_count := channel_count + 1;
    end;
  end;
end;

rule "partition takes configuration"
  channel_count > 0 & config_ready()
==>
begin
  apply_write(channel[0]);
  channel[0] := channel[1];
  undefine channel[1];
  channel_count := channel_count - 1;
end;


-- RESETS

rule "assert core reset"
  !core_reset & resets_left > 0
==>
begin
  core_reset := true;
  resets_left := resets_left - 1;
  clear_table();
end;

rule "release core reset"
  core_reset
==>
begin
  core_reset := false;
end;

rule "assert link reset"
  !link_reset & resets_left > 0
==>
begin
  link_reset := true;
  resets_left := resets_left - 1;
  clear_table();
end;

rule "release link reset"
  link_reset
==>
begin
  link_reset := false;
end;


-- PROPERTIES

invariant "credit conserved"
  linked ->
    forall c : class_t do
      credit[c] + peer_held[c] + returns_in_fifo(c) = limit[c]
    endforall;

invariant "peer buffer bound"
  forall c : class_t do peer_held[c] <= SLOTS endforall;

invariant "window matches the flits in flight"
  linked -> unacked = outstanding();

invariant "credit within its limit"
  forall c : class_t do credit[c] <= limit[c] endforall;

-- After the last reset and write, a destination that software opened must be granted again.
liveness "configured destination progresses"
  resets_left > 0
  | writes_left > 0
  | !software_open()
  | exists c : class_t do eligible(c) endexists;
