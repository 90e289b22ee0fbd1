-- Hearne-FDB lookup pipeline, cycle level

const
  WAY_COUNT : 2;
  STAGE_COUNT : 7;
  L1 : 1;
  L1B : 2;
  L2 : 3;
  L5 : 6;
  L6 : 7;
  CAM_DEPTH : 2;
  QUEUE_DEPTH : 2;
  READ_LATENCY : 4;
  AGE_VISITS : 2;
  LEARNED_VALUE : 0;
  WRITTEN_VALUE : 1;

  -- Scaled down from 64 cycles, 16 cycles and CPU_TIMEOUT to keep the
  -- counters small. Only their order matters to the properties.
  SKIP_LIMIT : 3;
  CPU_URGENT : 2;
  CPU_TIMEOUT : 4;
  CPU_COMMANDS : 2;
  INSERT_WAIT_LIMIT : 4;
  BANK_WAIT_LIMIT : 3;

  -- The model runs in two parts. LEARNING covers the pipeline, the queue,
  -- the CAM, inserts and CPU writes. AGING covers the pipeline, hit updates,
  -- the sweeper and table writes, with an insert reduced to one write that
  -- takes the CPU's path to the banks.
  LEARNING : true;
  AGING : true;

  -- Each switch, set true, brings back an earlier or looser form of one rule,
  -- so that the Makefile can replay the counterexample it leads to.
  CANCEL_FROM_BANK_READ : false;
  CPU_KEEPS_BITS : false;
  CPU_KEEPS_LEARNS : false;
  CAM_MATCH_UNTIL_FREE : false;
  REPORT_CANCEL_ONLY : false;
  EXCLUSIVE_COALESCE : false;
  HOLD_FROM_NEXT : false;
  SAME_CYCLE_LATE : false;
  ANSWER_FROM_ALLOCATION : false;
  ALLOCATION_MISSES_CLAIM : false;

  -- scenarios for the bound on inserts and for a line-rate stream of one key
  INSERT_WAIT_CHECK : false;
  OTHER_TRAFFIC : false;
  LINE_RATE_STREAM : false;

  -- proposed bound: an insert that has waited INSERT_WAIT_LIMIT cycles for
  -- its bank is dropped like a bucket-full insert (checked without CPU writes)
  INSERT_GIVE_UP : false;
  NO_CPU_WRITES : false;

type
  -- Lookups come for the tracked key only. The foreign key stands for every
  -- other key whose buckets share the tracked slots; it enters the table
  -- through CPU writes and through learns of lookups that are not tracked.
  Key : enum { KEY_TRACKED, KEY_FOREIGN };
  Way : 0..WAY_COUNT - 1;
  Stage : 1..STAGE_COUNT;
  CamId : 0..CAM_DEPTH - 1;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  Value : 0..1;
  Latency : 0..READ_LATENCY;
  SkipCount : 0..SKIP_LIMIT;
  CpuWait : 0..CPU_TIMEOUT;
  CommandCount : 0..CPU_COMMANDS;
  Visits : 0..AGE_VISITS;
  InsertWait : 0..INSERT_WAIT_LIMIT + 1;
  BankWait : 0..BANK_WAIT_LIMIT;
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

  -- A lookup of an untracked key is OTHER in L1 and L1B, where it keeps the
  -- tracked banks busy, and leaves no trace behind L1B. Untracked keys never
  -- coalesce.
  InputKind : enum { INPUT_NONE, INPUT_OTHER, INPUT_TRACKED };
  StageKind : enum { STAGE_EMPTY, STAGE_OTHER, STAGE_KEY };

  Lookup : record
    kind : StageKind;
    key : Key;
    learn : boolean;
    probe_reference : Answer;
    reads : boolean;
    written : boolean;
    cam_hit : boolean;
    table_hit : boolean;
    hit_way : Way;
    hit_value : Value;
    free : WayMask;
    filled : WayMask;
    missed : array [CamId] of boolean;
    entry_deleted : boolean;
  end;

  -- filled: slots filled since the lookup's bank read; fresh: queued into
  -- an empty queue, the only entries whose filled ways the hardware tracks
  QueueEntry : record
    key : Key;
    mask : WayMask;
    filled : WayMask;
    fresh : boolean;
    cancelled : boolean;
  end;

  CamState : enum { CAM_FREE, CAM_CLAIM, CAM_READING, CAM_VERIFIED, CAM_WRITTEN };

  CamEntry : record
    state : CamState;
    key : Key;
    mask : WayMask;
    way : Way;
    latency : Latency;
    full : boolean;
    dirty : boolean;
    cancelled : boolean;
    wait : InsertWait;
  end;

  SweepPhase : enum { SWEEP_IDLE, SWEEP_HOLD_1, SWEEP_HOLD_2, SWEEP_WALK };
  CandidateState : enum { CAND_NONE, CAND_WAIT_READ, CAND_READING, CAND_WAIT_WRITE };

  Candidate : record
    state : CandidateState;
    cancelled : boolean;
    latency : Latency;
    deletable : boolean;
    wait : SkipCount;
  end;

  -- A hit whose slot is written between its read and its write-back still
  -- acts, but it belonged to the old entry (the OLD states).
  HitRead : enum { HIT_IDLE, HIT_SAW_CLEAR, HIT_SAW_SET, HIT_OLD_CLEAR, HIT_OLD_SET };

  CpuRequest : enum { CPU_NONE, CPU_VALID, CPU_INVALID, CPU_LEARNED };

  CpuCommand : record
    request : CpuRequest;
    way : Way;
    key : Key;
    wait : CpuWait;
  end;

var
  pipe : array [Stage] of Lookup;
  table : array [Way] of Entry;
  bits : array [Way] of Bits;
  hit_read : array [Way] of HitRead;
  sweep_phase : SweepPhase;
  sweep_word : Way;
  sweep_next : Way;
  sweep_register : Bits;
  candidate : Candidate;
  cam : array [CamId] of CamEntry;
  queue : array [QueueIndex] of QueueEntry;
  queue_count : QueueCount;
  head_busy_before : boolean;
  head_wait : BankWait;
  cpu : CpuCommand;
  cpu_commands : CommandCount;
  quiet : boolean;
  streaming : boolean;

  -- Scratch for one cycle, undefined again before the cycle ends.
  sweep_reading : boolean;
  new_candidate : boolean;
  bits_start : array [Way] of Bits;
  written_slot : array [Way] of boolean;
  queued_insert_cancelled : boolean;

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

-- ways a fresh head may take
--
-- ALLOCATION_MISSES_CLAIM leaves out a claim granted the cycle before, which
-- the earlier hardware saw only a cycle later. Such a claim has counted its
-- latency down twice by the time the queue moves.
function open_for_head(w : Way; c : CamId) : boolean;
begin
  if !queue[0].mask[w] | queue[0].filled[w] then
    return false;
  endif;
  return !exists d : CamId do
    d != c & (cam[d].state = CAM_READING | cam[d].state = CAM_VERIFIED) & cam[d].way = w
    & !(ALLOCATION_MISSES_CLAIM & cam[d].state = CAM_READING & cam[d].latency = READ_LATENCY - 2)
  end;
end;

-- The lookup in L1B takes the result of the nearest lookup with its key in
-- L2 to L5 (L1B to L4 when it was compared in L1), unless a write to that
-- lookup's buckets was granted from its L1B cycle on.
function coalesce_source() : 0..STAGE_COUNT;
var source : 0..STAGE_COUNT;
begin
  source := 0;
  for s := L2 to L5 do
    if source = 0 & pipe[s].kind = STAGE_KEY then
      if pipe[s].key = pipe[L1B].key then
        source := s;
      endif;
    endif;
  end;
  if source != 0 then
    if pipe[source].written then
      source := 0;
    endif;
  endif;
  return source;
end;

function tracked_banks_busy() : boolean;
begin
  if pipe[L1B].kind = STAGE_KEY then
    return coalesce_source() = 0;
  endif;
  return pipe[L1B].kind = STAGE_OTHER;
end;

function claimant() : 0..CAM_DEPTH;
var found : 0..CAM_DEPTH;
begin
  found := CAM_DEPTH;
  if tracked_banks_busy() then
    return found;
  endif;
  for c : CamId do
    if found = CAM_DEPTH & cam[c].state = CAM_CLAIM then
      if exists w : Way do cam[c].mask[w] & !reserved_by_other(w, c) end then
        found := c;
      endif;
    endif;
  end;
  return found;
end;

function claim_options() : 0..WAY_COUNT;
var c : 0..CAM_DEPTH;
var count : 0..WAY_COUNT;
begin
  c := claimant();
  count := 0;
  if c != CAM_DEPTH then
    for w : Way do
      if cam[c].mask[w] & !reserved_by_other(w, c) then
        count := count + 1;
      endif;
    end;
  endif;
  return count;
end;

function held(w : Way) : boolean;
begin
  if (sweep_phase = SWEEP_HOLD_1 | sweep_phase = SWEEP_HOLD_2) & sweep_word = w then
    return true;
  endif;
  return sweep_reading & sweep_word = w & !HOLD_FROM_NEXT;
end;

function delete_held() : boolean;
begin
  if CANCEL_FROM_BANK_READ then
    return exists s : Stage do s >= L2 & s <= L5 & pipe[s].kind = STAGE_KEY & pipe[s].reads end;
  endif;
  return exists s : Stage do pipe[s].kind = STAGE_KEY end;
end;

function key_queued(k : Key) : boolean;
begin
  return exists i : QueueIndex do i < queue_count & queue[i].key = k end;
end;

function key_in_cam(k : Key) : boolean;
begin
  return exists c : CamId do cam[c].state != CAM_FREE & cam[c].key = k end;
end;

function drained() : boolean;
begin
  return queue_count = 0
    & sweep_phase = SWEEP_IDLE
    & candidate.state = CAND_NONE
    & cpu.request = CPU_NONE
    & (forall c : CamId do cam[c].state = CAM_FREE end)
    & (forall s : Stage do pipe[s].kind = STAGE_EMPTY end)
    & (forall w : Way do hit_read[w] = HIT_IDLE end);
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
  for s : Stage do
    if pipe[s].kind = STAGE_KEY then
      pipe[s].missed[c] := false;
    endif;
  end;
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

procedure clear_candidate();
begin
  undefine candidate;
  candidate.state := CAND_NONE;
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
  if held(w) then
    sweep_register.hit := hit;
    sweep_register.stale := stale;
  else
    bits[w].hit := hit;
    bits[w].stale := stale;
  endif;
end;

procedure cancel_candidate(w : Way);
begin
  if candidate.state != CAND_NONE & sweep_word = w then
    if !(SAME_CYCLE_LATE & new_candidate) then
      candidate.cancelled := true;
    endif;
  endif;
end;

procedure hit_reached_word(w : Way);
begin
  hit_landed[w] := true;
  if !REPORT_CANCEL_ONLY & !CANCEL_FROM_BANK_READ then
    cancel_candidate(w);
  endif;
end;

-- table write side effects

procedure slot_written(w : Way);
begin
  written_slot[w] := true;
  hit_landed[w] := false;
  if hit_read[w] = HIT_SAW_CLEAR then
    hit_read[w] := HIT_OLD_CLEAR;
  elsif hit_read[w] = HIT_SAW_SET then
    hit_read[w] := HIT_OLD_SET;
  endif;
  cancel_candidate(w);
  -- Only a CPU write reaches a held slot. It overwrites the pending key,
  -- and the insert is dropped.
  for c : CamId do
    if cam[c].state = CAM_READING & cam[c].way = w then
      cam[c].dirty := true;
    elsif cam[c].state = CAM_VERIFIED & cam[c].way = w then
      if ANSWER_FROM_ALLOCATION then
        cam[c].state := CAM_CLAIM;
        undefine cam[c].way;
        undefine cam[c].full;
      else
        if !(table[w].valid & table[w].key = cam[c].key) then
          forget(cam[c].key);
        endif;
        free_cam(c);
      endif;
    endif;
  end;
  for s : Stage do
    if pipe[s].kind = STAGE_KEY & (s > L1B | (s = L1B & !EXCLUSIVE_COALESCE)) then
      pipe[s].written := true;
    endif;
    if pipe[s].kind = STAGE_KEY & s >= L1B then
      if !pipe[s].table_hit then
        pipe[s].filled[w] := pipe[s].filled[w] | table[w].valid;
      endif;
    endif;
  end;
  for i : QueueIndex do
    if i < queue_count then
      queue[i].filled[w] := queue[i].filled[w] | table[w].valid;
    endif;
  end;
end;

procedure cpu_cancels_learning(k : Key);
begin
  for s : Stage do
    if pipe[s].kind = STAGE_KEY then
      if pipe[s].key = k then
        pipe[s].learn := false;
      endif;
    endif;
  end;
  for i : QueueIndex do
    if i < queue_count then
      if queue[i].key = k then
        queue[i].cancelled := true;
        queued_insert_cancelled := true;
      endif;
    endif;
  end;
  for c : CamId do
    if cam[c].state = CAM_CLAIM | cam[c].state = CAM_READING | cam[c].state = CAM_VERIFIED then
      if cam[c].key = k then
        if cam[c].state = CAM_READING then
          cam[c].cancelled := true;
        else
          free_cam(c);
        endif;
      endif;
    endif;
  end;
end;

-- pipeline stages

procedure lookup_l1();
var k : Key;
begin
  k := pipe[L1].key;
  pipe[L1].cam_hit := exists c : CamId do cam_matches(c) & cam[c].key = k end;
  -- A lookup that does not see an insert keeps it in the CAM until L6, so
  -- that its learn check still finds the key.
  for c : CamId do
    if cam[c].state != CAM_FREE & !cam_matches(c) then
      pipe[L1].missed[c] := true;
    endif;
  end;
  pipe[L1].probe_reference := reference[k];
end;

procedure lookup_l1b();
var source : 0..STAGE_COUNT;
var k : Key;
var present : boolean;
var value : Value;
begin
  k := pipe[L1B].key;
  source := coalesce_source();
  if source != 0 then
    pipe[L1B].reads := false;
    pipe[L1B].table_hit := pipe[source].table_hit;
    if pipe[source].table_hit then
      pipe[L1B].hit_way := pipe[source].hit_way;
      pipe[L1B].hit_value := pipe[source].hit_value;
    else
      pipe[L1B].free := pipe[source].free;
      pipe[L1B].filled := pipe[source].filled;
    endif;
  else
    pipe[L1B].reads := true;
    pipe[L1B].table_hit := false;
    for w : Way do
      if !pipe[L1B].table_hit & table[w].valid then
        if table[w].key = k then
          pipe[L1B].table_hit := true;
          pipe[L1B].hit_way := w;
          pipe[L1B].hit_value := table[w].value;
        endif;
      endif;
    end;
    if !pipe[L1B].table_hit then
      for w : Way do
        pipe[L1B].free[w] := !table[w].valid;
        pipe[L1B].filled[w] := false;
      end;
    endif;
  endif;

  -- The answer is fixed by the probe of the L1 cycle and the table result
  -- as of the start of this cycle, so it must match the table at one of them.
  present := pipe[L1B].table_hit | pipe[L1B].cam_hit;
  if pipe[L1B].table_hit then
    value := pipe[L1B].hit_value;
  elsif pipe[L1B].cam_hit then
    value := LEARNED_VALUE;
  endif;
  if present then
    assert (pipe[L1B].probe_reference.present & pipe[L1B].probe_reference.value = value)
           | (reference[k].present & reference[k].value = value)
           "lookup answer differs from the table in its L1 and L1B cycles";
  else
    assert !pipe[L1B].probe_reference.present | !reference[k].present
           "lookup missed a key that was present in its L1 and L1B cycles";
  endif;
  undefine pipe[L1B].probe_reference;
end;

procedure lookup_l6();
var k : Key;
var w : Way;
begin
  k := pipe[L6].key;
  if pipe[L6].table_hit & AGING then
    assert !pipe[L6].entry_deleted "lookup answered hit for an entry aged out while it was in flight";
    w := pipe[L6].hit_way;
    if table[w].valid then
      visits[w] := 0;
    endif;
    if !CANCEL_FROM_BANK_READ then
      cancel_candidate(w);
    endif;
    if held(w) then
      write_bits(w, true, false);
      hit_reached_word(w);
    elsif sweep_reading | !bits_start[w].hit then
      hit_read[w] := written_slot[w] ? HIT_OLD_CLEAR : HIT_SAW_CLEAR;
    else
      hit_read[w] := written_slot[w] ? HIT_OLD_SET : HIT_SAW_SET;
    endif;
  elsif !pipe[L6].table_hit & !pipe[L6].cam_hit & pipe[L6].learn & !key_queued(k) & !key_in_cam(k) & queue_count < QUEUE_DEPTH then
    queue[queue_count].key := k;
    queue[queue_count].mask := pipe[L6].free;
    queue[queue_count].filled := pipe[L6].filled;
    queue[queue_count].fresh := queue_count = 0;
    queue[queue_count].cancelled := false;
    queue_count := queue_count + 1;
  endif;
end;

-- background work

procedure take_responses();
begin
  for c : CamId do
    if cam[c].state = CAM_READING then
      if cam[c].latency > 1 then
        cam[c].latency := cam[c].latency - 1;
      elsif cam[c].cancelled then
        free_cam(c);
      else
        if cam[c].dirty then
          cam[c].state := CAM_CLAIM;
        elsif cam[c].full then
          cam[c].mask[cam[c].way] := false;
          cam[c].state := CAM_CLAIM;
        else
          hold_slot(c, cam[c].way);
        endif;
        undefine cam[c].latency;
        undefine cam[c].dirty;
        if cam[c].state = CAM_CLAIM then
          undefine cam[c].way;
          undefine cam[c].full;
        endif;
      endif;
    endif;
  end;
  if candidate.state = CAND_READING then
    if candidate.latency > 1 then
      candidate.latency := candidate.latency - 1;
    elsif candidate.cancelled | !candidate.deletable then
      clear_candidate();
    else
      candidate.state := CAND_WAIT_WRITE;
      candidate.wait := 0;
      undefine candidate.latency;
      undefine candidate.deletable;
    endif;
  endif;
end;

-- A hit update that read its word last cycle was reported before this read,
-- so the read takes its bit as if it had landed.
procedure start_sweep();
var w : Way;
var hit : boolean;
var stale : boolean;
begin
  sweep_word := sweep_next;
  sweep_next := (sweep_next + 1) % WAY_COUNT;
  w := sweep_word;
  hit := bits[w].hit;
  stale := bits[w].stale;
  if hit_read[w] != HIT_IDLE & !REPORT_CANCEL_ONLY & !CANCEL_FROM_BANK_READ then
    hit := true;
    stale := false;
    hit_read[w] := HIT_IDLE;
  endif;
  if table[w].valid & visits[w] < AGE_VISITS then
    visits[w] := visits[w] + 1;
  endif;
  hit_landed[w] := false;
  sweep_register.hit := false;
  sweep_register.stale := hit;
  if stale & !hit then
    candidate.state := CAND_WAIT_READ;
    candidate.cancelled := false;
    candidate.wait := 0;
    new_candidate := true;
  endif;
  sweep_reading := true;
end;

procedure finish_hit_reads();
var skip : boolean;
begin
  for w : Way do
    if hit_read[w] != HIT_IDLE then
      skip := (hit_read[w] = HIT_SAW_SET | hit_read[w] = HIT_OLD_SET) & !held(w);
      if !skip then
        write_bits(w, true, false);
      endif;
      -- A skip in the sweeper's read cycle means that read saw the bit set.
      if (hit_read[w] = HIT_SAW_SET | hit_read[w] = HIT_SAW_CLEAR)
         & !(skip & sweep_reading & sweep_word = w) then
        hit_reached_word(w);
      endif;
    endif;
    hit_read[w] := HIT_IDLE;
  end;
end;

procedure delete_candidate();
var w : Way;
begin
  w := sweep_word;
  assert table[w].valid "delete of an empty slot";
  assert visits[w] >= AGE_VISITS "entry deleted before two sweeper reads since its last hit or write";
  forget(table[w].key);
  for s : Stage do
    if s >= L1B & pipe[s].kind = STAGE_KEY then
      if pipe[s].table_hit then
        if pipe[s].hit_way = w then
          pipe[s].entry_deleted := true;
        endif;
      endif;
    endif;
  end;
  undefine table[w];
  table[w].valid := false;
  undefine visits[w];
  clear_candidate();
  write_bits(w, false, false);
  slot_written(w);
end;

procedure write_insert(c : CamId);
var w : Way;
begin
  w := cam[c].way;
  assert !table[w].valid "insert wrote over a valid entry";
  table[w].valid := true;
  table[w].key := cam[c].key;
  table[w].value := LEARNED_VALUE;
  cam[c].state := CAM_WRITTEN;
  undefine cam[c].full;
  undefine cam[c].wait;
  write_bits(w, true, false);
  slot_written(w);
  if AGING then
    visits[w] := 0;
  endif;
end;

procedure write_cpu();
var w : Way;
var k : Key;
begin
  w := cpu.way;
  if cpu.request = CPU_VALID then
    k := cpu.key;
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
  elsif cpu.request = CPU_LEARNED then
    k := cpu.key;
    table[w].valid := true;
    table[w].key := k;
    table[w].value := LEARNED_VALUE;
    reference[k].present := true;
    reference[k].value := LEARNED_VALUE;
    write_bits(w, true, false);
    slot_written(w);
    if AGING then
      visits[w] := 0;
    endif;
  else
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
  endif;
  undefine cpu;
  cpu.request := CPU_NONE;
end;

-- The CPU writes a key only while no other way holds it, so that every copy
-- the properties see was made by the hardware.
function cpu_ready(read_way : 0..WAY_COUNT) : boolean;
begin
  if cpu.request = CPU_NONE then
    return false;
  endif;
  if cpu.way = read_way then
    return false;
  endif;
  if cpu.request = CPU_VALID then
    return !exists w : Way do w != cpu.way & table[w].valid & table[w].key = cpu.key end;
  endif;
  if cpu.request = CPU_LEARNED then
    return !table[cpu.way].valid
      & !exists w : Way do table[w].valid & table[w].key = cpu.key end;
  endif;
  return true;
end;

-- one clock cycle

procedure clock(input : InputKind; sweep : boolean; claim_way : Way; foreign_learn : boolean);
var busy : boolean;
var read_way : 0..WAY_COUNT;
var writer : 0..CAM_DEPTH;
var written_now : 0..CAM_DEPTH;
var c : 0..CAM_DEPTH;
var w : Way;
var cpu_done : boolean;
var queue_start : QueueCount;
begin
  sweep_reading := false;
  new_candidate := false;
  bits_start := bits;
  for x : Way do
    written_slot[x] := false;
  end;
  queued_insert_cancelled := false;
  queue_start := queue_count;

  -- L1 probes the CAM, L1B coalesces or reads the banks
  if pipe[L1].kind = STAGE_KEY then
    lookup_l1();
  endif;
  if pipe[L1B].kind = STAGE_KEY then
    lookup_l1b();
  endif;
  busy := tracked_banks_busy();

  -- sweeper read of the hit and stale word
  if sweep then
    start_sweep();
  endif;

  -- hit updates that read their word last cycle
  finish_hit_reads();

  -- background read: insert claim first, then the sweeper
  read_way := WAY_COUNT;
  c := claimant();
  if c != CAM_DEPTH then
    if cam[c].mask[claim_way] & !reserved_by_other(claim_way, c) then
      w := claim_way;
    else
      w := (claim_way + 1) % WAY_COUNT;
    endif;
    cam[c].state := CAM_READING;
    cam[c].way := w;
    cam[c].latency := READ_LATENCY;
    cam[c].full := table[w].valid;
    cam[c].dirty := false;
    undefine cam[c].wait;
    read_way := w;
  elsif candidate.state = CAND_WAIT_READ & !new_candidate then
    if candidate.cancelled then
      clear_candidate();
    elsif !busy then
      candidate.state := CAND_READING;
      candidate.latency := READ_LATENCY;
      candidate.deletable := table[sweep_word].valid;
      undefine candidate.wait;
      read_way := sweep_word;
    endif;
  endif;

  -- background write: sweeper delete, insert, CPU; a CPU command that has
  -- waited long enough goes first
  cpu_done := false;
  written_now := CAM_DEPTH;
  if candidate.state = CAND_WAIT_WRITE & candidate.cancelled then
    clear_candidate();
  endif;
  if !busy & cpu.request != CPU_NONE & cpu.wait >= CPU_URGENT & cpu_ready(read_way) then
    write_cpu();
    cpu_done := true;
  elsif !busy & candidate.state = CAND_WAIT_WRITE & sweep_word != read_way & !delete_held() then
    delete_candidate();
  else
    writer := CAM_DEPTH;
    for d : CamId do
      -- The write waits until the lookups that probed before the insert
      -- held its slot have passed L4, as the hardware's does.
      if writer = CAM_DEPTH & cam[d].state = CAM_VERIFIED
         & !exists s : Stage do s < L5 & pipe[s].kind = STAGE_KEY & pipe[s].missed[d] end then
        if cam[d].way != read_way then
          writer := d;
        endif;
      endif;
    end;
    if !busy & writer != CAM_DEPTH then
      write_insert(writer);
      written_now := writer;
    elsif !busy & cpu_ready(read_way) then
      write_cpu();
      cpu_done := true;
    endif;
  endif;

  -- the earlier cancel rule counts a hit from its bank read at the end of L2
  if CANCEL_FROM_BANK_READ & pipe[L2].kind = STAGE_KEY then
    if pipe[L2].reads & pipe[L2].table_hit then
      cancel_candidate(pipe[L2].hit_way);
    endif;
  endif;

  -- L6: answer, hit update, learn decision
  if pipe[L6].kind = STAGE_KEY then
    lookup_l6();
  endif;
  -- A CPU write of the foreign key in this cycle clears the learn flag.
  if foreign_learn & (CPU_KEEPS_LEARNS | !exists x : Way do table[x].valid & table[x].key = KEY_FOREIGN end) then
    queue[queue_count].key := KEY_FOREIGN;
    for x : Way do
      queue[queue_count].mask[x] := !table[x].valid;
      queue[queue_count].filled[x] := false;
    end;
    queue[queue_count].fresh := queue_count = 0;
    queue[queue_count].cancelled := false;
    queue_count := queue_count + 1;
  endif;

  -- sweeper hold and write-back
  if sweep_reading then
    sweep_phase := SWEEP_HOLD_1;
  elsif sweep_phase = SWEEP_HOLD_1 then
    sweep_phase := SWEEP_HOLD_2;
  elsif sweep_phase = SWEEP_HOLD_2 then
    bits[sweep_word] := sweep_register;
    undefine sweep_register;
    sweep_phase := SWEEP_WALK;
  endif;
  if sweep_phase = SWEEP_WALK & candidate.state = CAND_NONE then
    sweep_phase := SWEEP_IDLE;
  endif;

  -- a candidate that waits too long is left for the next pass, stale again
  if candidate.state = CAND_WAIT_READ | candidate.state = CAND_WAIT_WRITE then
    if candidate.cancelled then
      clear_candidate();
    elsif !new_candidate then
      if candidate.wait + 1 >= SKIP_LIMIT then
        clear_candidate();
        if held(sweep_word) then
          sweep_register.stale := true;
        else
          bits[sweep_word].stale := true;
        endif;
      else
        candidate.wait := candidate.wait + 1;
      endif;
    endif;
  endif;

  -- read responses, acted on from the fourth cycle after their grant
  take_responses();

  -- CAM entries leave, fail or arrive
  for d : CamId do
    if cam[d].state = CAM_WRITTEN & d != written_now then
      if !exists s : Stage do s <= L5 & pipe[s].kind = STAGE_KEY & pipe[s].missed[d] end then
        free_cam(d);
      endif;
    endif;
    if cam[d].state = CAM_CLAIM then
      if forall x : Way do !cam[d].mask[x] end then
        assert !reference[cam[d].key].present "an insert that lookups may have seen failed as bucket full";
        free_cam(d);
      endif;
    endif;
  end;
  if queue_start > 0 then
    if queue[0].cancelled then
      head_wait := 0;
      pop_queue();
    else
      c := CAM_DEPTH;
      for d : CamId do
        if c = CAM_DEPTH & cam[d].state = CAM_FREE then
          c := d;
        endif;
      end;
      -- A fresh head with a way to take but no bank free last cycle stays
      -- in the queue, for BANK_WAIT_LIMIT cycles with a free entry at most.
      if c != CAM_DEPTH & queue[0].fresh & !ANSWER_FROM_ALLOCATION
         & head_busy_before & head_wait < BANK_WAIT_LIMIT
         & exists x : Way do open_for_head(x, c) end then
        head_wait := head_wait + 1;
      elsif c != CAM_DEPTH then
        head_wait := 0;
        assert !reference[queue[0].key].present "an insert entered the CAM for a key that is already present";
        cam[c].state := CAM_CLAIM;
        cam[c].key := queue[0].key;
        cam[c].mask := queue[0].mask;
        cam[c].cancelled := false;
        if INSERT_WAIT_CHECK then
          cam[c].wait := 0;
        endif;
        for s : Stage do
          if s <= L5 & pipe[s].kind = STAGE_KEY then
            pipe[s].missed[c] := true;
          endif;
        end;
        -- A fresh insert takes a way that has not filled since its lookup
        -- read it empty at once, the claimed way first when both qualify.
        if ANSWER_FROM_ALLOCATION then
          reference[queue[0].key].present := true;
          reference[queue[0].key].value := LEARNED_VALUE;
        elsif queue[0].fresh then
          w := claim_way;
          if !open_for_head(w, c) then
            w := (claim_way + 1) % WAY_COUNT;
          endif;
          if open_for_head(w, c) then
            assert !table[w].valid "an insert took a slot that is not empty";
            hold_slot(c, w);
          endif;
        endif;
        pop_queue();
      endif;
    endif;
  endif;

  -- kept for a fresh head only, to keep the state space small
  head_busy_before := busy & queue_count > 0 & queue[0].fresh & !queue[0].cancelled;

  -- inserts waiting for a bank (the bound question of the five-key stream)
  if INSERT_WAIT_CHECK then
    for d : CamId do
      if cam[d].state = CAM_CLAIM | cam[d].state = CAM_VERIFIED then
        if isundefined(cam[d].wait) then
          cam[d].wait := 0;
        endif;
        cam[d].wait := cam[d].wait + 1;
        assert cam[d].wait <= INSERT_WAIT_LIMIT "insert waited longer than the bound for its bank";
        if INSERT_GIVE_UP & cam[d].wait = INSERT_WAIT_LIMIT then
          forget(cam[d].key);
          free_cam(d);
        endif;
      endif;
    end;
  endif;

  -- CPU command time-out
  if cpu.request != CPU_NONE & !cpu_done then
    if cpu.wait + 1 >= CPU_TIMEOUT then
      undefine cpu;
      cpu.request := CPU_NONE;
    else
      cpu.wait := cpu.wait + 1;
    endif;
  endif;

  -- pipeline advance
  for s := STAGE_COUNT to 2 by -1 do
    pipe[s] := pipe[s - 1];
  end;
  if pipe[L2].kind = STAGE_OTHER then
    undefine pipe[L2];
    pipe[L2].kind := STAGE_EMPTY;
  endif;
  undefine pipe[L1];
  if input = INPUT_TRACKED then
    pipe[L1].kind := STAGE_KEY;
    pipe[L1].key := KEY_TRACKED;
    pipe[L1].learn := LEARNING;
    pipe[L1].written := false;
    pipe[L1].entry_deleted := false;
    for d : CamId do
      pipe[L1].missed[d] := false;
    end;
  elsif input = INPUT_OTHER then
    pipe[L1].kind := STAGE_OTHER;
  else
    pipe[L1].kind := STAGE_EMPTY;
  endif;

  undefine sweep_reading;
  undefine new_candidate;
  cover "a CPU write cancels a queued insert"
    NO_CPU_WRITES | !LEARNING | queued_insert_cancelled;

  undefine bits_start;
  undefine written_slot;
  undefine queued_insert_cancelled;
end;

startstate
begin
  for s : Stage do
    undefine pipe[s];
    pipe[s].kind := STAGE_EMPTY;
  end;
  for w : Way do
    undefine table[w];
    table[w].valid := false;
    bits[w].hit := false;
    bits[w].stale := false;
    hit_read[w] := HIT_IDLE;
    undefine visits[w];
    hit_landed[w] := false;
  end;
  sweep_phase := SWEEP_IDLE;
  undefine sweep_word;
  sweep_next := 0;
  undefine sweep_register;
  clear_candidate();
  for c : CamId do
    undefine cam[c];
    cam[c].state := CAM_FREE;
  end;
  undefine queue;
  queue_count := 0;
  head_busy_before := false;
  head_wait := 0;
  undefine cpu;
  cpu.request := CPU_NONE;
  cpu_commands := 0;
  quiet := false;
  streaming := false;
  undefine sweep_reading;
  undefine new_candidate;
  undefine bits_start;
  undefine written_slot;
  undefine queued_insert_cancelled;
  for k : Key do
    forget(k);
  end;
end;

function foreign_learn_allowed() : boolean;
begin
  return LEARNING & pipe[L6].kind = STAGE_EMPTY & queue_count < QUEUE_DEPTH
    & !key_queued(KEY_FOREIGN) & !key_in_cam(KEY_FOREIGN)
    & !exists w : Way do table[w].valid & table[w].key = KEY_FOREIGN end;
end;

ruleset input : InputKind; sweep : boolean; claim_way : Way; foreign_learn : boolean do
  rule "clock"
    (!quiet | (input = INPUT_NONE & !sweep & !foreign_learn & !drained()))
    & (input != INPUT_OTHER | OTHER_TRAFFIC)
    & (!streaming | input = INPUT_TRACKED)
    & (!sweep | (AGING & sweep_phase = SWEEP_IDLE & candidate.state = CAND_NONE))
    & (!foreign_learn | foreign_learn_allowed())
    & (claim_way = 0 | claim_options() = 2)
  ==>
  begin
    clock(input, sweep, claim_way, foreign_learn);
    if LINE_RATE_STREAM & input = INPUT_TRACKED then
      streaming := true;
    endif;
  end;
end;

-- A new CPU command stands for one issued at the end of the last cycle.
ruleset request : CpuRequest; w : Way; k : Key do
  rule "CPU issues a table write"
    !NO_CPU_WRITES & !quiet & cpu.request = CPU_NONE & cpu_commands < CPU_COMMANDS & request != CPU_NONE
    & (request != CPU_INVALID | LEARNING)
    & (request != CPU_LEARNED | !LEARNING)
  ==>
  begin
    cpu.request := request;
    cpu.way := w;
    if request != CPU_INVALID then
      cpu.key := k;
    endif;
    cpu.wait := 0;
    cpu_commands := cpu_commands + 1;
  end;
end;

-- Requests may stop at any point. The verifier then flags, as a deadlock,
-- any state that stops changing before every unit is idle again.
rule "requests stop"
  !quiet & !streaming
==>
begin
  quiet := true;
end;

rule "requests resume"
  quiet & drained()
==>
begin
  quiet := false;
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

invariant "table and CAM show exactly the reference contents"
  forall k : Key do
    (exists w : Way do table[w].valid & table[w].key = k end)
    ? (reference[k].present
       & exists w : Way do table[w].valid & table[w].key = k & table[w].value = reference[k].value end)
    : ((exists c : CamId do cam_matches(c) & cam[c].key = k end)
       ? (reference[k].present & reference[k].value = LEARNED_VALUE)
       : !reference[k].present)
  end;

invariant "a hit that reached its word is not cleared before the next sweeper read"
  forall w : Way do
    hit_landed[w]
    -> (((sweep_phase = SWEEP_HOLD_1 | sweep_phase = SWEEP_HOLD_2) & sweep_word = w)
        ? sweep_register.hit
        : bits[w].hit)
  end;

-- reachability of the cases that the properties are about

cover "a lookup is coalesced"
  exists s : Stage do s >= L2 & pipe[s].kind = STAGE_KEY & !pipe[s].reads end;

cover "a table write makes a repeated key read the banks again"
  pipe[L1B].kind = STAGE_KEY & coalesce_source() = 0
  & exists s : Stage do s >= L2 & s <= L5 & pipe[s].kind = STAGE_KEY end;

cover "an insert verifies again after a write to its slot"
  NO_CPU_WRITES | !LEARNING | exists c : CamId do cam[c].state = CAM_READING & cam[c].dirty end;

cover "a CPU write cancels an insert in the CAM"
  NO_CPU_WRITES | !LEARNING | exists c : CamId do cam[c].state = CAM_READING & cam[c].cancelled end;

cover "a learn meets its key in the CAM"
  !LEARNING
  | (pipe[L6].kind = STAGE_KEY & !pipe[L6].table_hit & !pipe[L6].cam_hit & pipe[L6].learn
     & key_in_cam(KEY_TRACKED));

cover "a lookup answers from the CAM"
  !LEARNING
  | exists s : Stage do s >= L2 & pipe[s].kind = STAGE_KEY & !pipe[s].table_hit & pipe[s].cam_hit end;

cover "both CAM entries are in use"
  !LEARNING | forall c : CamId do cam[c].state != CAM_FREE end;

cover "a fresh insert waits in the queue for its bank"
  !LEARNING | head_wait > 0;

-- Only untracked traffic keeps the banks busy for that long.
cover "a fresh insert reaches the end of its bank wait"
  !LEARNING | !OTHER_TRAFFIC | head_wait = BANK_WAIT_LIMIT;

cover "a delete is about to be written"
  !AGING | (candidate.state = CAND_WAIT_WRITE & !candidate.cancelled & !delete_held());

cover "a delete waits for a lookup"
  !AGING | (candidate.state = CAND_WAIT_WRITE & !candidate.cancelled & delete_held());

cover "a pending delete is cancelled"
  !AGING | (candidate.state != CAND_NONE & candidate.cancelled);

cover "a hit is merged into the held word"
  !AGING
  | ((sweep_phase = SWEEP_HOLD_1 | sweep_phase = SWEEP_HOLD_2) & hit_landed[sweep_word]);

cover "a sweeper candidate is about to be skipped"
  !AGING
  | ((candidate.state = CAND_WAIT_READ | candidate.state = CAND_WAIT_WRITE)
     & candidate.wait + 1 = SKIP_LIMIT);

cover "a CPU command is about to time out"
  NO_CPU_WRITES | (cpu.request != CPU_NONE & cpu.wait + 1 = CPU_TIMEOUT);
