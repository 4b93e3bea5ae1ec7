-- Window pipeline of one channel, cycle by cycle

const
  -- sizes
  BANKS: 3;
  REGION_SIZE: 2;
  WINDOW_SIZE: 2;
  SHADOW_SIZE: 2;
  CREDITS: 1;
  CMD_DEPTH: 2;
  ISSUED_DEPTH: 2;
  RET_DEPTH: 4;
  LANE_DEPTH: 4;
  -- uses of the shadow port that may wait, more than one only in variant 5
  BYPASS_DEPTH: 3;

  -- packets offered in one run
  UPDATES_TOTAL: 2;
  LOOKUPS_TOTAL: 3;
  RESETS_TOTAL: 1;
  LOOKUPS_IN_FLIGHT: 2;

  -- cycles from lane acceptance to the result of a shadow hit
  HIT_LIMIT: 3;

  -- 0 as specified, 1 no admission rule, 2 no walk rule,
  -- 3 shadow freed at walk end, 4 no new walk after a PHY reset,
  -- 5 walk reads ahead of packets at the shadow port,
  -- 6 shadow entry freed at wr_done with a bypass read pending,
  -- 7 no lane hold behind an update that has not been sent
  VARIANT: 0;

type
  lane_t: 0..1;
  bank_t: 0..BANKS-1;
  version_t: 0..UPDATES_TOTAL;
  seq_t: 0..UPDATES_TOTAL+LOOKUPS_TOTAL;
  shadow_id_t: 0..SHADOW_SIZE-1;
  op_t: enum {LOOKUP, UPDATE};
  offer_t: enum {NONE, LOOKUP0, LOOKUP1, UPDATE0, UPDATE1};

  pending_t: record
    op: op_t;
    seq: seq_t;
    sent: boolean;
    done: boolean;
    lost: boolean;
    hit: boolean;
    timed: boolean;
    version: version_t;
    lower: version_t;
    wait: 0..HIT_LIMIT+1;
  end;

  lane_queue_t: record
    entries: array [0..LANE_DEPTH-1] of pending_t;
    count: 0..LANE_DEPTH;
  end;

  queued_t: record
    op: op_t;
    seq: seq_t;
    sid: shadow_id_t;
  end;

  region_t: record
    entries: array [0..REGION_SIZE-1] of queued_t;
    count: 0..REGION_SIZE;
  end;

  window_state_t: enum {EMPTY, WAITING, WALKING, WALKED};

  issued_t: record
    seq: seq_t;
    lane: lane_t;
  end;

  window_entry_t: record
    state: window_state_t;
    op: op_t;
    seq: seq_t;
    lane: lane_t;
    sid: shadow_id_t;
    next_bank: bank_t;
    data_ready: boolean;
    read_wait: 0..3;
  end;

  shadow_entry_t: record
    valid: boolean;
    released: boolean;
    version: version_t;
    lane: lane_t;
    written: boolean;
  end;

  bypass_t: record
    write: boolean;
    lane: lane_t;
    seq: seq_t;
    sid: shadow_id_t;
    version: version_t;
  end;

  command_t: record
    write: boolean;
    bank: bank_t;
    version: version_t;
    last: boolean;
    sid: shadow_id_t;
  end;

  return_t: record
    read: boolean;
    version: version_t;
    sid: shadow_id_t;
  end;

var
  -- lanes and the top
  lanes: array [lane_t] of lane_queue_t;
  credits: array [lane_t] of 0..CREDITS;
  lane_last: array [lane_t] of version_t;
  lane_update_max: array [lane_t] of version_t;
  seen_max: version_t;
  updates_left: 0..UPDATES_TOTAL;
  lookups_left: 0..LOOKUPS_TOTAL;
  resets_left: 0..RESETS_TOTAL;

  -- intake, shadow and window
  next_seq: seq_t;
  accepted_version: version_t;
  regions: array [lane_t] of region_t;
  window: array [0..WINDOW_SIZE-1] of window_entry_t;
  shadow: array [shadow_id_t] of shadow_entry_t;
  bypass: array [0..BYPASS_DEPTH-1] of bypass_t;
  bypass_count: 0..BYPASS_DEPTH;
  issued: array [0..ISSUED_DEPTH-1] of issued_t;
  issued_count: 0..ISSUED_DEPTH;
  bank_busy: array [bank_t] of boolean;
  turn: lane_t;
  paused: boolean;

  -- crossings and DRAM
  commands: array [0..CMD_DEPTH-1] of command_t;
  command_count: 0..CMD_DEPTH;
  returns: array [0..RET_DEPTH-1] of return_t;
  return_count: 0..RET_DEPTH;
  banks: array [bank_t] of version_t;

-- Find the pending entry of a packet
function lane_position(l: lane_t; s: seq_t): 0..LANE_DEPTH;
begin
  for i := 0 to LANE_DEPTH-1 do
    if i < lanes[l].count & lanes[l].entries[i].sent & lanes[l].entries[i].seq = s then
      return i;
    end;
  end;
  return LANE_DEPTH;
end;

-- Record a lookup result at the top
procedure complete_lookup(l: lane_t; s: seq_t; v: version_t; lost: boolean);
var p: 0..LANE_DEPTH;
begin
  p := lane_position(l, s);
  assert p < LANE_DEPTH "result for a packet that is not outstanding";
  assert lanes[l].entries[p].op = LOOKUP "lookup result for an update";
  assert !lanes[l].entries[p].done "second result for one packet";
  lanes[l].entries[p].done := true;
  lanes[l].entries[p].lost := lost;
  if !lost then
    lanes[l].entries[p].version := v;
  end;
end;

-- Find the youngest shadow entry
function shadow_youngest(): 0..SHADOW_SIZE;
var best: 0..SHADOW_SIZE;
begin
  best := SHADOW_SIZE;
  for i: shadow_id_t do
    if shadow[i].valid & !shadow[i].released then
      if best = SHADOW_SIZE then
        best := i;
      elsif shadow[i].version > shadow[best].version then
        best := i;
      end;
    end;
  end;
  return best;
end;

-- Find a free shadow entry
function shadow_free_entry(): 0..SHADOW_SIZE;
begin
  for i: shadow_id_t do
    if !shadow[i].valid then
      return i;
    end;
  end;
  return SHADOW_SIZE;
end;

-- Free a shadow entry and return its credit
procedure free_shadow(i: shadow_id_t);
var l: lane_t;
begin
  assert shadow[i].valid "free of a shadow entry that is not held";
  l := shadow[i].lane;
  undefine shadow[i];
  shadow[i].valid := false;
  assert credits[l] < CREDITS "credit returned twice";
  credits[l] := credits[l] + 1;
end;

-- Free a shadow entry once no bypass read of it is pending
procedure release_shadow(i: shadow_id_t);
begin
  if VARIANT != 6 & exists k: 0..BYPASS_DEPTH-1 do k < bypass_count & !bypass[k].write & bypass[k].sid = i end then
    shadow[i].released := true;
  else
    free_shadow(i);
  end;
end;

-- Queue a packet in its region
procedure push_region(l: lane_t; o: op_t; s: seq_t; i: shadow_id_t);
var n: 0..REGION_SIZE;
begin
  n := regions[l].count;
  regions[l].entries[n].op := o;
  regions[l].entries[n].seq := s;
  if o = UPDATE then
    regions[l].entries[n].sid := i;
  end;
  regions[l].count := n + 1;
end;

-- Remove the head of a region
procedure pop_region(l: lane_t);
begin
  for i := 0 to REGION_SIZE-2 do
    if i+1 < regions[l].count then
      regions[l].entries[i] := regions[l].entries[i+1];
    end;
  end;
  regions[l].count := regions[l].count - 1;
  undefine regions[l].entries[regions[l].count];
end;

-- Find a free window entry
function window_free_entry(): 0..WINDOW_SIZE;
begin
  for i := 0 to WINDOW_SIZE-1 do
    if window[i].state = EMPTY then
      return i;
    end;
  end;
  return WINDOW_SIZE;
end;

-- Free a window entry
procedure free_window(i: 0..WINDOW_SIZE-1);
begin
  undefine window[i];
  window[i].state := EMPTY;
end;

-- Push a command word and claim its bank
procedure push_command(w: boolean; b: bank_t; v: version_t; last: boolean; i: shadow_id_t);
var n: 0..CMD_DEPTH;
begin
  n := command_count;
  commands[n].write := w;
  commands[n].bank := b;
  if w then
    commands[n].version := v;
    commands[n].last := last;
    commands[n].sid := i;
  end;
  command_count := n + 1;
  bank_busy[b] := true;
end;

-- Push a return word
procedure push_return(r: boolean; v: version_t; i: shadow_id_t);
var n: 0..RET_DEPTH;
begin
  assert return_count < RET_DEPTH "return crossing overflow";
  n := return_count;
  returns[n].read := r;
  if r then
    returns[n].version := v;
  else
    returns[n].sid := i;
  end;
  return_count := n + 1;
end;

-- Count lookups outstanding at the top
function lookups_in_flight(): 0..2*LANE_DEPTH;
var n: 0..2*LANE_DEPTH;
begin
  n := 0;
  for l: lane_t do
    for k := 0 to LANE_DEPTH-1 do
      if k < lanes[l].count then
        if lanes[l].entries[k].op = LOOKUP then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- Check that nothing is in flight
function quiet(): boolean;
begin
  return lanes[0].count = 0 & lanes[1].count = 0
       & regions[0].count = 0 & regions[1].count = 0
       & forall i: 0..WINDOW_SIZE-1 do window[i].state = EMPTY end
       & bypass_count = 0 & command_count = 0 & return_count = 0;
end;

-- Deliver the oldest result of a lane and check the ordering rules
procedure deliver(l: lane_t);
var v: version_t;
begin
  if lanes[l].count > 0 then
    if lanes[l].entries[0].done then
      if lanes[l].entries[0].op = LOOKUP & !lanes[l].entries[0].lost then
        v := lanes[l].entries[0].version;
        assert v >= lanes[l].entries[0].lower "same lane or real time rule broken";
        assert v <= accepted_version "no future rule broken";
        assert v >= lane_last[l] "no going back rule broken";
        lane_last[l] := v;
        if v > seen_max then
          seen_max := v;
        end;
      end;
      for i := 0 to LANE_DEPTH-2 do
        if i+1 < lanes[l].count then
          lanes[l].entries[i] := lanes[l].entries[i+1];
        end;
      end;
      lanes[l].count := lanes[l].count - 1;
      undefine lanes[l].entries[lanes[l].count];
    end;
  end;
end;

-- Take one return word on the core side
procedure core_return();
var r: return_t;
    found: boolean;
    s: issued_t;
begin
  if return_count > 0 then
    r := returns[0];
    for i := 0 to RET_DEPTH-2 do
      if i+1 < return_count then
        returns[i] := returns[i+1];
      end;
    end;
    return_count := return_count - 1;
    undefine returns[return_count];
    found := false;
    if r.read then
      assert issued_count > 0 "read data with no issued read";
      s := issued[0];
      for i := 0 to ISSUED_DEPTH-2 do
        if i+1 < issued_count then
          issued[i] := issued[i+1];
        end;
      end;
      issued_count := issued_count - 1;
      undefine issued[issued_count];
      complete_lookup(s.lane, s.seq, r.version, false);
    else
      for w := 0 to WINDOW_SIZE-1 do
        if !found & window[w].state = WALKED & window[w].sid = r.sid then
          free_window(w);
          if VARIANT != 3 then
            release_shadow(r.sid);
          end;
          found := true;
        end;
      end;
      assert found "wr_done for no walked update";
    end;
  end;
end;

-- Execute the oldest DRAM command
procedure phy_command();
var c: command_t;
begin
  if command_count > 0 then
    c := commands[0];
    for i := 0 to CMD_DEPTH-2 do
      if i+1 < command_count then
        commands[i] := commands[i+1];
      end;
    end;
    command_count := command_count - 1;
    undefine commands[command_count];
    if c.write then
      assert c.version >= banks[c.bank] "bank written with an older version";
      banks[c.bank] := c.version;
      if c.last then
        push_return(false, 0, c.sid);
      end;
    else
      push_return(true, banks[c.bank], 0);
    end;
  end;
end;

-- Reset the PHY side and both crossings
procedure phy_reset();
begin
  resets_left := resets_left - 1;
  undefine commands;
  command_count := 0;
  undefine returns;
  return_count := 0;

  -- retire issued reads and walk again
  for i := 0 to ISSUED_DEPTH-1 do
    if i < issued_count then
      complete_lookup(issued[i].lane, issued[i].seq, 0, true);
    end;
  end;
  undefine issued;
  issued_count := 0;
  for w := 0 to WINDOW_SIZE-1 do
    if (window[w].state = WALKING | window[w].state = WALKED) & VARIANT != 4 then
      window[w].state := WALKING;
      window[w].next_bank := 0;
      window[w].data_ready := false;
      window[w].read_wait := 0;
    elsif window[w].state = WALKED & VARIANT = 4 then
      release_shadow(window[w].sid);
      free_window(w);
    end;
  end;
end;

-- Push one read or walk write, reads first
procedure bank_select();
var done: boolean;
    oldest: 0..WINDOW_SIZE;
    b: bank_t;
begin
  if command_count < CMD_DEPTH then
    done := false;

    -- issue the oldest waiting read to the lowest free bank
    oldest := WINDOW_SIZE;
    for w := 0 to WINDOW_SIZE-1 do
      if window[w].state = WAITING & window[w].op = LOOKUP then
        if oldest = WINDOW_SIZE then
          oldest := w;
        elsif window[w].seq < window[oldest].seq then
          oldest := w;
        end;
      end;
    end;
    if oldest < WINDOW_SIZE then
      for k: bank_t do
        if !done & !bank_busy[k] then
          assert issued_count < ISSUED_DEPTH "issued-read queue overflow";
          push_command(false, k, 0, false, 0);
          issued[issued_count].seq := window[oldest].seq;
          issued[issued_count].lane := window[oldest].lane;
          issued_count := issued_count + 1;
          free_window(oldest);
          done := true;
        end;
      end;
    end;

    -- push the next write of a walk whose data is read
    for w := 0 to WINDOW_SIZE-1 do
      if !done & window[w].state = WALKING & window[w].data_ready then
        b := window[w].next_bank;
        if !bank_busy[b] then
          assert shadow[window[w].sid].valid "walk finds its shadow entry freed";
          push_command(true, b, shadow[window[w].sid].version, b = BANKS-1, window[w].sid);
          if b = BANKS-1 then
            window[w].state := WALKED;
            if VARIANT = 3 then
              release_shadow(window[w].sid);
            end;
          else
            window[w].next_bank := b + 1;
          end;
          done := true;
        end;
      end;
    end;
  end;
end;

-- Serve the shadow port
-- Each packet uses the port in its own cycle, one step after its transfer.
-- A walk read takes a cycle that no packet uses. Once it has waited two
-- cycles, the top sends nothing in the next cycle, which frees the port.
procedure shadow_port();
var done: boolean;
    walker: 0..WINDOW_SIZE;
    entry: bypass_t;
begin
  done := false;
  walker := WINDOW_SIZE;
  for w := 0 to WINDOW_SIZE-1 do
    if window[w].state = WALKING & !window[w].data_ready then
      walker := w;
    end;
  end;

  -- serve a walk read ahead of the packets in variant 5
  if walker < WINDOW_SIZE & VARIANT = 5 then
    assert shadow[window[walker].sid].valid "walk finds its shadow entry freed";
    assert shadow[window[walker].sid].written "walk reads its entry before its write";
    window[walker].data_ready := true;
    done := true;
  end;

  -- serve the packet of this cycle, a write or a bypass read
  if !done & bypass_count > 0 then
    entry := bypass[0];
    for i := 0 to BYPASS_DEPTH-2 do
      if i+1 < bypass_count then
        bypass[i] := bypass[i+1];
      end;
    end;
    bypass_count := bypass_count - 1;
    undefine bypass[bypass_count];
    done := true;
    if entry.write then
      shadow[entry.sid].written := true;
    else
      assert shadow[entry.sid].valid & shadow[entry.sid].version = entry.version
        "bypass read finds its shadow entry freed";
      assert shadow[entry.sid].written "bypass read of an entry before its write";
      complete_lookup(entry.lane, entry.seq, entry.version, false);
      if shadow[entry.sid].released
         & !exists k: 0..BYPASS_DEPTH-1 do k < bypass_count & !bypass[k].write & bypass[k].sid = entry.sid end then
        free_shadow(entry.sid);
      end;
    end;
  end;
  assert bypass_count = 0 | VARIANT = 5 "two packets use the shadow port in one cycle";

  -- serve a walk read in a free cycle, or count its wait
  if walker < WINDOW_SIZE & VARIANT != 5 then
    if !done then
      assert shadow[window[walker].sid].valid "walk finds its shadow entry freed";
      assert shadow[window[walker].sid].written "walk reads its entry before its write";
      window[walker].data_ready := true;
      window[walker].read_wait := 0;
    elsif window[walker].read_wait = 2 then
      paused := true;
      window[walker].read_wait := 3;
    elsif window[walker].read_wait < 2 then
      window[walker].read_wait := window[walker].read_wait + 1;
    end;
  end;
end;

-- Start walks and admit one region head to the window
procedure window_step(pick: lane_t);
var l: lane_t;
    w: 0..WINDOW_SIZE;
    older: boolean;
begin
  for i := 0 to WINDOW_SIZE-1 do
    if window[i].state = WAITING & window[i].op = UPDATE then
      older := exists j: 0..WINDOW_SIZE-1 do
                 window[j].state != EMPTY & window[j].seq < window[i].seq
               end;
      if !older | VARIANT = 2 then
        window[i].state := WALKING;
        window[i].data_ready := false;
        window[i].read_wait := 0;
      end;
    end;
  end;

  -- try the picked region first, then the other
  w := window_free_entry();
  if w < WINDOW_SIZE & (regions[0].count > 0 | regions[1].count > 0) then
    l := pick;
    if regions[l].count = 0 then
      l := 1 - l;
    end;
    older := exists i: 0..REGION_SIZE-1 do
               i < regions[1-l].count & regions[1-l].entries[i].seq < regions[l].entries[0].seq
             end;
    if regions[l].entries[0].op = UPDATE & older & VARIANT != 1 then
      l := 1 - l;
    end;
    if regions[l].count > 0 then
      older := exists i: 0..REGION_SIZE-1 do
                 i < regions[1-l].count & regions[1-l].entries[i].seq < regions[l].entries[0].seq
               end;
      if regions[l].entries[0].op = LOOKUP | !older | VARIANT = 1 then
        window[w].state := WAITING;
        window[w].op := regions[l].entries[0].op;
        window[w].seq := regions[l].entries[0].seq;
        window[w].lane := l;
        if window[w].op = UPDATE then
          window[w].sid := regions[l].entries[0].sid;
          window[w].next_bank := 0;
        end;
        pop_region(l);
      end;
    end;
  end;
end;

-- Send one packet that the partition can take, lanes in turn
procedure top_send();
var best_lane: 0..2;
    best_position: 0..LANE_DEPTH;
    p: 0..LANE_DEPTH;
    e: pending_t;
    hit: 0..SHADOW_SIZE;
    i: 0..SHADOW_SIZE;
    n: 0..BYPASS_DEPTH;
begin
  best_lane := 2;
  best_position := LANE_DEPTH;
  if paused then
    paused := false;
    return;
  end;
  for l: lane_t do
    p := LANE_DEPTH;
    for k := 0 to LANE_DEPTH-1 do
      if p = LANE_DEPTH & k < lanes[l].count then
        if !lanes[l].entries[k].sent then
          p := k;
        end;
      end;
    end;
    if p < LANE_DEPTH & regions[l].count < REGION_SIZE then
      if lanes[l].entries[p].op = LOOKUP | credits[l] > 0 then
        if best_lane = 2 | l = turn then
          best_lane := l;
          best_position := p;
        end;
      end;
    end;
  end;

  if best_lane < 2 then
    turn := 1 - best_lane;
    e := lanes[best_lane].entries[best_position];
    lanes[best_lane].entries[best_position].sent := true;
    lanes[best_lane].entries[best_position].seq := next_seq;
    e.seq := next_seq;
    next_seq := next_seq + 1;
    if e.op = LOOKUP then
      hit := shadow_youngest();
      if hit < SHADOW_SIZE & bypass_count < BYPASS_DEPTH then
        n := bypass_count;
        bypass[n].write := false;
        bypass[n].lane := best_lane;
        bypass[n].seq := e.seq;
        bypass[n].sid := hit;
        bypass[n].version := shadow[hit].version;
        bypass_count := n + 1;
        lanes[best_lane].entries[best_position].hit := true;
      else
        assert hit = SHADOW_SIZE "shadow port queue overflow";
        push_region(best_lane, LOOKUP, e.seq, 0);
      end;
    else
      i := shadow_free_entry();
      assert i < SHADOW_SIZE "credited update finds no shadow entry";
      credits[best_lane] := credits[best_lane] - 1;
      accepted_version := accepted_version + 1;
      shadow[i].valid := true;
      shadow[i].released := false;
      shadow[i].version := accepted_version;
      shadow[i].lane := best_lane;
      shadow[i].written := false;
      assert bypass_count < BYPASS_DEPTH "shadow port queue overflow";
      n := bypass_count;
      undefine bypass[n];
      bypass[n].write := true;
      bypass[n].sid := i;
      bypass_count := n + 1;
      lane_update_max[best_lane] := accepted_version;
      push_region(best_lane, UPDATE, e.seq, i);
      lanes[best_lane].entries[best_position].done := true;
    end;
  end;
end;

-- Accept a packet on a lane
procedure lane_accept(l: lane_t; o: op_t);
var n: 0..LANE_DEPTH;
    lower: version_t;
begin
  n := lanes[l].count;
  lanes[l].entries[n].op := o;
  lanes[l].entries[n].sent := false;
  lanes[l].entries[n].done := false;
  if o = LOOKUP then
    lower := lane_update_max[l];
    if seen_max > lower then
      lower := seen_max;
    end;
    lanes[l].entries[n].lost := false;
    lanes[l].entries[n].hit := false;
    lanes[l].entries[n].lower := lower;
    lanes[l].entries[n].wait := 0;
    lanes[l].entries[n].timed := !exists k: 0..LANE_DEPTH-1 do
                                   k < n & (lanes[l].entries[k].op = LOOKUP
                                            | (!lanes[l].entries[k].sent & VARIANT != 7))
                                 end;
    lookups_left := lookups_left - 1;
  else
    updates_left := updates_left - 1;
  end;
  lanes[l].count := n + 1;
end;

-- Count the cycles of lookups with no older packet outstanding
procedure count_waits();
begin
  for l: lane_t do
    for k := 0 to LANE_DEPTH-1 do
      if k < lanes[l].count then
        if lanes[l].entries[k].op = LOOKUP then
          if lanes[l].entries[k].timed & !lanes[l].entries[k].done
             & lanes[l].entries[k].wait <= HIT_LIMIT then
            lanes[l].entries[k].wait := lanes[l].entries[k].wait + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- Check whether a lane holds its ready behind an update that has not been sent
function lane_held(l: lane_t): boolean;
begin
  return VARIANT != 7 & exists k: 0..LANE_DEPTH-1 do
           k < lanes[l].count & lanes[l].entries[k].op = UPDATE & !lanes[l].entries[k].sent
         end;
end;

-- Check an offer against the budgets
function offer_allowed(o: offer_t): boolean;
begin
  switch o
    case NONE: return true;
    case LOOKUP0: return lookups_left > 0 & lookups_in_flight() < LOOKUPS_IN_FLIGHT
                           & lanes[0].count < LANE_DEPTH & !lane_held(0);
    case LOOKUP1: return lookups_left > 0 & lookups_in_flight() < LOOKUPS_IN_FLIGHT
                           & lanes[1].count < LANE_DEPTH & !lane_held(1);
    case UPDATE0: return updates_left > 0 & lanes[0].count < LANE_DEPTH & !lane_held(0);
    case UPDATE1: return updates_left > 0 & lanes[1].count < LANE_DEPTH & !lane_held(1);
  end;
  return false;
end;

startstate "reset"
begin
  for l: lane_t do
    undefine lanes[l];
    lanes[l].count := 0;
    undefine regions[l];
    regions[l].count := 0;
    credits[l] := CREDITS;
    lane_last[l] := 0;
    lane_update_max[l] := 0;
  end;
  seen_max := 0;
  turn := 0;
  paused := false;
  updates_left := UPDATES_TOTAL;
  lookups_left := LOOKUPS_TOTAL;
  resets_left := RESETS_TOTAL;
  next_seq := 0;
  accepted_version := 0;
  for i := 0 to WINDOW_SIZE-1 do
    free_window(i);
  end;
  for i: shadow_id_t do
    undefine shadow[i];
    shadow[i].valid := false;
  end;
  undefine bypass;
  bypass_count := 0;
  undefine issued;
  issued_count := 0;
  for b: bank_t do
    bank_busy[b] := false;
    banks[b] := 0;
  end;
  undefine commands;
  command_count := 0;
  undefine returns;
  return_count := 0;
end;

-- Run one core cycle
-- The units are stepped from the result side back to the lanes, so that
-- each one sees what the unit ahead of it held at the start of the cycle.
ruleset o: offer_t; phy: boolean; reset: boolean; pick: lane_t do
  rule "cycle"
    offer_allowed(o) & (!reset | resets_left > 0) & !(reset & phy)
  ==>
  var busy_before: array [bank_t] of boolean;
  begin
    -- results, returns and the PHY
    deliver(0);
    deliver(1);
    core_return();
    if reset then
      phy_reset();
    elsif phy then
      phy_command();
    end;
    -- keep a bank busy for the cycle after its command
    busy_before := bank_busy;
    bank_select();
    for b: bank_t do
      if busy_before[b] then
        bank_busy[b] := false;
      end;
    end;
    -- shadow port, window and intake
    shadow_port();
    window_step(pick);
    top_send();

    -- lanes
    switch o
      case LOOKUP0: lane_accept(0, LOOKUP);
      case LOOKUP1: lane_accept(1, LOOKUP);
      case UPDATE0: lane_accept(0, UPDATE);
      case UPDATE1: lane_accept(1, UPDATE);
    end;
    -- check the bound of shadow hits
    count_waits();
    for l: lane_t do
      for k := 0 to LANE_DEPTH-1 do
        if k < lanes[l].count then
          if lanes[l].entries[k].op = LOOKUP then
            assert !(lanes[l].entries[k].timed & lanes[l].entries[k].hit & lanes[l].entries[k].done)
                   | lanes[l].entries[k].wait <= HIT_LIMIT
                   "shadow hit later than its bound";
          end;
        end;
      end;
    end;
  end;
end;

invariant "drain: every bank holds the newest version when idle"
  quiet() -> forall b: bank_t do banks[b] = accepted_version end;

invariant "shadow empty when idle"
  quiet() -> forall i: shadow_id_t do !shadow[i].valid end;

liveness "every accepted packet completes"
  quiet();
