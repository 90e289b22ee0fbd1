Protocol model results
======================

Learning, aging and CPU access all read and write the same table slots, and
the lookup pipeline reads that state in L1 and acts on it in L6. Two Murphi
models check the rules that keep this consistent. The message model (``model/murphi/fdb_messages.m``)
lets every unit move in any order and finds errors of the protocol itself.
The cycle model (``model/murphi/fdb_pipeline.m``) runs the pipeline L1 to L6
and the background units clock by clock, with the latencies and priorities
of the unit interfaces, and finds errors of timing. Both follow the plan's
rules 1 to 8 (Learning, aging and ordering) and Unit interfaces (Behaviour
that every unit relies on) with stage L1B and two-visit aging, plus the
decisions listed below. The retained lookup of rule 7 is not modelled.

``make model`` runs ``make -C model/murphi``. Each model is run by rumur in two
parts, the learning part and the aging part, so four verifiers are built and
run, each with four threads. The generated C is compiled with
``-O2 -mcx16``. Any property violation, deadlock, unreached cover, error in
the model or run longer than five minutes fails the target. Logs go to
``build/model/murphi/<run>.log``. ``make -C model/murphi counterexamples``
replays every counterexample below and fails if one of them no longer
appears.

Message model
-------------

The message model has two keys, two ways with one bucket each that both keys
share, two CAM entries, two queue entries, two lookups in flight and one CPU.
A result is either the learned value or the value the CPU writes, so a stale
answer can be told apart. Each unit is a state machine.

* A lookup probes the CAM, reads its buckets and answers in three steps. At
  its answer it reports a hit to the hit-and-stale unit or makes its learn
  decision against the queue and the CAM.
* An insert moves from the queue into a free CAM entry. It may take at once
  a way of its free mask that no table write has filled since its lookup
  read it. Otherwise it claims a way of its mask and sends a verify read,
  and it holds the slot when the read finds it empty. Either way no other
  insert may hold the slot. Lookups see the insert only from then until its
  write, which sets hit and clears stale. The write, and the entry's exit
  from the CAM after it, wait until every lookup that probed the CAM without
  seeing the insert has answered.
* The sweeper reads the hit and stale word into its register, turns hit into
  stale, makes the entries that were stale and not hit its candidates, writes
  the word back, and then reads and deletes its candidates. A hit update
  reads the word and writes it, or is merged into the register while the
  sweeper holds the word. A hit update still in flight at the read counts as
  landed.
* The CPU writes a valid or an invalid entry into any slot in one step. A
  write to a slot that an insert is verifying makes the insert claim again.
  A write to a slot that an insert holds overwrites the pending key, and
  the insert is dropped.

Every queued learn keeps the ways filled since its lookup's read and may
take its slot at once or stay in the queue. This covers the hardware's
narrower case of a learn queued into an empty queue, which takes its slot
when it leaves the queue and may first wait there for a free bank. Verify
reads and candidate reads are messages that come back later. A response
that arrives for a unit not waiting for it, or a second read of one slot
while the first is in flight, is an error.

Cycle model
-----------

One rule fires per clock. It takes the lookup input, whether the sweeper
starts a word this cycle, which way an insert claims or takes when two are
free, and whether a learn of another key reaches L6. CPU commands are issued
between clocks. Within the cycle the units act in this order.

#. L1 probes the CAM as registered at the start of the cycle.
#. L1B is compared with the lookups in L2 to L5 (L1B to L4 when it was in
   L1). If the nearest one with the same key has seen no table write to its
   buckets from its own L1B cycle on, the lookup reads no bank and takes its
   table result. Otherwise it reads both ways, as of the start of the cycle.
#. The sweeper may read a word. The memory returns the word as it was at the
   start of the cycle, with a hit update that read it last cycle counted in,
   and the word is held from this cycle to the write-back two cycles later.
#. Hit updates that read their word last cycle skip or write.
#. One background read is granted (insert claim first, then the sweeper) and
   one background write (sweeper delete, insert, CPU, with a CPU command that
   has waited long enough first), each on a bank that the L1B lookup does not
   read. An insert writes only when every lookup that probed before it held
   its slot has passed L4.
#. L6 answers, sends the hit update or makes the learn decision.
#. Read responses are acted on from the fourth cycle after their grant. CAM
   entries are freed, fail or are loaded from the queue. A learn that was
   queued into an empty queue (a fresh head) takes a way as it is loaded,
   if a way of its mask has not been filled since its lookup's bank read
   and no other insert holds or verifies it.

There is one tracked key, which all lookups carry, and one foreign key, which
stands for every other key of the same buckets. The foreign key enters the
table through CPU writes and through learns of untracked lookups. Each way
has one tracked slot in one bank, and each slot has its own hit and stale
word. The CAM, the queue and the ways are as in the message model, except
that only a learn queued into an empty queue can take its slot at once. In
the aging part an insert is a single write of an empty slot that takes the
CPU's path to the banks.

A fresh head takes its way only if the banks were free in the cycle before,
that is, if no lookup in L1B used the tracked banks in that cycle.
Otherwise it stays at the head of the queue. It waits for at most three
cycles in which a CAM entry is free, and in the next such cycle it takes
the way with the banks busy. The wait ends early when the banks were free
in the cycle before, or when no way is left to take, and in the second case
the head enters the CAM and claims as any other insert. Without untracked
traffic the banks are never busy in two cycles in a row, because a tracked
lookup right behind one that read the banks is coalesced (no write can be
granted while they are busy). The head then waits one cycle at most, and
the end of the wait is reached only in the case d runs.

A verify-read claim reserves its slot in its grant cycle, and the claim is
granted before the queue moves. A fresh head therefore sees every claim
granted in its own cycle or earlier, the cycle just before included. The
counterexamples give the form that misses that claim.

Properties
----------

Every run checks all of these. Each property has a message that names it in
the verifier's log.

========================================  ====================================================
property                                  how it is checked
========================================  ====================================================
a key is valid in at most one way         Invariant on the table. The CPU writes a key only
                                          while no other way holds it, so every copy counted
                                          here was made by the hardware.
an insert never enters for a present key  Checked when an insert moves into the CAM.
slot ownership                            At most one insert reserves a slot. An insert
                                          never writes over a valid entry, and a slot that
                                          it takes as it enters the CAM must be empty.
a seen insert never fails                 Checked when an insert's mask runs empty. Its key
                                          must be absent from the reference map, since
                                          lookups see an insert only once it holds a slot.
table and CAM show the reference          A reference map is changed only by the events that
contents                                  define the table (insert holds its slot, delete,
                                          CPU write). Table first, then the CAM entries that
                                          lookups see, must show it in every state.
lookup answer (data, ordering rule 1)     The answer must equal the reference map at one
                                          point of the lookup's life, between its probe and
                                          its bank read (the starts of its L1 and L1B
                                          cycles in the cycle model). A lookup issued after
                                          an insert holds its slot must therefore answer
                                          hit.
aging (ordering rule 2)                   An entry is deleted only after two sweeper reads
                                          of its word since its last reported hit or table
                                          write (one turns hit into stale, one finds it
                                          stale). No lookup answers hit for an entry that
                                          was aged out while the lookup was in flight.
hit beats the sweeper's clear             A hit that has reached the word or the held
(ordering rule 3)                         register stays set there until the next sweeper
                                          read of that word.
no deadlock                               Requests may stop at any point. The verifier flags
                                          any state that cannot move on, or that stops
                                          changing, before every unit is idle again.
========================================  ====================================================

Cover statements make sure that the runs reach the cases the properties are
about, among them coalesced lookups, a write that stops coalescing, answers
from the CAM, a learn meeting its key in the CAM, both CAM entries in use, an
insert verifying again after a write, a CPU write cancelling a queued insert
and one with its verify read in flight, a fresh head waiting for the banks
(and, in the runs with untracked traffic, reaching the end of that wait), a
delete held by a lookup, a cancelled delete, a hit merged into the held
word, a skipped candidate and a CPU time-out. A cover that is not reached
fails the run.

Results
-------

The states and seconds are those that each verifier printed at the end of
its log (``build/model/murphi/<run>.log``) in one ``make -C model/murphi
all`` run of the current models, with the fresh head's bank wait, on a
shared machine with four threads.

======================  ==========  ========  ========
run                     states      seconds   result
======================  ==========  ========  ========
messages, learning      9,811,659   108       no error
messages, aging         976,212     11        no error
pipeline, learning      18,918,512  134       no error
pipeline, aging         5,295,304   36        no error
======================  ==========  ========  ========

The replays run on one thread, so that each finds the same shortest trace.
Their states come from the logs of one ``make -C model/murphi
counterexamples`` run of the same models.

=================================  ========================================  ==========
replay                             stops at                                  states
=================================  ========================================  ==========
messages-cpu-learn                 insert enters for a present key           310
messages-cam-match                 table and CAM show the reference          1,156
messages-free-on-cancel            verify read response for no insert        3,032
messages-answer-from-allocation    a seen insert fails                       46,822
messages-cpu-bits                  aging                                     73,216
pipeline-cpu-learn                 insert enters for a present key           87
pipeline-exclusive                 lookup answer                             18,774
pipeline-missed-claim              slot ownership                            1,070,045
pipeline-five-keys                 insert wait bound                         23,298
pipeline-cpu-bits                  aging                                     4,628,786
pipeline-hit-cancel                aging                                     4,246,050
pipeline-line-rate                 aging                                     53,612
pipeline-report-only               aging                                     4,511,354
pipeline-same-cycle                aging                                     4,274,370
pipeline-hold-next                 aging                                     6,042,258
pipeline-cam-match                 no error (must pass)                      11,488,592
pipeline-five-keys-give-up         no error (must pass)                      675,786
=================================  ========================================  ==========

Counterexamples
---------------

Each counterexample was found with one rule set back to an earlier form, the
one in the plan before its last revision, the one in the unit interfaces'
behaviour section or, in one case, the insert engine's before a fix, and is
replayed by the named run. Cycle numbers are those of the trace. T is the
tracked key and F the foreign key.

CPU write of a key with a learn pending (case c)
   Found with the CPU write leaving learning alone (``CPU_KEEPS_LEARNS``),
   as the plan first had it, when rule 6 covered only reserved slots. In the
   cycle trace a lookup of F that missed both ways queues a learn in cycle 1.
   In cycle 2 the CPU write of F into way 0 is granted, and in the same cycle
   the insert of F moves into the CAM with F already in the table. Its mask
   shows both ways free. Way 0 is left out because it has filled since the
   lookup read it, but way 1 is still empty, so the insert can take it at
   once and write a second F there. The message model shows the same with
   the learn queued before the CPU write. Rule 6 now cancels learns of the
   key in L1 to L6, in the queue and in the CAM. The models need the cancel
   to act in the grant cycle, on the L6 decision of that cycle and on an
   insert that moves from the queue in that cycle.

   Testbench case: present a learning lookup of a new key K, and write K by
   AXI so that the write is granted in each of the cycles from K's L1 to two
   cycles after its insert enters the CAM. Afterwards read all eight buckets
   of K and expect exactly one valid copy, the CPU's.

CPU-written entry that inherits stale (case b)
   Found with the CPU write leaving the hit and stale bits alone
   (``CPU_KEEPS_BITS``), as the plan first had it. An insert writes T into slot 0
   in cycle 1. The sweeper's read in cycle 2 turns its hit into stale. The
   CPU writes T again in cycle 7 and leaves the bits, so stale stays set. The
   next read of the word, in cycle 8, makes T a candidate, and T is deleted
   in cycle 13, one sweeper read after the CPU wrote it. With a CPU write
   that sets hit and clears stale it is deleted at the second read after
   the write, not the first.

   Testbench case: with the sweeper running, let a learned entry turn stale,
   rewrite it by AXI with a new result and present no lookups. The entry
   must survive the next sweeper pass and may be deleted on the one after.

A hit counted from the bank read
   Found with rule 5 in its earlier form (``CANCEL_FROM_BANK_READ``). A hit
   cancels a delete only if the lookup read the bank after the sweeper's
   read, and the delete is held only by lookups in L2 to L5 that read the
   slot. T has been stale since cycle 4. A lookup of T is in L1B in cycle 6
   and reads the bank at the end of cycle 7. The sweeper reads T's word in
   cycle 8 and makes T a candidate. The lookup reports its hit at L6 in cycle
   11, but its bank read came first, so nothing cancels, and the hold ended
   when it left L5. T is deleted in cycle 13, two cycles after a hit.

   Testbench case: make an entry stale, then present one lookup of it whose
   L6 falls in each of the cycles from four before to six after the
   sweeper's read of its word, one run per offset. The entry must never be
   deleted, and CNT_DELETE_CANCEL counts the cancels.

An entry hit at line rate is deleted (case a)
   Found with the same rule and a stream of T in every cycle
   (``LINE_RATE_STREAM``). The first lookup, in L1B in cycle 6, reads the
   banks, and every later one is coalesced and reads none. The sweeper reads
   T's word in cycle 8, after that bank read. No later lookup reads a bank,
   so nothing cancels, and with the banks free the delete is written in
   cycle 13 while T is looked up in every cycle. Rule 5 now counts hits
   reported at L6, coalesced ones included, and holds the delete while any
   lookup in L1 to L6 has the slot among its buckets.

   Testbench case: age an entry until it is stale, then present its key at
   line rate from ten cycles before to forty cycles after the sweeper's read
   of its word. Every lookup must answer hit, and CNT_AGED must not change.

A hit reported one cycle before the sweeper's read
   Found with the cancel rule of the unit interfaces' behaviour section as
   written (``REPORT_CANCEL_ONLY``), in which only hits reported at L6 after
   the sweeper's read cancel, and the read sees only the memory. T is stale.
   A lookup of T reports its hit at L6 in cycle 8, and its hit update reads
   the word, which shows hit clear. The sweeper reads the same word in cycle
   9. The memory returns stale set, so T becomes a candidate, and the hit's
   write of that cycle is merged into the register. The report was one cycle
   early, so nothing cancels, and T is deleted in cycle 14. Rule 5 now
   covers this, since a hit that is not already in the word the sweeper read
   cancels. The models count such a hit into the read instead.

   Testbench case: the offset sweep of the case above covers it. The offset
   that matters puts L6 one cycle before the sweeper's read.

A hit in the sweeper's read cycle
   Found with a hit report or table write of the read cycle itself counted
   as before the read (``SAME_CYCLE_LATE``). A lookup of T reports its hit at
   L6 in cycle 8, the cycle in which the sweeper reads T's word. The read
   returns stale set and T becomes a candidate. The hit is merged into the
   register but cancels nothing, and T is deleted in cycle 13.

   Testbench case: the offset sweep above, at offset zero. Repeat with an AXI
   write into a stale slot, timed so that it is granted in each cycle from
   two before to two after the sweeper's read of that word. The entry must
   survive every run.

A bit write lost when the hold starts late
   Found with the merge window starting the cycle after the sweeper's read
   (``HOLD_FROM_NEXT``). T is in slot 0 with hit set. In cycle 2 the CPU
   rewrites T, and the write is granted in the cycle in which the sweeper
   reads the word. Its bits (hit set, stale clear) go to the memory, but the
   read has returned the old word, and the write-back in cycle 4 writes the
   sweep's result, with stale set, over them. The next read, in cycle 8, makes T a candidate, and T is deleted in
   cycle 13, one read after the write. A hit's bit write in the read cycle is
   lost the same way.

   Testbench case: write an entry by AXI, or present a hit, so that its bit
   write falls in the sweeper's read cycle of that word. The entry must
   survive the next pass.

Coalescing across a write in the earlier lookup's L1B cycle
   Found with table writes counted only strictly between the two lookups'
   cycles (``EXCLUSIVE_COALESCE``). Lookups of T are in L1B in cycles 3, 4
   and 6. The first reads the banks and misses. The second is coalesced, so
   the banks are free and the CPU write of T is granted in cycle 4, the
   second lookup's own L1B cycle. The third is coalesced onto the second,
   because that write is not counted, and answers miss although T has been
   in the table since cycle 4. An insert's write would do the same, since
   its CAM entry stops matching after the write. Rule 7 now counts writes
   from the earlier lookup's own cycle on.

   Testbench case: present an absent key K in three lookups one or two
   cycles apart and time an AXI write of K so that it is granted in each
   cycle from the first lookup's L1B to the third's. Every lookup whose L1B
   comes after the write's grant must answer hit with the written result.

A CAM entry that matches after its write
   Found in the message model with a CAM entry that matches until it is freed
   (``CAM_MATCH_UNTIL_FREE``), as rule 3 reads. A learn of K takes way 0,
   which its lookup found empty, as it enters the CAM, writes K there and
   stays in the CAM. The CPU then writes another key into way 0. K is gone
   from the table, but the CAM entry still matches, so a lookup of K would
   answer hit. The cycle model finds no error with the same rule
   (``pipeline-cam-match``), so with the stated latencies the stale match is
   not reached. We still let the entry stop matching once its write is
   granted, so that this does not rest on latency margins.

   Testbench case: learn a new key K, then write another key into K's slot
   by AXI as early as the bank allows after the insert's write, and look K
   up in every cycle. Every lookup whose L1B comes after the AXI write's
   grant must miss.

A cancelled insert freed with its verify read in flight
   Found in the message model with a CPU-cancelled CAM entry freed at once
   (``FREE_ON_CANCEL``). A learn of K enters the CAM and sends its verify
   read for way 0. The CPU writes K into way 0, which cancels the insert. The
   verify response then arrives for no insert. Had the entry been reused by
   a new insert of the same slot, that insert would have taken the old read
   as its own. We keep a cancelled entry until its verify read returns.

   Testbench case: present a learn of a new key K, write K by AXI within the
   four cycles of the insert's verify read, and learn a second key of the
   same bucket right after. Both keys must end with one copy each, and the
   CAM level in STATUS must return to zero.

An insert seen from its allocation
   Found in the message model with lookups seeing an insert from the cycle
   in which it moves into the CAM (``ANSWER_FROM_ALLOCATION``), as rule 2 of
   the plan first had it. A lookup of K finds way 0 holding another key J,
   which the CPU wrote, and way 1 empty, and queues a learn of K with way 1
   as its mask. The insert moves into the CAM, and from then on a lookup of
   K would answer hit. The CPU then moves J to way 1 (it writes way 0
   invalid and J into way 1). The insert's verify read of way 1 finds it
   full, its mask is empty, and it fails as bucket full, so K is gone after
   lookups may have hit it. Rule 2 now lets lookups see an insert only once
   it holds a slot known to be empty, so an insert that fails has never been
   seen.

   Testbench case: learn a new key K whose only empty bucket is slot S and
   look K up in every cycle, while an AXI write of another key into S is
   granted in each cycle from K's L1B to ten cycles later, one run per
   offset. S must end with the CPU's key, lookups of K from the write's
   grant on must miss, and in a run in which CNT_BUCKET_FULL counts K no
   lookup of K may have hit. Repeat with a learn of a second new key, whose
   only empty bucket is also S, in place of the AXI write. One of the keys
   must end in S, and the other must never have hit.

Two inserts in one slot after a claim
   Found with a fresh head that misses a verify-read claim granted in the
   cycle just before it leaves the queue (``ALLOCATION_MISSES_CLAIM``), as
   the insert engine did while such a claim showed only in ``claim_done``
   and had not yet become a reservation. A learn of F is queued into the
   empty queue in cycle 7. In cycle 8 a learn of T is queued behind it, and
   F takes way 0 as it enters the CAM. In cycle 9 the CPU writes way 0
   invalid, which drops the insert of F, and T enters the CAM. T was queued
   behind another learn, so it claims, and its verify read of way 0 is
   granted in cycle 10. In the same cycle a second learn of F is queued
   into the now empty queue. In cycle 11 that head, with way 0 empty and
   the banks free in cycle 10, misses T's claim and takes way 0 as well, so
   two inserts reserve one slot. With the claim seen, it takes way 1.

   Testbench case: let a learn of a new key K claim its slot S by a verify
   read, and queue a learn of a second new key J, whose lookup found S
   empty, into the empty queue so that J leaves the queue one cycle after
   K's claim is granted. Repeat with the offset from two cycles before to
   two after. Each key must end with one valid copy, in a slot of its own.

An insert starved by five keys (case d)
   Found with lookups of untracked keys that use the insert's bank in every
   cycle and never repeat within four lookups (``OTHER_TRAFFIC``), with a
   bound on the insert's wait (``INSERT_WAIT_CHECK``). A learn of F is
   queued into the empty queue in cycle 1, and in cycle 2 its insert enters
   the CAM and takes way 0 at once, since its lookup found both ways empty
   and the banks were free in cycle 1. The untracked lookups hold its bank
   in L1B from cycle 3 on, nothing is coalesced, and the insert cannot
   write. The run stops when its wait passes the model's bound of four
   cycles, and a longer stream keeps it waiting as long. An insert that must
   claim a way waits the same way for its verify read. The bank wait of a
   fresh head does not help here, since after three cycles in the queue the
   head takes its way with the bank busy and then waits in the CAM as
   before. The sweeper skips its candidate and a CPU command ends
   with SLVERR, but the behaviour section of the unit interfaces bounds no
   insert, so the CAM and then the queue would fill and learns would drop.
   With an insert dropped as bucket-full after a bounded wait
   (``INSERT_GIVE_UP``), the bound holds and every other property still
   holds (``pipeline-five-keys-give-up``, run without CPU writes to stay
   small). A copy of the learning part with untracked traffic and CPU
   writes, but with no bound on the wait, also passes, in 83,439,642 states
   and 678 seconds. It is not among the runs because it takes longer than
   five minutes.

   Testbench case: run five keys of one bank at line rate (A, B, C, D, E,
   A, ...) while learning a new key whose only free way is in that bank, with
   a CPU read of that bank and the sweeper running. Record how long the
   insert waits, the CAM and queue levels and CNT_DROP_FULL. The CPU read
   must end within the bound of Interface, Bounds on background work.

The rule-3 clause that keeps a CAM entry for lookups that probed before it
was seen now matters in the cycle model too. A learn queued into an empty
queue takes its slot as it enters the CAM, so without a wait its insert could
be written in the next cycle and leave the CAM in the one after. A lookup of
the same key that probed the CAM before the insert was seen, and read its
buckets before the write, would then reach L6 with the key in neither the CAM
nor the queue and learn it a second time. Both models hold the write and the
entry's exit from the CAM for such lookups, and either wait alone prevents
this. We checked that on copies of the models, which are not among the
replays. With either wait taken out both learning parts still pass, and with
both taken out the cycle model stops at "an insert entered the CAM for a key
that is already present". The hardware relies on the write's wait, since it
frees an entry a fixed two cycles after its write's grant.

Cases raised against the plan
-----------------------------

Four further cases were raised against the plan. We worked each through the
models with the earlier rules and with the current ones.

====  =================================  =====================================  =======================
case  with the earlier rules             with the current rules                 runs
====  =================================  =====================================  =======================
a     entry deleted while hit at line    not shown                              pipeline-line-rate,
      rate                                                                      pipeline-aging
b     entry deleted one sweeper read     not shown                              messages-cpu-bits,
      after the CPU wrote it                                                    pipeline-cpu-bits
c     insert enters the CAM for a key    not shown                              messages-cpu-learn,
      the CPU has written                                                       pipeline-cpu-learn
d     insert waits without bound         still shown (no retained lookup in     pipeline-five-keys
                                         the model)
====  =================================  =====================================  =======================

For case d the model shows that the wait has no bound and that a bounded
give-up restores it. The retained lookup of rule 7 is not in the model. By
its text it is started by a sweeper read or delete, an insert write or a CPU
request that is overdue, and not by an insert that cannot claim a way, so a
starved claim stays unbounded unless one of those requests is waiting too.
The model cannot say how likely such a stream is, since five real keys share
a bank in only some ways, and it cannot give a learn rate during the stream.
Its untracked lookups keep the insert's bank busy in both ways at once,
which is the worst case.

Decisions for the specification
-------------------------------

The models rely on these points. The first seven have been settled since in
the plan (Learning, aging and ordering) or in the as-built sections of Unit
interfaces, and the models agree with that text.

#. A hit that is not already in the word the sweeper read cancels that
   entry's delete. A hit update still in flight at the read is counted into
   the read, and a later one is merged into the held word and cancels.
#. A hit reported at L6, or a table write granted, in the sweeper's read
   cycle counts as after the read.
#. The sweeper holds a word from its read cycle through its write-back
   cycle, and every bit write to the word in that time is merged.
#. A table write granted from the L1B cycle of the lookup ahead stops a
   later lookup from coalescing onto it.
#. A CPU write acts on learning in its grant cycle, including the L6
   decision of that cycle and an insert that moves from the queue in that
   cycle.
#. Lookups see an insert only once it holds a slot known to be empty, so an
   insert that fails as bucket full has never been seen.
#. A CPU write to a slot that an insert holds overwrites the pending key,
   and the insert is dropped.

These are still open.

#. A CAM entry stops matching probes in the cycle after its write is
   granted. It stays for the duplicate filter until rule 3 frees it.
#. A CAM entry cancelled by a CPU write is freed when its verify read has
   returned. Other cancelled entries, entries whose pending key a CPU write
   overwrites and entries whose mask is empty are freed at once.
#. After a table write to a slot that it is verifying, an insert gives up
   the reservation and claims again from its mask.
#. A hit update whose read cycle is taken by the sweeper's read writes
   without reading.
#. The sweeper reads its next word only when the candidates of the current
   word are done.
#. The CPU may write a key that another way already holds, and the hardware
   does not stop it. The hardware cancels only inserts that have not yet
   written. Software that writes a learnable key should clear learn_en in
   CTRL around the write, or read the buckets back afterwards.
#. An insert that has waited 64 cycles for its bank should be dropped and
   counted in CNT_BUCKET_FULL, as the sweeper skips a candidate, or an
   insert that cannot claim should also start the retained lookup. This is
   a proposal for case d.

What the models leave out
-------------------------

The message model has one bucket per way shared by both keys, so it never
sees a key whose buckets differ from another's. It has no static entries, no
CPU reads, no hash query, no ECC, no occupancy counters (the way choice is
free) and no bank arbitration or timing. The sweeper walks one word that
holds both slots, and a skipped candidate is a free choice. The learning
part has no sweeper or hit bits. The aging part has no queue or CAM, its
inserts are atomic writes, and its CPU writes only valid entries.

The cycle model tracks lookups of one key only, and the foreign key has no
lookups of its own. Untracked lookups that keep the bank busy appear only in
the case d runs. Both tracked slots' banks are busy or free together, so a
fresh head never has to choose between a way whose bank was free and one
whose bank was busy, and the occupancy counts that break the tie in the
hardware are not modelled. The sweeper may start a word in any idle cycle,
which is more often than the minimum interval of four. The 64-cycle skip, the
16-cycle CPU priority and CPU_TIMEOUT are scaled down to 3, 2 and 4 cycles,
and the insert bound to 4, since only their order matters. The fresh head's
bank wait keeps its three cycles. At most two CPU commands are issued per
run, and none in the give-up run. The queue move takes one cycle without the
RAM's read latency. An insert's write and the freeing of its CAM entry wait
on the lookups in flight, where the hardware counts cycles. The retained
lookup of rule 7 is not modelled, and neither is the as-built pipelining of
the units (the registered table-write event, the hit and stale port register
and its write buffer, the insert engine's claim stages). Static entries, CPU
reads, ECC, resets, the table initialization and the AXI side are left out
too. The two parts are split as in the message model.
