-- Hearne-FDB table protocol, message level

const
  KEY_COUNT : 2;
  WAY_COUNT : 2;
  CAM_DEPTH : 2;
  QUEUE_DEPTH : 2;
  LOOKUP_COUNT : 2;
  AGE_VISITS : 2;
  LEARNED_VALUE : 0;
  WRITTEN_VALUE : 1;

  -- The model runs in two parts. LEARNING covers lookups, the queue, the
  -- CAM, inserts and CPU writes. AGING covers lookups, hit updates, the
  -- sweeper and table writes, with an insert reduced to one atomic write and
  -- without CPU writes of invalid entries, since deletes empty the slots.
  LEARNING : true;
  AGING : true;

  -- Each switch, set true, brings back an earlier or looser form of one rule,
  -- so that the Makefile can replay the counterexample it leads to.
  CPU_KEEPS_LEARNS : false;
  CPU_KEEPS_BITS : false;
  CANCEL_FROM_BANK_READ : false;
  CAM_MATCH_UNTIL_FREE : false;
  REPORT_CANCEL_ONLY : false;
  FREE_ON_CANCEL : false;
  ANSWER_FROM_ALLOCATION : false;

type
  Key : scalarset(KEY_COUNT);
  Value : 0..1;
  Way : 0..WAY_COUNT - 1;
  CamId : scalarset(CAM_DEPTH);
  LookupId : scalarset(LOOKUP_COUNT);
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  Visits : 0..AGE_VISITS;
  WayMask : array [Way] of boolean;

  Entry : record
    valid : boolean;
    key : Key;
    value : Value;
  end;

  Bits : record
    hit : boolean;
    stale : boolean;
  end;

  Answer : record
    present : boolean;
    value : Value;
  end;

  LookupStage : enum { LOOKUP_IDLE, LOOKUP_PROBED, LOOKUP_READ };

  Lookup : record
    stage : LookupStage;
    key : Key;
    learn : boolean;
    cam_hit : boolean;
    seen_miss : boolean;
    seen : array [Value] of boolean;
    answer : Answer;
    table_hit : boolean;
    hit_way : Way;
    free : WayMask;
    filled : WayMask;
    entry_deleted : boolean;
  end;

  -- filled: slots filled since the lookup read them
  QueueEntry : record
    key : Key;
    mask : WayMask;
    filled : WayMask;
    cancelled : boolean;
  end;

  CamState : enum { CAM_FREE, CAM_CLAIM, CAM_READING, CAM_VERIFIED, CAM_WRITTEN };

  CamEntry : record
    state : CamState;
    key : Key;
    mask : WayMask;
    way : Way;
    dirty : boolean;
    cancelled : boolean;
    missed : array [LookupId] of boolean;
  end;

  VerifyMessage : record
    valid : boolean;
    full : boolean;
  end;

  SweepPhase : enum { SWEEP_IDLE, SWEEP_HELD, SWEEP_WALK };
  CandidateState : enum { CAND_NONE, CAND_WAIT_READ, CAND_READING, CAND_WAIT_WRITE };

  Candidate : record
    state : CandidateState;
    cancelled : boolean;
  end;

  EntryMessage : record
    valid : boolean;
    deletable : boolean;
  end;

  HitState : enum { HIT_NONE, HIT_REQUESTED, HIT_WRITE };

var
  table : array [Way] of Entry;
  bits : array [Way] of Bits;
  lookups : array [LookupId] of Lookup;
  queue : array [QueueIndex] of QueueEntry;
  queue_count : QueueCount;
  cam : array [CamId] of CamEntry;
  verify_message : array [Way] of VerifyMessage;
  sweep_phase : SweepPhase;
  sweep_register : array [Way] of Bits;
  candidates : array [Way] of Candidate;
  entry_message : array [Way] of EntryMessage;
  hit_updates : array [Way] of HitState;
  quiet : boolean;

  -- reference state for the properties, not hardware
  reference : array [Key] of Answer;
  visits : array [Way] of Visits;
  hit_landed : array [Way] of boolean;

-- helpers

function cam_matches(c : CamId) : boolean;
begin
  if cam[c].state = CAM_FREE then
    return false;
  endif;
  if cam[c].cancelled then
    return false;
  endif;
  if cam[c].state = CAM_WRITTEN then
    return CAM_MATCH_UNTIL_FREE;
  endif;
  if cam[c].state = CAM_VERIFIED then
    return true;
  endif;
  return ANSWER_FROM_ALLOCATION;
end;

function reserved_by_other(w : Way; c : CamId) : boolean;
begin
  return exists d : CamId do
    d != c & (cam[d].state = CAM_READING | cam[d].state = CAM_VERIFIED) & cam[d].way = w
  end;
end;

function key_queued(k : Key) : boolean;
begin
  return exists i : QueueIndex do i < queue_count & queue[i].key = k end;
end;

function key_in_cam(k : Key) : boolean;
begin
  return exists c : CamId do cam[c].state != CAM_FREE & cam[c].key = k end;
end;

function delete_held() : boolean;
begin
  if CANCEL_FROM_BANK_READ then
    return exists l : LookupId do lookups[l].stage = LOOKUP_READ end;
  endif;
  return exists l : LookupId do lookups[l].stage != LOOKUP_IDLE end;
end;

procedure observe();
var k : Key;
begin
  for l : LookupId do
    if lookups[l].stage = LOOKUP_PROBED then
      k := lookups[l].key;
      if reference[k].present then
        lookups[l].seen[reference[k].value] := true;
      else
        lookups[l].seen_miss := true;
      endif;
    endif;
  end;
end;

procedure forget(k : Key);
begin
  reference[k].present := false;
  undefine reference[k].value;
end;

procedure free_cam(c : CamId);
begin
  undefine cam[c];
  cam[c].state := CAM_FREE;
end;

-- From here on lookups see the insert, which holds a slot known to be empty.
procedure hold_slot(c : CamId; w : Way);
begin
  cam[c].state := CAM_VERIFIED;
  cam[c].way := w;
  if !ANSWER_FROM_ALLOCATION then
    reference[cam[c].key].present := true;
    reference[cam[c].key].value := LEARNED_VALUE;
  endif;
end;

procedure pop_queue();
begin
  for i : QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- hit and stale bits

procedure write_bits(w : Way; hit : boolean; stale : boolean);
begin
  if !AGING then
    return;
  endif;
  if sweep_phase = SWEEP_HELD then
    sweep_register[w].hit := hit;
    sweep_register[w].stale := stale;
  else
    bits[w].hit := hit;
    bits[w].stale := stale;
  endif;
end;

procedure hit_reached_word(w : Way);
begin
  hit_landed[w] := true;
  if !REPORT_CANCEL_ONLY & !CANCEL_FROM_BANK_READ & candidates[w].state != CAND_NONE then
    candidates[w].cancelled := true;
  endif;
end;

-- table write side effects

procedure slot_written(w : Way);
begin
  hit_landed[w] := false;
  if candidates[w].state != CAND_NONE then
    candidates[w].cancelled := true;
  endif;
  for l : LookupId do
    if lookups[l].stage = LOOKUP_READ & lookups[l].learn & !lookups[l].answer.present then
      lookups[l].filled[w] := lookups[l].filled[w] | table[w].valid;
    endif;
  end;
  for i : QueueIndex do
    if i < queue_count then
      queue[i].filled[w] := queue[i].filled[w] | table[w].valid;
    endif;
  end;
  -- Only a CPU write reaches a held slot. It overwrites the pending key,
  -- and the insert is dropped.
  for c : CamId do
    if cam[c].state = CAM_READING & cam[c].way = w then
      cam[c].dirty := true;
    elsif cam[c].state = CAM_VERIFIED & cam[c].way = w then
      if ANSWER_FROM_ALLOCATION then
        cam[c].state := CAM_CLAIM;
        undefine cam[c].way;
      else
        if !(table[w].valid & table[w].key = cam[c].key) then
          forget(cam[c].key);
        endif;
        free_cam(c);
      endif;
    endif;
  end;
end;

procedure cpu_cancels_learning(k : Key);
begin
  for l : LookupId do
    if lookups[l].stage != LOOKUP_IDLE & lookups[l].key = k then
      lookups[l].learn := false;
    endif;
  end;
  for i : QueueIndex do
    if i < queue_count & queue[i].key = k then
      queue[i].cancelled := true;
    endif;
  end;
  for c : CamId do
    if (cam[c].state = CAM_CLAIM | cam[c].state = CAM_READING | cam[c].state = CAM_VERIFIED) & cam[c].key = k then
      if cam[c].state = CAM_READING & !FREE_ON_CANCEL then
        cam[c].cancelled := true;
      else
        free_cam(c);
      endif;
    endif;
  end;
end;

procedure report_hit(w : Way);
begin
  if !AGING then
    return;
  endif;
  if table[w].valid then
    visits[w] := 0;
  endif;
  if hit_updates[w] = HIT_NONE then
    hit_updates[w] := HIT_REQUESTED;
  endif;
  if !CANCEL_FROM_BANK_READ & candidates[w].state != CAND_NONE then
    candidates[w].cancelled := true;
  endif;
end;

startstate
begin
  for w : Way do
    undefine table[w];
    table[w].valid := false;
    bits[w].hit := false;
    bits[w].stale := false;
    undefine verify_message[w];
    verify_message[w].valid := false;
    undefine candidates[w];
    candidates[w].state := CAND_NONE;
    undefine entry_message[w];
    entry_message[w].valid := false;
    hit_updates[w] := HIT_NONE;
    undefine visits[w];
    hit_landed[w] := false;
  end;
  for l : LookupId do
    undefine lookups[l];
    lookups[l].stage := LOOKUP_IDLE;
  end;
  undefine queue;
  queue_count := 0;
  for c : CamId do
    free_cam(c);
  end;
  sweep_phase := SWEEP_IDLE;
  undefine sweep_register;
  quiet := false;
  for k : Key do
    forget(k);
  end;
end;

-- lookups

procedure issue(l : LookupId; k : Key);
begin
  undefine lookups[l];
  lookups[l].stage := LOOKUP_PROBED;
  lookups[l].key := k;
  lookups[l].cam_hit := exists c : CamId do cam_matches(c) & cam[c].key = k end;
  lookups[l].seen_miss := false;
  for v : Value do
    lookups[l].seen[v] := false;
  end;
  -- A lookup that does not see an insert keeps it in the CAM until the
  -- lookup has answered, so that its learn check still finds the key.
  for c : CamId do
    if cam[c].state != CAM_FREE then
      cam[c].missed[l] := !cam_matches(c);
    endif;
  end;
end;

ruleset l : LookupId; k : Key do
  rule "lookup probes the CAM"
    !quiet & lookups[l].stage = LOOKUP_IDLE
  ==>
  begin
    issue(l, k);
    lookups[l].learn := LEARNING;
    observe();
  end;
end;

ruleset l : LookupId do
  rule "lookup reads its buckets"
    lookups[l].stage = LOOKUP_PROBED
  ==>
  var k : Key;
  begin
    k := lookups[l].key;
    lookups[l].table_hit := false;
    for w : Way do
      if !lookups[l].table_hit & table[w].valid & table[w].key = k then
        lookups[l].table_hit := true;
        lookups[l].hit_way := w;
        lookups[l].answer.present := true;
        lookups[l].answer.value := table[w].value;
        lookups[l].entry_deleted := false;
      endif;
    end;
    if !lookups[l].table_hit then
      lookups[l].answer.present := lookups[l].cam_hit;
      if lookups[l].cam_hit then
        lookups[l].answer.value := LEARNED_VALUE;
      elsif lookups[l].learn then
        for w : Way do
          lookups[l].free[w] := !table[w].valid;
          lookups[l].filled[w] := false;
        end;
      endif;
    endif;

    -- The answer is fixed here, so its window ends here.
    if lookups[l].answer.present then
      assert lookups[l].seen[lookups[l].answer.value] "lookup answered a result the key never had while it was in flight";
    else
      assert lookups[l].seen_miss "lookup missed a key that was present all the time it was in flight";
    endif;
    undefine lookups[l].cam_hit;
    undefine lookups[l].seen_miss;
    undefine lookups[l].seen;

    if CANCEL_FROM_BANK_READ & lookups[l].table_hit then
      if candidates[lookups[l].hit_way].state != CAND_NONE then
        candidates[lookups[l].hit_way].cancelled := true;
      endif;
    endif;
    lookups[l].stage := LOOKUP_READ;
  end;

  rule "lookup answers"
    lookups[l].stage = LOOKUP_READ
  ==>
  var k : Key;
  begin
    k := lookups[l].key;
    if lookups[l].table_hit then
      assert !lookups[l].entry_deleted "lookup answered hit for an entry aged out while it was in flight";
      report_hit(lookups[l].hit_way);
    elsif !lookups[l].answer.present then
      if lookups[l].learn & !key_queued(k) & !key_in_cam(k) & queue_count < QUEUE_DEPTH then
        queue[queue_count].key := k;
        queue[queue_count].mask := lookups[l].free;
        queue[queue_count].filled := lookups[l].filled;
        queue[queue_count].cancelled := false;
        queue_count := queue_count + 1;
      endif;
    endif;
    for c : CamId do
      if cam[c].state != CAM_FREE then
        cam[c].missed[l] := false;
      endif;
    end;
    undefine lookups[l];
    lookups[l].stage := LOOKUP_IDLE;
  end;
end;

-- learn queue and insert engine

rule "cancelled insert leaves the queue"
  LEARNING & queue_count > 0 & queue[0].cancelled
==>
begin
  pop_queue();
end;

ruleset c : CamId do
  rule "insert moves into the CAM"
    LEARNING & queue_count > 0 & !queue[0].cancelled & cam[c].state = CAM_FREE
  ==>
  var k : Key;
  begin
    k := queue[0].key;
    assert !reference[k].present "an insert entered the CAM for a key that is already present";
    cam[c].state := CAM_CLAIM;
    cam[c].key := k;
    cam[c].mask := queue[0].mask;
    cam[c].dirty := false;
    cam[c].cancelled := false;
    for l : LookupId do
      cam[c].missed[l] := lookups[l].stage != LOOKUP_IDLE;
    end;
    if ANSWER_FROM_ALLOCATION then
      reference[k].present := true;
      reference[k].value := LEARNED_VALUE;
    endif;
    pop_queue();
    observe();
  end;

  rule "insert finds no free way"
    LEARNING & cam[c].state = CAM_CLAIM & forall w : Way do !cam[c].mask[w] end
  ==>
  begin
    assert !reference[cam[c].key].present "an insert that lookups may have seen failed as bucket full";
    free_cam(c);
    observe();
  end;

  -- The write waits for the lookups that probed before the insert held its
  -- slot, as the hardware does, so that a written insert leaves at once.
  rule "insert writes its slot"
    LEARNING & cam[c].state = CAM_VERIFIED & forall l : LookupId do !cam[c].missed[l] end
  ==>
  var w : Way;
  begin
    w := cam[c].way;
    assert !table[w].valid "insert wrote over a valid entry";
    table[w].valid := true;
    table[w].key := cam[c].key;
    table[w].value := LEARNED_VALUE;
    cam[c].state := CAM_WRITTEN;
    cam[c].dirty := false;
    write_bits(w, true, false);
    slot_written(w);
    if AGING then
      visits[w] := 0;
    endif;
  end;

  rule "written insert leaves the CAM"
    LEARNING & cam[c].state = CAM_WRITTEN & forall l : LookupId do !cam[c].missed[l] end
  ==>
  begin
    free_cam(c);
  end;
end;

ruleset c : CamId; w : Way do
  rule "insert takes a way known empty as it moves into the CAM"
    LEARNING & !ANSWER_FROM_ALLOCATION & queue_count > 0 & !queue[0].cancelled & cam[c].state = CAM_FREE
    & queue[0].mask[w] & !queue[0].filled[w] & !reserved_by_other(w, c)
  ==>
  var k : Key;
  begin
    k := queue[0].key;
    assert !reference[k].present "an insert entered the CAM for a key that is already present";
    assert !table[w].valid "an insert took a slot that is not empty";
    cam[c].key := k;
    cam[c].mask := queue[0].mask;
    cam[c].dirty := false;
    cam[c].cancelled := false;
    for l : LookupId do
      cam[c].missed[l] := lookups[l].stage != LOOKUP_IDLE;
    end;
    hold_slot(c, w);
    pop_queue();
    observe();
  end;

  rule "insert claims a way and reads it"
    LEARNING & cam[c].state = CAM_CLAIM & cam[c].mask[w] & !reserved_by_other(w, c)
  ==>
  begin
    if verify_message[w].valid then
      error "second verify read of one slot in flight";
    endif;
    verify_message[w].valid := true;
    verify_message[w].full := table[w].valid;
    cam[c].state := CAM_READING;
    cam[c].way := w;
    cam[c].dirty := false;
  end;

  rule "insert takes its verify read"
    LEARNING & verify_message[w].valid & cam[c].state = CAM_READING & cam[c].way = w
  ==>
  begin
    if cam[c].cancelled then
      free_cam(c);
    elsif cam[c].dirty then
      cam[c].state := CAM_CLAIM;
      cam[c].dirty := false;
      undefine cam[c].way;
    elsif verify_message[w].full then
      cam[c].mask[w] := false;
      cam[c].state := CAM_CLAIM;
      undefine cam[c].way;
    else
      hold_slot(c, w);
    endif;
    undefine verify_message[w];
    verify_message[w].valid := false;
    observe();
  end;
end;

ruleset w : Way do
  rule "verify read arrives for no insert"
    LEARNING & verify_message[w].valid
    & !exists c : CamId do cam[c].state = CAM_READING & cam[c].way = w end
  ==>
  begin
    error "verify read response that no insert is waiting for";
  end;
end;

-- sweeper

-- A hit update still in flight was reported before the read, so the read
-- takes it as if it had landed.
rule "sweeper reads the hit and stale word"
  AGING & sweep_phase = SWEEP_IDLE
==>
var hit : boolean;
var stale : boolean;
begin
  for w : Way do
    hit := bits[w].hit;
    stale := bits[w].stale;
    if hit_updates[w] != HIT_NONE & !REPORT_CANCEL_ONLY & !CANCEL_FROM_BANK_READ then
      hit := true;
      stale := false;
      hit_updates[w] := HIT_NONE;
    endif;
    if table[w].valid & visits[w] < AGE_VISITS then
      visits[w] := visits[w] + 1;
    endif;
    hit_landed[w] := false;
    sweep_register[w].hit := false;
    sweep_register[w].stale := hit;
    if stale & !hit then
      candidates[w].state := CAND_WAIT_READ;
      candidates[w].cancelled := false;
    endif;
  end;
  sweep_phase := SWEEP_HELD;
end;

rule "sweeper writes the word back"
  AGING & sweep_phase = SWEEP_HELD
==>
begin
  bits := sweep_register;
  undefine sweep_register;
  sweep_phase := SWEEP_WALK;
end;

rule "sweeper finishes the word"
  AGING & sweep_phase = SWEEP_WALK
  & forall w : Way do candidates[w].state = CAND_NONE end
==>
begin
  sweep_phase := SWEEP_IDLE;
end;

ruleset w : Way do
  rule "sweeper reads a candidate"
    AGING & sweep_phase = SWEEP_WALK & candidates[w].state = CAND_WAIT_READ
  ==>
  begin
    if candidates[w].cancelled then
      undefine candidates[w];
      candidates[w].state := CAND_NONE;
    else
      if entry_message[w].valid then
        error "second candidate read of one slot in flight";
      endif;
      entry_message[w].valid := true;
      entry_message[w].deletable := table[w].valid;
      candidates[w].state := CAND_READING;
    endif;
  end;

  rule "sweeper takes a candidate read"
    AGING & entry_message[w].valid
  ==>
  begin
    if candidates[w].state != CAND_READING then
      error "candidate read response that the sweeper is not waiting for";
    endif;
    if candidates[w].cancelled | !entry_message[w].deletable then
      undefine candidates[w];
      candidates[w].state := CAND_NONE;
    else
      candidates[w].state := CAND_WAIT_WRITE;
    endif;
    undefine entry_message[w];
    entry_message[w].valid := false;
  end;

  rule "sweeper deletes a candidate"
    AGING & candidates[w].state = CAND_WAIT_WRITE & !candidates[w].cancelled
    & !delete_held()
  ==>
  begin
    assert table[w].valid "delete of an empty slot";
    assert visits[w] >= AGE_VISITS "entry deleted before two sweeper reads since its last hit or write";
    forget(table[w].key);
    for l : LookupId do
      if lookups[l].stage = LOOKUP_READ then
        if lookups[l].table_hit & lookups[l].hit_way = w then
          lookups[l].entry_deleted := true;
        endif;
      endif;
    end;
    undefine table[w];
    table[w].valid := false;
    undefine visits[w];
    undefine candidates[w];
    candidates[w].state := CAND_NONE;
    write_bits(w, false, false);
    slot_written(w);
    observe();
  end;

  rule "sweeper drops a candidate"
    AGING & candidates[w].state = CAND_WAIT_WRITE & candidates[w].cancelled
  ==>
  begin
    undefine candidates[w];
    candidates[w].state := CAND_NONE;
  end;

  -- stands for a candidate whose bank stays busy for 64 cycles, and sets its
  -- stale bit again
  rule "sweeper skips a candidate"
    AGING & (candidates[w].state = CAND_WAIT_READ | candidates[w].state = CAND_WAIT_WRITE)
    & !candidates[w].cancelled
  ==>
  begin
    undefine candidates[w];
    candidates[w].state := CAND_NONE;
    if sweep_phase = SWEEP_HELD then
      sweep_register[w].stale := true;
    else
      bits[w].stale := true;
    endif;
  end;
end;

-- hit updates

ruleset w : Way do
  rule "hit update reads its word"
    AGING & hit_updates[w] = HIT_REQUESTED
  ==>
  begin
    if sweep_phase = SWEEP_HELD then
      sweep_register[w].hit := true;
      sweep_register[w].stale := false;
      hit_reached_word(w);
      hit_updates[w] := HIT_NONE;
    elsif bits[w].hit then
      hit_reached_word(w);
      hit_updates[w] := HIT_NONE;
    else
      hit_updates[w] := HIT_WRITE;
    endif;
  end;

  rule "hit update writes its bits"
    AGING & hit_updates[w] = HIT_WRITE
  ==>
  begin
    write_bits(w, true, false);
    hit_reached_word(w);
    hit_updates[w] := HIT_NONE;
  end;
end;

-- Without the learning part an insert is one write of an empty slot.
ruleset w : Way; k : Key do
  rule "insert writes a learned entry"
    !quiet & !LEARNING & !table[w].valid
    & !exists other : Way do table[other].valid & table[other].key = k end
  ==>
  begin
    table[w].valid := true;
    table[w].key := k;
    table[w].value := LEARNED_VALUE;
    reference[k].present := true;
    reference[k].value := LEARNED_VALUE;
    write_bits(w, true, false);
    slot_written(w);
    visits[w] := 0;
    observe();
  end;
end;

-- CPU table writes

ruleset w : Way; k : Key do
  rule "CPU writes a valid entry"
    !quiet
    & !exists other : Way do other != w & table[other].valid & table[other].key = k end
  ==>
  begin
    if !CPU_KEEPS_LEARNS then
      cpu_cancels_learning(k);
    endif;
    if table[w].valid then
      forget(table[w].key);
    endif;
    table[w].valid := true;
    table[w].key := k;
    table[w].value := WRITTEN_VALUE;
    reference[k].present := true;
    reference[k].value := WRITTEN_VALUE;
    if !CPU_KEEPS_BITS then
      write_bits(w, true, false);
    endif;
    slot_written(w);
    if AGING then
      visits[w] := 0;
    endif;
    observe();
  end;
end;

ruleset w : Way do
  rule "CPU writes an invalid entry"
    !quiet & LEARNING
  ==>
  begin
    if table[w].valid then
      forget(table[w].key);
    endif;
    undefine table[w];
    table[w].valid := false;
    undefine visits[w];
    if !CPU_KEEPS_BITS then
      write_bits(w, false, false);
    endif;
    slot_written(w);
    observe();
  end;
end;

-- properties

invariant "a key is valid in at most one way"
  forall w : Way do forall other : Way do
    (w != other & table[w].valid & table[other].valid) -> table[w].key != table[other].key
  end end;

invariant "a slot is reserved by at most one insert"
  forall c : CamId do forall d : CamId do
    (c != d
     & (cam[c].state = CAM_READING | cam[c].state = CAM_VERIFIED)
     & (cam[d].state = CAM_READING | cam[d].state = CAM_VERIFIED))
    -> cam[c].way != cam[d].way
  end end;

invariant "a key has at most one live CAM entry"
  forall c : CamId do forall d : CamId do
    (c != d & cam_matches(c) & cam_matches(d)) -> cam[c].key != cam[d].key
  end end;

invariant "table and CAM show exactly the reference contents"
  forall k : Key do
    (exists w : Way do table[w].valid & table[w].key = k end)
    ? (reference[k].present
       & exists w : Way do table[w].valid & table[w].key = k & table[w].value = reference[k].value end)
    : ((exists c : CamId do cam_matches(c) & cam[c].key = k end)
       ? (reference[k].present
          & reference[k].value = LEARNED_VALUE)
       : !reference[k].present)
  end;

invariant "a hit that reached its word is not cleared before the next sweeper read"
  forall w : Way do
    hit_landed[w]
    -> ((sweep_phase = SWEEP_HELD & sweep_register[w].hit) | (sweep_phase != SWEEP_HELD & bits[w].hit))
  end;

-- deadlock

function drained() : boolean;
begin
  return queue_count = 0
    & sweep_phase = SWEEP_IDLE
    & (forall c : CamId do cam[c].state = CAM_FREE end)
    & (forall l : LookupId do lookups[l].stage = LOOKUP_IDLE end)
    & (forall w : Way do hit_updates[w] = HIT_NONE end);
end;

-- Requests may stop for good at any point. From then on the verifier, run
-- with deadlock detection, finds any state that cannot move on before every
-- unit is idle again.
rule "requests stop"
  !quiet
==>
begin
  quiet := true;
end;

rule "everything drained"
  quiet & drained()
==>
begin
end;

-- reachability of the cases that the properties are about

cover "a written insert is kept for a lookup that probed before it entered"
  !LEARNING
  | exists c : CamId do
      cam[c].state = CAM_WRITTEN & exists l : LookupId do cam[c].missed[l] end
    end;

cover "an insert verifies again after a write to its slot"
  !LEARNING | exists c : CamId do cam[c].state = CAM_READING & cam[c].dirty end;

cover "a CPU write cancels an insert in the CAM"
  !LEARNING | exists c : CamId do cam[c].state = CAM_READING & cam[c].cancelled end;

cover "a CPU write cancels a queued insert"
  !LEARNING | exists i : QueueIndex do i < queue_count & queue[i].cancelled end;

cover "a learn meets its key in the CAM"
  !LEARNING
  | exists l : LookupId do
      lookups[l].stage = LOOKUP_READ & !lookups[l].answer.present & lookups[l].learn
      & key_in_cam(lookups[l].key)
    end;

cover "an insert finds no free way"
  !LEARNING
  | exists c : CamId do cam[c].state = CAM_CLAIM & forall w : Way do !cam[c].mask[w] end end;

cover "a lookup answers from the CAM"
  !LEARNING
  | exists l : LookupId do
      lookups[l].stage = LOOKUP_READ & lookups[l].answer.present & !lookups[l].table_hit
    end;

cover "a delete is about to be written"
  !AGING
  | exists w : Way do
      candidates[w].state = CAND_WAIT_WRITE & !candidates[w].cancelled & !delete_held()
    end;

cover "a delete waits for a lookup"
  !AGING
  | exists w : Way do
      candidates[w].state = CAND_WAIT_WRITE & !candidates[w].cancelled & delete_held()
    end;

cover "a pending delete is cancelled"
  !AGING | exists w : Way do candidates[w].state != CAND_NONE & candidates[w].cancelled end;

cover "a hit is merged into the held word"
  !AGING | (sweep_phase = SWEEP_HELD & exists w : Way do hit_landed[w] end);
