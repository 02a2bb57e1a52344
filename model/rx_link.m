-- ============================================================================
-- rx_link.m : bonded-link ordering rules, message model
-- ============================================================================

-- One sender, two lossy channels and one receiver window, at reduced size:
-- a window of 4 slots and 16 sequence numbers stand for 8 and 4,096. The
-- restart flag is set on the first WINDOW sequence numbers after a restart.

const
  WINDOW      : 2;
  SEQS        : 8;
  DEPTH       : 2;       -- fragments in flight on one channel
  LAG         : WINDOW;       -- aggregates sent after a fragment before it must arrive
  RESTARTS    : 1;       -- sender restarts explored
  RX_RESETS   : 1;       -- receiver resets explored

  -- Rule choices. Setting one to false brings back the counterexample that
  -- led to it (see the model section of the design notes).
  LATE_ZONE     : true;  -- a fragment just below the base is late, restart or not
  IDLE_RESYNC   : true;  -- an empty window re-bases on a fragment ahead of it
  QUIET_RESTART : true;  -- a sequence restarts only once the old one has drained
  FULL_WAIT     : true;  -- a fragment beyond a window of complete aggregates waits

type
  seq_t     : 0..SEQS-1;
  slot_t    : 0..WINDOW-1;
  channel_t : 0..1;
  depth_t   : 0..DEPTH-1;
  count_t   : 0..DEPTH;
  life_t    : 0..RESTARTS;
  age_t     : 0..2*SEQS-1;

  -- life and age are bookkeeping for the checks: which sender sequence the
  -- aggregate belongs to, and its sequence number before the modulo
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

  held_t : record
    present : boolean;
    frag    : fragment_t;
  end;

var
  -- sender
  tx_seq      : seq_t;
  tx_age      : age_t;
  tx_life     : life_t;
  tx_fresh    : boolean;
  tx_young    : boolean;

  link        : array [channel_t] of channel_state_t;

  -- receiver window
  rx_synced   : boolean;
  rx_base     : seq_t;
  rx_held     : array [slot_t] of array [channel_t] of held_t;
  rx_resets   : 0..RX_RESETS;

  -- release checks
  last_valid  : boolean;
  last_life   : life_t;
  last_age    : age_t;
  released    : boolean;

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

-- Aggregates sent by the current sequence after the given one.
function behind(age : age_t) : age_t;
begin
  return (tx_age - age + 2*SEQS) % (2*SEQS);
end;

function window_empty() : boolean;
begin
  for s : slot_t do
    for c : channel_t do
      if rx_held[s][c].present then
        return false;
      end;
    end;
  end;
  return true;
end;

function in_flight_of(life : life_t) : boolean;
begin
  for c : channel_t do
    for i : depth_t do
      if i < link[c].count & link[c].queue[i].life = life then
        return true;
      end;
    end;
  end;
  for s : slot_t do
    for c : channel_t do
      if rx_held[s][c].present & rx_held[s][c].frag.life = life then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Oldest fragment still on a channel, in aggregates behind the sender.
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
  end;
  return oldest;
end;

function base_complete() : boolean;
var s : slot_t;
begin
  s := slot_of(rx_base);
  return (rx_held[s][0].present & rx_held[s][1].present)
       | (rx_held[s][0].present & rx_held[s][0].frag.single)
       | (rx_held[s][1].present & rx_held[s][1].frag.single);
end;

procedure clear_slot(s : slot_t);
begin
  for c : channel_t do
    rx_held[s][c].present := false;
    undefine rx_held[s][c].frag;
  end;
end;

procedure clear_window();
begin
  for s : slot_t do
    clear_slot(s);
  end;
end;

procedure push(c : channel_t; f : fragment_t);
begin
  link[c].queue[link[c].count] := f;
  link[c].count := link[c].count + 1;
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

function next_fragment(single : boolean) : fragment_t;
var f : fragment_t;
begin
  f.seq     := tx_seq;
  f.restart := tx_fresh & tx_seq < WINDOW;
  f.single  := single;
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
  if tx_seq = 2*WINDOW then
    tx_young := false;
  end;

  -- a release this far back can no longer be confused with a newer one
  if last_valid & last_life = tx_life & behind(last_age) >= SEQS then
    last_valid := false;
    undefine last_age;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver: window check of one fragment
-- ----------------------------------------------------------------------------

procedure accept(c : channel_t; f : fragment_t);
begin
  rx_held[slot_of(f.seq)][c].present := true;
  rx_held[slot_of(f.seq)][c].frag    := f;
end;

procedure check(c : channel_t; f : fragment_t);
begin
  if !rx_synced then
    rx_synced := true;
    rx_base   := f.seq;
    accept(c, f);
  elsif distance(f.seq, rx_base) < WINDOW then
    if !rx_held[slot_of(f.seq)][c].present then
      accept(c, f);
    end;
  elsif LATE_ZONE & distance(rx_base, f.seq) <= WINDOW then
    -- late or duplicate, rejected
  elsif f.restart then
    clear_window();
    rx_base := f.seq;
    accept(c, f);
  elsif IDLE_RESYNC & window_empty() then
    rx_base := f.seq;
    accept(c, f);
  end;
end;

-- What the check would do with a fragment, without doing it.
function accepts(c : channel_t; f : fragment_t) : boolean;
begin
  if !rx_synced then
    return true;
  elsif distance(f.seq, rx_base) < WINDOW then
    return !rx_held[slot_of(f.seq)][c].present;
  elsif LATE_ZONE & distance(rx_base, f.seq) <= WINDOW then
    return false;
  elsif f.restart then
    return true;
  else
    return IDLE_RESYNC & window_empty();
  end;
end;

-- A fragment 1 to WINDOW numbers beyond the window waits while the base
-- aggregate is complete, because the releases will make room for it.
function waits(f : fragment_t) : boolean;
var ahead : seq_t;
begin
  if !FULL_WAIT | !rx_synced | f.restart then
    return false;
  end;
  ahead := distance(f.seq, rx_base);
  return ahead >= WINDOW & ahead < 2*WINDOW & base_complete();
end;

function next_accepted() : boolean;
var f : fragment_t;
begin
  f := next_fragment(false);
  return accepts(0, f);
end;

-- ----------------------------------------------------------------------------
-- Receiver: release of the base aggregate
-- ----------------------------------------------------------------------------

procedure release_base();
var s     : slot_t;
    first : fragment_t;
begin
  s := slot_of(rx_base);
  if rx_held[s][0].present then
    first := rx_held[s][0].frag;
  else
    first := rx_held[s][1].frag;
  end;

  -- data: every held fragment belongs to the aggregate sent with this number
  for c : channel_t do
    if rx_held[s][c].present then
      assert rx_held[s][c].frag.seq = rx_base "fragment released under another number";
      assert rx_held[s][c].frag.life = first.life & rx_held[s][c].frag.age = first.age
        "fragments of two aggregates released as one";
    end;
  end;
  assert first.single | (rx_held[s][0].present & rx_held[s][1].present)
    "incomplete aggregate released";
  assert !(first.single & rx_held[s][0].present & rx_held[s][1].present)
    "single aggregate released with a second fragment";

  -- order: strictly later than the previous release of the same sender sequence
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

  clear_slot(s);
  rx_base := (rx_base + 1) % SEQS;
end;

-- Without FULL_WAIT releases follow a completion at once. With it they wait
-- for the deaggregator, and the release rule takes them one by one.
procedure release_all();
begin
  released := false;
  if !FULL_WAIT then
    while rx_synced & base_complete() do
      release_base();
      released := true;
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
  tx_young := true;
  for c : channel_t do
    link[c].count := 0;
    undefine link[c].queue;
  end;
  rx_synced := false;
  undefine rx_base;
  clear_window();
  rx_resets  := 0;
  last_valid := false;
  undefine last_life;
  undefine last_age;
  released := false;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

-- While the window holds fragments, the sender stays less than SEQS - 2 x
-- WINDOW ahead of its base. This stands for a reorder timeout short enough
-- that the sequence space cannot wrap past a stalled window.
function may_send() : boolean;
begin
  return oldest_in_flight() < LAG
       & (!rx_synced | window_empty() | distance(tx_seq, rx_base) < SEQS - 2*WINDOW);
end;

rule "send two fragments"
  link[0].count < DEPTH & link[1].count < DEPTH & may_send()
==>
begin
  released := false;
  push(0, next_fragment(false));
  push(1, next_fragment(false));
  advance_sender();
end;

ruleset c : channel_t do
  rule "send one fragment"
    link[c].count < DEPTH & may_send()
  ==>
  begin
    released := false;
    push(c, next_fragment(true));
    advance_sender();
  end;
end;

rule "sender restart"
  tx_life < RESTARTS & (!QUIET_RESTART | !in_flight_of(tx_life))
==>
begin
  released := false;
  tx_life  := tx_life + 1;
  tx_seq   := 0;
  tx_age   := 0;
  tx_fresh := true;
  tx_young := true;
end;

-- ----------------------------------------------------------------------------
-- Channels: in order per channel, with loss and duplication
-- ----------------------------------------------------------------------------

ruleset c : channel_t do
  rule "deliver"
    link[c].count > 0 & !waits(link[c].queue[0])
  ==>
  var f : fragment_t;
  begin
    released := false;
    f := link[c].queue[0];
    drop(c, 0);
    check(c, f);
    release_all();
  end;

  rule "deliver a duplicate"
    link[c].count > 0 & !waits(link[c].queue[0])
  ==>
  begin
    check(c, link[c].queue[0]);
    release_all();
  end;

  ruleset i : depth_t do
    rule "lose"
      i < link[c].count
    ==>
    begin
      released := false;
      drop(c, i);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

rule "release"
  FULL_WAIT & rx_synced & base_complete()
==>
begin
  release_base();
  released := true;
end;

-- Any reorder timeout value: the skip may come at any time.
rule "reorder timeout"
  rx_synced & !base_complete() & !window_empty()
==>
begin
  released := false;
  clear_slot(slot_of(rx_base));
  rx_base := (rx_base + 1) % SEQS;
  release_all();
end;

rule "receiver reset"
  rx_resets < RX_RESETS
==>
begin
  released := false;
  rx_resets := rx_resets + 1;
  rx_synced := false;
  undefine rx_base;
  clear_window();
  last_valid := false;
  undefine last_age;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- An idle receiver takes the sender's next aggregate once the link is quiet.
-- The exceptions are a new sequence that starts just below the old base, of
-- whose first 2 x WINDOW aggregates up to WINDOW are taken for late ones, and
-- a sender that has lapped an idle receiver after losing every fragment.
invariant "idle receiver refuses the next aggregate"
  (rx_synced & window_empty() & link[0].count = 0 & link[1].count = 0)
  -> (next_accepted() | tx_young | distance(tx_seq, rx_base) >= SEQS - 2*WINDOW);

liveness "a release can always follow"
  released;
