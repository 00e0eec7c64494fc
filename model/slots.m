-- =============================================================================
-- slots.m : slot ownership messages between writer, search, scheduler, reader
-- =============================================================================

const
  SUBS:    2;
  SLOTS:   6;
  LANES:   2;    -- one job each, bank traffic left to bank_pipeline.m
  FRAMES:  5;
  MISSES:  2;
  MAXSIZE: 2;

type
  sub_t:    0..SUBS-1;
  slot_t:   0..SLOTS-1;
  lane_t:   0..LANES-1;
  count_t:  0..FRAMES-1;
  miss_t:   0..MISSES;
  jobs_t:   0..MAXSIZE;
  order_t:  0..SUBS;

  writer_t: enum { W_WAIT, W_OPEN };
  phase_t:  enum { P_FREE, P_DECODE, P_CHECK_WAIT, P_CHECK, P_READ_WAIT, P_READ };

  lane_r: record
    busy:  boolean;
    subch: sub_t;
  end;

var
  -- Writer
  writer:        array [sub_t] of writer_t;
  write_slot:    array [sub_t] of slot_t;

  -- Writer event register, one for all subchannels
  held_valid:    boolean;
  held_subch:    sub_t;
  held_slot:     slot_t;

  -- Search
  done_pending:  array [sub_t] of boolean;
  done_slot:     array [sub_t] of slot_t;
  locked:        array [sub_t] of boolean;
  first_slot:    array [sub_t] of slot_t;
  counted:       array [sub_t] of count_t;
  misses:        array [sub_t] of miss_t;
  start_pending: array [sub_t] of boolean;
  start_slot:    array [sub_t] of slot_t;
  start_order:   array [order_t] of sub_t;
  start_length:  order_t;

  -- Scheduler
  owned:         array [sub_t] of boolean;
  own_slot:      array [sub_t] of slot_t;
  phase:         array [sub_t] of phase_t;
  issued:        array [sub_t] of jobs_t;
  finished:      array [sub_t] of jobs_t;
  queue:         array [order_t] of sub_t;
  queue_length:  order_t;
  lane:          array [lane_t] of lane_r;

  -- Check request and result
  check_busy:    boolean;
  check_subch:   sub_t;
  check_result:  boolean;
  result_valid:  boolean;

  -- Reader
  reader_busy:   boolean;
  reader_subch:  sub_t;

  -- Register side
  deferred:      array [sub_t] of boolean;

  -- Ghost: superframes in order of their fifth frame, held until read out
  formed:        array [order_t] of sub_t;
  formed_length: order_t;
  formed_slot:   array [sub_t] of slot_t;
  is_formed:     array [sub_t] of boolean;
  answered:      array [sub_t] of boolean;
  completed:     array [sub_t] of boolean;

  -- Ghost: event of a frame written since its subchannel's last restart
  held_fresh:    boolean;
  done_fresh:    array [sub_t] of boolean;

function size(c: sub_t): jobs_t;
begin
  if c = 0 then return 2; else return 1; end;
end;

function in_superframe(first: slot_t; s: slot_t): boolean;
begin
  return (s + SLOTS - first) % SLOTS < FRAMES;
end;

-- The writer's view (own_valid, own_slot) includes a held sf_start, because
-- the writer may otherwise reach slot p before the scheduler accepts it
function writer_blocked(c: sub_t; s: slot_t): boolean;
begin
  return (owned[c] & in_superframe(own_slot[c], s)) |
         (start_pending[c] & in_superframe(start_slot[c], s));
end;

function held_for(c: sub_t): boolean;
begin
  return held_valid & held_subch = c;
end;

-- Frames of c that the search has counted or will count before a held event
function counted_ahead(c: sub_t): 0..FRAMES;
begin
  if done_pending[c] then
    return counted[c] + 1;
  else
    return counted[c];
  end;
end;

-- A subchannel owns its superframe from the completion of the fifth frame:
-- its event waits at the writer or in pending, its start waits for the
-- scheduler, or the scheduler holds it. The configuration's decision reads
-- this.
function owns(c: sub_t): boolean;
begin
  return owned[c] | start_pending[c] |
         (locked[c] & done_pending[c] & counted[c] = FRAMES - 1) |
         (locked[c] & held_for(c) & counted_ahead(c) = FRAMES - 1);
end;

procedure formed_remove(c: sub_t);
var found: boolean;
begin
  found := false;
  for i: order_t do
    if i < formed_length then
      if !found & formed[i] = c then
        found := true;
      end;
      if found & i + 1 < formed_length then
        formed[i] := formed[i + 1];
      end;
    end;
  end;
  if found then
    formed_length := formed_length - 1;
    undefine formed[formed_length];
  end;
  is_formed[c] := false;
  undefine formed_slot[c];
end;

procedure start_remove(c: sub_t);
var found: boolean;
begin
  found := false;
  for i: order_t do
    if i < start_length then
      if !found & start_order[i] = c then
        found := true;
      end;
      if found & i + 1 < start_length then
        start_order[i] := start_order[i + 1];
      end;
    end;
  end;
  if found then
    start_length := start_length - 1;
    undefine start_order[start_length];
  end;
end;

procedure queue_pop();
begin
  for i: order_t do
    if i + 1 < queue_length then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

-- Restart clears everything held for c
procedure restart(c: sub_t);
begin
  assert !owned[c] "restart meets an owned superframe";
  assert !completed[c] "restart meets a superframe whose fifth frame is complete";
  assert phase[c] = P_FREE "restart during decode, check or readout";
  assert !(check_busy & check_subch = c) "restart with a check in flight";
  assert !(reader_busy & reader_subch = c) "restart during readout";
  for l: lane_t do
    assert !(lane[l].busy & lane[l].subch = c) "restart with a job in a lane";
  end;

  writer[c] := W_WAIT;
  undefine write_slot[c];

  -- The writer's held event of c goes too, or it would enter pending with
  -- its old slot and be tested at the new values
  if held_for(c) then
    held_valid := false;
    undefine held_subch;
    undefine held_slot;
    undefine held_fresh;
  end;

  done_pending[c] := false;
  undefine done_slot[c];
  undefine done_fresh[c];
  locked[c] := false;
  undefine first_slot[c];
  counted[c] := 0;
  misses[c] := 0;
  if start_pending[c] then
    start_remove(c);
  end;
  start_pending[c] := false;
  undefine start_slot[c];
  deferred[c] := false;
  if is_formed[c] then
    formed_remove(c);
  end;

  -- Ghost: an event of c that outlives the restart is stale
  if held_for(c) then
    held_fresh := false;
  end;
end;

startstate
begin
  for c: sub_t do
    writer[c] := W_WAIT;
    undefine write_slot[c];
    done_pending[c] := false;
    undefine done_slot[c];
    undefine done_fresh[c];
    locked[c] := false;
    undefine first_slot[c];
    counted[c] := 0;
    misses[c] := 0;
    start_pending[c] := false;
    undefine start_slot[c];
    owned[c] := false;
    undefine own_slot[c];
    phase[c] := P_FREE;
    issued[c] := 0;
    finished[c] := 0;
    deferred[c] := false;
    is_formed[c] := false;
    undefine formed_slot[c];
    answered[c] := false;
    completed[c] := false;
  end;
  for i: order_t do
    undefine queue[i];
    undefine formed[i];
    undefine start_order[i];
  end;
  queue_length := 0;
  start_length := 0;
  formed_length := 0;
  held_valid := false;
  undefine held_subch;
  undefine held_slot;
  undefine held_fresh;
  for l: lane_t do
    lane[l].busy := false;
    undefine lane[l].subch;
  end;
  check_busy := false;
  undefine check_subch;
  undefine check_result;
  result_valid := false;
  reader_busy := false;
  undefine reader_subch;
end;

-- =============================================================================
-- Writer
-- =============================================================================

ruleset c: sub_t do

  rule "first strobe"
    writer[c] = W_WAIT
  ==>
  begin
    writer[c] := W_OPEN;
    write_slot[c] := 0;
  end;

  -- Write the frame (data or padding) and report it; the next frame opens
  -- in the next slot. A second event of c waits in the event register while
  -- the search holds one, and no subchannel is written until it is taken.
  rule "frame written"
    writer[c] = W_OPEN & !writer_blocked(c, write_slot[c]) & !held_valid
  ==>
  begin
    assert !(is_formed[c] & in_superframe(formed_slot[c], write_slot[c]))
      "writer writes a slot of a formed superframe";
    if locked[c] & counted_ahead(c) = FRAMES - 1 then
      completed[c] := true;
    end;
    if done_pending[c] then
      held_valid := true;
      held_subch := c;
      held_slot := write_slot[c];
      held_fresh := true;
    else
      done_pending[c] := true;
      done_slot[c] := write_slot[c];
      done_fresh[c] := true;
    end;
    write_slot[c] := (write_slot[c] + 1) % SLOTS;
  end;

end;

-- =============================================================================
-- Search
-- =============================================================================

-- frame_done_ready
rule "held event taken"
  held_valid & !done_pending[held_subch]
==>
var c: sub_t;
begin
  c := held_subch;
  done_pending[c] := true;
  done_slot[c] := held_slot;
  done_fresh[c] := held_fresh;
  held_valid := false;
  undefine held_subch;
  undefine held_slot;
  undefine held_fresh;
end;

-- Frame header and check results are free choices
ruleset c: sub_t; pass: boolean do

  rule "frame tested or counted"
    done_pending[c]
  ==>
  begin
    if !locked[c] then
      if pass then
        assert done_fresh[c] "lock on a frame written before the last restart";
        locked[c] := true;
        first_slot[c] := done_slot[c];
        counted[c] := 1;
        misses[c] := 0;
      end;
    else
      assert done_fresh[c] "frame written before the last restart counted";
      if counted[c] = FRAMES - 1 then
        if start_pending[c] | is_formed[c] then
          error "second superframe formed while the first is held";
        end;
        start_pending[c] := true;
        start_slot[c] := first_slot[c];
        start_order[start_length] := c;
        start_length := start_length + 1;
        is_formed[c] := true;
        formed_slot[c] := first_slot[c];
        formed[formed_length] := c;
        formed_length := formed_length + 1;
        first_slot[c] := (first_slot[c] + FRAMES) % SLOTS;
        counted[c] := 0;
      else
        counted[c] := counted[c] + 1;
      end;
    end;
    done_pending[c] := false;
    undefine done_slot[c];
    undefine done_fresh[c];
  end;

  rule "check answered"
    check_busy & check_subch = c & !result_valid
  ==>
  begin
    if !locked[c] then
      error "check for a subchannel that is not locked";
    end;
    if pass then
      misses[c] := 0;
    else
      misses[c] := misses[c] + 1;
      if misses[c] = MISSES then
        -- Drop the lock and abandon the superframe being formed
        locked[c] := false;
        undefine first_slot[c];
        counted[c] := 0;
        misses[c] := 0;
      end;
    end;
    check_result := pass;
    result_valid := true;
  end;

end;

-- sf_start: held superframes are presented oldest first, one at a time
ruleset c: sub_t do

  rule "superframe start accepted"
    start_pending[c] & start_length > 0 & start_order[0] = c
  ==>
  begin
    if owned[c] then
      error "superframe start while the subchannel owns one";
    end;
    owned[c] := true;
    own_slot[c] := start_slot[c];
    phase[c] := P_DECODE;
    issued[c] := 0;
    finished[c] := 0;
    queue[queue_length] := c;
    queue_length := queue_length + 1;
    start_remove(c);
    start_pending[c] := false;
    undefine start_slot[c];
  end;

end;

-- =============================================================================
-- Scheduler, lanes and reader
-- =============================================================================

-- Jobs go out oldest superframe first
ruleset l: lane_t do

  rule "job dispatched"
    !lane[l].busy & exists i: order_t do
      i < queue_length & phase[queue[i]] = P_DECODE & issued[queue[i]] < size(queue[i]) end
  ==>
  var picked: sub_t;
      found: boolean;
  begin
    found := false;
    for i: order_t do
      if !found & i < queue_length then
        if phase[queue[i]] = P_DECODE & issued[queue[i]] < size(queue[i]) then
          picked := queue[i];
          found := true;
        end;
      end;
    end;
    issued[picked] := issued[picked] + 1;
    lane[l].busy := true;
    lane[l].subch := picked;
  end;

  rule "job done"
    lane[l].busy
  ==>
  var c: sub_t;
  begin
    c := lane[l].subch;
    if phase[c] != P_DECODE | finished[c] >= issued[c] then
      error "done report for a superframe not in decode";
    end;
    finished[c] := finished[c] + 1;
    if finished[c] = size(c) then
      phase[c] := P_CHECK_WAIT;
    end;
    lane[l].busy := false;
    undefine lane[l].subch;
  end;

end;

ruleset c: sub_t do

  rule "check requested"
    !check_busy & phase[c] = P_CHECK_WAIT
  ==>
  begin
    phase[c] := P_CHECK;
    check_busy := true;
    check_subch := c;
  end;

  rule "check result taken"
    result_valid & check_subch = c
  ==>
  begin
    if phase[c] != P_CHECK then
      error "check result for a superframe not in check";
    end;
    phase[c] := P_READ_WAIT;
    answered[c] := true;
    check_busy := false;
    undefine check_subch;
    undefine check_result;
    result_valid := false;
  end;

end;

rule "readout started"
  !reader_busy & queue_length > 0 & phase[queue[0]] = P_READ_WAIT
==>
var c: sub_t;
begin
  c := queue[0];
  assert finished[c] = size(c) "readout before all codewords are done";
  assert answered[c] "readout before the check is answered";
  assert formed_length > 0 & formed[0] = c "superframes read out of order";
  phase[c] := P_READ;
  reader_busy := true;
  reader_subch := c;
end;

rule "readout done"
  reader_busy
==>
var c: sub_t;
begin
  c := reader_subch;
  if phase[c] != P_READ then
    error "readout done for a superframe not in readout";
  end;
  queue_pop();
  formed_remove(c);
  phase[c] := P_FREE;
  answered[c] := false;
  completed[c] := false;
  owned[c] := false;
  undefine own_slot[c];
  issued[c] := 0;
  finished[c] := 0;
  reader_busy := false;
  undefine reader_subch;
  if deferred[c] then
    restart(c);
  end;
end;

-- =============================================================================
-- Configuration apply that changes c
-- =============================================================================

ruleset c: sub_t do

  rule "apply changes subchannel"
    !deferred[c]
  ==>
  begin
    if owns(c) then
      deferred[c] := true;
    else
      restart(c);
    end;
  end;

end;

-- =============================================================================
-- Invariants
-- =============================================================================

invariant "at most one superframe owned per subchannel"
  forall i: order_t do
    forall j: order_t do
      i < j & j < queue_length -> queue[i] != queue[j]
    end
  end;

invariant "owned covers every unit holding the subchannel"
  forall c: sub_t do
    (phase[c] != P_FREE -> owned[c]) &
    (check_busy & check_subch = c -> owned[c]) &
    (reader_busy & reader_subch = c -> owned[c]) &
    (forall l: lane_t do lane[l].busy & lane[l].subch = c -> owned[c] end)
  end;

invariant "deferred only while owned"
  forall c: sub_t do
    deferred[c] -> owns(c)
  end;
