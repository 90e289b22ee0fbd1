Test plan
=========

The top-level testbench ``hearne_fdb_tb`` drives ``hearne_fdb`` only through
its ports and judges it by the Interface and the specification. It never looks
inside the design. Sign-off builds it with Verilator and runs it once for each
entry of the bench list in design.json, from the project root. A run picks its
test with ``+test=NAME`` and takes the clock period from ``+period_ns``. It
ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a hung run with
``BENCH FAIL``. The twelve runs take a few thousand cycles each, and
``fault_cases`` about 134,000, about 2 seconds of simulation together on the
RTL. The Verilator build takes about 30
seconds.

How the bench judges the design
-------------------------------

Every lookup goes through one driver, and a monitor pairs each response with
the lookup presented eight cycles before it. The bench keeps its own model of
the table, one record per key. It does not predict where an entry is placed,
since that is the design's choice. It holds what the Interface promises at the
ports:

* A key that was never learned or written by the CPU misses.
* A hit returns the result that was learned or written.
* Once a lookup of a key hits, every lookup of that key presented later hits
  until the entry can have aged. An idle entry is deleted at the second
  sweeper visit to its word after its last hit, and visits of one word are
  at least 128 x SWEEP_INTERVAL cycles apart, so we require hits for
  128 x SWEEP_INTERVAL - 16 cycles after the last one. When SWEEP_INTERVAL
  changes while the sweeper runs, a stale entry can be deleted at once, so
  we drop every such promise at that point.
* A CPU write is seen by every lookup presented from the cycle of its B
  response on. A lookup presented while the command runs may see the old or
  the new entry, but never the old one after the new.
* A key that the bench has seen removed (deleted by the CPU, aged out in a
  case built for it, dropped at the learn) misses.

Where placement matters, the bench reads a key's eight buckets with CPU table
reads. Every valid entry that a CPU read finds must sit in its own key's
bucket and agree with the model. The bench computes buckets and check bits
from tests/cases/h3_rows.hex and ecc_rows.hex, and at start checks its own
functions against hash_vectors.hex and ecc_vectors.hex, so a missing or
garbled file fails the run.

The AXI master presents a request only in ``aclken`` cycles. In the other
cycles it drives random values on every AXI input, with addresses of writable
registers, so that a slave that samples there corrupts a register. Table
reads, writes and hash queries run in one engine process, and the AXI
handshakes in one engine per channel. This keeps the Verilator build near 30
seconds, since Verilator copies a task's body into every place that calls it.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - check
     - rule
   * - lookup responses
     - Answered in presentation order, exactly eight cycles after
       presentation, with the lookup's tag, and with hit and result as the
       model allows. ``rsp_hit``, ``rsp_result`` and ``rsp_tag`` are zero
       without ``rsp_valid``, and ``rsp_result`` is zero on a miss.
   * - ``lkp_ready``
     - Low from three cycles after ``rst_n`` falls until 256 cycles after it
       rises, high from 272 cycles after the rise. A lookup presented while
       it is low gets no answer.
   * - pass-through
     - In every cycle ``pt_out_*`` equals ``pt_in_*`` of three cycles before,
       through both resets. The bench also measures the depth at which the
       output matched in every cycle.
   * - AXI phase
     - The AXI outputs change only after cycles with ``aclken`` high. Random
       inputs in the other cycles must change nothing, which the register
       read-back at the end shows. This backs the AXI multicycle of 2 for
       setup and 1 for hold.
   * - AXI protocol
     - No write or read response without a request outstanding. Every ready
       and valid output is low from three cycles after either reset pin
       falls, when the logic behind it has entered the reset, to two cycles
       after it rises.
   * - AXI latency
     - A register access is answered within 8 cycles of its last handshake.
   * - read-back at the end
     - ID, CTRL, SWEEP_INTERVAL, CPU_TIMEOUT and TS_CTRL read as last
       written (or as reset), and no lookup is left unanswered.
   * - sensor sampling
     - At the end of every run TS_TEMP and TS_DROOP must not show the
       sensor model's settling pattern, whether the sensor is enabled or
       not. This backs the sensor multicycle of 4.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - what it does and checks
     - covers
   * - ``workload``
     - Random keys at one lookup per cycle for 4,000 cycles, with learning
       of new keys, lookups of absent keys, aging at SWEEP_INTERVAL 4 and CPU
       table reads, writes, hash queries and register reads beside them.
       Then a burst of 40 new keys among lookups of known keys, to measure
       the insert rate. CNT_LOOKUPS and CNT_HITS must equal the bench's
       count, CNT_LEARN_QUEUED, CNT_DROP_DUP and CNT_DROP_FULL must add up to
       the learn-flagged misses, the sweeper must delete some entries, and
       all four figures below are printed.
     - Function, Throughput and latency, Pass-through
   * - ``ordering``
     - R1: lookups of a new key every 1 to 7 cycles after its learn. All
       lookups presented 16 or more cycles after the learn hit, the
       counters show one queued insert and the rest as duplicates, and the
       key is in exactly one of its eight buckets. R2 and R3: hits timed
       around predicted sweeper reads (see below).
     - the three ordering rules, R1, R2(a), R3
   * - ``learn_burst``
     - Reads CAM_DEPTH from STATUS[20:16], which must lie between 8 and 24,
       and sends 33 + CAM_DEPTH distinct new keys at line rate while blocking
       lookups hold every bank that their inserts need. The first
       32 + CAM_DEPTH are queued and the last is counted in CNT_DROP_FULL,
       and STATUS shows a full queue and a CAM level of CAM_DEPTH. While the
       banks are still held, the CPU writes the key of every pending insert
       and of the first and last queued insert into an odd bank outside its
       buckets, which must cancel those inserts. After release all the others
       are written and hit, and the cancelled keys miss. Eight sampled keys
       must sit in at least four ways. A key whose eight buckets are full is
       queued and then counted in CNT_BUCKET_FULL.
     - Size (learn burst), least-loaded placement, bucket full
   * - ``ecc``
     - Entries written with TBL_CHECK_FLIP: single errors in a check bit,
       a corrected result bit (result comes back inverted), a corrected
       valid bit (entry reads empty), two check bits and a syndrome of
       weight 7 (uncorrectable, the lookup misses and a learn goes to another
       way). Checks TBL_RD_*, TBL_STATUS, TBL_RD_CHECK, ECC_ERR_INFO, both
       counters, one count per way for a lookup with errors in two ways,
       none for a lookup that took an earlier result, and TBL_CHECK_FLIP
       cleared. Every read that ends with OKAY must leave TBL_STATUS[1:0]
       clear, in this run and all others. Then keys with a check-bit error
       repeat every 2, 3 and 4 cycles while the CPU writes slots outside
       their buckets, and CNT_ECC_CORRECTED must count only the first lookup
       of each key.
     - SEC-DED, error capture, coalescing beside table writes
   * - ``cpu_collide``
     - A boot write issued during the initialization after the power-on
       reset. CPU reads of a bank that lookups use three cycles in four.
       CPU writes, a delete and a rewrite of an entry that a single-key
       stream hits every cycle. A CPU write to the only free slot of a key
       being learned (rule 6). Static CPU writes of a key whose learn is on
       its way (R11), with the TBL_CMD write stepped one cycle at a time from
       2 cycles before to 7 cycles after the learn-flagged lookup, and once
       with the insert held among the pending inserts
       by lookups of its banks, where it must be cancelled. Then the sweeper
       starts at SWEEP_INTERVAL 8. A CPU write over a slot made stale by the
       first visit must live through the second (R10). Static CPU writes to
       every second delete candidate of a word around its second read must
       cancel at least one delete and all stay, and every idle candidate must
       be gone after it (R2(c)).
     - R2(c), R6, R10, R11, rule 6
   * - ``line_rate``
     - One key, then two keys in turn, at line rate for 1,700 and 1,000
       cycles while 16 inserts wait for the banks that the stream reads,
       stale entries sit in those banks, and CPU reads of those banks come
       every 60 cycles. Every CPU read must end with OKAY within 16 cycles,
       every insert must be written, the stale entries must age out and
       CNT_CPU_TIMEOUT and CNT_SWEEP_SKIP must stay zero. The stream key is
       hit only by coalesced lookups for over three passes and must never
       be deleted.
     - R4, R9
   * - ``line_rate +keys=5``
     - Five keys that all read bank 0 of way 0, repeated at line rate. A CPU
       write into that bank with CPU_TIMEOUT at 16 must end with SLVERR,
       count one time-out and leave the slot unchanged, because no access is
       helped before it has waited 16 cycles. A CPU read of that bank with
       CPU_TIMEOUT at 64 must then end with OKAY. Where it times out, the run
       fails and also checks the time-out itself (SLVERR after CPU_TIMEOUT,
       TBL_STATUS[1], TBL_RD_* unchanged, CNT_CPU_TIMEOUT). The run reports
       CNT_SWEEP_SKIP, an idle entry in another way must be deleted, and
       inserts go on.
     - R13
   * - ``core_reset``
     - ``rst_n`` alone, twice, at two phases of the clock, with lookups every
       cycle. The first time the pin falls in the cycle after the handshake
       of a TBL_CMD read, so the read is in flight, and it must answer
       SLVERR soon after the reset. A register read presented during the
       reset is taken only after it, the boot write in the first AXI cycles
       after the reset is answered after the initialization and survives it,
       an entry from before the reset is gone, and the registers and
       counters are at their reset values. Then ``test_mode`` is raised for
       a while with both reset pins high, which must reset nothing.
     - R5(a), R6, R12
   * - ``axi_reset``
     - ``aresetn`` alone in the cycle after the TBL_CMD handshake of a table
       write that waits for a bank that five repeating keys can hold, while
       lookups go on. A register read and a hash query presented during the
       reset are taken within 12 cycles of the rise, and the query answers
       OKAY with its own result. A table read then returns its own slot with
       OKAY. The old write may or may not have reached the table, and the
       slot and CNT_CPU_TIMEOUT must agree on which. The registers keep their
       values. A second pulse is followed by a write in the first AXI cycle.
     - R5(b), R12
   * - ``sensor``
     - TS_CTRL enable and trim, and temperature and droop codes set in the
       sensor model, with TS_TEMP and TS_DROOP read back every few cycles.
       No read may show the model's settling pattern (TEMP 0x3FF, DROOP
       0xFF, VALID 0), and each read shows the old or the new value while a
       change settles and the new one after. ``ts_alarm`` follows the sensor
       alarm 10 ps after it changes between clock edges, and TS_ALARM shows
       it four cycles later.
     - Sensor, the sensor multicycle of 4
   * - ``review_cases``
     - Register map rules (byte strobes, unmapped, read-only and write-only
       addresses, clear on write, STATUS when idle and after a write, HASH_*
       unchanged by a table write and read), a hit that keeps the stored
       result when ``lkp_src_result`` differs, and the aging schedule at
       SWEEP_INTERVAL 4 (below). R2(b): a key whose only
       free bucket is a slot just freed by aging is learned into it and must
       outlive the next visit to its word without further hits. All 32
       entries of word 100, written by the CPU and then hit in a burst, must
       be gone three passes later. 128 stale entries in words 32 to 95, hit
       at line rate with CPU writes among the hits, so that the bit writes
       back up: every entry hit there must outlive the next visit to its
       word, and all must be gone four passes later. Six bursts of 24 learns,
       each followed by three CPU writes while the inserts go on, where every
       write must end with OKAY within 16 cycles of its TBL_CMD handshake.
       Duplicate filter (below): two pairs of keys of equal signature, the
       first key of each held among the pending inserts or in the queue.
     - R2(b), Aging, Interface, Registers, Latency, duplicate filter
   * - ``fault_cases``, part 1, retained lookup
     - Learning and the sweeper off, CPU_TIMEOUT at 1024. Groups of 5, 6, 7,
       8, 10 and 16 keys, each with its bucket in one bank of its own way,
       repeat at line rate one group after another. About 20 cycles into each group the CPU
       reads another slot of that bank. The read must end with OKAY within
       33 + P cycles of its TBL_CMD handshake for a group of P keys (below)
       and return the entry written there, and CNT_CPU_TIMEOUT must stay 0.
       Before that, with the sweeper at SWEEP_INTERVAL 4, seven and then
       sixteen keys repeat on the banks of two idle entries around the second
       visit to their words. CNT_SWEEP_SKIP must stay 0, CNT_AGED must count
       both entries, and lookups of them must then miss.
       Last, a group of six keys on bank 0 of way 7 holds a read, stops, and
       is looked up once more 200 cycles later. A second group of six then
       repeats on that bank while the CPU reads the same slot twice (below).
     - R13, Bounds on background work
   * - ``fault_cases``, part 2, reset phase
     - ``rst_n`` alone and ``aresetn`` alone, each falling once in a cycle
       with ``aclken`` low and once with it high, and each of these once with
       the port idle and once with the responses of a register write and a
       register read waiting on the pins (``axi_bready`` and ``axi_rready``
       low). With the cycle in which the pin falls counted as cycle 0,
       ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
       ``axi_rvalid`` must be low from cycle 3 until the reset ends. A write
       to TBL_KEY_LO offered from cycle 3 must be taken only after the reset,
       answer OKAY and read back. The waiting responses must come back after
       a core reset and never after an AXI reset, and the earlier write must
       still show in TBL_INDEX after an AXI reset.
     - Resets
   * - ``fault_cases``, part 3, shared bucket
     - Learning on and the sweeper off. Two new keys share their bucket in
       way 3, which is empty, and the CPU fills all their other buckets. The
       first is learned in cycle 0 and the second 1 to 11 cycles later, one
       spacing after another, and the two are then looked up in turn up to
       cycle 80. Once a lookup of a key has hit, every later lookup of it must
       hit. Afterwards CPU reads must find exactly one of the keys, in the
       shared slot, and the other key must never have hit. CNT_LEARN_QUEUED
       must read 2, and CNT_INSERTS and CNT_BUCKET_FULL must count one insert
       and one failure. Then 20 crowds of keys (below) are learned. In each,
       40 keys fill about 60% of the crowd's 64 slots, and 12 more are learned
       at line rate and looked up in turn for 64 cycles. The same rule holds
       for every key, as many burst keys must hit at the end as CNT_INSERTS
       counts, and CNT_INSERTS and CNT_BUCKET_FULL must add up to the 12
       learns. At least one burst key in the run must fail as bucket full.
     - Learning, lookup and learned key still pending
   * - ``fault_cases``, part 4, claim and verify
     - Learning on and the sweeper off. Each attempt gives a new insert the
       CAM entry that last served an insert to slot X (below) and learns two
       keys. The first can only go to X. In the empty case the second can
       only go to a slot Y in another way, which the CPU fills just after the
       second key's lookup. In the full case Y lies in the way of X, and the
       CPU fills X just after the first key's lookup. The second learn
       follows the first by 2 to 4 cycles and the TBL_CMD write by -1 to 6
       cycles, 48 attempts in all. Afterwards the CPU's entry must still be
       in its slot, the key whose only slot stayed free must be in it, and
       CNT_INSERTS and CNT_BUCKET_FULL must add up to the two learns with at
       least one insert. Lookups of the three keys must agree.
     - Where requests meet (insert and CPU write, insert and delete, two
       inserts)
   * - ``fault_cases``, part 5, shared slot
     - Learning on and the sweeper off, both resets before each attempt. Two
       new keys A and B share slot X in one way, and the CPU fills all their
       other buckets. Three other new keys with at least four empty buckets
       away from X are learned in cycles 0 to 2 and A in cycle 3, so that A
       claims X with a verify read. B is learned 5 to 12 cycles after A,
       into an empty queue. Six draws of the keys, 48 attempts. In each,
       CNT_LEARN_QUEUED must read 5, CNT_INSERTS 4 and CNT_BUCKET_FULL 1, X
       must hold A or B, the other key must be in no bucket and miss, and
       the key in X and the three others must hit.
     - R32, Where requests meet (two inserts)
   * - ``fault_cases``, part 6, held bank
     - Learning on and the sweeper off, from an empty table. For 1,024
       cycles one lookup a cycle of a new key whose bucket in way w lies in
       bank b, every fourth one learned, with (w, b) at (0, 1) and (5, 0).
       Each learned key is looked up again 17 cycles after its learn in
       place of a new key. CNT_DROP_FULL must stay 0, CNT_INSERTS must grow
       by at least 190 from cycle 200 to cycle 1,008, the counters must add
       up to the 256 learns, the lookup 17 cycles after the first learn must
       hit, and every learned key must hit after the stream.
     - R4, R33, Throughput and latency

Part 4 of ``fault_cases`` ends with CPU writes into the slot of a pending
insert. A new key has one empty bucket, in way 5, and static entries in the
other seven. In each attempt the key is learned once and then looked up every
cycle, while the CPU writes an entry of another key into that slot with its
TBL_CMD handshake from 4 cycles before to 24 cycles after the learn. The
valid entries come first and then the invalid ones, 58 attempts in all, and
the slot is emptied after each. Every hit must carry the learned result.
Lookups presented 16 or more cycles after the learn and before the handshake
must hit. A miss after a hit is allowed only in a lookup presented after the
handshake, since the write cannot be granted earlier, and the key must then
miss for good. After a valid write the slot must hold the CPU's entry, and no
lookup presented in or after the B response cycle may hit. After an invalid
write it holds the key or nothing. A hit answered by the handshake cycle
means that the insert held the slot before the grant, so the key must then
end outside the table and must not fail as bucket full. CNT_INSERTS and
CNT_BUCKET_FULL count at most one for each learn, CNT_INSERTS must count the
insert whenever the key is in the slot, and CNT_LEARN_QUEUED must count every
learn. Since a write acts the same up to its grant whatever it holds, an
invalid write must end like the valid one at the same offset, except that
the insert may stay where the valid write came before it. The valid writes
must end all three ways (bucket full, pending insert dropped, written entry
overwritten), and at the end no bucket of the key may hold it. In the RTL run
the valid writes fail the insert as bucket full up to offset 8, drop the
pending insert from 9 to 13 and overwrite the written entry from 14 on, and
the invalid writes end the same way, with the key kept up to offset 8. This
covers Learning and Where requests meet (insert and CPU write) in the
Interface, and adds about 6,600 cycles to the run.

Parts 5 and 6 each fail on the RTL of release 1.3, and each fails with the
other part's mend alone (six and eight errors). The three-cycle limit on a
head that waits for its bank is exercised elsewhere: with the wait unlimited,
``learn_burst`` and ``review_cases`` fail, because their blocking lookups
hold the banks of every free way of the first learned key.

The two streams of ``line_rate`` are one run and the five-key stream is
another, so that R4 and R13 show apart. The six parts of ``fault_cases`` are
one run, with both resets between them, because sign-off's bench takes at
most twelve runs.

The duplicate filter case in ``review_cases`` checks both sides of the rule
in the Interface, which compares queued inserts by their 24-bit signature and
pending inserts by their full key. All its keys read only even banks, and
eight blocking keys that do the same are looked up at line rate, so no insert
is written while the case runs. The second key of each pair is built by
XORing the first with a difference of signature zero and bank signature
zero.

* A key is learned, and 16 cycles later STATUS must show an empty queue and
  one pending insert. A key of equal signature is learned after that read
  (26 cycles after the first in the RTL run). CNT_DROP_DUP must stay 0,
  CNT_LEARN_QUEUED must read 2, and CNT_INSERTS must still be 0 after the
  second learn is decided, so the first was pending and unwritten at that
  point.
* Learns of new keys then fill the CAM, a third key waits in the queue
  (STATUS shows one queued insert and a CAM level of ``CAM_DEPTH``), and a
  key of its signature is learned after that read. It must be counted in
  CNT_DROP_DUP, with CNT_INSERTS still 0.
* Once the blocking lookups stop, CNT_INSERTS must reach ``CAM_DEPTH`` + 1.
  Both keys of the first pair and the third key must hit with their own
  results, and the dropped key must miss.

The bound of part 1 of ``fault_cases`` follows from the Interface. A table command
whose bank is free answers within 16 cycles of its TBL_CMD handshake. A read
held by P repeating keys waits 16 cycles and is refused once more, so the
lookup that holds the bank in that cycle is retained. The next lookup of its
key comes P cycles later and reads no bank, and the read is granted then.
That adds 16 + P cycles, and the B response may wait one more cycle for an
``aclken`` edge, so the bound is 16 + 16 + P + 1 = 33 + P cycles (38 for five
keys, 49 for sixteen). The same help keeps a sweeper candidate in that bank
well inside the 64 cycles after which it would be skipped.

The last case of part 1 checks when the retained lookup is replaced. The key
retained for the first group's read comes back once, more than 200 cycles
after its previous lookup, so its last interval is over 128 cycles and it
never turns stale. The first read beside the second group starts a new wait,
but that key has come back since the previous wait started, so the read may
end with SLVERR after CPU_TIMEOUT. If it ends with OKAY it must return the
entry, and CNT_CPU_TIMEOUT must agree with its response. No lookup of the key
comes after that wait starts, so the second read's wait must replace the
retained lookup. That read must end with OKAY within 33 + 6 = 39 cycles and
return the entry. A block that kept the old lookup until its key came back
would time out again here. The reads of the groups above rest on the other
rule, since the key retained before each of them stopped after a short period
and has turned stale by then.

A crowd in part 3 of ``fault_cases`` is built from the H3 hash, which is
linear in the key. By Gaussian elimination over the 48 rows of index bits 5 to
0, the bench finds the keys whose bits 5 to 0 are zero in all eight ways, a
span of 16 dimensions. A crowd is a random base XORed with members of that
span, so all its keys share bits 5 to 0 with the base in every way and fall
into the same 64 slots, eight in each way. No two crowds share a slot. With
40 of the 64 slots filled, a burst key often has only one or two empty
buckets left, and the keys of a burst compete for them.

Part 4 of ``fault_cases`` relies on the CAM taking its lowest free entry. Two keys
learned one cycle apart into an empty CAM sit in entries 0 and 1, and the
second is inserted into X, its only empty bucket. The CPU then empties X, and
the two learns of the attempt take entries 0 and 1 again, so the second
insert runs in the entry whose last slot was X while the first one
verify-reads X. On the RTL the two verify reads are granted three cycles
apart when the learns are, and the attempts cover a cycle either side.

Figures
-------

The ``workload`` run prints the figures that sign-off compares with the
goals.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - figure
     - how it is measured
     - limit
   * - ``lookups_per_cycle``
     - Lookups accepted (``lkp_valid`` and ``lkp_ready``) divided by cycles,
       over the 4,000-cycle sustained window, counted by the monitor.
     - 1.0
   * - ``lookup_latency_cycles``
     - The worst number of cycles from presentation to ``rsp_valid`` over
       the run.
     - 9
   * - ``insert_interval_cycles``
     - CNT_INSERTS is read back to back during the 40-key burst. The figure
       is the cycles between the first read that shows an insert and the
       first that shows all 40, divided by the inserts in between. It covers
       the time in which inserts wait in the queue or the CAM.
     - 4.0
   * - ``passthrough_latency_cycles``
     - The depth at which ``pt_out_*`` matched ``pt_in_*`` in every cycle of
       the run.
     - exactly 3

Sweeper timing in the aging cases
---------------------------------

The Interface states that the sweeper reads word 0 first after a core reset
and then one word each SWEEP_INTERVAL cycles. We take the handshake of the
CTRL write that sets ``sweep_en``, plus four cycles, as the start, so word
*k* is read in pass *p* at about start + (128 *p* + *k*) x SWEEP_INTERVAL.
Every entry is written before the sweeper starts, so the first visit (pass
0) finds hit set and makes it stale, and the second visit (pass 1) takes it
as a delete candidate. A hit is reported in L6, seven cycles after the
lookup is presented, and the cases below time that report. A word with
candidates can delay the reads after it, so each timed read comes before
any candidate in its pass.

* R3, hit bit set at the read (``ordering``, SWEEP_INTERVAL 8): 24 entries of
  word 16, each hit once, with the hits reported from 12 cycles before to
  11 after the predicted read in pass 0. Entries hit before the read go
  stale there and are deleted in pass 1, while those hit after it survive
  pass 1. Checked between passes 1 and 2, the survivors must follow in
  phase order with no gap, and both kinds must be present.
* R2 (``ordering``): word 8 holds 29 delete candidates for pass 1, hit from
  12 cycles before to 16 after the predicted read, and three idle ones.
  Checked between passes 1 and 2, at least one delete must have been
  cancelled, the idle ones must be gone, every entry whose lookup in the
  race hit must still be there, and every one whose lookup missed must
  still miss. CNT_AGED must equal the deletes that the bench has seen.
* R3, hit bit clear at the read (``ordering``): 14 of the 29 candidates of
  word 8 are checked only between passes 2 and 3. Those hit before the pass
  1 read went stale there and are deleted in pass 2. Those hit after it
  had their delete cancelled and their hit merged into the held word, so
  they survive pass 2. Among the entries whose race lookup hit, the
  survivors must follow in phase order, and both kinds must be present.
* Aging schedule (``review_cases``, SWEEP_INTERVAL 4): of two idle entries of
  word 3, one is looked up 24 cycles before its pass 1 read and must hit,
  while the other must miss 40 cycles after that read. An idle entry of
  word 120 must miss 160 cycles after its predicted pass 1 read. Empty slots
  are never read, so the pass reaches word 120 on time, and a design that
  reads them runs late by far more than that. The entry hit before its
  pass 1 read must be gone after pass 2, and CNT_AGED must then be 4.
* R2(c) and R10 (``cpu_collide``, SWEEP_INTERVAL 8): static CPU writes of
  one entry to the even candidates of word 8, from 14 cycles before its
  pass 1 read, each with only a TBL_INDEX and a TBL_CMD write. The sweeper
  takes a candidate in fewer cycles than a write needs, so it overtakes the
  writes, and they meet the candidates' reads and deletes at several
  phases. Each written slot must then hold the CPU's entry, and each odd
  candidate, left idle, must be gone. A CPU write of a new key over the
  stale entry of word 40 after its pass 0 read must still hit between
  passes 1 and 2.

Review rows
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - row
     - case
     - run
   * - R1
     - a key inserted twice across the queue-to-CAM move
     - ``ordering``
   * - R2
     - a delete that acts on a changed entry
     - ``ordering`` (a), ``review_cases`` (b), ``cpu_collide`` (c)
   * - R3
     - a hit lost in the sweeper's read-modify-write
     - ``ordering``
   * - R4
     - background work starved by repeated keys
     - ``line_rate``
   * - R5
     - one reset alone with a table command in flight
     - ``core_reset`` (a), ``axi_reset`` (b)
   * - R6
     - a boot write wiped by the initialization
     - ``core_reset``, ``cpu_collide``
   * - R7
     - outline figures rounded up
     - not in the bench: floorplan check and congestion map
   * - R8
     - sensor clock too fast in ``shift``
     - not in the bench: scan shift simulation
   * - R9
     - an entry hit only by coalesced lookups deleted
     - ``line_rate``
   * - R10
     - a CPU-written entry that inherits stale = 1
     - ``cpu_collide``
   * - R11
     - a CPU write and a pending learn of one key
     - ``cpu_collide``
   * - R12
     - one reset asserted asynchronously
     - ``core_reset``, ``axi_reset`` (pins change between clock edges)
   * - R13
     - five keys repeating at line rate
     - ``line_rate +keys=5``

Faults the bench catches
------------------------

Each key check was shown to fail on a copy of the RTL with one deliberate
fault, built and run outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - caught by
   * - ``rsp_*`` pass one more register stage, so answers come after nine
       cycles
     - every run (lookup latency)
   * - the CAM probe never hits, so a lookup does not see an insert that
       has moved into the CAM (ordering rule 1)
     - ``ordering`` (R1 lookups miss 16 cycles after the learn, and the key
       is inserted again)
   * - a pending delete is never cancelled
     - ``ordering`` (R2 and R3), ``cpu_collide`` (R2(c)), ``workload``
   * - pass-through stage 2 bypassed, so data leaves after two cycles
     - every run (pass-through)
   * - the duplicate filter's CAM compare also matches on signature, so a
       pending insert drops a different key of its signature
       (``fdb_pending_cam``)
     - ``review_cases`` (the second key of the pending pair is counted in
       CNT_DROP_DUP and misses after the inserts)
   * - the queue's signature compare left out of the duplicate filter
       (``fdb_learn_queue``)
     - ``review_cases`` (the key of the queued pair is queued and inserted
       instead of dropped)

The two filter faults were run on copies of ``rtl/`` outside the repository,
with the bench built by the Verilator command of sign-off and run from the
project root. With the CAM compare on signature, the run gives nine errors,
the first two from the pending pair:

::

  $ obj/bench +test=review_cases +period_ns=0.84
  ERROR cycle 16942: CNT_DROP_DUP for a key whose signature only a pending insert holds is 1, expected 0
  ERROR cycle 16948: CNT_LEARN_QUEUED for two keys of one signature is 1, expected 2
  ...
  ERROR cycle 17080: keys ed08c60cffc0e5ef and 09c3d3b464d5b9bf of signature 060418: 1 and 0 hits after their inserts, expected both
  9 errors in run review_cases
  BENCH FAIL

Without the queue compare the pending pair passes and the queued pair fails
(``CNT_DROP_DUP for a key whose signature a queued insert holds is 0,
expected 1``, six errors). The setup checks were also seen to fail on copies
of the bench. With the blocking stream left out, CNT_INSERTS reads 1 after
the second learn. With the STATUS read moved to two cycles after the first
learn, STATUS shows neither a queued nor a pending insert.

Mutants
-------

Sign-off's mutants check runs every bench run against single-bit changes of
the RTL. The cases below were added for mutants that had survived, and each
states a rule of the Interface. Two survivors of release 1.1 were answered
by a proof instead, and two stay open because no rule of the Interface tells
them from the RTL.

The draw follows the RTL. With the bench and the two extra benches (Clock
gate bench, Gated register groups), ``signoff run --only
design,bench,coverage,mutants`` on release 1.3's RTL catches all 30 mutants
drawn over all modules and 16 of the 20 in control logic, against bars of 26
and 14. The bench alone, which is what binds at a release, catches 28 and 16.
The survivors are 92, 94, 100 and 103 of this draw (commit 89f277e). 94
and 100 are the open survivors 93 and 100 of release 1.1, and 103 is
release 1.1's 102 and release 1.2's 101. 92 changes no port behaviour
(Gated register groups). Mutant 102 of this draw, which keeps the retained
lookup's use flag at the start of a wait, is caught by the stream-switch
case of ``fault_cases`` part 1. Mutant 96, ``probe_valid_q`` of the pending
CAM held at 1, was set aside and redrawn by the check's own rule for
changes that touch only unused reads; it would raise ``cam_hit`` in a cycle
after one without a lookup. Read in the RTL, that answer is staged with an
invalid lookup, and the merge takes ``l6_cam_hit`` only together with
``l6_valid`` (``l6_hit``, ``l6_learn_req``); this was not proved, and no
case of the bench aims at it.

Survivor 103 is proved on the gated RTL by ``hit_stale_init.sh``, which now
models each clock gate as an enable of the flops behind it (Proofs, below).
Survivor 92 is proved by ``hit_stale_lost_reset.sh``, whose observer
states the argument of Gated register groups as lemmas that are proved with
the property. Survivor 19 of the
earlier draw is no longer drawn, and its script has been retired.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - case, and its outcome
   * - CPU-write learn cancel in ``fdb_result_merge`` lost or held in reset
     - R11 stepped one cycle at a time (``cpu_collide``). Caught: a learn
       presented one cycle before or in the cycle of the TBL_CMD write is
       inserted a second time.
   * - CPU write priority after 16 cycles of waiting, and an insert write
       held back by any CPU write (``fdb_bank_arbiter``)
     - CPU writes started while a burst of 40 learns is still being
       inserted (``review_cases``). The run fails unless at least half of
       the 18 commands find inserts pending, and 12 do. Caught: the write
       answers after 24 cycles instead of at most 16. When the commands
       came only after a burst of 24 learns had been presented and
       answered, the collision depended on the stimulus, and a change of
       the keys let the second mutant survive.
   * - one slot and place compare of the hit and stale write gather
     - Hits at line rate on 128 stale entries, in slots 7 and 0 of words 32
       to 95, with CPU writes of an empty entry to slot 1 of every fourth
       word among them (``review_cases``). The bit writes back up until
       place 6 is used. Caught: the slot 7 entries of four words keep
       cleared bits and outlive four passes. Before the hit-and-stale unit
       marked the words of dropped hits, this case also found three of the
       64 slot 0 entries deleted at the next visit.
   * - coalescing voided by a table write anywhere, in the compare with
       the lookup three ahead (``fdb_lookup_front``)
     - Keys repeating every 2, 3 and 4 cycles, each with a check-bit error
       in one way, while the CPU writes invalid entries to three slots
       outside their buckets per stream (``ecc``). A repeat within four
       lookups reads no bank and counts no error unless a write reached one
       of its buckets, so each stream adds one to CNT_ECC_CORRECTED per key.
       Caught in ``ecc``: each CPU write sends one repeat to its banks, and
       the counter reads 24 instead of 21 after the 3-cycle stream.
   * - learn queue macro written on the falling edge (``fdb_queue_ram``)
     - No case. Release 1.1 proved it equivalent at the ports of
       ``fdb_learn_queue``. The write inputs come from flops, and the queue
       never reads a word in the cycle in which it writes it, so a write
       half a cycle early stores the same word and no read sees the
       difference. The change has no counterpart in the gated RTL (see
       below).
   * - buffer write allowed during the initialization (``fdb_hit_stale``)
     - No case, proved never to take effect in ``hearne_fdb`` (see below).
       The core reset clears every pending bit write, and no lookup, table
       write or sweeper step reaches the unit during the initialization.
       At the unit's own ports the change does show: a table write that
       arrives during the initialization is lost.
   * - way 5's free flag stuck at 1 (``fdb_way``)
     - A learn whose eight buckets are all taken at its lookup, with a CPU
       write of an invalid entry to its slot in way 5 handshaked just after
       the lookup (``learn_burst``, repeated for way 2). The Interface counts
       such a learn as bucket full. Caught: the insert reads way 5 empty,
       writes the key there, and CNT_INSERTS reads 1 and CNT_BUCKET_FULL 0.
   * - the table write's new place inverted in the place flags
       (``fdb_hit_stale``)
     - Idle entries in slots 000 and fff and beside an entry hit every 64
       cycles (``review_cases``), which must all be gone three passes after
       their CPU writes. The changed place never frees, so it keeps
       rewriting the bits of the slot that its id held at power-up. Caught
       from the all-ones start of the mutants check, where the entry in slot
       fff outlives three passes. From an all-zero start slot 000 shows it,
       and from a random start the case passes, since the slot is then
       random.
   * - read-ahead of the next queue entry held back by any staging write
       in the cycle in which the head leaves (``fdb_learn_queue``, survivor
       94, 93 in release 1.1's draw)
     - No case. Only inserts queued behind others are delayed, and the
       Interface bounds none of them (see below).
   * - claim pick kept on CAM entry 0 when no insert waits
       (``fdb_pending_cam``, survivor 100, also 100 in release 1.1's draw)
     - No case. One claim moves by a cycle and can change places with
       another, and the Interface leaves the claim order free (see below).

Open survivors
~~~~~~~~~~~~~~

The numbers in this section are those of release 1.1's draw, whose
measurements it gives. In release 1.3's draw the same two changes are
survivors 94 and 100.

Survivor 93 holds ``stage_addr == head_plus_one`` at 1 in
``fdb_learn_queue``. The read-ahead is then skipped whenever the head leaves
in a cycle with a staging write, not only when that write goes to the next
entry, so the next entry reaches the head and enters the CAM one cycle late.
The staged word can differ from the next entry only while at least three
inserts are queued, the head included, and a learn was queued in the cycle
before. A learn that enters an empty queue is therefore never delayed. In a
train of learns at one lookup a cycle the hand-over from the queue to the
CAM slows from one insert every two cycles to one every three.

We measured this on copies of the RTL with the change applied, with a probe
on the CAM allocation added to a copy of the bench. It gives, for each key
of a train of twelve new keys into an empty queue with the banks otherwise
idle, the number of cycles from its learn to the first presentation from
which its lookups hit.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 8 16

   * - key of the train
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 12
   * - original
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 23
   * - survivor 93
     - 12
     - 14
     - 16
     - 18
     - 19
     - 20
     - 21
     - 26

The Interface bounds this latency at 16 cycles only for a learn that finds
the queue empty and a pending-insert entry free, which here is the first key
(12 cycles in both). The later keys find earlier learns ahead of them, and
for them the Interface gives no bound. The original already takes 17 cycles
for the sixth key, so a bound on the first few keys of a train would only
copy the RTL's timing. Both designs meet the other two figures of the
Interface with room. Trains of 50 keys in the original and of 46 with the
change are absorbed without a drop (trains of 52 and 48 are not), against 40
required, and the workload's insert burst runs at 2.62 cycles per insert in
the original (release 1.1's RTL, 2.37 since release 1.2) and 3.00 with the
change, against at most 4. At the ports the
change shows only in the timing of single events: a lookup of a later key of
a train may answer miss up to three cycles longer (and, with its learn flag,
count in CNT_DROP_DUP rather than CNT_HITS), STATUS shows other queue and
CAM levels during a burst, CNT_INSERTS counts a cycle later, and an insert
can take another way when the free banks or the occupancy counters have
changed in between. In the check's runs it first shows as a STATUS read in
``core_reset`` and ``review_cases``, and in ``workload`` as a lookup of an
idle entry that still hits where the original has already deleted it, both
within the aging window of the Interface.

Survivor 100 holds the condition that sets ``reclaim_found`` at 1 in
``fdb_pending_cam``, so the claim pick counts as holding an entry in every
cycle. When no insert waits to claim, both designs point the pick at entry 0,
but only the changed one offers that entry in the next cycle. An insert
that starts waiting in entry 0 in that cycle is then offered one cycle
early, and ahead of a higher entry that starts waiting in the same cycle,
which the original offers first. An insert starts waiting when it is
admitted while the claim stages are busy, when its verify read finds the
slot taken and ways remain in its mask, or when a CPU store or another
unit's write sends it back. The change reaches neither the CAM allocation
nor the CAM probe, so the learn latency and the lookups of pending inserts
stay as they are. It moves work without adding any, so the trains above run
as in the original, and the workload's insert burst takes 2.46 cycles per
insert. What changes at the ports is the cycle of one claim and of the
write after it, with the CAM level in STATUS, the cycle in which CNT_INSERTS
counts and, where two inserts compete for a slot or the occupancy counters
change between their claims, the way that each takes. The Interface lets an
insert whose slot is reserved take another way or wait, and gives no order
between pending inserts, so a placement check would copy the RTL's claim
order. In the check's runs it first shows as a CPU table read in
``workload`` and a STATUS read in ``review_cases``.

Both stay listed as survivors, since the bars are met without them. A case
for either would need a rule that the specification does not state, such
as a rate at which the queue hands inserts to free CAM entries or a
latency bound for the later learns of a train (survivor 93), or an order in
which pending inserts claim (survivor 100). Adding one is a decision on the
specification, not on the testbench.

Proofs
~~~~~~

The proofs build their models with Yosys from the RTL, in a work folder (by
default under ``build/mutants``), and run ABC on them. Every flip-flop and
memory word starts at zero, like the proofs of the sign-off check, and every
input and every undefined bit of the RTL is free in every cycle. Yosys makes
the undefined bits free and gives the flip-flops their zero start before it
optimizes the model, because it would otherwise turn a flip-flop that only
ever loads a constant, and has no start value, into that constant. Each
proof has a control that must fail, to show that the check can find a
difference.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - run
     - must
     - result
     - ABC, time of the whole run
   * - ``gate_to_enable.sh``
     - prove
     - proved
     - PDR 0.05 s, run under 1 s
   * - ``gate_to_enable.sh --control``
     - fail
     - fails
     - frame 1, run under 1 s
   * - ``hit_stale_init.sh``
     - prove
     - proved
     - PDR 5 s, run 24 s
   * - ``hit_stale_init.sh --unit``
     - fail
     - fails
     - frame 7, run 36 s
   * - ``hit_stale_init.sh --control``
     - fail
     - fails
     - frame 4, run 20 s
   * - ``hit_stale_lost_reset.sh``
     - prove
     - proved
     - BMC over 2 frames and induction in 14 s, run 27 s
   * - ``hit_stale_lost_reset.sh --no-init``
     - fail
     - fails
     - induction step fails, PDR frame 9, run 173 s
   * - ``hit_stale_lost_reset.sh --copy``
     - prove
     - proved
     - PDR 0.2 s, run 11 s
   * - ``hit_stale_lost_reset.sh --control``
     - fail
     - fails
     - frame 14, run 92 s

Clock gates in the models
^^^^^^^^^^^^^^^^^^^^^^^^^

Yosys writes no AIG of the kit's clock gate, so
``tests/mutants/gate_to_enable.py`` takes the gates out of the flattened
netlist first. Every ``ICGx1_ASAP7_75t_L`` must be clocked by ``clk``, and
its GCLK may drive only the clock pins of rising-edge flip-flops. Each of
those becomes a flip-flop on ``clk`` whose enable is ENA | SE of its gate.
Where a gated clock reaches a port, which happens only at the clock pins of
a macro that the model cuts out, the port gets the same enable, and it then
tells whether the macro sees an edge in that cycle. Anything else stops the
rewrite. We fed it a gate on another clock, a gated clock into an XOR and a
falling-edge flip-flop behind a gate, and it refused all three.

The rewrite is exact because the gate's latch is transparent while ``clk``
is low and holds while it is high. GCLK is low in the low phase, and in the
high phase it is high exactly when the latch closed on ENA | SE = 1. A
flip-flop behind the gate therefore sees a rising edge exactly at those
rising edges of ``clk`` before which ENA | SE was high, and there it loads
the same D as a flip-flop with that enable. A change of ENA while ``clk`` is
high makes no second edge, because the latch is closed then.

``tests/mutants/gate_to_enable.sh`` checks this on one gate with flip-flops
behind it (``tests/mutants/gate_to_enable_cell.v``). It compares the kit's
behavioural model of the cell from ``tb/models/asap7_cells.v``, whose latch
Yosys keeps as a latch, with the copy that ``gate_to_enable.py`` writes.
Yosys's ``clk2fflogic`` models both clock edges, the clock toggles at every
step, and the other inputs are free at every step, in either phase. With
``--control`` the rewrite takes ENA alone as the enable, and the two part in
the first cycle with SE high and ENA low. A copy of the check in which the
latch was replaced by a plain AND gate failed in the first cycle as well,
since ENA then passes to GCLK in the high phase.

The gates' SE pin is ``scan_en``. ``hit_stale_init.sh`` leaves it free,
which covers the sign-off runs, where it is held at 0, and any cycle in
which it opens every gate. ``hit_stale_lost_reset.sh`` ties it to 0, for the
reason given there.

::

  $ tests/mutants/gate_to_enable.sh
  gate_to_enable_cell: u_gate.u_icg: 4 flop bits
  gate_to_enable: 1 gates rewritten
  Property proved.  Time =     0.05 sec
  gate_to_enable: design PROVED

  $ tests/mutants/gate_to_enable.sh --control
  gate_to_enable_cell: u_gate.u_icg: 4 flop bits
  gate_to_enable: 1 gates rewritten
  Output 0 of miter "check" was asserted in frame 1.  Time =     0.02 sec
  gate_to_enable: control NOT PROVED, see .../abc.log

Buffer write during the initialization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tests/mutants/hit_stale_init.sh`` answers survivor 103 (102 in release
1.1's draw, 101 in release 1.2's) on ``hearne_fdb``. The change lets ``buffer_write`` rise in a
cycle with ``init_write`` high, so the two designs can part only after a
cycle in which ``init_write`` and the rest of the buffer-write condition are
both true. We prove with the observer in
``tests/mutants/hit_stale_init_watch.v`` that the original never reaches
such a cycle, so ``buffer_write`` is the same in every reachable state and
both designs run alike. The table initialization, lookup front, bank
arbiter, result merge, insert engine, sweeper and hit-and-stale unit are
kept, with the 24 clock gates among them. The reset synchronizers, ways,
CAM, learn queue, AXI slave, registers, CPU access, sensor interface,
sensor, pass-through and the hit-and-stale macro are cut out at their pins,
which leaves their outputs free and so covers more than the design can do.
With ``--unit`` the script compares ``fdb_hit_stale`` alone with its
changed copy and finds the difference, and with ``--control`` it asks for
the buffer write without the initialization term, which is reachable. Each
copy of the unit has ten gates, two of them at the macro's clock pins. A
miter of the two designs on the same cut stayed undecided after 15 minutes
of PDR in release 1.1, which is why we prove the term instead.

::

  $ tests/mutants/hit_stale_init.sh
  gate_to_enable: 24 gates rewritten
  check   : i/o = 3268/    1  lat = 2481  and =  46244  lev = 50
  check   : i/o = 3268/    1  lat = 2440  and =  41781  lev = 48
  Property proved.  Time =     5.08 sec
  hit_stale_init: design PROVED

  $ tests/mutants/hit_stale_init.sh --unit
  gate_to_enable: 20 gates rewritten
  check   : i/o = 3433/    1  lat = 1438  and =  40942  lev = 50
  check   : i/o = 3433/    1  lat = 1182  and =  34018  lev = 49
  Output 0 of miter "check" was asserted in frame 7.  Time =    17.33 sec
  hit_stale_init: unit NOT PROVED, see .../abc.log

  $ tests/mutants/hit_stale_init.sh --control
  gate_to_enable: 24 gates rewritten
  check   : i/o = 3268/    1  lat = 2481  and =  46241  lev = 50
  check   : i/o = 3268/    1  lat = 2440  and =  41790  lev = 48
  Output 0 of miter "check" was asserted in frame 4.  Time =     0.56 sec
  hit_stale_init: control NOT PROVED, see .../abc.log

Lost-hit flags kept over a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``tests/mutants/hit_stale_lost_reset.sh`` proves survivor 92. The changed
design differs from the RTL only in the lost-hit flags of words 32 to 63,
and a flag reaches other registers only through ``held_lost_hit``, which
turns stale slots of the read word into hit ones in the data cycle of a
sweeper visit. One copy of the design is therefore enough. The observer
``tests/mutants/hit_stale_lost_reset_watch.v`` follows one word, whose
address is free in the first cycle and fixed after it, and keeps beside the
design the flag that the changed gate would leave in that word. The property
is that no data cycle of the word sees another held flag in the changed
design while the read word has a stale slot. The hit-and-stale macro is
replaced by ``tests/mutants/hit_stale_one_word.v``, which stores the
followed word only and returns free data for every other read. The table
initialization, hit-and-stale unit and sweeper are kept, and every other
unit is cut out at its ports. ``scan_en`` is tied to 0, because a free
``scan_en`` opens the data gate in any cycle and loads a read word with the
held flag of an earlier visit, which the argument does not cover.

The property holds because of the argument in Gated register groups, and
the observer states that argument as lemmas. It keeps two flags that a core
reset sets back: the word has had a data cycle (``visited``), and the
initialization has not yet chosen the word's write (``uncleared``). Each
lemma is a term of the observer's output, so the output is low in a state
only if the property and every lemma hold there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - group
     - lemma
   * - sweeper steps
     - At most one of the read cycle, the data cycle, the write-back cycle
       and a loaded word at a time, each with ``word_active`` high, and the
       read cycle with ``word_changed`` high. In these steps ``held_word``
       and the word of ``request_id`` equal ``sweep_word``, and a restore
       names a slot of ``sweep_word``. A write-back, loaded word or restore
       of the followed word comes after its data cycle.
   * - initialization
     - No sweeper step while ``init_active`` is high. While ``uncleared`` is
       set, ``init_active`` is high and ``init_word`` is at most the
       followed address.
   * - port register
     - A valid port mask covers both bits of a slot or neither.
   * - stale bits before the data cycle
     - No live place of the followed word holds stale = 1, and no port write
       to it carries a stale slot. Once ``uncleared`` is clear, the stored
       word with the port write applied has no stale slot. In the data cycle
       the read data, with the early bit writes that the read cycle kept, has
       none either.
   * - flags
     - The two flags of the followed word part only while the RTL's flag
       is 0, before the data cycle and outside it. The two held flags part
       only when ``held_word`` is the followed word and ``held_lost_hit`` is
       0, and never in a data cycle after the visit.

In a data cycle in which the held flags part, the flag lemmas put
``held_lost_hit`` at 0 and the cycle before the visit, so the stale-bit
lemmas leave no stale slot in the read word, and the property holds. The
property and the lemmas are proved together. ABC's ``bmc3`` finds no failure
in the first two frames from the zero start, and ``ind`` shows that no step
from a state that meets them all can leave them. Every lemma is thus shown to
hold in every reachable state, and none is assumed. PDR on the same model
stays undecided after 900 seconds, as it did on the property alone (frame 64),
because it does not take the property as a lemma and would have to learn the
invariant clause by clause. Yosys's ``sat -tempinduct`` on the model before
AIG mapping also found the step inductive.

With ``--no-init`` the stored-word lemma leaves out ``uncleared``. The step
then fails, and PDR finds a trace in frame 9. The sweeper visits word 0, its
write-back stores stale slots, a core reset follows, and the word still holds
them before the initialization reaches it. On a copy of the observer without
the port-mask lemma, the step failed as well, with a counterexample to
induction whose port mask set only the low bit of some slots, and PDR stayed
undecided after 900 seconds. With ``--copy`` the observer's flag keeps the
reset term, and it is proved equal to the RTL's flag in every reachable
state, so the copy follows the RTL. With ``--control`` the term is left out,
and the copy parts from the RTL's flag in frame 14, so the changed gate does
keep a flag over a reset.

::

  $ tests/mutants/hit_stale_lost_reset.sh
  gate_to_enable: 13 gates rewritten
  check   : i/o = 2013/    1  lat = 1103  and =  26828  lev =112
  No output asserted in 2 frames. Resource limit reached (conf limit 0). Time =     0.08 sec
  Networks are equivalent.  Time =    15.12 sec
  hit_stale_lost_reset: design PROVED

  $ tests/mutants/hit_stale_lost_reset.sh --no-init
  gate_to_enable: 13 gates rewritten
  check   : i/o = 2013/    1  lat = 1103  and =  26827  lev =112
  No output asserted in 2 frames. Resource limit reached (conf limit 0). Time =     0.12 sec
  Networks are UNDECIDED.  Time =     0.24 sec
  check   : i/o = 2013/    1  lat = 1103  and =  26827  lev =112
  Output 0 of miter "check" was asserted in frame 9.  Time =   152.71 sec
  hit_stale_lost_reset: no_init NOT PROVED, see .../abc.log

  $ tests/mutants/hit_stale_lost_reset.sh --copy
  gate_to_enable: 13 gates rewritten
  check   : i/o = 2013/    1  lat = 1101  and =  25598  lev = 50
  Property proved.  Time =     0.25 sec
  hit_stale_lost_reset: copy PROVED

  $ tests/mutants/hit_stale_lost_reset.sh --control
  gate_to_enable: 13 gates rewritten
  check   : i/o = 2013/    1  lat = 1101  and =  25599  lev = 50
  Output 0 of miter "check" was asserted in frame 14.  Time =    77.71 sec
  hit_stale_lost_reset: control NOT PROVED, see .../abc.log

Learn queue macro on the falling edge
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 proved survivor 19 of its draw with ``queue_ram_clock.sh``,
which compared ``fdb_learn_queue`` with a copy whose low macro took
``!clk`` at ``wclk``. In the gated RTL both macros of ``fdb_queue_ram``
take ``wclk`` from the write gate, so the change has nothing left to act
on. The mutant is not in release 1.2's draw, and no survivor of that draw
lies in the learn queue memory. The script and its clock top were removed
rather than pointed at a change that nobody draws.

Gated register groups
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 puts the register groups on clock gates whose enables come from
state flops, and the mutants check drew 30 + 20 mutants on the gated RTL.
Three survivors of that draw concern the gating. Two are answered by the
extra bench ``fdb_gate_cases_tb`` in tests/fdb_gate_cases_tb.sv, and the third
changes no port behaviour in any reachable state, as shown below. The numbers
are those of the draw.

The extra bench drives the ports with its own AXI master and lookup driver,
with the clock, ``aclken`` phase and power-on reset of ``hearne_fdb_tb``, and
reads the H3 rows from tests/cases/h3_rows.hex. It has one run per case
(``+test=place_fold`` and ``+test=verify_narrow``), and each run ends with
``BENCH PASS`` or ``BENCH FAIL``, with a watchdog at 12,000 cycles. Every
lookup must be answered eight cycles after it is presented, in order, and as
its case says. Sign-off runs the bench as an ``[[extra_bench]]`` in the
coverage and mutants checks, and it does not count at a release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - case, and its outcome
   * - 30: the compare of place 4 with the held word reads place 0's id
       (``on_held_word`` in ``fdb_hit_stale``)
     - ``place_fold``. Caught: place 4 holds a far word's hit while place 0
       last held the near word that the sweeper folds, so the changed design
       folds the far hit into the held word and frees its place. The far
       entry keeps stale = 1 and is deleted at its next visit, and its
       lookup in the next pass misses. The run ends with 41 errors.
   * - 104: the VERIFY term of ``mask_enable`` inverted for CAM entry 1, so
       that its mask gate is shut in VERIFY (``fdb_pending_cam``)
     - ``verify_narrow``. Caught: B keeps way 0 in its mask, the tied
       counters send each new claim to way 0, and B verify-reads A's slot
       every ten cycles without end. STATUS still shows one pending insert
       400 cycles after the stream, CNT_INSERTS reads 2 and B's way 1 slot
       is empty (3 errors).
   * - 92: the core reset left out of the gate enable of the lost-hit flags
       of words 32 to 63 (``lost_enable`` in ``fdb_hit_stale``)
     - No case. It changes no port behaviour (see below).

``place_fold`` writes one entry into each of 24 near words (8 to 31) and 72
far words (40 to 111) with the sweeper stopped, and then starts the sweeper at
SWEEP_INTERVAL 4, so pass 0 makes every entry stale. In each of passes 1 to 5
every entry is hit once before its visit, at one lookup a cycle. The near
entry of word *k* is looked up 10 to 18 cycles before the predicted read of
*k*, and three far entries follow in the same four cycles. The far hits back
the bit writes up until place 4 is taken, while the sweeper folds the places
of the near word into the word it holds. The Interface loses no hit around a
sweeper read (Where requests meet), so every lookup must hit. Each entry is
looked up once more halfway between its pass 5 and pass 6 visits, and
CNT_AGED must then read 0. Which place a bit write takes depends on the cycle
in which it meets the sweeper, so the lead grows by two cycles from pass to
pass. With every lead moved by any amount from -6 to +6 cycles in a copy of
the bench, the run still passed on the RTL and caught the mutant. It takes
5,696 cycles.

``verify_narrow`` first learns key P, whose way 0 bucket holds a CPU write,
so P goes to way 1 and the way 0 and way 1 counters tie once insert A is in
way 0. Key B shares A's way 0 bucket, and CPU writes fill its buckets in ways
2 to 7, so only ways 0 and 1 are empty at its lookup. A and B are learned
back to back, and 64 lookups of absent keys follow that all read B's way 1
bank and none reads A's way 0 bank. B enters CAM entry 1 behind A and can
claim only way 0, after A is written, where its verify read finds A. While
the stream runs, CNT_INSERTS must read 2 and STATUS must show an empty queue
and one pending insert. After it, the queue and the CAM must be empty within
400 cycles, CNT_INSERTS must read 3 and CNT_BUCKET_FULL 0, A and B must sit
in their way 0 and way 1 slots, and both must hit. The run takes about 770
cycles.

The checks were also seen to fail on copies of the bench. Without the
stream, CNT_INSERTS reads 3 and STATUS shows no pending insert while B should
wait. Without the CPU write in P's way 0 bucket, P and A land in other ways and the slot checks fail.
With B's way 1 bucket filled as well, B is counted in CNT_BUCKET_FULL and
misses. The bench was also built against the mutated netlist of the draw
with sign-off's compile options. There mutant 30 fails ``place_fold`` and
mutant 104 fails ``verify_narrow`` with the errors above, while mutant 92 and
the unchanged design pass both runs, from the all-zero, all-ones and random
starts.

Survivor 92 holds the ``!rst_n`` term of ``lost_enable`` at 0 for the quarter
of words 32 to 63. A core reset then opens that quarter's gate only when a
hit in the check stage or a sweeper read of the quarter is under way, so a
lost-hit flag set before the reset, or at power-up, can outlive it. A flag is
read only through ``held_lost_hit``, which a sweeper read of its word loads,
and which turns only slots that read stale = 1 and hit = 0 into hit. We
looked at every state reachable after a core reset, split by whether the
sweeper has read the word since.

* Before the first sweeper read of a word after the reset, no slot of that
  word can read as stale. The initialization writes all 128 words to zero
  before the sweeper may start, and the core reset clears the live places,
  the port register's valid bit and the held-word window. After that only
  two writes carry stale = 1: the write-back of a visit to the word, and a
  restore place, whose id the sweeper takes from the word it holds when it
  skips a candidate, which needs a visit first. Hits, table writes and the
  initialization write hit = 1 or clear both bits.
* At that first read the macro data, the port-register merge and the early
  merges therefore hold no stale slot, so the read word, the candidates, the
  held copy and the write-back are the same whatever the flag is. The read
  clears the flag in both designs, because a sweeper read of the quarter
  opens its gate. A hit dropped on the word before the read sets the flag in
  both, and a held word never drops a hit.
* From then on the flags of that word agree, and no other register differs.

In ``shift`` the test enable opens every gate, so the two designs are the
same there too. The check's own proof cannot close this, because it cuts the
hit-and-stale macro out at its pins and so lets the first read return stale
slots. ``hit_stale_lost_reset.sh`` keeps the macro's followed word and
proves the argument (Lost-hit flags kept over a core reset). We also ran a copy of the bench on a copy of the RTL with the change,
in which flags of words 32 to 63 were set at power-up (the all-ones start)
and by dropped hits before a second core reset. The changed design carried
them through both resets and read them at the first visits after each, and
``lkp_ready``, the ``rsp_*`` ports and the AXI outputs matched the original
in every one of 7,639 cycles. Survivor 92 stays among the draw's survivors,
since a case would need a state that the design cannot reach.

Clock gate bench
----------------

Most register groups, each bank clock and each port clock of the two-port
macros pass a clock gate (``fdb_clock_gate``, the kit's
``ICGx1_ASAP7_75t_L``) that opens only in cycles in which its registers or
its macro have work, and ``scan_en`` opens every gate in ``shift``. A second
bench, ``fdb_gate_tb`` in tests/fdb_gate_tb.sv, checks the gates. It is
listed under ``[[extra_bench]]`` in signoff/hearne_fdb.toml, so sign-off's
coverage and mutants checks run it beside ``hearne_fdb_tb``. The bench and
gatesim checks run only the design's own bench, and at a release the gate
bench does not count. Its three runs take 4,918, 3,346 and 1,826 cycles and
about 0.4 s of simulation together on the RTL.

Unlike the main bench, this one watches the inside of the design, but it
names no instance. tests/fdb_gate_monitor.sv binds two monitors into cells,
and each monitor enters itself in the package ``fdb_gate_pkg`` at time zero.
Each run prints how many gates it found (142 in the RTL of release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - monitor
     - bound into
     - counts
   * - ``fdb_gate_monitor``
     - every ``ICGx1_ASAP7_75t_L``
     - rising edges of ``GCLK`` in each window of the run (active, idle,
       shift), and rising edges of ``CLK`` in shift
   * - ``fdb_macro_clock_monitor``
     - each clock pin of ``fakeram_256x128`` (``clk``), ``fakeregfile_32x46``
       and ``fakeregfile_128x64`` (``rclk``, ``wclk``)
     - rising edges of the pin, and rising edges of ``clk`` at which the
       pin's enable (``ce_in``, ``ren_in``, ``wen_in``) is high

A gate added to any unit is checked as soon as it is instantiated. We bind to
the cell and not to ``fdb_clock_gate`` because the mutants check simulates
the design flattened, where the wrapper is gone but the cell and the macros
remain. The bench changes the window only at falling edges of ``clk``, so no
count depends on the order of processes at a rising edge.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - macro clocks
     - Outside shift, each macro clock pin pulses in exactly the cycles in
       which its enable is high at the closing edge. The two counts are
       compared at every falling edge of ``clk``, from the fourth cycle of
       the run to its end, resets and initialization included. All 22 pins
       must be found (16 banks, and the read and write clocks of the two
       queue macros and of the hit and stale macro).
   * - gates close
     - In every idle window no gate gives a clock edge, unless it is listed
       below with its reason. A window opens 16 to 64 cycles after the
       bench's last lookup, AXI access or table command, so that work
       already started, such as an insert, can end. The sweeper is stopped,
       the sensor disabled and the pass-through inputs held.
   * - gates open
     - In ``activity``, from eight cycles after the reset pins rise to the
       idle window, every gate gives at least one clock edge, and every
       macro clock pin is enabled at least once. The window starts after
       the reset because many gates also open while their unit is in reset,
       which would hide a gate that never opens for its work.
   * - shift
     - With ``scan_en`` and ``test_mode`` high, ``clk`` at 4.0 ns and random
       values on the lookup, AXI, pass-through and scan inputs for 64
       cycles, every gate passes every ``clk`` edge.
   * - function
     - Lookups are answered in order eight cycles after presentation, with
       their tags, with hit and result as the bench's model allows, and with
       zeros when ``rsp_valid`` is low. The pass-through output equals its
       input of three cycles before. A register access is answered within 8
       cycles of its last handshake, and a table command whose bank is free
       within 16. The master samples at AXI edges, so it allows two cycles
       more. Table reads and hash queries are compared with the bench's own
       hash and check bits from tests/cases, which it first checks against
       hash_vectors.hex and ecc_vectors.hex.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - run
     - what it does and checks
     - checks
   * - ``activity``
     - The reset and the initialization, a hash query and a static CPU
       entry, then 40 learns at line rate, which must all be queued and
       inserted, and a lookup of each. The sweeper runs at SWEEP_INTERVAL 4
       for about 1,800 cycles beside line-rate lookups of half the keys and
       of absent keys, with a CPU read of the static entry every 160 cycles.
       The other half must then miss and CNT_AGED read 20. Then the events
       that plain traffic seldom brings, each with its counter: a single and
       a double check-bit error, each counted once by a lookup and once by
       a CPU read and captured in ECC_ERR_INFO, a learn repeated in the next
       cycle (CNT_DROP_DUP), a learn into eight buckets that the CPU has
       filled (CNT_BUCKET_FULL), and a table write behind five keys that
       read bank 0 of way 0 at line rate, which must time out at
       CPU_TIMEOUT 16 while a read at 64 goes through with the retained
       lookup. Next, 41 learns whose keys all read the same bank in every
       way, followed by five repeating keys on those banks, so that no
       insert can claim a slot. STATUS must show a full queue and
       ``CAM_DEPTH`` pending inserts, the last learn is counted in
       CNT_DROP_FULL, and once the banks are free the other 40 are inserted
       and hit. Every counter is then cleared by a write and must read zero.
       For CNT_DELETE_CANCEL and CNT_SWEEP_SKIP that write is the only thing
       that opens their gates in the run. TS_TEMP and TS_DROOP show the codes
       set in the sensor model. A 320-cycle idle window follows, after which
       CNT_LOOKUPS and CNT_HITS must equal the bench's counts since the
       clearing writes.
     - macro clocks, gates open, gates close, function
   * - ``idle_cases``
     - Directed cases with idle windows between them, 1,200 idle cycles in
       all. A learned key hits after an idle gap and again after another,
       and a learn-flagged hit keeps the stored result. Counters read after
       idle equal the bench's counts. CNT_LOOKUPS (on the free clock) and
       CNT_LEARN_QUEUED and CNT_INSERTS (gated) are cleared, read zero after
       idle, and count one lookup and one learn after idle. A hash query
       after idle matches, and the key's eight buckets, read after idle,
       hold it exactly once with the right check bits. A CPU write is hit by
       a lookup after idle and read back after idle. An error written with
       TBL_CHECK_FLIP is captured and counted after idle. SWEEP_INTERVAL,
       CPU_TIMEOUT and CTRL read back after idle, and with ``learn_en``
       clear a learn-flagged miss is not queued. TS_TEMP follows the sensor
       on and off.
     - macro clocks, gates close, function after idle
   * - ``shift``
     - Eight learns and their hits, with the sweeper and the sensor
       running, then 64 cycles of shift. Back in ``func`` both reset pins
       are held low for eight cycles, because shifting leaves scan data in
       every flop. ``lkp_ready`` must rise 256 to 273 cycles after the first
       edge that samples ``rst_n`` high, and the registers and counters must
       read their reset values. The keys learned before the test miss, the
       buckets of one of them read as the all-zero word, and a new learn
       hits. A 200-cycle idle window ends the run.
     - shift, macro clocks, gates close after the test, function

Gates that run while idle
~~~~~~~~~~~~~~~~~~~~~~~~~

Three gates give clock edges in every idle window. They are listed in the
bench (``idle_gate_parts``) by part of their instance name with the reason
below, and each run prints how often they ran. Any other gate with an edge
in an idle window fails the run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gate
     - reason, from the RTL
   * - ``u_sensor_if.u_sample_gate``
     - TS_TEMP and TS_DROOP sample the sensor while the free-running
       divider counts 11, so the gate opens once in 16 cycles (20 edges in
       the 320 cycles of ``activity``).
   * - ``u_pending_cam.g_entry[0].u_contents_gate``, ``u_mask_gate`` and
       ``u_id_gate``
     - The contents, mask and slot id gates of an entry open whenever it is
       free and the entry below it is busy, from the state flops alone and
       ahead of the allocation compare. The slot id gate opens then because
       an insert that takes its slot on allocation loads the id with the
       contents. Entry 0 has no entry below it, so its three gates run in
       every cycle in which the CAM is empty, which is every idle cycle.
       This is a choice for timing, not work that the idle block does.

Faults the gate bench catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check was seen to fail on a copy of ``rtl/`` with one change, built
with the bench outside the repository. Where a row names only gate checks,
no function check of that run failed.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - fault
     - caught by
   * - read gate of the hit and stale macro with ``en`` tied to 1
     - every run, by macro clocks ("3862 cycles where its pulses differ
       from its enable ... a pulse without enable" in ``activity``) and
       gates close ("gave 320 clock edges in 320 idle cycles")
   * - ``u_regs.u_config_gate`` with ``en`` tied to 1
     - every run, by gates close only
   * - write gate of the learn queue with ``en`` tied to 0
     - every run, by macro clocks on both queue macros ("an enable without
       a pulse") and function (CNT_INSERTS reads 8 after 40 learns, learned
       keys miss). In ``activity`` also by gates open ("never opened in the
       active part of the run").
   * - the CNT_SWEEP_SKIP counter gate with ``en`` tied to 0
     - ``activity``, by gates open only. The counter is zero in every run,
       so no read can tell.
   * - the gate of bank 0 of way 3 enabled by ``ce`` delayed one cycle
     - every run, by macro clocks, first at the end of the initialization
       ("a pulse without enable"). ``idle_cases`` shows nothing else.
       ``activity`` also reads wrong CNT_ECC_UNCORR values, and ``shift``
       finds a stale entry after the initialization.
   * - write gate of the hit and stale macro with ``test_en`` tied to 0
     - ``shift`` only, by shift ("passed 5 of 64 clock edges in shift")
   * - counter gates without the term for a clearing write
     - ``idle_cases`` ("CNT_LEARN_QUEUED cleared, after idle reads 00000002")
       and ``activity`` (counters read nonzero after their clearing writes)

The bench also passes on the design flattened by Yosys, the way the mutants
check reads it, from an all-ones start and from a random one, with the same
142 gates found.

Four-state check
----------------

``scripts/xcheck.sh`` compiles the RTL from design.json with the macro
models, the sensor model and ``tb/models/asap7_cells.v`` (models of the two
kit cells that the RTL instantiates) under Icarus Verilog, and runs
``tb/xcheck_tb.sv`` for 500 cycles. The bench holds every input at a known
value, resets the design, presents a few lookups and a register read, and
fails if any control output (``lkp_ready``, ``rsp_valid``, ``rsp_hit``, the
AXI ready, valid and response outputs, ``pt_out_valid``, ``ts_alarm``,
``scan_out``) is X or Z from the fifth cycle on, or if ``lkp_ready`` has not
risen. A compile error also fails the script.

Equivalence of a restructure
----------------------------

A change meant to move logic without changing behaviour is proved against
the commit before it with ``scripts/rtl_equiv.sh BASE``. It reads both RTL
trees whole (design.json's files, ``CAM_DEPTH`` of flow/config.mk, macros
and kit cells as black boxes), flattens them and matches them register by
register by name with Yosys (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``). A renamed, added or
removed register stays unmatched and fails. The claim slot's split compare
(commit 0798f65) was proved so against 76cf060, 43,079 of 43,079 compared
signals; the same change with the allocation term left out of the held
case left 8 unproven and failed, and so did the RTL of c577bad.
The CAM's separate read-outs for the reclaim entry and the write candidate
(commit 89f277e) were proved so against 0313843, on a copy of 89f277e with
the registered lookup matches of the same commit taken out. Those matches
change which registers hold the answer (``probe_match_q`` for
``cam_result``), so the script cannot match them; for that part only the
bench was run.

Limits
------

* The bench cannot override ``CAM_DEPTH``, so ``learn_burst`` runs at the
  depth that STATUS[20:16] reports. Where that field is out of range the run
  fails and goes on with a depth of 16.
* Placement is checked loosely: least-loaded placement is judged only by the
  spread of eight sampled keys.
* The aging cases depend on the schedule that the Interface states. A
  sweeper that reads at another pace moves its reads away from the hits,
  and the cases then fail rather than pass.
* Whether a table write from before an AXI reset reaches the table is free,
  so ``axi_reset`` checks only that the slot and the counters agree.
* The bench's processes meet at clock edges, so a build that orders them
  differently, such as the coverage build, shifts the stimulus by a few
  cycles. Every such shift is legal stimulus, and the checks hold for each.
* R7 and R8 are covered by other checks, and the model-checking
  counterexamples by ``make model``.
* The duplicate filter is checked at one spacing on each side, with the
  first key of a pair held in the CAM or the queue well before the second is
  learned. A second key decided in or next to the cycle in which the first
  leaves the queue is not tried, since the ports do not show that cycle and
  the Interface leaves it open. The bench sees where the first insert waits
  only through STATUS and CNT_INSERTS. The reference model
  (``_is_duplicate`` in model/fdb_model.py) follows the same rule, and its
  test ``test_duplicate_filter_takes_queued_signatures_and_pending_keys``
  covers both sides.
