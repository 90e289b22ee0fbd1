Unit interfaces
===============

This page fixes the signals between the units of ``hearne_fdb``, so that the
units can be written and tested apart. Widths and field positions are those of
``fdb_pkg``. A cycle number such as L3 is the lookup pipeline stage of
doc/plan.rst. All logic is on ``clk``. Every flip-flop outside the two reset
synchronizers has a synchronous reset or none.

Top level
---------

.. code-block:: systemverilog

   module hearne_fdb #(parameter int CAM_DEPTH = 16) (
     input  logic         clk,
     input  logic         rst_n,
     input  logic         aresetn,
     input  logic         aclken,
     // lookup request and response, south edge
     input  logic         lkp_valid,
     input  logic [63:0]  lkp_key,
     input  logic         lkp_learn,
     input  logic [23:0]  lkp_src_result,
     input  logic [7:0]   lkp_tag,
     output logic         lkp_ready,
     output logic         rsp_valid,
     output logic         rsp_hit,
     output logic [23:0]  rsp_result,
     output logic [7:0]   rsp_tag,
     // pass-through, west in, east out
     input  logic         pt_in_valid,
     input  logic [511:0] pt_in_data,
     output logic         pt_out_valid,
     output logic [511:0] pt_out_data,
     // AXI4-Lite, north edge
     input  logic         axi_awvalid,
     output logic         axi_awready,
     input  logic [15:0]  axi_awaddr,
     input  logic [2:0]   axi_awprot,
     input  logic         axi_wvalid,
     output logic         axi_wready,
     input  logic [31:0]  axi_wdata,
     input  logic [3:0]   axi_wstrb,
     output logic         axi_bvalid,
     input  logic         axi_bready,
     output logic [1:0]   axi_bresp,
     input  logic         axi_arvalid,
     output logic         axi_arready,
     input  logic [15:0]  axi_araddr,
     input  logic [2:0]   axi_arprot,
     output logic         axi_rvalid,
     input  logic         axi_rready,
     output logic [31:0]  axi_rdata,
     output logic [1:0]   axi_rresp,
     // test, north edge
     input  logic         scan_en,
     input  logic         test_mode,
     input  logic [15:0]  scan_in,
     output logic [15:0]  scan_out,
     // sensor alarm, north edge, unregistered
     output logic         ts_alarm
   );

``scan_out`` is tied low in the RTL; the flow stitches the chains.

Instance names that constraints and floorplan scripts use
----------------------------------------------------------

================================  ==========================================
instance (flat name)              contents
================================  ==========================================
``u_sensor``                      ``thermal_monitor``, pins ``CLK``, ``EN``,
                                  ``TRIM[3:0]``, ``TEMP[9:0]``,
                                  ``DROOP[7:0]``, ``VALID``, ``ALARM``
``u_sensor_if.u_ts_clk_buf``      ``BUFx4_ASAP7_75t_L``; ``ts_clk`` is
                                  created on its ``Y`` pin
``u_sensor_if.divider_q*``        the four divider flops (kept off the chains)
``u_rst_sync_core``               ``fdb_reset_sync`` for ``rst_n``
``u_rst_sync_axi``                ``fdb_reset_sync`` for ``aresetn``
``u_rst_edge_core``               ``fdb_edge_sync``, AXI edge copy of ``rst_n``
``u_rst_edge_axi``                ``fdb_edge_sync``, AXI edge copy of
                                  ``aresetn``
``*.u_ram.u_macro``               the kit macro inside each RAM wrapper
``u_way_W.u_bank_B.u_ram``        bank ``2W+B`` (``fdb_bank_ram``)
``u_learn_queue.u_ram``           ``fdb_queue_ram`` (two ``fakeregfile_32x46``,
                                  ``u_macro_lo`` and ``u_macro_hi``)
``u_hit_stale.u_ram``             ``fdb_hit_stale_ram``
``u_passthrough.stage1_q*``,      pass-through stages 1, 2 and 3
``stage2_q*``, ``stage3_q*``
================================  ==========================================

Yosys flattens with ``.`` as the separator, so ``u_way_3.u_bank_1.u_ram.u_macro``
is one escaped instance name in the netlist.

Wrappers
--------

``fdb_bank_ram``: ``clk``, ``test_en``, ``ce``, ``we``, ``addr[7:0]``,
``wdata[127:0]``, ``rdata[127:0]``. A read returns data in the cycle after
``ce``. A write cycle leaves ``rdata`` undefined, and ``rdata`` is undefined
after a cycle without ``ce``; no unit may use it then. The macro's ``clk``
comes through a clock gate enabled by ``ce``, so the macro sees an edge only
in cycles with an access. With the clock stopped the model holds ``rdata``
where a running clock would have made it undefined, which no unit can tell
apart.

``fdb_queue_ram``: ``clk``, ``test_en``, ``ren``, ``raddr[4:0]``,
``rdata[91:0]``, ``wen``, ``waddr[4:0]``, ``wdata[91:0]``. Read data is valid
in the cycle after ``ren``. A read and a write of one address in one cycle
return the old word. One gate enabled by ``ren`` drives ``rclk`` of both
halves, and one enabled by ``wen`` drives their ``wclk``.

``fdb_hit_stale_ram``: ``clk``, ``test_en``, ``ren``, ``raddr[6:0]``,
``rdata[63:0]``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``wmask[63:0]``
(bit set: written). Read timing and clock gates as the queue RAM.

``fdb_clock_gate``: ``clk``, ``en``, ``test_en``, ``gclk``
(``ICGx1_ASAP7_75t_L``). ``gclk`` follows ``clk`` in the cycles after ``en``
or ``test_en`` was high at the rising edge. The enable is latched while
``clk`` is low, so it must settle before the edge at the gate, which arrives
ahead of the edge at the gate's registers. ``test_en`` is ``scan_en``.

Every unit with registers except the pass-through and the reset
synchronizers has an input ``test_en`` (``scan_en`` at the top) and puts its
register groups behind gates (Specification, Clock gating). A gated group
loads only in cycles whose enable is high, and its registers are written in
``always_ff`` blocks on the gated clock (``X_clk`` from gate ``u_X_gate``
with enable ``X_enable``).

The netlist does not keep one cell per register gate. The clock tree stage
replaces each of the 122 register gates by clones at the depth of the leaf
buffers, one for each group of at most 20 of its registers, 670 in all,
named after the gate's cell with a ``_leaf_N`` suffix
(``u_axi_slave.u_rdata_gate.u_icg_leaf_0``). Every clone takes the gate's
enable and ``scan_en``, so a group still loads in exactly the cycles of its
enable. The 20 macro gates stay single cells.

``fdb_reset_sync``: ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``.
Two plain flip-flops sample ``rst_in_n``, so that both edges are synchronized;
``rst_out_n`` is ``rst_in_n`` while ``test_mode`` is high. The output is used
as a synchronous reset.

``fdb_edge_sync``: ``clk``, ``rst_in_n``, ``test_mode``, ``load``,
``rst_out_n``. The same two flip-flops, except that the second loads only
while ``load`` is high. With ``load`` on ``aclken`` it gives the AXI port a
copy of a reset pin that changes only at AXI edges. Synthesis keeps the first
stages of both synchronizers of one pin apart (a ``keep`` attribute in
flow/synth.tcl), since a merged first stage would feed two flops.

The behavioural models of the kit macros (``fakeram_256x128``,
``fakeregfile_32x46``, ``fakeregfile_128x64``) are the project's own, in
``rtl/models/``, with the LEF's pin names.

Lookup path to the arbiter (L1)
-------------------------------

``fdb_lookup_front`` drives, combinationally in L1:

* ``l1_read`` : the L1 lookup reads the table this cycle (valid and not
  coalesced).
* ``l1_index[8][8:0]`` : the lookup's bucket in each way (bit 8 bank, 7:0
  word).

The arbiter registers these into L2. A way's bank ``2w + l1_index[w][8]`` is
busy when ``l1_read`` is high; its other bank is free. With ``l1_read`` low all
16 banks are free.

Background access (requested in L1, granted in the same cycle)
--------------------------------------------------------------

One read and one write a cycle, each to a bank that the L1 lookup does not
read. Each requester holds its request until granted.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - signal
     - meaning
   * - ``bank_free[15:0]``
     - combinational from the arbiter: banks that a background access may
       use this cycle
   * - ``*_rd_req``, ``*_rd_id[11:0]``, ``*_rd_gnt``
     - read requests of the insert engine (``ins``), sweeper (``swp``) and
       CPU access (``cpu``); id is ``{way, bank, word}``
   * - ``*_wr_req``, ``*_wr_id[11:0]``, ``*_wr_entry[89:0]``, ``*_wr_gnt``
     - write requests; the CPU adds ``cpu_wr_check_flip[7:0]``, XORed into
       the encoded check bits
   * - ``init_active``, ``init_word[7:0]``
     - table initialization: all 16 banks written with zero at ``init_word``

Read priority: insert, sweeper, CPU. Write priority: sweeper delete, insert,
CPU. A requester that is refused in a cycle simply asks again.

Background read data returns four cycles after the grant on one bus:
``bg_rsp_valid``, ``bg_rsp_requester[1:0]``, ``bg_rsp_id[11:0]``,
``bg_rsp_entry[89:0]`` (corrected), ``bg_rsp_raw[97:0]``,
``bg_rsp_corrected``, ``bg_rsp_uncorrectable``, ``bg_rsp_syndrome[7:0]``.

Every granted write is also broadcast in the cycle it is granted as
``tw_valid``, ``tw_id[11:0]``, ``tw_entry[89:0]`` (the table-write event),
which the lookup front uses to void coalescing and the CAM, sweeper and
hit-and-stale unit use for the ordering rules.

Lookup events at L6
-------------------

``fdb_result_merge`` produces, in L6:

* ``l6_valid``, ``l6_key``, ``l6_hit``, ``l6_hit_id[11:0]``,
  ``l6_hit_static``, ``l6_from_cam``: the lookup's answer and the winning
  entry (static first, then the lowest way, the CAM last);
* ``l6_learn_req``, ``l6_key``, ``l6_src_result``, ``l6_free_mask[7:0]``:
  a learn-flagged miss of the table and the CAM (free mask: ways whose
  bucket is empty);
* ``hit_update``, ``hit_update_id[11:0]``: a table hit, for the hit bit.

The CAM probe (``fdb_pending_cam``) takes the L1 key and returns in the next
cycle ``cam_hit`` and ``cam_result``, read from its registered matches; a second compare of the L6 key against
the CAM keys gives ``cam_l6_match`` for the learn decision.

Behaviour that every unit relies on
-----------------------------------

Resets
   Each reset pin is sampled by two flip-flops on ``clk`` (both edges are
   synchronized), and the synchronizer outputs are used as synchronous
   resets. The logic enters reset at most three cycles after a pin falls and
   leaves it three cycles after the pin rises. No other flip-flop has an
   asynchronous reset. The core reset ``rst_n`` resets the lookup pipeline,
   CAM, queue pointers, insert engine, sweeper, hit-and-stale unit, counters,
   registers and the table command state; then ``fdb_table_init`` runs for 256
   cycles (all 16 banks word by word, and the 128 hit-and-stale words in the
   first 128 of them). ``lkp_ready`` is low from the reset until the
   initialization has ended, and a lookup presented while it is low is
   ignored. The AXI reset ``aresetn`` resets only ``fdb_axi_slave``. While
   either synchronized reset is active, ``awready``, ``wready`` and
   ``arready`` are low and ``bvalid`` and ``rvalid`` are low. The slave's
   registers take both resets at AXI edges, which can come a cycle after the
   reset enters when ``aclken`` is low in the cycle before. Each pin
   therefore also has an AXI edge copy (``u_rst_edge_core``,
   ``u_rst_edge_axi``, ``fdb_edge_sync``) that falls at the AXI edge before
   the reset enters or with it, and the slave ANDs its ready and valid
   outputs with both copies. The port is idle from the third cycle after
   either pin falls, in both ``aclken`` phases. Register
   accesses work during the initialization; table commands wait until it has
   ended. A table command accepted before a core reset ends with SLVERR. A
   table command is tagged, so that a completion that belongs to a command
   from before an AXI reset is discarded.

Lookup timing
   A lookup presented in cycle 0 (``lkp_valid`` high at the rising edge that
   ends cycle 0) is answered with ``rsp_valid`` high in cycle 8 (stage L1B
   was added, see Arbiter and pipeline signals). Lookups never
   stall.

Coalescing (rule 7)
   In L1 the key is compared with the keys of the lookups in L1B to L4. On a
   match with the nearest one ahead, the lookup reads no bank and takes that
   lookup's table result, unless a table write (``tw_valid``) to one of the
   key's buckets was granted from the earlier lookup's L1B cycle to the later
   lookup's L1 cycle. It then reads the banks as usual. A lookup that reads
   no bank frees all 16 banks for background work in that cycle. One
   retained lookup extends the window for keys that repeat further apart
   (see Coalescing and result reuse).

Answer
   Among matching ways the static entry wins, then the lowest way; the CAM's
   match counts only when no way matches. Only the winner's hit bit is
   updated. A single-bit error is corrected on the fly; a way with an
   uncorrectable error counts as a miss and as not free, and the error is
   counted and captured in ECC_ERR_INFO.

Hit and stale bits
   A table hit sets hit and clears stale with a masked write, after a read
   of the word shows that hit is clear (rule 4); a CAM hit writes nothing,
   since the insert writes hit = 1 and stale = 0 with its entry. A CPU write
   of a valid entry also writes hit = 1 and stale = 0, and a CPU write of an
   invalid entry and a delete write hit = 0 and stale = 0, each in the cycle
   the table write is granted. While the sweeper holds a word, every such
   bit write to it is merged into its register and none is skipped.

CPU writes and learning
   A CPU write of a valid entry with key K clears the learn flag of lookups
   of K in L1 to L6, cancels queue entries whose signature equals K's, and
   cancels CAM entries of key K that have not yet written. A CPU write to a
   slot that an insert has reserved is ordered before the insert, which then
   verifies again (rule 6). CPU writes do not change the occupancy counters;
   inserts increment them and aged deletes decrement them.

Deletes
   A pending delete is cancelled by a hit on its entry that is reported in L6
   after the sweeper's read of the hit and stale word, whether the lookup read
   the bank or was coalesced, and by any table write to the slot after that
   read. Its write is held while a lookup in L1 to L6 has the slot among its
   buckets. A candidate that cannot get its read or write granted within 64
   cycles is skipped until the next pass and counted.

Background arbitration
   Read priority is insert, sweeper, CPU; write priority is sweeper delete,
   insert, CPU; a CPU request that has waited 16 cycles goes first. A table
   command that has waited CPU_TIMEOUT cycles ends with SLVERR.

AXI
   The slave samples AXI inputs and changes AXI outputs only in cycles with
   ``aclken`` high, so the AXI ports carry a multicycle of 2 for setup and 1
   for hold. One read and one write may be outstanding.

Sensor
   ``divider_q[3:0]`` counts on ``clk`` in every mode and is reset by the core
   reset only. ``ts_clk`` is ``divider_q[3]`` through ``u_ts_clk_buf`` (it
   rises when the count goes from 7 to 8). The sensor inputs ``EN`` and
   ``TRIM`` come from flip-flops on ``ts_clk``. ``TEMP``, ``DROOP`` and
   ``VALID`` are sampled by ``clk`` flip-flops enabled while the count is 11,
   that is at the fourth ``clk`` edge after the ``ts_clk`` edge that launched
   them (multicycle of 4 for setup, 3 for hold). ``ALARM`` passes through
   buffers only to ``ts_alarm``; a two-flop synchronized copy feeds TS_ALARM.

Scan
   ``scan_out`` is tied low and the flow stitches 16 chains. ``test_mode``
   bypasses the reset synchronizers. Clock gates take ``scan_en`` as test
   enable. The divider stays off the chains.

Arbiter and pipeline signals (as built)
---------------------------------------

This section settles the signals between the lookup path, the bank arbiter
and the background units as the RTL has them. Cycle numbers count from the
L1 cycle of a lookup (cycle ``c``) or from the grant cycle of a background
access (cycle ``g``). "Combinational" means that the signal is valid late in
its cycle and should be registered by the receiver before any further deep
logic. Every unit here runs on the synchronized core reset.

Lookup stages
~~~~~~~~~~~~~

The pipeline has one stage more than the plan (Lookup pipeline), L1B, so a
lookup presented in cycle 0 is answered with ``rsp_valid`` high in cycle 8,
within the budget of 9. The hash (about 440 ps at the slow corner) and the
arbitration with the requesters' own use of the grant (about 600 ps) do not
fit together in one 840 ps cycle, so the hash and the coalescing compare now
end in registers and the arbiter works from those in L1B.

===========  ===========================================================
cycle        what happens
===========  ===========================================================
``c - 1``    L0: ``lkp_*`` sampled into the input registers
``c``        L1: hashes, coalescing compare, CAM probe
``c + 1``    L1B: bank arbitration, background grants, bank controls
             registered at the center
``c + 2``    L2: controls decoded in each way, banks sample at the end
``c + 3``    L3: bank data, lookup bank select, syndrome, key difference
``c + 4``    L4: correction, key compare, per-way flags
``c + 5``    L5: way results at the center, way select
``c + 6``    L6: result reuse, CAM merge, learn decision, events,
             ``rsp_*`` loaded
``c + 7``    ``rsp_*`` at the port
===========  ===========================================================

A lookup sees a table write when its L1B cycle is after the write's grant
cycle. A lookup whose L1B cycle is the grant cycle or earlier does not, since
the write lands on a bank that the lookup does not read in that cycle. L6 is
six cycles after the CAM probe in L1.

CAM probe
~~~~~~~~~

===================  =====  ====================================================
signal               width  timing
===================  =====  ====================================================
``l1_valid``         1      L1, from the input registers: every valid lookup
                            probes the CAM, whether or not it reads the table
``l1_key``           64     L1, from the input registers
``cam_hit``          1      valid in L1B for the L1 probe: the CAM registers
                            the lookup's valid and the entries' matches, and
                            ORs the matches
``cam_result``       24     L1B, the result of the matching entry, selected by
                            the registered matches
``l6_key``           64     L6, from a pipeline register of the merge
``cam_l6_match``     1      combinational from the CAM in L6, used by the learn
                            queue only (duplicate filter)
===================  =====  ====================================================

Background requests and grants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A requester raises ``*_req`` with its id (and entry) in cycle ``g`` and sees
``*_gnt`` combinationally in the same cycle. Requests and ids should come
straight from flip-flops. In a placement estimate of the lookup path the
grants settle about 590 ps after the clock edge, which leaves a requester
about 250 ps for its own use of a grant.

==========================  ======  ============================================
signal                      width   meaning
==========================  ======  ============================================
``bank_free``               16      combinational in L1B from registers (early):
                                    banks that the L1B lookup does not read;
                                    zero during the table initialization
``ins_rd_req``, ``_id``     1, 12   insert verify read (``id = {way, bank,
                                    word}``)
``swp_rd_req``, ``_id``     1, 12   sweeper candidate read
``cpu_rd_req``, ``_id``     1, 12   CPU table read
``ins_wr_req``, ``_id``,    1, 12,  insert write of an entry
``_entry``                  90
``swp_wr_req``, ``_id``,    1, 12,  sweeper delete
``_entry``                  90
``cpu_wr_req``, ``_id``,    1, 12,  CPU table write; ``cpu_wr_check_flip`` is
``_entry``,                 90, 8   XORed into the encoded check bits
``cpu_wr_check_flip``
``*_rd_gnt``, ``*_wr_gnt``  1       combinational grants
==========================  ======  ============================================

The arbiter grants at most one read and one write a cycle, each to a bank in
``bank_free``, never both to the same bank. The write goes to the first of
sweeper delete, insert and CPU whose bank is free. The read goes to the first
of insert, sweeper and CPU whose bank is free, and it waits (without passing
to the next reader) when its bank is that of any write request whose bank is
free, granted or not. A CPU request that has waited 16 cycles moves to the
front of its list. After a CPU write is granted, no other CPU write is
granted in the next 5 cycles, so that at most one CPU write falls in the
window of the learn check below.

The arbiter withholds ``swp_wr_gnt`` while any lookup in L1B to L6 has the
delete's slot among its buckets, whether it read the bank or was coalesced.
It also withholds it in any cycle in which ``swp_wr_id`` differs from the
cycle before, because the lookup front compares L2 to L6 with a
registered copy of the id (``swp_wr_hold``), which keeps the widely loaded id
bits off the write grant.
A lookup in L1B that reads holds the bank anyway. One that takes the
retained result has no lookup ahead of it in the pipeline to hold the
delete, and without the check a delete granted in its L1B cycle would be
written before it reports the hit. The sweeper therefore keeps no copy of
the lookup buckets, and only counts its own wait for the 64-cycle skip.

A granted access reaches its bank at the end of cycle ``g + 1``, in the same
edge as the read of the lookup whose L1B cycle is ``g``.

The arbiter encodes the entries of all three writers in cycle ``g``, in
parallel with the arbitration, and registers the granted code word (check
bits of ``cpu_wr_entry`` XORed with ``cpu_wr_check_flip``). The banks take
that register's output in ``g + 1`` with no logic in between. Every
``*_wr_entry`` must therefore come from flip-flops and hold while its request
waits, as it already does.

Table-write event
~~~~~~~~~~~~~~~~~

===================  =====  ======================================================
signal               width  meaning
===================  =====  ======================================================
``tw_q_valid``       1      registered, in ``g + 1``: a write was granted in
                            ``g`` and is written into its bank in this cycle
``tw_q_requester``   2      ``REQ_INSERT``, ``REQ_SWEEP`` or ``REQ_CPU``
``tw_q_id``          12     slot written
``tw_q_entry``       90     entry written (before encoding)
===================  =====  ======================================================

The table initialization raises no ``tw_q_valid``. The grant-cycle form
(``tw_*``) stays inside the arbiter.

Background read data
~~~~~~~~~~~~~~~~~~~~

All fields are valid for one cycle, ``g + 4``, and come from registers
through the correction logic (about eight gate levels). The receiver named by
``bg_rsp_requester`` must take them in that cycle.

==========================  =====  =============================================
signal                      width  meaning
==========================  =====  =============================================
``bg_rsp_valid``            1      read data of the read granted in ``g``
``bg_rsp_requester``        2      ``REQ_*`` code of the reader
``bg_rsp_id``               12     slot read
``bg_rsp_entry``            90     entry after correction
``bg_rsp_raw``              98     code word as stored (check bits at 97:90)
``bg_rsp_corrected``        1      single error, corrected in ``bg_rsp_entry``
``bg_rsp_uncorrectable``    1      nonzero syndrome that is no single error
``bg_rsp_syndrome``         8      syndrome
==========================  =====  =============================================

Lookup events
~~~~~~~~~~~~~

``fdb_result_merge`` drives these combinationally in L6 (cycle ``c + 6``)
from its pipeline registers. ``rsp_*`` shows the same lookup one cycle later.

==============================  =====  ===========================================
signal                          width  meaning
==============================  =====  ===========================================
``l6_valid``                    1      a lookup is in L6
``l6_key``                      64     its key
``l6_learn_req``                1      learn-flagged lookup that missed the table
                                       and its own CAM probe, with ``learn_en``
                                       set and not cancelled by a CPU write
                                       (below); the queue applies
                                       ``cam_l6_match``
``l6_src_result``               24     source result to learn
``l6_free_mask``                8      ways whose bucket holds no valid entry
                                       and no uncorrectable error
``hit_update``                  1      table hit (not CAM), also for a coalesced
                                       lookup
``hit_update_id``               12     winning slot: a static entry first, then
                                       the lowest way
``l6_ecc_corrected_count``      4      ways of this lookup with a corrected
                                       error (0 for a coalesced lookup)
``l6_ecc_uncorrectable_count``  4      ways with an uncorrectable error
``l6_ecc_error``                1      at least one of the two counts is nonzero
``l6_ecc_id``                   12     slot of the lowest way with an error
``l6_ecc_uncorrectable``        1      that error is uncorrectable
``l6_ecc_syndrome``             8      its syndrome
==============================  =====  ===========================================

``learn_en`` (CTRL[0]) is an input of the merge. ``rsp_result`` is zero on a
miss.

Learning and CPU writes
~~~~~~~~~~~~~~~~~~~~~~~

The merge drops the learn request of key K when a CPU write of a valid entry
with key K was granted in cycles ``c + 1`` to ``c + 5`` (the lookup's L1B
cycle up to the cycle before its L6). The key compares are made in L5 and
registered: writes granted up to ``c + 4`` are compared through ``tw_q`` and
a stored key, and ``cpu_wr_entry`` is compared in ``c + 5`` and counts in L6
when ``tw_q`` shows that the CPU write was granted then. The merge therefore
also takes ``cpu_wr_entry``, and ``l6_learn_req`` comes from registers through
a few gates. A learn request that is presented in
the grant cycle of such a write, or earlier, is the learn queue's to cancel:
it is in the queue by the time ``tw_q`` shows the write.

Coalescing and result reuse
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup's table result holds as of its L1B cycle. A lookup in L1 is compared
with the valid lookups in L1B to L4. On a key match with the nearest one it
reads no bank, unless a write to that lookup's buckets was granted from that
lookup's L1B cycle to the cycle before the current one. A write granted while
the lookup itself is in L1 is caught one cycle later: in L1 we note which
write requests hit its buckets, and in L1B a coalesced lookup whose noted
request was granted reads its banks after all. In L6 a coalesced lookup takes
the table result (hit, slot, result, free mask) of the lookup it matched, one
to four cycles past L6 by then. Its CAM result is its own.

Five or more keys repeating at line rate are too far apart for this window,
and can keep one bank busy in every cycle (R13 in Design review). For them we
retain one lookup. The arbiter counts how long each sweeper read, sweeper
delete, insert write and CPU request has waited, and raises
``l1b_blocks_overdue`` when one that has waited 16 cycles or more is refused
because the L1B lookup holds its bank. The lookup front then retains that
lookup: its key and buckets are kept in registers from the end of its L1B
cycle, and the merge keeps its table result from the end of its L6 cycle.
A later lookup whose key equals the retained key, and that matches no
lookup in L1B to L4, reads no bank and takes the retained result in L6. The
retained lookup is dropped when a table write to one of its buckets is
granted, counted from its own L1B cycle, and the write check of the
paragraph above covers the rest of the window.

A retained lookup is kept while its key comes back. The front counts the
cycles since the lookup was retained or last used (8 bits, saturating) and
keeps the count of the last use as the interval. An L1B lookup that raises
``l1b_blocks_overdue`` replaces it in two cases:

* it is stale, which means that the count has passed twice the interval
  (registered, so it acts one cycle late);
* a wait starts, which means that ``l1b_blocks_overdue`` is high after a
  cycle in which it was low, and no lookup has used the retained result
  since the previous wait started.

The first case lets a group of keys that stopped give way at once to the
next group. The second covers a key that has not come back since it was
retained and intervals longer than 128 cycles, which never make it stale.
Note that replacing the retained lookup in any cycle in which nothing uses
it does not work: with seven or more keys, each retained key would be
replaced just before it comes back, and the bank would never be free. A new
lookup is also never retained while a lookup in L1B to L6 uses the old
result or one is on its way to load it, so the result registers never change
under a user. A lookup in L1 that matches the old retained key in the cycle a
new one is retained reads its banks instead, which keeps the key compare off
the retain enable. Every term of the retain decision except
``l1b_blocks_overdue`` comes from flops, so the flag still meets a single gate
in the front. The count, interval and use flag are cleared for a new retained
lookup in its L2 cycle rather than by ``retain`` itself.

With five keys A to E at line rate, a CPU read of their bank is refused for
16 cycles, and the lookup then in L1B (say of A) is retained. The next lookup
of A, five cycles later, takes the retained result and reads no bank, which
leaves the bank free for the read. In the five-key run the read was granted
21 cycles after its request, and with N keys it is granted about 16 + N
cycles after it. There is one retained lookup, so two such groups of keys on
two banks still leave one of the banks to the bounds of Interface, Bounds on
background work.

======================  =====  ====================================================
signal                  width  meaning
======================  =====  ====================================================
``l1b_blocks_overdue``  1      arbiter to lookup front, combinational in L1B from
                               registers: the L1B lookup holds the bank of a
                               request that has waited 16 cycles or more
``l5_retain``           1      lookup front to merge, L5: this lookup is the
                               retained one, so its table result is kept at the
                               end of L6
``l5_from_retained``    1      with ``l5_coalesced``: take the retained result
                               instead of a past one (``l5_source`` unused)
======================  =====  ====================================================

Table initialization
~~~~~~~~~~~~~~~~~~~~

===================  =====  =========================================================
signal               width  meaning
===================  =====  =========================================================
``init_active``      1      high from the core reset until all 256 words are
                            written (reset value 1)
``init_word``        8      word written in all 16 banks at the end of this
                            cycle; the hit-and-stale unit writes word
                            ``init_word[6:0]`` while ``init_word[7]`` is low
``init_done``        1      registered inverse of ``init_active``; drives
                            ``lkp_ready``; table commands wait for it
===================  =====  =========================================================

While ``rst_n`` is held, ``init_active`` is high and the banks rewrite word 0
with zero every cycle, which the initialization repeats afterwards.

Hash
~~~~

``fdb_hash`` is combinational: ``key[63:0]`` in, ``index[7:0][8:0]`` out
(index of way w is ``index[w]``). The insert engine and the CPU hash query
instantiate their own copies.

Timing seen by the background units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port between the arbiter and the background units has changed. Five
points of timing follow from the placed lookup side:

* ``l1b_read`` and ``bank_free`` come from flip-flops in L1B through two
  gates, so a requester that follows ``bank_free`` has nearly its whole
  cycle up to the grant.
* ``bg_rsp_requester`` and ``bg_rsp_id`` may name a reader whose read was
  refused. They are meaningful only with ``bg_rsp_valid``, as every receiver
  already uses them.
* The arbiter encodes ``ins_wr_entry``, ``swp_wr_entry`` and
  ``cpu_wr_entry`` in the grant cycle, so each must come from flip-flops, as
  the requests and ids already do.
* The arbiter no longer checks ``ins_rd_id`` and ``ins_wr_id`` against
  ``bank_free``. The insert engine raises ``ins_rd_req`` and ``ins_wr_req``
  only for a bank in ``bank_free`` (Insert engine and CAM), and it must keep
  doing so, or a background access would meet the lookup in one bank.
* A sweeper delete is held in any cycle in which ``swp_wr_id`` differs from
  the cycle before (see Background requests and grants). The sweeper's id
  stays the same from a candidate's read to its delete, so this costs no
  cycle as the sweeper is built.

CPU access signals (as built)
-----------------------------

``fdb_cpu_access`` runs one table command at a time for ``fdb_regs`` and the
AXI slave. All its outputs come from flip-flops, except ``done_valid``,
``done_error`` and ``done_tag`` in the first cycle of a core reset (below).
Every signal is on ``clk``, and the unit is reset by the synchronized core
reset.

Commands from ``fdb_regs``
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ===================================================
signal                   width  meaning
=======================  =====  ===================================================
``cmd_valid``            1      one-cycle pulse for a TBL_CMD write with
                                ``cmd_op`` 1, 2 or 3, allowed only in a cycle
                                with ``cmd_busy`` low
``cmd_op``               2      1 read, 2 write, 3 hash query
``cmd_index``            12     TBL_INDEX, ``{way, bank, word}``
``cmd_key``              64     TBL_KEY_HI and TBL_KEY_LO
``cmd_result``           24     TBL_RESULT[23:0]
``cmd_valid_bit``        1      TBL_RESULT[24]
``cmd_static_bit``       1      TBL_RESULT[25]
``cmd_check_flip``       8      TBL_CHECK_FLIP (``fdb_regs`` clears it when it
                                sends a write)
``cmd_tag``              4      tag of the AXI write that carried TBL_CMD
``timeout_cycles``       16     CPU_TIMEOUT (values below 16 act as 16)
=======================  =====  ===================================================

All command fields are sampled only with ``cmd_valid``.

Completion
~~~~~~~~~~

=======================  =====  ===================================================
signal                   width  meaning
=======================  =====  ===================================================
``cmd_busy``             1      high from the cycle after ``cmd_valid`` to the
                                cycle of ``done_valid``, both included
``done_valid``           1      one-cycle pulse at the end of the command
``done_tag``             4      its ``cmd_tag``
``done_error``           1      the command ends with SLVERR (time-out or
                                core reset)
``cpu_timeout``          1      high with ``done_valid`` when the command timed
                                out (TBL_STATUS[1], CNT_CPU_TIMEOUT)
``rd_key``               64     key of the last completed read (corrected)
``rd_result``            24     its result
``rd_valid_bit``         1      its valid bit
``rd_static_bit``        1      its static bit
``rd_check``             8      check bits as stored
``rd_corrected``         1      a single error was corrected
``rd_uncorrectable``     1      a double error was detected
``rd_syndrome``          8      syndrome
``hash_index``           72     index of way w at ``[9w+8:9w]`` from the last
                                hash query (bit 8 bank, 7:0 word)
=======================  =====  ===================================================

``rd_*`` change only in the cycle of the ``done_valid`` of a read, and
``hash_index`` only in that of a hash query. Both hold until the next command
of their kind and are zero after a core reset, so ``fdb_regs`` can map them
straight onto TBL_RD_*, TBL_STATUS[3:2], TBL_STATUS[15:8] and HASH_*. A write
or a timed-out read leaves them unchanged.

Timing of a command accepted in cycle ``a`` (``cmd_valid`` high in ``a``):

* Nothing is requested while ``init_done`` is low, and the wait for the
  table initialization does not count against ``timeout_cycles``.
* A read requests its bank from ``a + 1``. Granted in ``g``, it ends with
  ``done_valid`` in ``g + 5``.
* A write requests its bank from ``a + 1``. Granted in ``g``, it ends in
  ``g + 1``.
* A hash query ends in ``a + 2``.
* A read or write that has requested for ``timeout_cycles`` cycles without a
  grant withdraws its request and ends with ``done_error`` and
  ``cpu_timeout`` in the next cycle.

Core reset
   A core reset ends a running command with SLVERR. In the first cycle in
   which the synchronized core reset is low, ``done_valid`` and
   ``done_error`` are high and ``done_tag`` is the running command's tag, if a
   command was running or ``cmd_valid`` is high in that cycle. These outputs
   are combinational in that cycle only. ``fdb_axi_slave`` is not in the core
   reset and must take the pulse then. A TBL_CMD write that it has accepted
   but not yet passed on as ``cmd_valid`` is its own to end with SLVERR.
   After the reset, the first command waits for ``init_done``.

AXI reset
   ``fdb_cpu_access`` does not see the AXI reset. A running command completes
   with its old tag, which the AXI slave discards.

Learn cancel
   The learning units see a CPU write of a valid entry on ``tw_q_*``
   (``tw_q_requester`` equal to ``REQ_CPU``), so ``fdb_cpu_access`` has no
   separate output for it.

Events and levels to ``fdb_regs``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every event is a one-cycle pulse from a flip-flop, at most one per cycle per
signal, and adds one to its counter.

======================  ======================  ========================
signal                  from                    counter or field
======================  ======================  ========================
``learn_queued``        ``fdb_learn_queue``     CNT_LEARN_QUEUED
``drop_full``           ``fdb_learn_queue``     CNT_DROP_FULL
``drop_duplicate``      ``fdb_learn_queue``     CNT_DROP_DUP
``insert_done``         ``fdb_insert_engine``   CNT_INSERTS
``bucket_full``         ``fdb_insert_engine``   CNT_BUCKET_FULL
``aged_delete``         ``fdb_sweeper``         CNT_AGED
``delete_cancelled``    ``fdb_sweeper``         CNT_DELETE_CANCEL
``sweep_skip``          ``fdb_sweeper``         CNT_SWEEP_SKIP
``cpu_timeout``         ``fdb_cpu_access``      CNT_CPU_TIMEOUT
``queue_level[5:0]``    ``fdb_learn_queue``     STATUS[5:1] and [6]
                                                (0 to 32)
``queue_full``          ``fdb_learn_queue``     STATUS[6]
``cam_level[4:0]``      ``fdb_pending_cam``     STATUS[11:7]
``cmd_busy``            ``fdb_cpu_access``      STATUS[12], TBL_STATUS[0]
======================  ======================  ========================

``fdb_regs`` sends ``sweep_en`` (CTRL[1]) and ``sweep_interval[15:0]``
(SWEEP_INTERVAL) to ``fdb_sweeper`` and ``timeout_cycles[15:0]``
(CPU_TIMEOUT) to ``fdb_cpu_access``. ``learn_en``
(CTRL[0]) goes to ``fdb_result_merge``.

Learning and aging signals (as built)
-------------------------------------

These are the ports of the learning and aging units beyond the signals of
the sections above, which keep their names at these units' ports
(``l1_*``, ``l6_*``, ``cam_*``, ``hit_update*``, ``bank_free``, ``*_req``,
``*_gnt``, ``tw_q_*``, ``bg_rsp_*``, ``init_*`` and the events). Every unit
takes ``clk`` and the synchronized core reset on ``rst_n``.
``fdb_pending_cam`` and ``fdb_insert_engine`` take the parameter
``CAM_DEPTH``, and ``CAM_AW`` is ``$clog2(CAM_DEPTH)``. Grants go straight into
flip-flops in every unit, and every table write is taken from ``tw_q_*``.

Learn queue to insert engine and CAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ===========================  ==================================
signal                width  from                         to
====================  =====  ===========================  ==================================
``head_valid``        1      ``fdb_learn_queue``          ``fdb_insert_engine``
``head_key``          64     ``fdb_learn_queue``          engine, CAM port ``alloc_key``
``head_result``       24     ``fdb_learn_queue``          CAM port ``alloc_result``
``head_mask``         8      ``fdb_learn_queue``          engine, CAM port ``alloc_mask``
``head_exact``        8      ``fdb_learn_queue``          ``fdb_insert_engine``
``head_index``        8 x 9  ``fdb_learn_queue``          ``fdb_insert_engine``
``head_pop``          1      ``fdb_insert_engine``        ``fdb_learn_queue``
====================  =====  ===========================  ==================================

The queue also takes ``l6_learn_req``, ``l6_key``, ``l6_src_result``,
``l6_free_mask``, ``l6_index`` (the buckets of the lookup in L6, which the
merge registers from ``l5_index``) and ``cam_l6_match``, and ``tw_q_valid``,
``tw_q_requester``, ``tw_q_id`` and ``tw_q_entry``.

The queue registers a learn request together with its compares against the
queue signatures and ``cam_l6_match``, and decides one cycle after L6. A
request that is queued in that cycle is compared with the next request
directly, since it is not live yet. ``learn_queued``, ``drop_full`` and
``drop_duplicate`` therefore follow L6 by two cycles. A CPU store on
``tw_q_*`` is compared with the signatures (and with an entry being queued in
the same cycle) into a register and cancels one cycle later. The head is
offered to the engine only in a cycle without such a store, and a read-ahead
entry is checked (parity, live, cancel) on its way into the head register.
The extra decision cycle adds one cycle to the learn latency.

A request queued into an empty queue (or into one whose only entry leaves in
that cycle) is the next head, and the queue keeps its buckets for it in
``head_index`` until it leaves. In the decision cycle its buckets are
compared with the table writes on ``tw_q`` of that cycle and the six before
it, which reaches back to the writes granted in its lookup's L1 cycle, and
after that with every write on ``tw_q``. Whether the queue empties is known
only late in the decision cycle, after ``head_pop``, so the buckets and the
filled ways of every queued request are kept for a cycle and ``head_index``
loads from that copy in the next cycle. The head is read from the memory
two cycles later at the earliest, so the tracking is in place before it. Insert writes and CPU writes of a
valid entry count as filling the slot. Deletes and CPU writes of an invalid
entry leave it empty. While such a head is loaded, ``head_mask`` leaves out
its filled ways and ``head_exact`` gives the others, which are empty now,
from the second cycle after ``head_index`` has loaded. ``head_exact`` is
zero for every other head. By the pipeline count (push one
cycle after L6, memory write, read-ahead, head, allocation) a lookup
presented 12 cycles after the learn-flagged one finds the insert holding its
slot when the queue is empty, within the 16 of Interface, Latency seen at
the ports.

Insert engine and CAM
~~~~~~~~~~~~~~~~~~~~~

=====================  ==============  ========  ================================
signal                 width           from      meaning
=====================  ==============  ========  ================================
``cam_alloc``          1               engine    CAM port ``alloc``, the head
                                                 enters the CAM
``alloc_slot``         1               engine    it enters the claim slot at
                                                 once (else it waits to claim)
``alloc_exact``        1               engine    it takes slot ``alloc_id`` at
                                                 once, without a verify read
``alloc_id``           12              engine    that slot
``free_valid``         1               CAM       an entry is free
``free_entry``         ``CAM_AW``      CAM       the entry that ``alloc`` fills
``reclaim_valid``      1               CAM       an entry waits to claim again
``reclaim_entry``      ``CAM_AW``      CAM       that entry
``reclaim_load``       1               engine    it enters the claim slot
``slot_entry``         ``CAM_AW``      engine    the claim slot's entry
``load_index``         8 x 9           engine    bucket indices in the hash
                                                 register, which the slot
                                                 loads when it moves
``load_conflict``      8               CAM       ways whose slot at those
                                                 indices another entry has
                                                 reserved
``held_index``         8 x 9           engine    bucket indices that the slot
                                                 holds
``held_conflict``      8               CAM       the same for ``held_index``
``head_conflict``      8               CAM       the same for the queue
                                                 head's ``head_index``
``claim_done``         1               engine    the slot's verify read was
                                                 granted in the previous cycle
``claim_id``           12              engine    the slot it reserves
``write_valid``        1               CAM       write candidate: an entry
                                                 that waits to write and is
                                                 not in the write register
``write_id``           12              CAM       the candidate's slot
``write_done``         1               engine    the write register's entry
                                                 of the previous cycle was
                                                 granted then
``select_reclaim``     1               engine    the key stage loads the
                                                 reclaim entry (and the write
                                                 register does not load)
``reclaim_key``,       64, 8           CAM       the reclaim entry's key and
``reclaim_mask``                                 mask
``candidate_key``,     64, 24          CAM       the write candidate's key and
``candidate_result``                             result
``verify_failed``      1               CAM       a verify read found the last
                                                 way of a mask full
=====================  ==============  ========  ================================

The CAM also takes ``l1_valid``, ``l1_key``, ``l6_key``, ``tw_q_*``,
``bg_rsp_valid``, ``bg_rsp_requester``, ``bg_rsp_id``, ``bg_rsp_entry`` and
``bg_rsp_uncorrectable``, and drives ``cam_hit``, ``cam_result``,
``cam_l6_match`` and ``cam_level``. The engine takes ``bank_free``,
``tw_q_valid``, ``tw_q_requester`` and ``tw_q_entry``, drives the ``ins_*``
requests, ``insert_done`` and ``bucket_full``, and takes ``aged_delete`` and
``aged_way`` from the sweeper for its occupancy counters. It also takes
``head_exact`` and ``head_index``.

Lookups see an insert only in state WRITE, when it holds a slot known to be
empty, and from then until its entry is freed. The duplicate filter
(``cam_l6_match``) sees every entry that is not free, from its allocation
on, since the queue releases the signature then. When ``free_valid`` is high
and ``head_exact`` is not zero, the least-loaded way of ``head_exact`` that
no entry holds becomes the slot of the head. The CAM compares its
reservations with ``head_index`` (``head_conflict``) and the engine registers
that compare with the claim of the same cycle added, so the decision starts
from flops. A claim granted in the cycle before the allocation shows only in
that cycle's ``claim_done``, so the engine also registers, with each claim
request, the way whose held index equals ``head_index``, and leaves that way
out when ``claim_done`` is high. A reservation released in between keeps its
way out for one cycle only. Of the ways left, the engine takes those whose
bank was free in the cycle before (a registered copy of ``bank_free`` at
``head_index``). When there are ways left but none of them had its bank
free, the engine holds ``head_pop`` low for up to three cycles in which
``free_valid`` is high, and then takes the least-loaded of all ways left.
If a way is taken, the engine raises ``alloc_exact`` with the
head's allocation and the entry goes straight to WRITE with ``entry_id``
loaded from ``alloc_id``. Otherwise the head enters as any other. The claim
slot makes no claim in a cycle with ``alloc_exact``, so that the two never
take the same slot, and its own registered conflicts add the allocation of
that cycle. An insert that claims through the slot is seen once its verify
read has found the slot empty.

An entry is offered for its write from the fourth cycle in WRITE on. The
write is granted a cycle later at the earliest and the entry is freed two
cycles after the grant, so that a lookup that probed just before the entry
was seen still finds it in L6 for its learn check.

An insert reaches the claim slot through two engine stages, a key register
(loaded from the queue head or the reclaim entry's read-out) and a hash register, and
the CAM keeps it in state SLOT over all three. The engine adds the claim
and the allocation that become reservations in a cycle to both
``load_conflict`` and ``held_conflict``, and registers the one for the index
that the slot holds next cycle, so the slot claims from registered
conflicts and its move only selects between the two. ``ins_rd_req`` and
``ins_rd_id`` follow ``bank_free`` through about six gate levels (a per-way
select, the least-loaded choice from a registered order and an AND-OR of the
ids), because a claim may take any way of its mask whose bank is free in that
cycle. ``ins_rd_id`` always names a bank in ``bank_free``.

The write goes through a write register in the engine, which loads the
CAM's write candidate in every cycle in which the key stage does not load a
reclaim, so the entries waiting to write are offered in turn. Each of the
two loads has its own read-out, selected by its own index. ``ins_wr_req``
is the register's entry ANDed with its bank in ``bank_free``, and the
other ``ins_wr_*`` come straight from flops. Both units follow the same rule
for whether the register still holds a live entry, so the CAM never offers
the entry that is in it or that was just granted.

The CAM registers its compares of ``tw_q_*`` (a CPU store against the keys,
another unit's write against the reserved slots) and acts on them one cycle
after ``tw_q_valid``. A write to the slot of an entry in VERIFY sends it back
to claiming. A CPU write to the slot of an entry in WRITE frees the entry,
since the write overwrites the pending key, and counts nothing. A delete
cannot reach a slot in WRITE. A CPU store of an entry's key, or a CPU write
to its slot, hides the entry from the probe in the ``tw_q`` cycle already,
so that a lookup presented in the grant cycle sees only the CPU's write. The
engine withholds ``ins_wr_req`` in both cycles, and a CPU store drops its
claim pipeline in the second, when the CAM sends every entry in state SLOT
back to claiming. A claim of a cancelled entry in between is harmless: its
``claim_done`` finds the entry out of state SLOT, and the entry cannot be
verifying again before that read data returns.

Every registered compare with an entry field is made only in a state in
which that field is loaded. ``entry_id`` loads with the step into VERIFY or
WRITE, so the verify data, the reservations and the writes of other units
are compared with it only in those states. It is not reset, and before an
entry's first claim after power-up it is unknown. ``entry_key`` loads with
the allocation, and the queue holds its head in any cycle with a CPU write
on ``tw_q``, so no allocation meets the key compare of a CPU store.

Hit-and-stale unit and sweeper
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  =====  ===================  ==================================
signal                   width  from                 meaning
=======================  =====  ===================  ==================================
``sweep_read``           1      ``fdb_sweeper``      read and hold this word now
``sweep_word``           7      ``fdb_sweeper``      the word, ``id[11:5]``
``sweep_rsp_valid``      1      ``fdb_hit_stale``    two cycles after ``sweep_read``
``sweep_candidates``     32     ``fdb_hit_stale``    entries of the word that were
                                                     stale and not hit at the read
``sweep_touched``        32     ``fdb_hit_stale``    entries with a bit write that the
                                                     read did not see (their deletes
                                                     start cancelled)
``sweep_restore``        1      ``fdb_sweeper``      set the stale bit of a skipped
                                                     candidate again
``sweep_restore_id``     12     ``fdb_sweeper``      its slot
``aged_way``             3      ``fdb_sweeper``      way of an ``aged_delete``
=======================  =====  ===================  ==================================

``fdb_hit_stale`` also takes ``init_active``, ``init_word``, ``hit_update``,
``hit_update_id``, ``tw_q_valid``, ``tw_q_id``, ``tw_q_entry`` and the
restore pair, and it owns ``u_ram`` (``fdb_hit_stale_ram``). ``fdb_sweeper``
takes ``init_active``, ``sweep_en``, ``sweep_interval``, ``hit_update``,
``hit_update_id``, ``tw_q_valid``, ``tw_q_requester``, ``tw_q_id``,
``bg_rsp_valid``, ``bg_rsp_requester``, ``bg_rsp_entry`` and
``bg_rsp_uncorrectable``, and drives the ``swp_*`` requests and its three
events. ``fdb_cpu_access`` takes ``init_done``.

Each slot keeps its two bits of Interface, Aging in its hit-and-stale word,
hit at bit ``2*id[4:0]`` and stale at bit ``2*id[4:0]+1``. The unit handles
them as a two-bit code {stale, hit}, so a code is simply the pair of bits
that the Aging rule reads, with no other mapping:

======  ===========================  =============================================
code    bits in Interface, Aging     written by
======  ===========================  =============================================
``01``  hit set, stale clear         a lookup hit, an insert, a CPU write of a
                                     valid entry
``10``  stale set, hit clear         the write-back of a slot read as hit, the
                                     restore of a skipped candidate
``00``  both clear (an empty slot,   the initialization, a delete, a CPU write of
        or an idle static entry)     an invalid entry, the write-back of a slot
                                     read as stale
``11``  hit set                      never written; the write-back treats it as
                                     hit and writes ``10``
======  ===========================  =============================================

The sweeper's candidates are the slots that read ``10``. Slots that read
``00`` are left alone and cost no table read.

Bit writes wait in eight places for the one write port, and a hit takes a
place only while three are free, so that a table write and a restore always
find one. Hits on stale entries of different words at line rate, with table
writes among them, can outrun the port, and such a hit is then dropped. We
keep one flag per word (128 flops) for the words of dropped hits. The
sweeper's next read of a flagged word takes its ``10`` slots as ``01`` and
clears the flag, so no entry is deleted for a lost hit, and the idle entries
of that word age one pass late.

The write-back turns hit into stale and clears stale, so a candidate's bits
are already clear while it waits for its read and delete. When the sweeper
skips a candidate, it writes the stale bit back through ``sweep_restore``.
Every bit write to the held word is applied before the sweep when its event
(the L6 report of a hit, the grant of a table write) came before the
sweeper's read cycle, and after the sweep otherwise. The later ones mark
their entries as touched, and the deletes of touched entries are cancelled.

The sweeper compares a hit with its
candidates in the hit's L6 cycle and acts on it from the next cycle, when the
arbiter no longer holds the delete for that lookup. It withholds
``swp_wr_req`` in every cycle in which ``tw_q_*`` shows another unit's write,
so that its request does not wait for the compare of that write.

A candidate is kept until the data of its own table read has returned, and
only then is the next one read. A table write on ``tw_q_*`` can fall in the
cycle in which the candidate's read is granted. The sweeper then cancels
from the registered cancel bit one cycle later, so it sees the grant first:
with the read granted, the candidate ends as cancelled when its data
returns, and without it, the candidate ends at once. A hit always acts
through the registered bit, so a read granted in its L6 cycle is treated the
same way. No cancel can meet a delete grant, since the arbiter holds the
delete for the hit's lookup and the sweeper withholds its request for
another unit's write.

The hit-and-stale macro has its write pins on its far edge, so its write
port is driven from a port register. Every write (initialization,
write-back, pending bit writes) is chosen in one cycle and written at the end
of the next, and the word to be written from the pending places is itself
chosen one cycle ahead. A read of a word returns it without the write in the
port register, since the macro returns the old word on a read and write of
the same address. Two reads are affected, and we handle both:

* The sweeper's read. When the port register holds a write to the word being
  read, its bits are merged into the held word as the oldest early bit
  write. Without this merge a hit set just before the read is lost, and the
  write-back turns the entry stale a visit early (in the bench this shows as
  one aged delete too many).
* The hit check. A check read whose word is in the port register, or is
  chosen for it in the read cycle, counts as stale, and the hit writes its
  bit anyway.

A write-back therefore lands three cycles after ``sweep_read``, which the
minimum interval of 4 allows.

The sweeper forms ``swp_rd_req`` and ``swp_wr_req`` in flip-flops from the
next state of its candidate, and ``swp_rd_id`` and ``swp_wr_id`` come from a
register of their own rather than from ``sweep_word``, which has many loads in
the hit-and-stale unit. ``swp_wr_req`` is still withheld while ``tw_q_*`` shows
another unit's write. We tell that from ``tw_q_valid`` and our own write grant
of the cycle before, one gate after two flops, so the sweeper no longer reads
``tw_q_requester``. The requests are cycle for cycle those of the earlier
form.

Register and sensor signals (as built)
--------------------------------------

``fdb_regs`` holds the register map of Interface, Registers, and passes table
commands to ``fdb_cpu_access``. It takes the parameter ``CAM_DEPTH`` from the
top and shows it in STATUS[20:16]. ``fdb_sensor_if`` clocks the sensor and
brings its readings into the ``clk`` domain. Both run on ``clk`` and are reset
by the synchronized core reset only, so an AXI reset leaves every register
and the sensor alone.

Register access from the AXI slave
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write is presented for one cycle with ``reg_wr_valid`` and takes effect at
the end of that cycle. A read is a plain multiplexer on ``reg_rd_addr``,
which the slave holds from the AR handshake and samples in the next cycle.
Address bits 1:0 are ignored.

==================  =====  ===  ==================================================
signal              width  dir  meaning
==================  =====  ===  ==================================================
``reg_wr_valid``    1      in   one-cycle write
``reg_wr_addr``     16     in   byte address of the write
``reg_wr_data``     32     in   write data
``reg_wr_strb``     4      in   byte strobes, honoured on RW registers
``reg_wr_tag``      4      in   tag that a TBL_CMD write carries to ``cmd_tag``
``reg_wr_command``  1      out  combinational: this write is a TBL_CMD write
                                with ``wstrb[0]`` set and a nonzero command, so
                                its B response waits for ``done_valid``
``reg_rd_addr``     16     in   byte address of the read
``reg_rd_data``     32     out  combinational read data
==================  =====  ===  ==================================================

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ===  ==================================================
signal              width  dir  meaning
==================  =====  ===  ==================================================
``learn_en``        1      out  CTRL[0]
``sweep_en``        1      out  CTRL[1]
``sweep_interval``  16     out  SWEEP_INTERVAL, raised to 4 when smaller
``timeout_cycles``  16     out  CPU_TIMEOUT as written; ``fdb_cpu_access``
                                applies the minimum of 16
``init_done``       1      in   STATUS[0]
``queue_level``     6      in   STATUS[5:1], shown as 31 when it is 32
``queue_full``      1      in   STATUS[6]
``cam_level``       5      in   STATUS[11:7]
``cmd_busy``        1      in   a table command runs; ORed with a TBL_CMD
                                write still waiting in ``fdb_regs``, it is
                                STATUS[12] and TBL_STATUS[0]
==================  =====  ===  ==================================================

The table command signals (``cmd_*``, ``done_*``, ``cpu_timeout``, ``rd_*``,
``hash_index``) are those of CPU access signals, and the events those of
Events and levels to ``fdb_regs``. A TBL_CMD write waits in one slot of
``fdb_regs`` until ``cmd_busy`` is low, and leaves it with ``cmd_valid``, so
the table registers may be rewritten while the command runs. TBL_CHECK_FLIP
clears in the cycle a write command leaves.

Lookup answers and ECC errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  =====  ===  ======================================
signal                          width  dir  meaning
==============================  =====  ===  ======================================
``rsp_valid``, ``rsp_hit``      1, 1   in   the response port, for CNT_LOOKUPS and
                                            CNT_HITS
``l6_valid``                    1      in   qualifies the ``l6_ecc_*`` fields
``l6_ecc_corrected_count``      4      in   see Lookup events
``l6_ecc_uncorrectable_count``  4      in   see Lookup events
``l6_ecc_error``                1      in   ECC_ERR_INFO capture
``l6_ecc_id``                   12     in   ECC_ERR_INFO[11:0]
``l6_ecc_uncorrectable``        1      in   ECC_ERR_INFO[12]
``l6_ecc_syndrome``             8      in   ECC_ERR_INFO[23:16]
==============================  =====  ===  ======================================

Every event and lookup error is registered once in ``fdb_regs`` before it
reaches a counter, so the counters and ECC_ERR_INFO trail the event by one
cycle. A lookup adds its way count to CNT_ECC_CORRECTED and CNT_ECC_UNCORR,
so with a CPU table read in the same cycle a counter grows by up to nine.

Sensor interface
~~~~~~~~~~~~~~~~

==================  =====  ===  ==================================================
signal              width  dir  meaning
==================  =====  ===  ==================================================
``ts_enable``       1      in   TS_CTRL[0], from ``fdb_regs``
``ts_trim``         4      in   TS_CTRL[7:4], from ``fdb_regs``
``ts_temp``         10     out  TS_TEMP[9:0]
``ts_droop``        8      out  TS_DROOP[7:0]
``ts_valid``        1      out  TS_TEMP[16] and TS_DROOP[16]
``ts_alarm_sync``   1      out  TS_ALARM[0]
``ts_clk``          1      out  ``divider_q[3]`` through ``u_ts_clk_buf``, to
                                ``u_sensor`` pin ``CLK``
``sensor_en``       1      out  pin ``EN``, from a ``ts_clk`` flop
``sensor_trim``     4      out  pin ``TRIM``, from ``ts_clk`` flops
``sensor_temp``     10     in   pin ``TEMP``
``sensor_droop``    8      in   pin ``DROOP``
``sensor_valid``    1      in   pin ``VALID``
``sensor_alarm``    1      in   pin ``ALARM``
``ts_alarm``        1      out  the port, ``sensor_alarm`` through buffers only
==================  =====  ===  ==================================================

``ts_enable`` and ``ts_trim`` enter the ``ts_clk`` flops at the next rising
edge of ``ts_clk``, and the sensor acts on them at the edge after. The three
reading flops load while ``divider_q`` is 11, so TS_TEMP and TS_DROOP change
once in 16 cycles, four ``clk`` edges after the ``ts_clk`` edge that launched
the reading. They read zero after a core reset until the first sample.

The ``ts_clk`` flops have no reset. ``ts_clk`` stays low while the divider is
in reset, so they take the reset value of TS_CTRL (sensor off, trim 8) at the
first ``ts_clk`` edge after the reset, 8 cycles after it ends. The alarm
synchronizer is the instance ``u_sensor_if.u_alarm_sync``, an
``fdb_reset_sync`` with its test bypass tied low, and its first flop is the
endpoint of the alarm's hold false path.
