-- ============================================================================
-- rx_tracker_pipe.m : receive tracker, cycle by cycle
-- ============================================================================

-- The tracker of one source as the RTL builds it, one rule firing per clock
-- cycle. Each lane presents a header, holds it while chk_wait is high and
-- streams an accepted fragment until its done pulse. The release register
-- feeds a deaggregator whose ready is free. The reorder timer is an expiry
-- that may come in any cycle. Window 2 and 6 sequence numbers stand for 8 and
-- 4,096, and the link is the one of the message model with one fragment in
-- flight a channel and no duplicates (a duplicate meets the same present bit
-- as in the message model). Receiver resets are left to the message model.

const
  WINDOW    : 2;
  SEQS      : 6;
  DEPTH     : 1;
  LAG       : WINDOW;
  RESTARTS  : 1;
  RX_RESETS : 0;

type
  seq_t     : 0..SEQS-1;
  slot_t    : 0..WINDOW-1;
  channel_t : 0..1;
  depth_t   : 0..DEPTH-1;
  count_t   : 0..DEPTH;
  life_t    : 0..RESTARTS;
  age_t     : 0..2*SEQS-1;

  fragment_t : record
    seq     : seq_t;
    restart : boolean;
    single  : boolean;
    life    : life_t;
    age     : age_t;
  end;

  channel_state_t : record
    count : count_t;
    queue : array [depth_t] of fragment_t;
  end;

  -- a parked header waits for the base to be released and is not checked
  lane_phase_t : enum { idle, header, parked, payload };

  lane_t : record
    phase : lane_phase_t;
    frag  : fragment_t;
    slot  : slot_t;
  end;

  -- What the lane's record holds, for the deaggregator's checks.
  record_t : record
    present : boolean;
    done    : boolean;
    frag    : fragment_t;
  end;

  release_t : record
    valid   : boolean;
    slot    : slot_t;
    discard : boolean;
    held    : array [channel_t] of record_t;
  end;

  -- lane input each cycle: nothing or the next fragment
  take_t : enum { none, next };

var
  tx_seq     : seq_t;
  tx_age     : age_t;
  tx_life    : life_t;
  tx_fresh   : boolean;
  link       : array [channel_t] of channel_state_t;

  lane       : array [channel_t] of lane_t;

  -- tracker tables
  synced     : boolean;
  base       : seq_t;
  table      : array [slot_t] of array [channel_t] of record_t;
  single     : array [slot_t] of boolean;
  flush      : boolean;
  expired    : boolean;
  rel        : release_t;
  rx_resets  : 0..RX_RESETS;

  last_valid : boolean;
  last_life  : life_t;
  last_age   : age_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(a : seq_t; b : seq_t) : seq_t;
begin
  return (a - b + SEQS) % SEQS;
end;

function slot_of(s : seq_t) : slot_t;
begin
  return s % WINDOW;
end;

function behind(age : age_t) : age_t;
begin
  return (tx_age - age + 2*SEQS) % (2*SEQS);
end;

function holds_any() : boolean;
begin
  for s : slot_t do
    for c : channel_t do
      if table[s][c].present then
        return true;
      end;
    end;
  end;
  return false;
end;

function slot_done(s : slot_t) : boolean;
begin
  return (!table[s][0].present | table[s][0].done)
       & (!table[s][1].present | table[s][1].done);
end;

function slot_empty(s : slot_t) : boolean;
begin
  return !table[s][0].present & !table[s][1].present;
end;

function base_complete() : boolean;
var s : slot_t;
begin
  s := slot_of(base);
  return slot_done(s)
       & ((table[s][0].present & table[s][1].present)
          | (single[s] & !slot_empty(s)));
end;

function in_flight_of(life : life_t) : boolean;
begin
  for c : channel_t do
    for i : depth_t do
      if i < link[c].count & link[c].queue[i].life = life then
        return true;
      end;
    end;
    if lane[c].phase != idle & lane[c].frag.life = life then
      return true;
    end;
  end;
  for s : slot_t do
    for c : channel_t do
      if table[s][c].present & table[s][c].frag.life = life then
        return true;
      end;
    end;
  end;
  if rel.valid then
    for c : channel_t do
      if rel.held[c].present & rel.held[c].frag.life = life then
        return true;
      end;
    end;
  end;
  return false;
end;

function oldest_in_flight() : age_t;
var oldest : age_t;
begin
  oldest := 0;
  for c : channel_t do
    for i : depth_t do
      if i < link[c].count & link[c].queue[i].life = tx_life then
        if behind(link[c].queue[i].age) > oldest then
          oldest := behind(link[c].queue[i].age);
        end;
      end;
    end;
    if (lane[c].phase = header | lane[c].phase = parked) & lane[c].frag.life = tx_life then
      if behind(lane[c].frag.age) > oldest then
        oldest := behind(lane[c].frag.age);
      end;
    end;
  end;
  return oldest;
end;

procedure clear_slot(s : slot_t);
begin
  for c : channel_t do
    table[s][c].present := false;
    table[s][c].done    := false;
    undefine table[s][c].frag;
  end;
  single[s] := false;
end;

procedure clear_tracker();
begin
  synced  := false;
  undefine base;
  for s : slot_t do
    clear_slot(s);
  end;
  flush   := false;
  expired := false;
  rel.valid := false;
  undefine rel.slot;
  undefine rel.discard;
  undefine rel.held;
  for c : channel_t do
    lane[c].phase := idle;
    undefine lane[c].frag;
    undefine lane[c].slot;
  end;
end;

procedure drop(c : channel_t; i : depth_t);
begin
  for j : depth_t do
    if j >= i & j + 1 < link[c].count then
      link[c].queue[j] := link[c].queue[j + 1];
    end;
  end;
  link[c].count := link[c].count - 1;
  undefine link[c].queue[link[c].count];
end;

procedure push(c : channel_t; f : fragment_t);
begin
  link[c].queue[link[c].count] := f;
  link[c].count := link[c].count + 1;
end;

function next_fragment(is_single : boolean) : fragment_t;
var f : fragment_t;
begin
  f.seq     := tx_seq;
  f.restart := tx_fresh & tx_seq < WINDOW;
  f.single  := is_single;
  f.life    := tx_life;
  f.age     := tx_age;
  return f;
end;

procedure advance_sender();
begin
  tx_seq := (tx_seq + 1) % SEQS;
  tx_age := (tx_age + 1) % (2*SEQS);
  if tx_seq = WINDOW then
    tx_fresh := false;
  end;
  if last_valid & last_life = tx_life & behind(last_age) >= SEQS then
    last_valid := false;
    undefine last_age;
  end;
end;

function may_send() : boolean;
begin
  return oldest_in_flight() < LAG
       & (!synced | (!holds_any() & !rel.valid) | distance(tx_seq, base) < SEQS - 2*WINDOW);
end;

-- ----------------------------------------------------------------------------
-- Deaggregator checks on a release taken from the register
-- ----------------------------------------------------------------------------

procedure take_release();
var first : fragment_t;
begin
  if rel.held[0].present then
    first := rel.held[0].frag;
  else
    first := rel.held[1].frag;
  end;

  for c : channel_t do
    if rel.held[c].present then
      assert rel.held[c].done "fragment released before it was stored";
    end;
  end;

  if !rel.discard then
    for c : channel_t do
      if rel.held[c].present then
        assert rel.held[c].frag.life = first.life & rel.held[c].frag.age = first.age
          "fragments of two aggregates released as one";
        assert slot_of(rel.held[c].frag.seq) = rel.slot "record of another slot released";
      end;
    end;
    assert first.single | (rel.held[0].present & rel.held[1].present)
      "incomplete aggregate released";
    if !isundefined(last_life) then
      assert first.life >= last_life "aggregate of an older sender sequence released";
    end;
    if last_valid & first.life = last_life then
      assert first.age != last_age "aggregate released twice";
      assert behind(first.age) < behind(last_age) "aggregate released out of order";
    end;
    last_valid := true;
    last_life  := first.life;
    last_age   := first.age;
  end;

  rel.valid := false;
  undefine rel.slot;
  undefine rel.discard;
  undefine rel.held;
end;

-- ----------------------------------------------------------------------------
-- Window check of one lane's header, on the tables as channel 0 left them
-- ----------------------------------------------------------------------------

procedure check(c : channel_t; complete : boolean);
var f     : fragment_t;
    s     : slot_t;
    ahead : seq_t;
    wait  : boolean;
    take  : boolean;
begin
  f    := lane[c].frag;
  s    := slot_of(f.seq);
  wait := false;
  take := false;

  if flush then
    wait := true;
  elsif !synced then
    synced := true;
    base   := f.seq;
    take   := true;
  else
    ahead := distance(f.seq, base);
    if ahead < WINDOW then
      -- the slot is still in the release register
      if rel.valid & rel.slot = s then
        wait := true;
      else
        take := !table[s][c].present;
      end;
    elsif distance(base, f.seq) <= WINDOW then
      take := false;
    elsif f.restart | !holds_any() then
      if holds_any() then
        flush := true;
        wait  := true;
      elsif rel.valid & rel.slot = s then
        wait := true;
      else
        base := f.seq;
        take := true;
      end;
    elsif ahead < 2*WINDOW & complete then
      wait := true;
      lane[c].phase := parked;
    end;
  end;

  if !wait then
    if take then
      table[s][c].present := true;
      table[s][c].done    := false;
      table[s][c].frag    := f;
      if f.single then
        single[s] := true;
      end;
      lane[c].phase := payload;
      lane[c].slot  := s;
    else
      lane[c].phase := idle;
      undefine lane[c].frag;
      undefine lane[c].slot;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Release engine: one load of the release register a cycle
-- ----------------------------------------------------------------------------

procedure load_release(s : slot_t; is_discard : boolean);
begin
  rel.valid   := true;
  rel.slot    := s;
  rel.discard := is_discard;
  for c : channel_t do
    rel.held[c] := table[s][c];
  end;
  clear_slot(s);
end;

procedure advance_base();
begin
  base    := (base + 1) % SEQS;
  expired := false;
end;

-- stalled is true when a lane checks this source in this cycle, and picked
-- tells whether the engine took the source
procedure release_engine(stalled : boolean; var picked : boolean);
var found : boolean;
    b     : slot_t;
begin
  picked := false;
  if synced & !stalled & !rel.valid then
    picked := flush | base_complete() | (expired & slot_done(slot_of(base)));
    b := slot_of(base);
    if flush then
      found := false;
      for s : slot_t do
        if !found & !slot_empty(s) & slot_done(s) then
          load_release(s, true);
          found := true;
        end;
      end;
      if !holds_any() then
        flush := false;
      end;
    elsif base_complete() then
      load_release(b, false);
      advance_base();
    elsif expired & slot_done(b) then
      if !slot_empty(b) then
        load_release(b, true);
      end;
      advance_base();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Initial state
-- ----------------------------------------------------------------------------

startstate "power-up"
begin
  tx_seq   := 0;
  tx_age   := 0;
  tx_life  := 0;
  tx_fresh := true;
  for c : channel_t do
    link[c].count := 0;
    undefine link[c].queue;
  end;
  clear_tracker();
  rx_resets  := 0;
  last_valid := false;
  undefine last_life;
  undefine last_age;
end;

-- ----------------------------------------------------------------------------
-- Sender and link, between clock edges of the receiver
-- ----------------------------------------------------------------------------

rule "send two fragments"
  link[0].count < DEPTH & link[1].count < DEPTH & may_send()
==>
begin
  push(0, next_fragment(false));
  push(1, next_fragment(false));
  advance_sender();
end;

ruleset c : channel_t do
  rule "send one fragment"
    link[c].count < DEPTH & may_send()
  ==>
  begin
    push(c, next_fragment(true));
    advance_sender();
  end;

  rule "lose"
    link[c].count > 0
  ==>
  begin
    drop(c, 0);
  end;
end;

rule "sender restart"
  tx_life < RESTARTS & !in_flight_of(tx_life)
==>
begin
  tx_life  := tx_life + 1;
  tx_seq   := 0;
  tx_age   := 0;
  tx_fresh := true;
end;

rule "receiver reset"
  rx_resets < RX_RESETS
==>
begin
  rx_resets := rx_resets + 1;
  clear_tracker();
  last_valid := false;
  undefine last_age;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle of the tracker
-- ----------------------------------------------------------------------------

ruleset take0 : take_t; take1 : take_t; done0 : boolean; done1 : boolean;
        ready : boolean; expire : boolean do
  rule "clock"
    (take0 = none | (lane[0].phase = idle & link[0].count > 0))
    & (take1 = none | (lane[1].phase = idle & link[1].count > 0))
    & (!done0 | lane[0].phase = payload)
    & (!done1 | lane[1].phase = payload)
    & (!ready | rel.valid)
    & (!expire | (synced & holds_any() & !base_complete() & !expired))
  ==>
  var stalled  : boolean;
      taken    : boolean;
      complete : boolean;
      flushing : boolean;
      picked   : boolean;
  begin
    -- inputs registered in this cycle
    taken := ready;
    if expire then
      expired := true;
    end;

    -- header checks, channel 0 first, on the base as it stood at the edge
    complete := synced & base_complete();
    flushing := flush;
    stalled  := (lane[0].phase = header | lane[1].phase = header) & !flush;
    if lane[0].phase = header then
      check(0, complete);
    end;
    if lane[1].phase = header then
      check(1, complete);
    end;

    -- the register empties at the edge, so it is reloaded in the next cycle
    release_engine(stalled, picked);

    -- parked lanes are checked again after a release or once a flush starts
    for c : channel_t do
      if lane[c].phase = parked & (picked | flushing) then
        lane[c].phase := header;
      end;
    end;
    if taken then
      -- a load in this cycle would have found the register busy
      take_release();
    end;

    -- lanes finish their fragments
    if done0 then
      table[lane[0].slot][0].done := true;
      lane[0].phase := idle;
      undefine lane[0].frag;
      undefine lane[0].slot;
    end;
    if done1 then
      table[lane[1].slot][1].done := true;
      lane[1].phase := idle;
      undefine lane[1].frag;
      undefine lane[1].slot;
    end;

    -- next headers
    for c : channel_t do
      if (c = 0 & take0 != none) | (c = 1 & take1 != none) then
        lane[c].phase := header;
        lane[c].frag  := link[c].queue[0];
        drop(c, 0);
      end;
    end;

    -- the timer stops when the base advances or nothing waits
    if !synced | !holds_any() | base_complete() then
      expired := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a held fragment sits in its own slot"
  forall s : slot_t do forall c : channel_t do
    table[s][c].present -> slot_of(table[s][c].frag.seq) = s
  end end;

invariant "a lane's slot is held until its done pulse"
  forall c : channel_t do
    lane[c].phase = payload -> (table[lane[c].slot][c].present & !table[lane[c].slot][c].done)
  end;

-- A lane waits on a flush, on a slot in the release register or parked, so
-- these also show that every waiting header gets its decision.
liveness "the tracker drains"
  !holds_any() & !rel.valid & !flush;

liveness "a parked lane is checked again"
  lane[0].phase != parked & lane[1].phase != parked;
