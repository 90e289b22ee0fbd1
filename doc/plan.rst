Hearne-FDB specification
========================

Design
------

``hearne_fdb`` is one 4,096-entry slice of the unified forwarding table of a
3.2 Tb/s switch. The chip carries 16 slices, and a hash of the key upstream
picks the slice. The block is built flat in ASAP7 at 1.190 GHz (840 ps). It
synthesizes to 55,805 logic cells, which include sixteen table banks, three
small two-port memories and the thermal and droop monitor as a black box.

The table has eight hash ways. Each way is two single-port banks of 256 words,
and a word holds one entry (key, result, valid, static) protected by SEC-DED.
A key has one bucket in each way, picked by an H3 hash of the key, so a
lookup reads eight words, one in each way, and compares them in parallel.

In normal operation the crossbar presents one lookup per cycle on the south
edge, and the block answers each one eight cycles later. For example, a lookup
of key K presented in cycle 0 is hashed in cycle 1, gets its bank grants in
cycle 2, reads its eight banks in cycles 3 and 4, is corrected and compared in
cycle 5, merged in cycle 6, and answered on ``rsp_*`` in cycle 8. A learn-flagged miss is queued and inserted
into the least-loaded way that has room. A sweeper walks the hit and stale
bits in the background and deletes entries that have not been hit for a whole
pass. The CPU reads and writes any entry over AXI4-Lite. Independently of all
this, the parser's 513-bit header vector crosses from the west edge to the
east edge through three flop stages.

What the ports and registers show, including the outcome wherever requests
meet, is specified in Interface. The signals between units are in Unit
interfaces. This document gives the structure, the rules that the units
follow, the clocking and the floorplan.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - value
   * - core clock
     - 1.190 GHz (840 ps), SS 0.63 V 100 C with OCV, hold also at FF
   * - clock uncertainty
     - 25 ps setup, 8 ps hold
   * - lookup rate and latency
     - one per cycle without a stall, at most 9 cycles port to port
   * - insert rate
     - one every 4 cycles, sustained
   * - size
     - 55,805 logic cells at synthesis against an estimate of about 48,000,
       ``CAM_DEPTH`` 8 (accepted 8 to 24, set from the cell count)
   * - cell mix
     - SLVT at most 25% of cells, LVT unrestricted
   * - routing
     - signals on M1 to M7, power on M8 and M9
   * - static IR drop
     - 3% on ``VDD`` and on ``VSS``, 2% on ``VDD_TS``

Units
~~~~~

Each unit is one module in one file, and memories, clock gates and
synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - job
   * - ``fdb_lookup_front``
     - input registers, way hashes, CAM probe, coalescing, bank requests
   * - ``fdb_hash``
     - eight H3 hashes of 9 bits each (bit 8 bank, bits 7:0 word), also for
       inserts and the CPU hash query
   * - ``fdb_bank_arbiter``
     - one decision a cycle for all 16 banks: the lookup, one background
       read and one background write
   * - ``fdb_way`` (8 instances)
     - bank address and enable registers, read select, SEC-DED decode, key
       compare, per-way hit, result and free flag
   * - ``fdb_ecc_encode``, ``fdb_ecc_decode``
     - SEC-DED (98,90)
   * - ``fdb_result_merge``
     - combines the eight ways and the CAM probe, drives ``rsp_*``, raises
       learn requests and hit updates
   * - ``fdb_pending_cam``
     - ``CAM_DEPTH`` inserts between the queue and the table, probed by each
       lookup, each with its reserved way and index
   * - ``fdb_learn_queue``
     - 32 inserts in two ``fakeregfile_32x46``, with free-way masks and key
       signatures in flops
   * - ``fdb_insert_engine``
     - moves inserts into the CAM, picks the way, verify-reads and writes
   * - ``fdb_hit_stale``
     - the hit and stale memory, hit updates, the sweeper's held word
   * - ``fdb_sweeper``
     - walks the hit and stale bits and deletes stale entries
   * - ``fdb_cpu_access``
     - table commands of the CPU and the hash query
   * - ``fdb_axi_slave``, ``fdb_regs``
     - AXI4-Lite slave on ``clk`` with ``aclken``, register map
   * - ``fdb_sensor_if``
     - sensor clock divider, sensor input flops, output sampling, alarm path
   * - ``fdb_passthrough``
     - three stages of 513 flops, no logic, no reset
   * - ``fdb_table_init``
     - writes the 16 banks and the hit and stale memory to zero after a core
       reset
   * - ``fdb_reset_sync``, ``fdb_edge_sync``, ``fdb_clock_gate``,
       ``fdb_bank_ram``, ``fdb_queue_ram``, ``fdb_hit_stale_ram``
     - wrappers

Size
~~~~

With ``CAM_DEPTH`` at its floor of 8 the block synthesizes to 55,805 logic
cells and 8,405.4 um\ :sup:`2` of cell area (``make synth``,
runs/synth_cells.txt). That is 16.3% over the requirement's estimate of about
48,000 cells. Logic cells leave out buffers and ties and include the 20
macros and the 144 clock gates. Release 1.3 synthesized to 55,497 logic
cells, release 1.2 to 52,774, and release 1.1, before the clock gates, to 55,930 logic cells and
8,207.6 um\ :sup:`2`. The spare cells
of release 1.3 (Spare cells) are added at placement and are not counted
here.

The estimate was made for the block as a whole and gave no unit a share of
it, so the count by unit shows where the cells are rather than which unit
overran. We counted it with ``make synth-units``, which runs the same
synthesis but keeps each unit instance of ``hearne_fdb`` as its own module
through mapping (runs/synth_units.txt). Kept apart, the units cannot be
optimized across their boundaries, so they add up to 59,188 logic cells,
3,383 (6.1%) more than the flat count. Each macro is counted in its unit
(two banks in each way, two in the learn queue, one in the hit-and-stale
unit), and ``fdb_hash`` is counted in the lookup front, the insert engine and
the CPU access, which hold one instance each.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 12 18 14

   * - unit
     - instances
     - logic cells
     - flops
     - area (um\ :sup:`2`)
     - share
   * - ``fdb_pending_cam``
     - 1
     - 9,664
     - 971
     - 1,354.9
     - 16.3%
   * - ``fdb_way``
     - 8
     - 9,311 (1,158 to 1,168 each)
     - 1,120
     - 1,359.3
     - 15.7%
   * - ``fdb_learn_queue``
     - 1
     - 6,749
     - 1,769
     - 1,100.7
     - 11.4%
   * - ``fdb_hit_stale``
     - 1
     - 6,661
     - 689
     - 872.8
     - 11.3%
   * - ``fdb_lookup_front``
     - 1
     - 5,776
     - 1,319
     - 890.9
     - 9.8%
   * - ``fdb_insert_engine``
     - 1
     - 4,797
     - 509
     - 679.0
     - 8.1%
   * - ``fdb_regs``
     - 1
     - 3,808
     - 651
     - 547.1
     - 6.4%
   * - ``fdb_passthrough``
     - 1
     - 3,078
     - 1,539
     - 516.1
     - 5.2%
   * - ``fdb_bank_arbiter``
     - 1
     - 2,713
     - 405
     - 415.9
     - 4.6%
   * - ``fdb_cpu_access``
     - 1
     - 2,200
     - 333
     - 348.2
     - 3.7%
   * - ``fdb_result_merge``
     - 1
     - 2,105
     - 604
     - 322.7
     - 3.6%
   * - ``fdb_sweeper``
     - 1
     - 1,652
     - 204
     - 211.6
     - 2.8%
   * - ``fdb_axi_slave``
     - 1
     - 515
     - 154
     - 77.2
     - 0.9%
   * - ``fdb_sensor_if``
     - 1
     - 88
     - 30
     - 13.3
     - 0.1%
   * - ``fdb_table_init``
     - 1
     - 46
     - 10
     - 5.9
     - 0.1%
   * - ``fdb_edge_sync``
     - 2
     - 14
     - 4
     - 2.0
     - 0.0%
   * - ``fdb_reset_sync``
     - 2
     - 10
     - 4
     - 1.6
     - 0.0%
   * - ``thermal_monitor``
     - 1
     - 1
     - 0
     - macro
     - 0.0%
   * - top level (16 buffers, one tie)
     -
     - 0
     - 0
     - 1.2
     - 0.0%
   * - all units
     -
     - 59,188
     - 10,315
     - 8,720.5
     - 100%

The pending CAM is the largest single unit even at its floor depth, and with
the hit-and-stale unit, the lookup front and the learn queue it holds 28,850
logic cells, about half of the block. The pass-through has no logic, but each
of its 1,539 flops (``DFFHQNx1``, which has only an inverted output) is
followed by an inverter, so it counts 3,078 cells.

Lookup pipeline
---------------

A lookup presented in cycle 0 is in the input registers (L0) at the end of
cycle 0 and passes one stage a cycle. The answer leaves the L6 registers and is
seen on ``rsp_*`` in cycle 8. The requirement allows 9, so one stage is in
reserve for wire transport if placement asks for it.

The architecture plan had seven stages. On the first placed estimate the
hashes settled at about 440 ps into L1, and arbitration plus the requesters'
use of the grants needed about 600 ps more, so stage L1B was added: the arbiter
works from registered hash results, and its grants settle at about 590 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - stage
     - work
     - place
   * - L0
     - input registers
     - south edge
   * - L1
     - eight hashes, CAM probe, coalescing compare
     - center, south
   * - L1B
     - bank arbitration, background grants, bank controls registered
     - center
   * - L2
     - registered grants drive the addresses and enables of all 16 banks,
       which sample at the end of the cycle
     - wires to each way
   * - L3
     - bank read, bank select, syndrome
     - way channel
   * - L4
     - correction, key compare, valid and free flags
     - way channel
   * - L5
     - way results carried to the center and merged with the CAM probe
     - center
   * - L6
     - answer select, learn decision, hit update, ``rsp_*`` registers
     - south edge

Each lookup uses one bank of each way, so the other bank of each way is free in
that cycle. Background work (insert verify reads and writes, sweeper reads and
deletes, CPU reads and writes) uses only those free banks, at most one read
and one write a cycle and one access per bank. Reads are granted in the order
insert, sweeper, CPU, and writes in the order sweeper delete, insert, CPU. A
CPU request that has waited 16 cycles goes first. Background read data returns
four cycles after the grant on one bus, decoded by a central decoder, and all
writes pass one central encoder and are broadcast to the banks.

The decode stays in the ways, so of the 1,024 bits read per lookup only the
way results (hit, result, static, free and error flags) travel to the center.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 8 44 24

   * - macro
     - count
     - use
     - size (um)
   * - ``fakeram_256x128``
     - 16
     - way *w* has banks 2\ *w* and 2\ *w* + 1, one entry per word
     - 16.72 x 84.0
   * - ``fakeregfile_32x46``
     - 2
     - learn queue, side by side as 92-bit words
     - 6.08 x 16.8
   * - ``fakeregfile_128x64``
     - 1
     - hit and stale bits, masked writes
     - 8.36 x 33.6
   * - ``thermal_monitor``
     - 1
     - sensor black box, no GDS
     - 20 x 20

A bank word holds one 90-bit entry {static, valid, result, key} and its 8 check
bits of a SEC-DED (98,90) Hsiao code, and bits 127:98 are written zero. The
field positions are given in Interface, Entry format. The queue word is
{parity[3:0], result, key}. Parity bit *i* is the even parity of key and
result bits 22\ *i* to 22\ *i* + 21. A queue word that fails its check is
dropped before it reaches the CAM, because a wrong key in the table would be
worse than a lost learn, and no counter counts it. The free-way masks and the
24-bit key signatures of the queue sit in flops beside it.

The entry id {way, bank, word} of 12 bits maps to hit and stale word id[11:5],
with the hit bit at 2 x id[4:0] and the stale bit at 2 x id[4:0] + 1. One
word therefore covers 32 consecutive words of one bank.

All macro pins are on M4 at the macro's left edge, and the macros obstruct M1
to M4 only. The behavioural models of the three kit memories are the project's
own, because the kit's regfile models have the wrong ports and its RAM model
ORs writes. The kit gives typical views only for these macros, so each
timing, power and pin figure below that rests on them is an estimate, and
sign-off derates them by 10%.

Learning, aging and ordering
----------------------------

These rules are what the units implement. They restate the ordering rules of
the architecture with the decisions taken since, and the two review rounds in
Design review are the reason for most of them.

1. **Learn.** A learn-flagged lookup that misses the table and the CAM is
   queued with its free-way mask when ``CTRL.learn_en`` is set. It is dropped
   when the queue is full or when the duplicate filter finds its key. A learn
   whose mask is empty is queued anyway and fails as bucket full in the
   insert engine. The filter covers the queue by 24-bit signature
   (``key[23:0] ^ key[47:24] ^ {8'b0, key[63:48]}``), the learns decided in
   earlier cycles that are not yet in the queue, and the CAM by full key,
   compared again against the L6 key. A signature is released when its
   insert enters a CAM entry, whose full-key compare covers the insert from
   that cycle on. Holding the signature until the insert leaves the CAM, as
   the architecture first had it, would also drop a different key of equal
   signature while the insert is pending, which the Interface does not allow.
2. **Insert.** The queue head moves into a free CAM entry. Lookups see the
   insert only once it holds a slot known to be empty, which no other insert
   can take, and for the ordering rule of the requirements it has moved into
   the CAM in that cycle. A learn queued into an empty queue keeps its
   buckets in the queue, which adds every table write to them until the
   insert leaves. The free ways of its mask that no insert and no CPU write
   of a valid entry has reached since its lookup read them are still empty,
   so the insert takes one of them as it enters the CAM, and its lookup's
   read stands for the verify read. It takes only a way whose bank was free
   in the cycle before, since the write needs that bank, and waits in the
   queue for up to three cycles when none was. Ways that have filled since
   are left out of its mask. Any other insert claims, in each cycle, a way of its mask
   whose bank is free that cycle, verify-reads the slot and holds it when the
   read finds it empty. Either way the insert takes the least-loaded of the
   candidate ways whose index no other CAM entry has reserved, by eight
   occupancy counters, the lowest way on a tie. A slot found full clears its
   mask bit and the insert claims again. An empty mask is a bucket-full
   failure, which lookups have therefore never seen. The insert writes the
   slot when its bank is free, with hit = 1 and stale = 0. Inserts increment
   the occupancy counters and aged deletes decrement them, while CPU writes
   leave them alone.
3. **CAM lifetime.** A CAM entry is freed only after its write has reached the
   bank, every lookup that probed the CAM before that has read the bank after
   the write, and no lookup that probed before the entry was seen is still
   short of L6. The duplicate filter sees the entry from its arrival.
4. **Hit bits.** A table hit sets hit and clears stale with a masked write,
   after a read of the word, made when the sweeper is not reading, shows hit
   clear. The write is skipped when hit is already set, so the write port has
   room for the sweeper. Only the entry chosen by the answer rule is updated,
   and a CAM hit writes nothing. A CPU write of a valid entry writes hit = 1
   and stale = 0, and a CPU write of an invalid entry and a delete write both
   bits 0, in the cycle the table write is granted. While the sweeper holds a
   word, from its read to its write-back, each bit write to that word is
   merged into the held register and none is skipped.
5. **Sweeper.** The sweeper reads one word at the programmed interval. An
   entry with hit set gets hit cleared and stale set, and an entry with stale
   set and hit clear is a delete candidate. A candidate is read, and a valid,
   non-static one is written as the all-zero word with both of its bits
   cleared. For any other candidate both bits are cleared. An entry with both
   bits clear (an empty slot) is left alone, so empty slots cost no reads. A pending
   delete is cancelled by a hit on the entry that is not already in the word
   the sweeper read. That covers a hit reported in L6 after the read, including
   a coalesced one, and a hit whose bit write is merged into the held word.
   It is also cancelled by any table write to the slot after the read. The
   delete write is held while a lookup in L1 to L6 has the slot among its
   buckets.
6. **CPU write and insert.** A CPU write to a slot that an insert has reserved
   is ordered before the insert. An insert still verifying the slot verifies
   it again. An insert that holds the slot is overwritten, as its entry
   would be in the table: lookups presented from the write's grant on no
   longer see it, and it is dropped without a count. A valid CPU
   write of key K also clears the learn flag of lookups of K in L1 to L6,
   cancels queued inserts whose signature equals K's, and cancels CAM entries
   of K that have not yet written.
7. **Coalescing.** In L1 the key is compared with the keys of the lookups in
   L1B to L4. On a match with the nearest one ahead, the lookup reads no bank
   and takes that lookup's table result, unless a table write to one of its
   buckets was granted from the earlier lookup's L1B cycle up to the cycle
   before the later lookup's L1. It then reads the banks as usual. A lookup that reads no
   bank frees all 16 banks for background work, so one heavy flow leaves its
   banks to the background.

   Five or more keys repeating at line rate are beyond that window (R13 in
   Design review). For them one lookup is retained beyond L5. When a sweeper
   read or delete, an insert write or a CPU request has waited 16 cycles and
   is refused again because the lookup in L1B holds its bank, that lookup's
   key and buckets are kept from its L1B cycle and its table result from its
   L6 cycle. A later lookup of the same key that matches no lookup in the
   window above reads no bank and takes the retained result. The retained lookup is
   dropped when a table write to one of its buckets is granted after its L1B
   cycle, and the write check above covers the later lookup's own L1 cycle.
   The retained lookup is kept while its key comes back, and is replaced
   by the refused lookup only when it is stale or when a wait starts without
   it. It is stale when no lookup has taken its result for more than twice
   the interval between its last two uses. A wait starts in a cycle in which
   the L1B lookup refuses such a request after a cycle in which it refused
   none, and the retained lookup may be replaced then if no lookup has taken
   its result since the previous wait started. Intervals longer than 128
   cycles never make it stale, so the second rule covers them, and a key that
   has not come back at all. A lookup is never retained while one in L1B to
   L6 uses the retained result or is on its way to load it. With keys A to E repeating, every fifth lookup is an A that
   reads no bank, so a CPU read of their bank is granted about 21 cycles
   after its request, and with N keys about 16 + N cycles after it. A
   delete's write is held for a lookup in L1B as well, since a lookup that
   takes the retained result has no lookup ahead of it to hold the delete.
8. **Bounds.** A sweeper candidate whose read or write is not granted within
   64 cycles is skipped until the next pass and counted. A table command that
   has waited CPU_TIMEOUT cycles for its bank ends with SLVERR. Interface,
   Bounds on background work, states what the user sees. With one retained
   lookup the bounds still apply when repeating keys hold more than one bank
   (two groups of five keys on two banks, say), and to a delete whose slot is
   among the buckets of a key that repeats at line rate, since rule 5 holds
   that delete. They also apply to one wait when the retained key never comes
   back, or stops with an interval longer than 128 cycles, because rule 7
   replaces it only at the start of the next wait.

Under the answer rule a static match wins first, then the lowest way, and the
CAM counts only when no way matches. A way with an uncorrectable error counts
as a miss and as not free.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

There is one clock tree, ``clk``. The AXI clock (595 MHz) is not brought in.
Its phase comes in as ``aclken``, which is high in the ``clk`` cycle that ends
on a rising edge of the AXI clock, and the AXI slave samples its inputs and
changes its outputs only at those edges.

The sensor clock ``ts_clk`` is ``clk`` divided by 16 (74.4 MHz, 13.44 ns). A
four-bit counter ``divider_q`` counts on ``clk``, and its top bit drives
``u_sensor_if.u_ts_clk_buf``, on whose output ``ts_clk`` is created as a
generated clock. Its sinks are the sensor's ``CLK`` pin and the five flops
that drive ``EN`` and ``TRIM``. ``ts_clk`` rises when the count goes from 7 to
8. ``TEMP``, ``DROOP`` and ``VALID`` are sampled by ``clk`` flops enabled
while the count is 11, which is the fourth ``clk`` edge after the ``ts_clk``
edge that launched them. The counter is reset by the core reset only, stays
off the scan chains and runs in both modes, so ``ts_clk`` is ``clk`` divided
by 16 in ``shift`` too.

The ``clk`` tree is built on the registers, with the clock wire taken on M5,
as if no register were gated: each register clock gate is taken out first and
its registers put on ``clk``. The tree builder would take a gate's clock pin
for a macro pin and balance the gate's own subtree only coarsely against the
free registers, which spread the arrivals over about 112 ps. Once the tree
stands, each gate is cloned for every group of its registers that share the
net above their leaf buffers, at most 20 registers within 25 um. A clone is
fed from that net, so it stands at the depth of a leaf buffer, and it takes
the size, from ``ICGx1`` to ``ICGx5``, whose registers come nearest the
arrival that the leaf buffers gave them. All these sizes have the same
2.1 fF clock pin, about twice a leaf buffer's input, so a feed net that
comes late under its new loads has them split over two copies of its driver.
The clones keep the gate's enable, and take their test enable from the
nearest leaf of the scan enable tree. The macros' clock gates are kept off the
tree while it is built. Each macro then gets one clock buffer of its own, fed from the
level above the register leaf buffers, and its clock gates stand beside its
clock pins, so that macros and registers sit at the same depth. The read and
write gates of a two-port macro share the buffer. The macro gates are sized to
``ICGx8DC``, which drives a bank's 25 fF pin in 32 ps at the slow corner,
against 36 ps for the buffer that stood there before the gates. Its setup of
83 to 90 ps is about 30 ps more than that of ``ICGx5``, which takes 49 ps for
the pin. A bank whose read data still misses setup after global routing, while
its inputs have 40 ps or more of slack, is fed one level higher (about 35 ps
earlier at the slow corner).

At the slow corner the insertion delay to any register or macro clock pin,
gated or not, must stay within 450 ps, and the spread of arrivals within
100 ps, so that the port budgets, which count from the mean register arrival,
stay close to every port register.
On route_12 the insertion is 373.5 ps and the spread 83.7 ps at SS, and
the clones raise the clock slew at the registers to 52.5 ps at TT, against
sign-off's 60 ps.

Clock gating
~~~~~~~~~~~~

Release 1.1 clocked all 9,843 flops and the 22 macro clock pins in every
cycle. On the workload it drew 159.55 mW, and 108.64 mW of it were the
macros (runs/power_01.rst). The macros' views charge 1.345 pJ to every edge
of a clock pin whatever ``ce_in``, ``ren_in`` or ``wen_in`` is, so only a
stopped clock saves their power, and a bank is idle about half the time even
at one lookup per cycle, because each lookup reads one of its way's two
banks. Release 1.2 therefore gates the memory clocks and most register
groups with ``fdb_clock_gate`` (``ICGx1_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - gates
     - number
     - flops
     - enable
   * - bank ``clk``, in ``fdb_bank_ram``
     - 16
     - \-
     - ``ce``
   * - learn queue ``rclk`` and ``wclk``, one gate a port for both halves
     - 2
     - \-
     - ``ren``, ``wen``
   * - hit and stale ``rclk`` and ``wclk``
     - 2
     - \-
     - ``ren``, ``wen``
   * - lookup stages L1B to L6 and the background read data
     - 27
     - 2,661
     - the stage's valid bit
   * - learn queue, pending CAM, insert engine, table initialization
     - 62
     - 2,310
     - slot write, entry state, stage take
   * - hit and stale, sweeper, registers and counters, AXI slave, CPU
       access, sensor sampling
     - 33
     - 1,655
     - the group's registered load condition

Synthesis maps 142 gates and 9,829 flops, 6,626 of them on a gated clock
(runs/synth_cells.txt). The clock tree stage turns the 122 register gates
into 670 clones (Clocks). The units follow these rules.

* A group's enable is high in every cycle in which one of its registers
  loads, and a reset counts as a load. An enable may be wider than that
  (open in some cycles where nothing loads), never narrower.
* The enable is a flop output or a few gates on flop outputs, never an input
  port, a compare or an arbitration result, because the gate sits upstream in
  the tree and its clock arrives before the registers'. A register that a
  same-cycle compare, grant or input can load either takes the state flop
  that covers the whole window in which such a load can come (an occupied
  slot, a held word, an entry's state), or stays on the free clock.
* A group has at least 8 flops, because the gate's own clock pin and latch
  cost about as much as two or three flops.
* Valid bits, grants, the background bank controls and the encoder's write
  data, the AXI address and write-data registers and the ``rsp_*``
  registers stay on the free clock. They load in a bubble too, or from
  ports and grants.

The lookup stages load their data (key, index, result and flags) only with
a valid lookup in the stage before. Release 1.1 loaded it in every cycle,
and every reader of it is qualified by the valid bit that travels with it,
so no port shows the difference. Every other group holds exactly when its
enable is low.

The bank gates break the second rule. Their enable is the bank's ``ce``,
which the way decodes from the L2 controls registered at the center, about
250 um away, and a flop beside the bank would cost a pipeline stage. Each
bank gate takes the place of the second of the bank's two clock buffers,
beside the bank's clock pin, so the bank is clocked at the registers' depth
as before, and its enable has the clock-gating setup check of the gate
(83 to 90 ps for ``ICGx8DC``) on a clock about one buffer earlier, instead
of the 50 ps ``ce_in`` setup of the macro. That costs the enable about 75 ps
against ``ce_in``. The flow reports the gating checks at every stage, and
sign-off's slack includes them.

The read and write clocks of a two-port macro come from two gates. The
learn queue never reads the slot that it writes in the same cycle, and the
hit and stale unit never writes the word that the sweeper reads in that
cycle, but the hit check may read a word while a bit write goes to it, and
then returns the old word. Both gates of a macro therefore hang on one
clock net side by side, so that the two clocks arrive within a few
picoseconds of each other, as they did when both pins shared a net.

The pass-through stays on the free clock. Interface gives ``pt_out_data`` as
``pt_in_data`` three cycles later in every cycle, whatever ``pt_out_valid``
is, and a gate would hold it instead.

The gates take ``scan_en`` as their test enable. In ``shift`` every gate is
open, so each gated flop stays on its chain and shifts. With ``test_mode``
as the test enable the gates would also stay open during capture, and no
capture could then show a fault on an enable. The requirements name no
capture mode, so neither mode times a transition of ``scan_en`` or
``test_mode``, and the chip times them (Integration notes).

Before the flow ran, the measurements gave these aims. Each idle cycle of
a macro clock pin saves 2 x 1.345 pJ, so a pin that never runs saves
3.20 mW. On the workload 51.8% of bank cycles carry an access, 12.9% of
learn-queue cycles on each port, and 74.6% and 64.7% of the hit and stale
unit's read and write cycles. At half load these shares are 28.8%, 6.8%,
47.1% and 48.1%. The 20 memory gates on the 22 macro clock pins should
therefore save 37.8 mW on the workload and 51.8 mW at half load. The
register gates can save at most 22.1 mW times the idle share of each group,
about 7 mW on the workload and 10 mW at half load with the duties measured
on the RTL, less about 1.2 mW that 142 gates of two or three flops' cost
draw themselves. The aim is at most 120 mW on the workload and 100 mW at
half load, from 159.55 and 156.03 mW.

Release 1.2 (route_12) draws 114.52 mW on the workload and 92.08 mW at half
load. The macros fell by 38.03 and 51.59 mW, as predicted, and the clock and
register classes by 6.65 and 9.85 mW. The netlist holds 690 gates, the 20
macro gates and 670 clones of the 122 register gates, and they draw 2.18 mW
on the workload, about 1 mW more than the estimate above (runs/power_02.rst).

Resets
~~~~~~

``rst_n`` resets the core and ``aresetn`` the AXI slave. Both are asserted
asynchronously and active low. Each pin is sampled by two plain flops on
``clk``, so both of its edges are synchronized, and the synchronizer output is
used as a synchronous reset. No other flop has an asynchronous reset. The
decision to synchronize both edges came from the second review (R12 in Design
review). ``test_mode`` bypasses the synchronizers in ``shift``.

The AXI slave's registers take the resets only at ``aclken`` edges. When the
cycle before the reset enters has ``aclken`` low, the last AXI edge before
the entry comes one cycle before the synchronizer output falls. Each pin
therefore also enters a second synchronizer (``fdb_edge_sync``) whose second
flop loads only at ``aclken`` edges, and the slave holds its ready and valid
outputs low while either copy is low. The copy falls at the AXI edge before
the reset enters or with it, so the port is idle from the third cycle after
the pin falls in both phases, and its outputs still change only at AXI edges.
The two synchronizers of one pin can resolve a fall that comes within a
flop's resolution window of a ``clk`` edge one cycle apart. When the port's
copy is the later one and the cycle in which the core enters the reset has
``aclken`` low, the port can still take one transfer at the edge that ends
that cycle (R27 in Design review).

A core reset clears the pipeline, queue pointers, CAM, insert engine, sweeper,
counters, registers and the table command state. ``fdb_table_init`` then
writes all 16 banks word by word for 256 cycles, and the 128 hit and stale
words in the first 128 of them, while lookups and background work are held.
An AXI reset clears only the AXI slave. Table commands are tagged, so that a
completion of a command from before an AXI reset is discarded, and a command
accepted before a core reset is answered with SLVERR. Table commands wait
until the initialization has ended. The pass-through has no reset. Interface,
Resets, gives what each reset alone does at the ports.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 14 36

   * - mode
     - ``clk``
     - ``ts_clk``
     - ``test_mode``
     - ``scan_en``
     - resets
   * - ``func``
     - 840 ps
     - 13.44 ns
     - 0
     - 0
     - through the synchronizers
   * - ``shift``
     - 4.0 ns
     - 64 ns
     - 1
     - 1
     - synchronizers bypassed, pins timed as inputs

``shift`` shifts the 16 scan chains at 250 MHz. ``test_mode`` and ``scan_en``
are held at their values by case analysis in each mode, which is what defines
the mode. The clock gates take ``scan_en`` as their test enable.

The flow repairs with the ``func`` constraints up to global routing. Its last
repair, after global routing, reads constraints/flow.sdc instead, which is
``func`` with ``scan_en`` left free and no path timed from it. That way the
repair also meets hold on the scan paths, which only ``shift`` times, and
keeps the slew of the scan enable tree, which is a constant in both modes.
Sign-off never reads that file.

OpenSTA passes no rising edge through a clock gate whose ``SE`` is held at 1,
so with the ``shift`` constraints as written the registers behind a gate
would have no clock in the flow's own timing. When the flow writes the
hand-off constraints of ``shift``, it therefore holds the gates' ``SE`` pins
at 0. With ``ENA`` free the gate passes the clock with the same delay, the
port budgets count from the mean arrival over all registers, and the written
file keeps the setting for the chip's timing.

After detailed routing, the ECO stage extracts the routed database and
repairs setup, slew and hold on that extraction, with 25 ps of setup margin.
Two clock fixes come with it (flow/eco_clock.tcl). Before the extraction it
moves each port register that the tree builder hung on a buffer above the
leaves onto the nearest leaf buffer under that buffer: sign-off holds the
clock of every port register within 42 ps of their mean arrival, and such a
register arrives some 50 ps early at SS. After the extraction it gives each
clock gate clone or buffer whose register clock pins read over 71 ps at SS
the next size of its list, since sign-off holds the clock slew at register
pins to 60 ps at TT, which is about 77 ps at SS on this extraction. It then
removes every signal wire and routes the whole die again, which moves each
path by some picoseconds; a moved port register or a new clock driver size
makes it do so even where the extraction shows no miss. A last stage
(``make swap``) swaps the cells on paths still within 15 ps of setup at SS
to their SLVT flavour. The three flavours of a cell share their layout
except the implant, so the swap keeps every wire.

Timing exceptions
~~~~~~~~~~~~~~~~~

The constraints hold these exceptions and no others, in both modes except
where the table says so. Each one is backed by a check that can fail.

.. list-table::
   :header-rows: 1
   :widths: 22 20 34 24

   * - paths
     - exception
     - reason
     - backed by
   * - AXI channel inputs to their flops and flops to AXI outputs
     - multicycle 2 for setup, 1 for hold
     - The slave samples inputs and changes outputs only at ``clk`` edges
       that end an ``aclken`` cycle, which are AXI clock edges two ``clk``
       cycles apart.
     - testbench assertion in all runs that AXI outputs change only after
       ``aclken`` cycles and that inputs are ignored in the others
   * - sensor ``TEMP``, ``DROOP`` and ``VALID`` to their sampling flops
     - multicycle 4 for setup, 3 for hold, from ``ts_clk`` to ``clk``
     - The flops load only while the count is 11, four ``clk`` edges after
       the launching ``ts_clk`` edge, and the outputs then stay stable until
       900 ps after the next ``ts_clk`` edge, 16 cycles later.
     - sensor model drives an invalid pattern for 900 ps after each edge,
       and the testbench checks that no register shows it
   * - sensor ``ALARM`` pin to ``ts_alarm`` and to the first flop of its
       synchronizer
     - maximum delay 500 ps, hold false path
     - ``ALARM`` is an unclocked level. The chip's thermal controller
       synchronizes the port, and TS_ALARM is read through a two-flop
       synchronizer.
     - sign-off timing of the maximum delay
   * - ``rst_n`` and ``aresetn`` to the first flop of their synchronizers,
       ``func`` only
     - maximum delay 500 ps ignoring clock latency, hold false path
     - The pins are asynchronous. The bound keeps each pin's wire short
       enough to reach its synchronizer within a cycle.
     - sign-off timing, and the reset runs of the testbench

There is no false path or clock group between ``clk`` and ``ts_clk``. The
paths from ``clk`` registers to the ``ts_clk`` flops that drive ``EN`` and
``TRIM`` are ordinary single-cycle paths between related clocks.

Floorplan and margins
---------------------

Outline
~~~~~~~

The outline is a rectangle 1.7 times as wide as it is tall, sized so that the
standard cells and the macros fill 54% of the core. The macro area is

.. math::

   16 \times 16.72 \times 84.0 + 2 \times 6.08 \times 16.8
   + 8.36 \times 33.6 + 20 \times 20 = 23{,}357\ \mu m^2

The outline was fixed at RTL freeze from the synthesized netlist, which has
8,076.2 um\ :sup:`2` of standard cells. The core area is then

.. math::

   A = \frac{8{,}076.2 + 23{,}356.9}{0.54} = 58{,}209\ \mu m^2,
   \qquad
   W = \sqrt{1.7\,A} = 314.57\ \mu m,
   \qquad
   H = \sqrt{A / 1.7} = 185.04\ \mu m,

rounded to whole rows and sites: 685 rows of 0.27 um give a core height of
184.950 um, and 13,113 sites of 0.024 um a core width of 314.712 um. With a
2.16 um margin on every side for the pins, the die is 319.032 x 189.270 um,
that is 60,384 um\ :sup:`2`. The cells take 8,076 / (58,206 - 23,357) = 23%
of the area that the macros leave, which gives room for buffering, hold
repair and timing repair. These figures are fixed in ``flow/config.mk``
(``FLOORPLAN_CORE_WIDTH`` and ``FLOORPLAN_CORE_HEIGHT``). After the freeze an
RTL change needs a reason from a report, a review or a failing test, and the
floorplan check holds the utilization that a new netlist gives in this
outline to 54% within one point.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - contents
   * - four quadrants, 89.0 um wide and 84.0 um high, flush with the north and
       south edges
     - two ways each, as [bank MY][way channel 10 um][bank R0], so that the
       pins of both banks face their channel. Ways 0 to 3 are north, 4 to 7
       south.
   * - central column, 136.7 um wide
     - The lookup front, arbiter, CAM, merge and ``rsp_*`` registers in the
       south, the insert engine, queue macros, encoder and background
       decoder in the middle, the sensor at the center, and the hit and
       stale macro, sweeper, CPU access, AXI slave and registers in the
       north.
   * - sensor
     - at the outline's center (159.5 um, 94.6 um), with a 4 um placement
       halo, M1 to M7 obstructed in its LEF, ``VDD_TS`` and ``VSS`` pins on
       M8
   * - middle strips, 16.95 um high, west and east
     - pass-through stages 1 (west) and 3 (east). Stage 2 sits beside the
       sensor.

A way is 16.72 + 10 + 16.72 = 43.44 um wide, so two ways need 86.88 um. We
give each quadrant 89.0 um, which leaves about 2 um between its ways for tap
cells and rows, and the central column is then 314.71 - 2 x 89.0 = 136.7 um
wide. The middle strips are what the two bank rows leave,
184.95 - 2 x 84.0 = 16.95 um. The sensor and its halo take 28 x 28 um in the
middle of the column.

Routing tracks
~~~~~~~~~~~~~~

The pitches of the kit's technology LEF are 48 nm on M4 and M5 and 64 nm on M6
and M7. M4 and M6 run horizontally, M5 and M7 vertically.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - place
     - tracks
     - demand
   * - one strip, M4 (16.95 um / 48 nm) and M6 (16.95 um / 64 nm)
     - 353 + 264 = 617
     - 513 pass-through bits
   * - one quadrant over the banks, M6 (84.0 um / 64 nm)
     - 1,312
     - straps, vias and signals
   * - the same, less a fifth for straps and power vias
     - 1,050
     - about 360 way signals
   * - spare M6 per quadrant
     - 690
     - pass-through, over two quadrants

The 360 signals per quadrant are the key (64), the encoded write data (98) and
the bank addresses and enables (2 x 20) going out to the two ways, and the way
results (2 x 29) and background read data (98) coming back. At the frozen
outline a strip holds 617 M4 and M6 tracks, more than the 513 pass-through
bits, but the strips also carry the way signals of their quadrants, so the
pass-through may also run on M6 over the banks, where the two west quadrants
give 1,380 spare tracks. The strips mainly hold its flops. A stage of 513
scan flops (``SDFHx1``, 0.36 um\ :sup:`2`) takes 187 um\ :sup:`2`, against
89.0 x 16.95 = 1,509 um\ :sup:`2` per strip.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - edge
     - pins
     - placement
   * - south
     - 133
     - lookup and response, in the middle of the edge below the lookup
       front, on M5 at four pitches (133 x 192 nm = 25.5 um)
   * - west
     - 513
     - ``pt_in_*`` on M6 at two pitches over the middle 70 um of the edge
       (513 x 128 nm = 65.7 um)
   * - east
     - 513
     - ``pt_out_*`` as on the west edge, each bit at the height of its west
       pin so that abutted neighbours see one order
   * - north
     - 159
     - AXI, clock, resets, ``aclken``, test ports and ``ts_alarm``, in the
       central column, with ``ts_alarm`` straight north of the sensor

The pass-through pins use M6 because M4 is obstructed over the bank rows
beside the strips.

Port budgets
~~~~~~~~~~~~

A port budget is the delay outside the block. What remains inside is the
period less the budget and the 25 ps setup uncertainty, and dividing by 1.05
gives the delay that the 5% late derate leaves for cells and wires.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - ports
     - period
     - outside
     - inside
     - inside after derate
   * - lookup and response
     - 840 ps
     - 460 ps
     - 355 ps
     - 338 ps
   * - pass-through
     - 840 ps
     - 300 ps
     - 515 ps
     - 490 ps
   * - AXI, multicycle 2
     - 1,680 ps
     - 760 ps
     - 895 ps
     - 852 ps
   * - ``aclken``
     - 840 ps
     - 420 ps
     - 395 ps
     - 376 ps
   * - scan, mode ``shift``
     - 4,000 ps
     - 1,000 ps
     - 2,975 ps
     - 2,833 ps

The lookup ports are the tightest, so the L0 input registers and the L6
response registers sit at the south edge, right behind their pins. The
crossbar is central, which is why its budget is the largest.

Inside the block a stage has 840 - 25 = 815 ps. L3 holds the bank read, 218 ps
in the typical view and 240 ps after the 10% derate, plus the bank select and
syndrome. L2 and L5 are the wire stages. The longest of their wires runs from
the arbiter at the south of the central column to the channel of way 0 in the
north-west quadrant, about 130 um across and 120 um up, so about 250 um.

The sensor outputs have four cycles, 3,360 ps. After the 900 ps clock-to-out
and the setup uncertainty, 3,360 - 900 - 25 = 2,435 ps remain for the
``ts_clk`` insertion delay and the wire to the sampling flops, which sit
beside the sensor. The alarm path runs about 80 um from the sensor's north
side to the north edge within its 500 ps.

Power
~~~~~

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
10.8 um, M8 straps at 6.4 um and M9 straps at 14 um, fed from an assumed bump
array of 50 um pitch. The two-port macros get M5, M6 and M7 straps of their
own (1.08, 2.7 and 2.7 um), joined to the core's M8. ``VDD_TS`` has separate straps over
the sensor and one dedicated bump above it, and the sensor shares ``VSS``.
Signals stay on M1 to M7.

For the IR analysis we place the bumps as follows. ``VDD`` bumps sit 50 um
apart in both directions, starting on the westmost ``VDD`` strap of M9 and
25 um from the south edge. ``VSS`` bumps sit on the same pitch, shifted by
half a pitch in both directions, so that the two rails form a staggered array.
Each bump is a 16 um pad that feeds every M9 strap of its net under it at
three points 6 um apart. The ``VDD_TS`` bump feeds both of its straps at
their middle. ``scripts/gen_bumps.py`` writes these feed points from the power
grid database into ``signoff/hearne_fdb.bumps.toml``, and ``make signoff``
fails when the committed file no longer matches the grid.

Sign-off adds 2.0 mW per bank, 1.0 mW per two-port macro and 0.3 mW for the
sensor to the power that their views give for the workload. On route_06 the
macros drew 108.6 of the 159.4 mW, and on route_03, the last run that listed
them one by one, a bank drew 5.5 mW and a two-port macro 7.55 mW. A two-port macro draws more than a bank from a fifth of its
area, which makes the two learn-queue macros south of the sensor the worst
point of the grid. The limit of 3% is 21 mV on each core rail. The sensor draws 0.3 / 0.7 = 0.43 mA, and 2% of 0.7 V is 14 mV, so the
path from its bump to its pins may have up to 14 / 0.43 = 33 ohm, which a
direct stack from M9 to M8 meets easily.

Engineering changes
-------------------

A functional change found after tape-out should cost metal masks only. From
release 1.3 the base layers carry spare cells for that: gates and flops that
are placed, powered and tied but drive no logic, so that a revision can wire
them into the logic with new metal and vias alone. The first such revision,
1.3.1, will add a learn switch for each table type, and the spares are sized
and placed for it (the worked patch below).

Spare cells
~~~~~~~~~~~

The kinds follow the netlist's most used cells, the delay cells of the flow's
hold repair, the chains' scan flop and what the worked patch takes
(``flow/spares.csv``). Every grid cluster holds what one worked patch takes
of each kind, and one of each other kind.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - kind
     - grid cluster
     - patch, register end
     - patch, gate end
     - decode fallback
     - ``pr`` and ``pg``
   * - ``INVx1``
     - 3
     - 1
     - 2
     - 4
     - 10 and 4
   * - ``BUFx2``
     - 1
     - 0
     - 0
     - 0
     - 0 and 0
   * - ``NAND2x1``
     - 4
     - 4
     - 0
     - 18
     - 44 and 0
   * - ``NOR2x1``
     - 1
     - 0
     - 0
     - 10
     - 20 and 0
   * - ``AND2x2``
     - 2
     - 1
     - 1
     - 0
     - 2 and 2
   * - ``OR2x2``
     - 1
     - 0
     - 0
     - 0
     - 0 and 0
   * - ``AO21x1``
     - 4
     - 4
     - 0
     - 0
     - 8 and 0
   * - ``AO22x1``
     - 6
     - 4
     - 2
     - 0
     - 8 and 4
   * - ``AOI21x1``
     - 1
     - 0
     - 0
     - 0
     - 0 and 0
   * - ``OAI21x1``
     - 1
     - 0
     - 0
     - 0
     - 0 and 0
   * - ``AOI22x1``
     - 1
     - 0
     - 1
     - 0
     - 0 and 2
   * - ``OAI22x1``
     - 1
     - 0
     - 0
     - 0
     - 0 and 0
   * - ``XOR2x2``
     - 1
     - 0
     - 0
     - 0
     - 0 and 0
   * - ``HB1xp67``
     - 1
     - 0
     - 0
     - 0
     - 0 and 0
   * - ``HB4xp67``
     - 1
     - 0
     - 0
     - 0
     - 0 and 0
   * - ``SDFHx1``
     - 4
     - 4
     - 0
     - 0
     - 8 and 0

Every grid cluster also has a ``TIEHIx1`` whose output is left open, for a
patch that needs a 1, and a ``TIELOx1`` for each 32 gate inputs and one for
the flops. All gate inputs sit on their cluster's low ties and every gate
output is open. A spare flop has its ``D`` on the flops' low tie, its ``CLK``
on ``clk``, its ``SE`` on the scan enable tree and its ``SI`` and ``QN`` on
a scan chain.

**Count and places.** The place stage puts the clusters in after global
placement and timing repair, before legalization (``flow/spares.tcl``). It
finds its places from the registers: the core is cut into squares of 60 um,
a square with at least 40 registers gets one cluster at their mean, and one
with 600 or more gets two, at the means of its west and east halves, so the
clusters are densest where the registers are. Two more clusters hold twice
the worked patch at its register end (``pr``, at the mean of ``learn_en`` and
``sweep_en``) and at its gate end (``pg``, at the mean of the lookup front's
learn flags). The register-end cluster also holds the decode fallback twice.
A cluster's cells are laid in rows of 6 um around its site, and the
legalizer gives them their sites. In route_14 it moved no cell more than
22.2 um. Release 1.3 then has 25 clusters, 871 spare cells and 126 tie
cells, 1.7% of the 60,083 logic cells after placement, with
117.5 um\ :sup:`2` of cell area (route_14, place stage). That is more than
the usual 1%, because each cluster holds a whole worked patch, which keeps
any patch of that size within one cluster's reach.

**Reach.** A patch net is driven by a spare of drive 1. At SS such a cell
adds about 5.1 ps for each fF (``AO22x1``, from 5.76 to 11.52 fF), and the
signal wire has 0.173 fF and 32.3 ohm per um. A net of *d* um therefore costs
about 0.88 *d* ps for its load and 0.0028 *d*\ :sup:`2` ps for its own RC:
52 ps at 50 um and 116 ps at 100 um. A patch that puts one spare into a path
adds the spare's own 30 ps or so and two such nets. We hold the *k*-th
nearest spare of each kind, where *k* is what the worked patch takes of that
kind (1 for a kind it does not use), within 50 um of 95% of the registers and
of both ends of the worked patch. A one-spare patch there costs at most about
135 ps at SS. Every register must have it within 100 um, where one net costs
about 116 ps and a longer one wants a spare buffer in it. Distances are
Manhattan, from cell centre to cell centre. ``scripts/check_spare_reach.py``
(``make check-spares`` on the placed database, ``make check-spares-final``
on the final one) measures them and fails above either limit. On
release 1.2's placement, which has no spares, it fails with ``no spare cell
found`` and 29 other failures (release 1.2's placement, rebuilt from
79890e1).

On route_17's final database (``make check-spares-final``) the reach is:

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 18

   * - kind
     - *k*
     - worst (um)
     - 95th percentile (um)
   * - ``INVx1``
     - 3
     - 62.4
     - 34.9
   * - ``BUFx2``
     - 1
     - 59.5
     - 34.7
   * - ``NAND2x1``
     - 4
     - 63.0
     - 35.6
   * - ``NOR2x1``
     - 1
     - 62.5
     - 34.7
   * - ``AND2x2``
     - 2
     - 62.1
     - 34.6
   * - ``OR2x2``
     - 1
     - 59.4
     - 36.2
   * - ``AO21x1``
     - 4
     - 63.3
     - 36.8
   * - ``AO22x1``
     - 6
     - 62.6
     - 37.2
   * - ``AOI21x1``
     - 1
     - 62.1
     - 35.3
   * - ``OAI21x1``
     - 1
     - 62.0
     - 35.5
   * - ``AOI22x1``
     - 1
     - 61.5
     - 34.3
   * - ``OAI22x1``
     - 1
     - 60.3
     - 36.1
   * - ``XOR2x2``
     - 1
     - 60.9
     - 36.2
   * - ``HB1xp67``
     - 1
     - 61.3
     - 36.3
   * - ``HB4xp67``
     - 1
     - 61.7
     - 36.6
   * - ``SDFHx1``
     - 4
     - 61.0
     - 38.3

The worst registers are key registers of ways 4 and 5, at the edge of the
standard-cell area. At the patch's ends every kind lies within 15.1 um: 4.1
um at the register end, 3.1 um with the decode fallback and 15.1 um at the
gate end. On route_16's final database the worst was 62.7 um, the 95th
percentile 38.7 um and the ends within 21.6 um; on route_14's placement
58.8 um, 43.1 um and 8.4 um.

**Spare flops.** The spare flops hang on the free-running ``clk`` as sinks
of the tree and sit on the scan chains with ``D`` tied, so a flop that a
patch takes is already clocked, balanced and shift-tested. The scan shift
check runs through every chain of the final netlist, spare flops included.
Release 1.3 has 100 of them on the tree, 1.0% more
sinks than release 1.2.
After the tree, on placement parasitics, the clock arrivals at SS spread
from 285.3 to 339.7 ps, against 285.2 to 349.7 ps for release 1.2 rebuilt
to the same stage, and the tree has 533 clock buffers against 498.

**Protection.** The spare gates, all tie cells and the gates' tie nets are
``dont_touch``, which keeps repair from sizing, buffering or removing them.
The place stage sets the flag after ``global_connect``, since that passes over
``dont_touch`` cells and would leave their supply pins open. The spare flops
stay free, because the tree builder stops at a ``dont_touch`` sink
(ODB-0370). Repair sizes a cell only on a path that misses, and a spare flop
drives only its scan hop, which has hundreds of ps of slack. The layout check
of ``make signoff`` holds every spare of the placed database to the final
one: each is still there, of its kind, with its inputs on a spare tie and,
for a gate, its output open.

**Area and power.** The spares and their ties take 117.5 um\ :sup:`2`,
1.2% of the 9,476.4 um\ :sup:`2` of standard cells after placement
(route_14). Their inputs are constant, so they draw leakage, and the spare
flops also the internal power of their clock pins and their share of the
tree. Sign-off's power check gives each instance's power, and
``scripts/power_split.py`` sums the spares as a unit of their own. At half
load on route_17 (``make power-load``) the spares drew 0.38 mW: 0.15 mW in
the 100 spare flops, 0.20 mW in the clock leaf buffers that serve them and
0.04 mW in the spare gates and ties.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only revision starts from the released database and changes only
wires and vias. The rules are:

- No cell is added, moved, resized or swapped to another threshold flavour.
  A patch uses spare cells where they stand.
- Fill, taps and decaps stay as they are.
- The wires of every net that the patch does not change are held exactly.
- Antennas are fixed by routing alone (a layer change near the gate), never
  with a diode cell.

The procedure is:

#. The RTL change is a patch in ``eco/`` that make applies to a copy of
   ``rtl/``. The released ``rtl/`` and flow scripts stay as they are, so that
   make still rebuilds the base database.
#. The patched RTL is synthesized, and the fan-in cones of the registers it
   changes are mapped by hand onto spares of the released netlist (register
   names match, gate and net names do not). The equivalence check of
   sign-off then compares the final netlist with the new synthesis.
#. A patch script reads the released final database, moves the used spares'
   inputs off their tie nets, connects them as the patch says and writes the
   patched DEF.
#. The changed nets are routed in a scratch session read from that DEF, in
   which every other net is made special with its wires as special wires, so
   that the router cannot move them. Their new wiring is spliced into the
   patched DEF, and a comparison of every other net's wiring with the start
   must find no difference.
#. Fill is kept, the GDS is written, and the revision's own sign-off
   configuration (the same locked limits, its own targets) runs with a
   ``[frozen]`` table that keeps ``base_layers``, ``clock_tree``, ``ports``,
   ``pins``, ``pin_order`` and ``outline`` against release 1.3.

The routing step was tried on release 1.3's routed database
(runs/metal_01.rst). A spare buffer and a swap of like pins routed in under
4 minutes, every one of the 69,409 held nets kept its wiring, and sign-off's
``frozen`` check passed. The router's checker found two new corner spacing
markers where new wires turn beside held ones, which a revision must clear
before sign-off.

**Worked patch: a learn switch for each table type.** The new field
``CTRL.learn_off[11:8]`` has one bit for each value of ``key[63:62]``. A
lookup whose type's bit is set is handled as if ``lkp_learn`` were low. It
resets to 0 and reads back.

The four bits are spare ``SDFHx1`` flops at the register end. Each stores
the complement of its bit, so that ``QN`` is the bit itself. The write
enable of byte 1 is the CTRL write select ANDed with ``reg_wr_strb[1]``, and
each bit's ``D`` is
``NAND2(rst_n, AO22(we, wdata[8+i], !we, QN))``. Reading back ORs each bit
into ``u_axi_slave.read_data_q[8+i]``, the read capture register, with an
``AO21`` of the CTRL read select. At the gate's end two ``INV`` give the
complements of the type bits, two ``AO22`` and an ``AOI22`` pick the type's
bit (inverted), and an ``AND2`` clears the learn flag on its way into the
next stage. The type bits' registers give ``QN`` and, mostly, an inverter
after it, so the two ``INV`` are an upper bound. The patch then takes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - kind
     - register end
     - gate end
     - total
   * - ``SDFHx1``
     - 4
     - 0
     - 4
   * - ``AO22x1``
     - 4
     - 2
     - 6
   * - ``NAND2x1``
     - 4
     - 0
     - 4
   * - ``AO21x1``
     - 4
     - 0
     - 4
   * - ``INVx1``
     - 1
     - 2
     - 3
   * - ``AND2x2``
     - 1
     - 1
     - 2
   * - ``AOI22x1``
     - 0
     - 1
     - 1
   * - all
     - 18
     - 6
     - 24

This count reuses two nets of the released netlist, the CTRL write select
(which loads ``learn_en``) and the CTRL read select. If the revision does not
find them as nets, it decodes both from the address registers: 16 literals
for the write and 14 for the read, as trees of ``NAND2`` and ``NOR2``, take
18 ``NAND2``, 10 ``NOR2`` and 4 ``INV`` more. The register-end cluster holds
that fallback twice as well.

**Where the gate goes.** The flag can be gated at the input of any stage from
L1B to L6, with the two type bits of the stage before it. A branch on the
type bits loads their register's fanout, and the gate lengthens the path into
the flag register. We read both on release 1.3's routed database
(route_14 after detailed routing, extracted, SS alone, ``make patch-slack``
with ``PATCH_SPEF=extract``). Route_12's database was not kept, and its
figures at these registers were never recorded, so release 1.3 stands in
for it: the two have the same RTL and constraints, and release 1.3 adds only
the spares. The worst paths through the type bits of L5 (``l5_key[63:62]``)
have 516.2 and 438.0 ps of slack, more than any earlier stage, and the flag's
own path into L6 has 691.1 ps. The gate therefore goes at the input of L6:
``u_result_merge.l6_learn`` takes ``AND2(l5_learn, !off)`` with the type
bits of ``l5_key``. The ``l6_key`` paths into the duplicate filter are not
touched.


.. list-table::
   :header-rows: 1
   :widths: 14 40 16 15 15

   * - gate at
     - flag register fed
     - flag D (ps)
     - type bit 63 (ps)
     - type bit 62 (ps)
   * - L1B
     - ``u_lookup_front.stage_learn[1]``
     - 641.7
     - 298.4
     - 265.1
   * - L2
     - ``u_lookup_front.stage_learn[2]``
     - 701.6
     - 373.5
     - 367.1
   * - L3
     - ``u_lookup_front.stage_learn[3]``
     - 700.3
     - 397.4
     - 363.9
   * - L4
     - ``u_lookup_front.stage_learn[4]``
     - 698.6
     - 347.7
     - 372.8
   * - L5
     - ``l5_learn``
     - 711.6
     - 422.7
     - 292.7
   * - L6
     - ``u_result_merge.l6_learn``
     - 691.1
     - 516.2
     - 438.0

The cells are placed as follows, with the distances that
``check_spare_reach.py`` gives on route_14's routed database for the
registers at each place. The flops, their write logic and both decodes come
from the ``pr`` cluster beside ``learn_en`` (within 4.0 um, the fallback
included). The four ``AO21`` come from the grid cluster beside the read
capture register ``u_axi_slave.read_data_q[11:8]``, about 70 um north of
``pr`` (within 9.2 um). The type select and the ``AND2`` come from the grid
clusters around ``l5_key[63:62]`` and ``l6_learn`` (within 32.6 um). The bits
of ``learn_off`` then run about 90 um from ``pr`` to the type select, a net
that costs about 100 ps at SS against 438 ps of slack on the select's path.

**Timing rule for the Interface.** A write to CTRL loads ``learn_off`` at the
end of the cycle in which the register write is issued (cycle *W*), as it
loads ``learn_en``. The gate reads it in the cycle in which a lookup's flag
moves from L5 to L6, which is cycle 6 for a lookup presented in cycle 0. The
write therefore applies to every lookup presented from cycle *W* - 5 on.
``axi_bvalid`` rises in cycle *W* + 2 at the earliest, so the Interface of
1.3.1 can state: a write of ``learn_off`` applies to every lookup presented
from the cycle in which ``axi_bvalid`` rises for that write, and it may apply
to lookups presented up to seven cycles before.

**New flops and short paths.** The four new flops are spare ``SDFHx1`` of the
``pr`` cluster, already on ``clk`` and on a chain. The new short paths and
their likely hold at FF, one corner alone on route_14's routed database
(``make patch-slack`` with ``PATCH_CORNER=fast``), are these. Each is an
estimate from the path it joins, since the patch is not built:

- ``l5_learn`` through the new ``AND2`` into ``l6_learn``. The path has
  16.5 ps now, and the ``AND2`` adds its delay to it.
- ``l5_key[63:62]`` through an ``INV``, an ``AO22``, the ``AOI22`` and the
  ``AND2`` into ``l6_learn``: three cells more than the path above.
- Write data and the write select through the ``AO22`` and ``NAND2`` into a
  new flop. ``learn_en``'s own write path, of the same depth, has 45.0 ps.
- A new flop's ``QN`` through its ``AO22`` and ``NAND2`` back to its ``D``,
  on one clock pin, so that no skew counts against it.
- A new flop through an ``AO21`` into ``read_data_q[11:8]``, which has
  45.7 to 61.2 ps now, and the ``AO21`` adds to it.

None of them needs a delay cell. The spare ``HB1xp67`` and ``HB4xp67`` of
each cluster stay in reserve, and the revision's sign-off times the patch at
every corner.

Model checking results
----------------------

The ordering rules above are model-checked with two Murphi models, which
``make model`` runs outside CI. The
message-level model covers lookups, learning through the queue and the CAM
with the duplicate filter, insert claims, verify reads and writes, hit
updates, sweeper deletes with their cancels, and CPU writes, at the smallest
size at which requests collide. It checks that a key is valid in at most one
way, ownership of reserved slots, that each answer matches the table, the three
ordering rules of the requirements (Function), and freedom from deadlock. The cycle-level
model steps the lookup pipeline from L1 to L6 with the CAM, queue, held
sweeper word and bank use, and only the coalescing, delete hold and CAM
lifetime that rules 3, 5 and 7 state. What the models found, the decisions
their writer took, and what each leaves out are recorded in Model checking
results.

Open decisions
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - decision
     - state
   * - aging time beyond 14 ms
     - The longest pass is 128 x 65,535 cycles, or 7.05 ms, and an idle entry
       is deleted at the second visit after its last hit, so after at most
       about 14.1 ms. Longer aging times, such as the usual 300 s, need
       software that sets ``sweep_en`` for one pass at a chosen interval, or a
       prescaler that the fixed register map does not have. The chip's
       software decides which.
   * - an insert that cannot claim a way
     - The cycle-level model (Model checking results) shows that nothing
       bounds an insert's wait while repeating lookups hold the banks of all
       ways in its free mask, and the retained lookup of rule 7 is started
       only by overdue sweeper and CPU work. Dropping an insert that has waited
       64 cycles as bucket-full would bound it. Not built yet.
   * - CPU writes of a key that hardware may be learning
     - A learn that completes between software's bucket check and its write
       still leaves two copies; the answer rule then picks one. Software
       should clear ``learn_en`` around such writes or read the buckets back.
