Interface
=========

``hearne_fdb`` is one 4,096-entry slice of the switch forwarding table. Each
``clk`` cycle it takes one lookup on its south edge and answers it eight cycles
later with hit, a 24-bit result and the lookup's tag. Misses that carry the
learn flag are inserted by the hardware, and idle entries are aged out by a
sweeper. The CPU reads and writes any entry and the block's registers over an
AXI4-Lite port on the north edge. A 513-bit header vector crosses the block
from west to east through three flop stages, and the thermal and droop
monitor's alarm leaves the north edge without a register.

This page gives what a user sees at the ports and registers. The internal
structure is in the specification, and the signals between units are in Unit
interfaces.

Ports
-----

All ports are timed on ``clk`` unless the table says otherwise. A budget is the
delay outside the block, counted from the mean arrival of ``clk`` at the port
registers. It applies in mode ``func`` and stays the same number of picoseconds
in mode ``shift``. A cycle is one ``clk`` period, and "cycle 0" is the cycle
whose ending rising edge samples a request.

Lookup port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 8 10 46

   * - name
     - width
     - dir
     - edge
     - clock
     - budget
     - meaning
   * - ``lkp_valid``
     - 1
     - in
     - south
     - ``clk``
     - 460 ps
     - a lookup is presented this cycle
   * - ``lkp_key``
     - 64
     - in
     - south
     - ``clk``
     - 460 ps
     - key, including the 2-bit table type, which is compared like any
       other key bit
   * - ``lkp_learn``
     - 1
     - in
     - south
     - ``clk``
     - 460 ps
     - insert the key if it misses
   * - ``lkp_src_result``
     - 24
     - in
     - south
     - ``clk``
     - 460 ps
     - result stored with the key when it is learned
   * - ``lkp_tag``
     - 8
     - in
     - south
     - ``clk``
     - 460 ps
     - returned unchanged on ``rsp_tag``
   * - ``lkp_ready``
     - 1
     - out
     - south
     - ``clk``
     - 460 ps
     - low during the core reset and the table initialization after it,
       high at all other times
   * - ``rsp_valid``
     - 1
     - out
     - south
     - ``clk``
     - 460 ps
     - an answer is given this cycle
   * - ``rsp_hit``
     - 1
     - out
     - south
     - ``clk``
     - 460 ps
     - the key was found
   * - ``rsp_result``
     - 24
     - out
     - south
     - ``clk``
     - 460 ps
     - result of the entry found, zero on a miss
   * - ``rsp_tag``
     - 8
     - out
     - south
     - ``clk``
     - 460 ps
     - tag of the lookup answered

Pass-through (west in, east out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 8 10 46

   * - name
     - width
     - dir
     - edge
     - clock
     - budget
     - meaning
   * - ``pt_in_valid``
     - 1
     - in
     - west
     - ``clk``
     - 300 ps
     - header vector valid
   * - ``pt_in_data``
     - 512
     - in
     - west
     - ``clk``
     - 300 ps
     - the parser's header vector
   * - ``pt_out_valid``
     - 1
     - out
     - east
     - ``clk``
     - 300 ps
     - ``pt_in_valid`` three cycles later
   * - ``pt_out_data``
     - 512
     - out
     - east
     - ``clk``
     - 300 ps
     - ``pt_in_data`` three cycles later

AXI4-Lite port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI clock is ``clk`` divided by two (595 MHz). The block sees it only as
the phase input ``aclken``, so each AXI channel signal has two ``clk`` cycles
(1,680 ps) and its budget is 760 ps of them.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 8 10 46

   * - name
     - width
     - dir
     - edge
     - clock
     - budget
     - meaning
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - write address handshake
   * - ``axi_awaddr``
     - 16
     - in
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - byte address, bits 1:0 ignored
   * - ``axi_awprot``
     - 3
     - in
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - accepted and ignored
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - write data handshake
   * - ``axi_wdata``
     - 32
     - in
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - write data
   * - ``axi_wstrb``
     - 4
     - in
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - write response handshake
   * - ``axi_bresp``
     - 2
     - out
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - OKAY (0) or SLVERR (2)
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - read address handshake
   * - ``axi_araddr``
     - 16
     - in
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - byte address, bits 1:0 ignored
   * - ``axi_arprot``
     - 3
     - in
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - accepted and ignored
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - read data handshake
   * - ``axi_rdata``
     - 32
     - out
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - read data
   * - ``axi_rresp``
     - 2
     - out
     - north
     - ``clk``, 2 cycles
     - 760 ps
     - always OKAY (0)

Clock, resets, test and alarm (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 8 10 46

   * - name
     - width
     - dir
     - edge
     - clock
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     - north
     - none
     - none
     - core clock, 840 ps in ``func`` and 4.0 ns in ``shift``
   * - ``rst_n``
     - 1
     - in
     - north
     - none
     - 500 ps to its synchronizer
     - core reset, active low, asserted and released at any time
   * - ``aresetn``
     - 1
     - in
     - north
     - none
     - 500 ps to its synchronizer
     - AXI reset, active low, asserted and released at any time
   * - ``aclken``
     - 1
     - in
     - north
     - ``clk``
     - 420 ps
     - high in the ``clk`` cycle that ends on a rising edge of the AXI clock,
       so high in alternate cycles
   * - ``scan_en``
     - 1
     - in
     - north
     - none
     - held per mode
     - scan shift enable, 0 in ``func`` and 1 in ``shift``
   * - ``test_mode``
     - 1
     - in
     - north
     - none
     - held per mode
     - bypasses the reset synchronizers, 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - 16
     - in
     - north
     - ``clk``
     - 1,000 ps in ``shift``
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - north
     - ``clk``
     - 1,000 ps in ``shift``
     - scan chain outputs
   * - ``ts_alarm``
     - 1
     - out
     - north
     - none
     - 500 ps from the sensor pin
     - overtemperature alarm of the sensor, unregistered

In ``shift`` the two resets are timed as plain inputs on ``clk`` with the
scan budget of 1,000 ps, because ``test_mode`` takes the synchronizers out of
their path. The supplies ``VDD``, ``VSS`` and ``VDD_TS`` are described in the
integration notes.

Lookups
-------

A lookup is presented in a cycle in which ``lkp_valid`` and ``lkp_ready`` are
both high. A lookup presented in cycle 0 is answered with ``rsp_valid`` high
in cycle 8. The block takes one lookup a cycle without stalling, and answers
in the order of presentation. In a cycle with ``rsp_valid`` low, ``rsp_hit``,
``rsp_result`` and ``rsp_tag`` are zero.

The table has eight ways. Each key has one bucket in each way, given by the
H3 hash of the reference model (``fdb_hash_pkg``). Index bit *b* of way *w* is
the XOR of the key bits selected by row ``H3_ROW[w][b]``. Bit 8 of the index
selects the bank of the way and bits 7:0 the word. A lookup reads its bucket in
all eight ways and the pending inserts. The answer is chosen as follows:

#. Among the ways that hold a valid entry with the key, a static entry wins,
   then the lowest way.
#. When no way matches, a pending insert of the key answers with its result.
#. Otherwise the lookup misses and ``rsp_result`` is zero.

A word with a single-bit error is corrected on the fly, and the stored word is
left as it is. A way with an uncorrectable error counts as a miss in that way.

A hit does not change the stored result, even when ``lkp_src_result`` differs.
Moving a station is the CPU's job.

Learning
~~~~~~~~

A lookup with ``lkp_learn`` high that misses all ways and all pending
inserts is a learn, when ``CTRL.learn_en`` is set. The new entry carries the
key, ``lkp_src_result``, valid = 1 and static = 0. A learn is dropped and
counted in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - case
     - counter
   * - the learn queue holds 32 inserts
     - CNT_DROP_FULL
   * - the key is already learned and waiting in the queue or among the
       pending inserts, including a learn of the same key decided in an
       earlier cycle that is still on its way into the queue
     - CNT_DROP_DUP
   * - after queuing, the insert finds none of its buckets empty, either
       because none was empty at the lookup or because the empty ones have
       filled since (a way with an uncorrectable error counts as full)
     - CNT_BUCKET_FULL

A learn that is both a duplicate and meets a full queue is counted in
CNT_DROP_DUP.

The duplicate filter compares queued keys by a 24-bit signature,
``key[23:0] ^ key[47:24] ^ {8'b0, key[63:48]}``, and pending inserts by their
full key. A new key whose signature equals that of a different queued key is
dropped as a duplicate too. With random keys and a full queue that happens to
one learn in 2\ :sup:`19` (32 signatures out of 2\ :sup:`24`).

A learn that is not dropped is queued (CNT_LEARN_QUEUED) and then written to
the least-loaded of the empty ways that it can take in the cycle it claims,
the lowest way on a tie (CNT_INSERTS). A learn queued into an empty queue
takes its slot as it leaves the queue, among the ways that its lookup found
empty, that no insert or valid CPU write has reached since and that no other
insert holds. Of those it takes a way whose bank was free in the cycle
before. When none was, it waits in the queue for up to three cycles in
which a pending-insert entry is free, and then takes one of them. Any other
insert claims a way whose bank is free in that cycle and reads the slot to
verify that it is empty. A way's load counts its inserts less its aged
deletes. CPU writes do not change it, and it stops at
zero. A queued learn whose pending insert is overwritten by a CPU write (see
`Where requests meet`_) is counted in no counter.

When the queue was empty and a pending-insert entry was free, all lookups of
the key presented after the learn latency of `Latency seen at the ports`_
hit. A lookup of the key that probes the pending inserts before the insert
has moved there misses, and its learn flag is dropped as a duplicate. Once a
lookup of the key has hit, all later lookups hit until the entry is deleted
or overwritten, or a core reset clears the table.

The queue and the pending inserts absorb a burst of at least 32 +
``CAM_DEPTH`` distinct new keys (40 at the built depth of 8) at one lookup per
cycle without a drop. With random keys the block sustains one insert every
four cycles.

Aging
~~~~~

Each entry has a hit bit and a stale bit. An insert and a CPU write of a
valid entry set hit = 1 and stale = 0, and so does a lookup that hits the
entry in a way and is answered from it. A delete and a CPU write of an invalid
entry clear both bits. A hit on a pending insert writes nothing, since the
insert writes these bits itself.

With ``CTRL.sweep_en`` set, the sweeper reads one word of hit and stale bits
(32 entries) each SWEEP_INTERVAL cycles, in order from word 0 to word 127. A
pass over the table therefore takes at least 128 x SWEEP_INTERVAL cycles. For
each entry of the word it acts on the bits it reads.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bits read
     - action
   * - hit set
     - hit is cleared and stale is set
   * - stale set, hit clear
     - The entry is read, and a valid, non-static entry is deleted
       (CNT_AGED). For a static or invalid entry, or one with an
       uncorrectable error, both bits are cleared.
   * - hit and stale clear
     - nothing (an empty slot, or a static entry not hit since the last
       visit)

Empty slots are never read, so a pass costs one table read for each idle
entry only. A delete writes an all-zero entry and clears both bits. An idle
entry is therefore deleted at the second sweeper visit after its last hit,
that is between 128 x SWEEP_INTERVAL and 2 x 128 x SWEEP_INTERVAL cycles after
it, unless a visit was skipped. At the reset interval of 256 cycles that is
27.5 to 55 us. The next word is read only when the deletes of the current word
have ended or been skipped, so a pass can take longer than its minimum.

A pending delete is cancelled (CNT_DELETE_CANCEL) by any hit on the entry that
is not already part of the word the sweeper read, whether the lookup read the
bank or took the result of an earlier lookup of the same key, and by any table
write to the slot after the sweeper's read. Every candidate ends in exactly
one way: deleted (CNT_AGED), left because its read shows a static, invalid or
uncorrectable entry, cancelled (CNT_DELETE_CANCEL) or skipped
(CNT_SWEEP_SKIP). A cancel never moves the sweeper past a candidate whose
read has not ended, so each candidate is judged on its own read.

Clearing ``sweep_en`` stops the sweeper after the word it holds, and setting
it again resumes at the next word.

Registers
---------

The registers sit behind the AXI4-Lite slave at 16-bit byte addresses with
32-bit data. The two low address bits are ignored and the rest of the address
is decoded in full, so no register has an alias. ``*prot`` is ignored. A read
of an unmapped address returns zero with OKAY, and a write there is ignored
with OKAY. Bits that the table does not list read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - type
     - access
   * - RW
     - read and write, with ``wstrb`` honoured byte by byte
   * - RO
     - read only, and a write is ignored with OKAY
   * - WO
     - write only, and a read returns zero
   * - RC
     - read, and cleared by any write, whatever its data and strobes

All registers take their reset values on the core reset. The AXI reset leaves
the registers alone.

.. list-table::
   :header-rows: 1
   :widths: 9 19 6 12 54

   * - address
     - name
     - type
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x48464442
     - identification
   * - 0x0004
     - CTRL
     - RW
     - 0x00000001
     - [0] learn_en, [1] sweep_en
   * - 0x0008
     - STATUS
     - RO
     - 0
     - [0] init_done, [5:1] queue level, [6] queue_full, [11:7] CAM level
       (pending inserts), [12] cpu_busy, [20:16] ``CAM_DEPTH`` (constant)
   * - 0x000C
     - SWEEP_INTERVAL
     - RW
     - 256
     - [15:0] cycles between two sweeper word reads, values below 4 act as 4.
       A new value applies to the interval under way.
   * - 0x0010
     - CPU_TIMEOUT
     - RW
     - 1024
     - [15:0] cycles that a table command may wait for its bank, values
       below 16 act as 16
   * - 0x0020
     - TBL_INDEX
     - RW
     - 0
     - [7:0] word, [8] bank, [11:9] way
   * - 0x0024
     - TBL_KEY_LO
     - RW
     - 0
     - key [31:0]
   * - 0x0028
     - TBL_KEY_HI
     - RW
     - 0
     - key [63:32]
   * - 0x002C
     - TBL_RESULT
     - RW
     - 0
     - [23:0] result, [24] valid, [25] static
   * - 0x0030
     - TBL_CHECK_FLIP
     - RW
     - 0
     - [7:0] XOR mask for the check bits of the next table write
   * - 0x0034
     - TBL_CMD
     - WO
     - none
     - [1:0] 1 read, 2 write, 3 hash query
   * - 0x0038
     - TBL_STATUS
     - RO
     - 0
     - [0] busy, [1] timed out, [2] ECC corrected, [3] ECC uncorrectable,
       [15:8] syndrome of the last read
   * - 0x003C
     - TBL_RD_KEY_LO
     - RO
     - 0
     - key [31:0] of the last read
   * - 0x0040
     - TBL_RD_KEY_HI
     - RO
     - 0
     - key [63:32] of the last read
   * - 0x0044
     - TBL_RD_RESULT
     - RO
     - 0
     - [23:0] result, [24] valid, [25] static of the last read
   * - 0x0048
     - TBL_RD_CHECK
     - RO
     - 0
     - [7:0] check bits of the last read, as stored
   * - 0x0050
     - HASH_0_1
     - RO
     - 0
     - [8:0] way 0 index, [24:16] way 1 index
   * - 0x0054
     - HASH_2_3
     - RO
     - 0
     - [8:0] way 2 index, [24:16] way 3 index
   * - 0x0058
     - HASH_4_5
     - RO
     - 0
     - [8:0] way 4 index, [24:16] way 5 index
   * - 0x005C
     - HASH_6_7
     - RO
     - 0
     - [8:0] way 6 index, [24:16] way 7 index
   * - 0x0060
     - ECC_ERR_INFO
     - RC
     - 0
     - first error counted since cleared: [11:0] entry id, [12] uncorrectable,
       [13] valid, [23:16] syndrome
   * - 0x0080
     - CNT_LOOKUPS
     - RC
     - 0
     - lookups answered
   * - 0x0084
     - CNT_HITS
     - RC
     - 0
     - lookups answered with hit
   * - 0x0088
     - CNT_LEARN_QUEUED
     - RC
     - 0
     - learns written into the queue
   * - 0x008C
     - CNT_DROP_FULL
     - RC
     - 0
     - learns dropped because the queue was full
   * - 0x0090
     - CNT_DROP_DUP
     - RC
     - 0
     - learns dropped by the duplicate filter
   * - 0x0094
     - CNT_INSERTS
     - RC
     - 0
     - inserts written to the table
   * - 0x0098
     - CNT_BUCKET_FULL
     - RC
     - 0
     - inserts dropped for want of an empty way
   * - 0x009C
     - CNT_AGED
     - RC
     - 0
     - entries deleted by the sweeper
   * - 0x00A0
     - CNT_DELETE_CANCEL
     - RC
     - 0
     - deletes cancelled
   * - 0x00A4
     - CNT_SWEEP_SKIP
     - RC
     - 0
     - sweeper candidates skipped because their bank could not be reached
   * - 0x00A8
     - CNT_CPU_TIMEOUT
     - RC
     - 0
     - table commands ended with SLVERR by time-out
   * - 0x00AC
     - CNT_ECC_CORRECTED
     - RC
     - 0
     - single errors corrected, one per way of a lookup and one per CPU
       table read
   * - 0x00B0
     - CNT_ECC_UNCORR
     - RC
     - 0
     - uncorrectable errors found, one per way of a lookup and one per CPU
       table read
   * - 0x00C0
     - TS_CTRL
     - RW
     - 0x00000080
     - [0] sensor enable, [7:4] trim
   * - 0x00C4
     - TS_TEMP
     - RO
     - 0
     - [9:0] temperature code, [16] valid
   * - 0x00C8
     - TS_DROOP
     - RO
     - 0
     - [7:0] droop code, [16] valid
   * - 0x00CC
     - TS_ALARM
     - RO
     - 0
     - [0] alarm level, synchronized to ``clk``

Notes on the fields:

* The counters CNT_* are 32 bits wide and saturate at all ones.
* STATUS[5:1] shows the queue level from 0 to 31. With 32 inserts queued it
  shows 31 and queue_full is set. init_done rises when the table
  initialization after a core reset has ended. cpu_busy equals
  TBL_STATUS[0].
* SWEEP_INTERVAL and CPU_TIMEOUT read back as written, and the logic uses the
  minimum where the written value is smaller.
* An entry id, as in ECC_ERR_INFO, has the layout of TBL_INDEX. Way *w* holds
  banks 2\ *w* and 2\ *w* + 1, so bank bit *b* of an index selects bank
  2\ *w* + *b*. A hash index drops straight into TBL_INDEX[8:0].
* A lookup adds to the error counters once for each way with an error, so a
  counter can grow by up to nine in one cycle together with a CPU table read.
  ECC_ERR_INFO captures the first such error, and within a lookup the lowest
  way. Reads by the insert engine and
  the sweeper are corrected but not counted. A lookup that took an earlier
  lookup's result read no bank and counts no error.
* TS_TEMP and TS_DROOP hold the sensor outputs sampled four cycles after each
  rising edge of the sensor clock (``clk`` divided by 16), so they are
  refreshed once in 16 cycles. A change of TS_CTRL reaches the sensor at the
  next rising edge of its clock.

Entry format
~~~~~~~~~~~~

A table word is 128 bits. It holds one entry of 90 data bits and 8 check bits
of a SEC-DED (98,90) Hsiao code, and bits 127:98 are written zero.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 63:0
     - key
     - lookup key
   * - 87:64
     - result
     - forwarding result
   * - 88
     - valid
     - the slot holds an entry
   * - 89
     - static
     - never aged, and preferred when a key is found in several ways
   * - 97:90
     - check
     - check bit *i* is the XOR of the data bits selected by ``ECC_ROW[i]``
       of the reference model (``fdb_ecc_pkg``)

The syndrome is the stored check bits XOR the check bits computed from the
stored data. Zero means no error. A syndrome that equals the column
``ECC_COL[j]`` of data bit *j* is corrected by flipping that bit, one of weight
1 is an error in a check bit, and any other nonzero syndrome is uncorrectable.
The code is linear and inverts no check bit, so the all-zero word that the
initialization and the deletes write is a clean, invalid entry.

Table commands
~~~~~~~~~~~~~~

A write to TBL_CMD with ``wstrb[0]`` set starts a table command (1 to 3) from the
current TBL_INDEX, TBL_KEY_*, TBL_RESULT and TBL_CHECK_FLIP. The B response of
that write is held until the command ends. It is OKAY when the command
completed and SLVERR when it waited CPU_TIMEOUT cycles for its bank or a core
reset came in between. Since the slave takes one write at a time, no other
register can be written while a table command runs. Reads go on, and
TBL_STATUS[0] shows the command as busy.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - TBL_CMD[1:0]
     - command
     - effect
   * - 0
     - none
     - nothing, answered OKAY at once. TBL_STATUS and TBL_CHECK_FLIP keep
       their values.
   * - 1
     - read
     - Reads the slot at TBL_INDEX. TBL_RD_KEY_*, TBL_RD_RESULT hold the
       corrected data (the stored data bits when the error is
       uncorrectable), TBL_RD_CHECK the stored check bits, and TBL_STATUS[2],
       [3] and [15:8] the outcome of the decode.
   * - 2
     - write
     - Writes {TBL_RESULT[25:24], TBL_RESULT[23:0], TBL_KEY} to the slot at
       TBL_INDEX, with its check bits XORed with TBL_CHECK_FLIP. A valid entry
       gets hit = 1 and stale = 0, an invalid one hit = 0 and stale = 0.
       TBL_CHECK_FLIP clears when the command starts.
   * - 3
     - hash query
     - Fills HASH_* with the eight bucket indexes of the key in TBL_KEY_*.
       Needs no bank and cannot time out.

TBL_STATUS[1] is set when a command ends by time-out and cleared when the next
command starts. A command that times out changes nothing in the table or in
TBL_RD_*.

The CPU places an entry where TBL_INDEX says. It should take the slot from a
hash query of the key, because a lookup reads only the key's buckets. An entry
written elsewhere is not found by lookups and ages out like any other non-static entry.
A CPU write does not remove other copies of the key. Where a key is held in
several ways, the answer rule of `Lookups`_ picks one, only the winner's hit
bit is set, and the others age out unless they are static.

A valid CPU write of key *K* cancels the learns of *K* still in flight: the
learn flag of lookups of *K* in the pipeline, queued inserts whose signature
equals that of *K*, and pending inserts of *K* that have not yet written the
table. A cancelled learn is counted in no drop counter.

Where requests meet
-------------------

The table is sixteen single-port banks. A lookup reads one bank of each way,
so the other bank of each way is free in that cycle. Insert, sweeper and CPU
access (background work) use only free banks, at most one read and one write a
cycle, and each bank takes one access a cycle. The table below gives the
outcome wherever two requests meet. For ordering, a table write counts in the cycle
in which it is granted, and a lookup in the cycle after its presentation, when
it requests its banks.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - requests
     - meeting on
     - outcome
   * - lookup and any background access
     - one bank, one cycle
     - The lookup reads. The background access is granted only a free bank
       and asks again in a later cycle.
   * - two background reads (insert, sweeper, CPU)
     - one cycle
     - One read is granted a cycle, in the order insert, sweeper, CPU. A CPU
       read that has waited 16 cycles goes first.
   * - two background writes (delete, insert, CPU)
     - one cycle
     - One write is granted a cycle, in the order sweeper delete, insert,
       CPU. A CPU write that has waited 16 cycles goes first.
   * - background read and background write
     - one bank, one cycle
     - Not granted together. Which goes first is free.
   * - lookup and table write (insert, delete, CPU)
     - one entry
     - A lookup presented in or after the cycle in which the write is granted
       sees the write, and one presented earlier does not. A lookup presented in
       or after the cycle of the CPU write's B response sees it. A
       lookup that would take an earlier lookup's result reads the banks
       itself when a write to one of its buckets was granted in between.
   * - lookup and learned key still pending
     - one key
     - An insert moves into the pending inserts when it takes the slot that
       it will write: as it leaves the queue, when its lookup found that slot
       empty and no insert or valid CPU write has reached it since, or else
       when its own verify read finds the slot empty. A lookup that probes
       the pending inserts after that sees the key, from the pending insert
       or from the table, and no lookup after it misses. See `Learning`_ for
       the bound seen at the ports.
   * - two learns
     - one key
     - The later one is dropped (CNT_DROP_DUP), so the key is inserted once.
   * - two inserts
     - one slot
     - A slot reserved by one pending insert cannot be claimed by another,
       which takes another way or waits for the next cycle.
   * - insert and CPU write
     - one slot
     - A valid CPU entry is what the slot holds afterwards. After an invalid
       one, the insert may still write the slot. A CPU write to one of its
       buckets before the insert has taken the slot makes the insert read the
       slot again or leave that way out, and the insert takes another way if
       the CPU wrote a valid entry. A CPU write granted after the insert took
       the slot and before the insert's write overwrites the pending key, as
       it would overwrite the entry: lookups presented in or after the grant
       cycle miss the key, unless the CPU wrote that key, and the insert is
       dropped. An insert write granted first is overwritten by the CPU
       write.
   * - insert and delete
     - one slot
     - An insert writes a slot only after a read found it empty, its own
       verify read or its lookup's read, with no insert or valid CPU write
       to the slot since, and its write
       cancels a delete whose sweeper read came earlier. A read made before the new
       entry was written cannot delete it.
   * - delete and lookup hit
     - one entry
     - A hit that is not already in the word the sweeper read cancels the
       delete. The delete write waits while any lookup presented one to six
       cycles earlier has the slot among its buckets. A lookup presented after
       the delete write misses.
   * - delete and CPU write
     - one slot
     - A CPU write granted after the sweeper's read cancels the delete. A CPU
       write after the delete's write is an ordinary write.
   * - CPU read and any table write
     - one slot
     - Ordered by grant. The read returns the slot as it was in the cycle it
       was granted, which lies between the TBL_CMD write and its B response.
   * - CPU read and pending insert
     - one slot
     - The CPU reads the table only, so a key still pending is not seen.
   * - CPU write of a valid key and learns of that key
     - one key
     - The learns are cancelled as described under `Table commands`_. A
       pending insert that has already written the table is not cancelled,
       and the answer rule decides between the two copies.
   * - hit update and sweeper read or write-back
     - one word of hit and stale bits
     - Merged. An entry hit at any time around the sweeper's read ends with
       hit = 1 and stale = 0, and no hit is lost.
   * - table write bits (insert, CPU, delete) and sweeper write-back
     - one word of hit and stale bits
     - Merged. The bits of the table write win over the sweeper's new bits
       for that entry.
   * - hit update and table write bits
     - one entry
     - The order is free. A hit bit left on an empty slot has no effect
       beyond one sweeper visit.
   * - two bit writes (hit, insert, CPU, delete)
     - one word, one cycle
     - Both are written, possibly in consecutive cycles. No bit write is
       lost.
   * - initialization and any table access
     - all banks
     - Lookups are not accepted (``lkp_ready`` low), and inserts, sweeper
       work and table commands wait until the initialization has ended.
       Register accesses are served.
   * - table command and table command
     - CPU access
     - The second TBL_CMD write is accepted only after the first command's B
       response.
   * - AXI read and AXI write
     - one register, one cycle
     - The read returns the value before the write.
   * - counter event and clearing write
     - one counter, one cycle
     - The write clears the counter and the event is counted after it.
   * - two errors for ECC_ERR_INFO
     - one cycle
     - The lookup is captured before the CPU read, and within a lookup the
       lowest way.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous, active-low inputs, and either may
be asserted alone. Each is sampled by a two-flop synchronizer on ``clk`` whose
output is a synchronous reset, so both of its edges are synchronized. The logic
behind a reset enters it at most three cycles after the pin falls and leaves
it three cycles after the pin rises. A reset must be held low for at least
three cycles.

No port accepts a transfer while the logic behind it is in reset.
``lkp_ready`` is low from the core reset until the initialization has ended,
and a lookup presented while it is low is ignored. ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low, and so are ``axi_bvalid`` and
``axi_rvalid``, while either reset is active. The pass-through has no reset
and carries data through both.

Core reset alone
~~~~~~~~~~~~~~~~

* Lookups in flight are lost without an answer, and ``rsp_valid`` is low.
* The learn queue, pending inserts, insert engine, sweeper, hit and stale
  logic, counters, registers and the table command state are reset. The
  sweeper starts again at word 0.
* The initialization then writes the all-zero word to all 4,096 slots, and
  clears all hit and stale bits, in 256 cycles. Static entries are lost too.
  ``lkp_ready`` rises, and STATUS.init_done is set, within the bound of
  `Latency seen at the ports`_, counted from the first rising edge of ``clk``
  that samples ``rst_n`` high. A lookup presented in the first cycle with
  ``lkp_ready`` high is answered.
* The AXI slave keeps its state. An access that it accepted before the reset
  is answered after the reset ends, without waiting for the initialization.
  A table command still running when the reset enters answers SLVERR, and
  one that had ended answers as it ended. A register read answers OKAY with
  either the value before the reset or the reset value. A register write
  answers OKAY and acts either before the reset, which then clears it, or
  after the reset has ended.
* Register accesses are served during the initialization. A table command
  accepted then waits until the initialization has ended, and its wait for
  CPU_TIMEOUT starts only then. An entry written this way survives the
  initialization.
* The sensor clock divider restarts and TS_CTRL returns to its reset value,
  which disables the sensor. ``ts_alarm`` follows the sensor as before.

AXI reset alone
~~~~~~~~~~~~~~~

* Only the AXI slave is reset. Lookups, learning, aging, registers, counters
  and the sensor go on.
* An access accepted before the reset gets no response. A register write
  whose address and data had both been accepted has taken effect, and one
  with only one of them accepted is dropped.
* A table command that was running goes on in the core and may or may not
  change the table. Its completion is discarded. A new table command accepted
  after the reset starts only when the old one has ended, and its
  CPU_TIMEOUT wait is counted from then.
* The slave accepts an access at most 12 cycles after ``aresetn`` rises.

Bounds on background work
-------------------------

A lookup is not held up, so background work that needs a bank in use can wait.
Two bounds keep that wait finite:

* A sweeper candidate whose read or write has not been granted within 64
  cycles is skipped until the next pass and counted in CNT_SWEEP_SKIP. Its
  stale bit stays set.
* A table command that has waited CPU_TIMEOUT cycles (1024 after reset) for
  its bank ends with SLVERR and is counted in CNT_CPU_TIMEOUT.

A lookup whose key equals that of a lookup presented one to four cycles
before it reads no bank. One to four keys repeating at line rate therefore
leave the banks to background work once their first lookups have passed.

Five or more keys repeating at line rate on one bank are handled by the one
retained lookup. When a sweeper read or delete, an insert write or a CPU
read or write has waited 16 cycles and is refused again because the lookup
reading the banks in that cycle holds its bank, the block keeps that
lookup's table result. Later lookups of its key read no bank until a table
write reaches one of its buckets, so the bank is free at least once in every
period of that key. With N keys repeating, the waiting access is granted
about 16 + N cycles after its request (21 for five keys). That is within the
sweeper's 64 cycles for up to 47 keys, and within CPU_TIMEOUT when it is set
above 16 + N.

There is only one retained lookup. It is kept while its key comes back, and
it is replaced by the lookup that holds the bank only when no lookup of its
key has come for more than twice the interval between its last two, or when
a new wait starts and no lookup of its key has come since the previous wait
started. The two bounds above are therefore still what the user sees in
these cases:

* repeating keys hold more than one bank, for example two groups of five
  keys on two banks;
* for one wait, a retained key that never comes back or stops after an
  interval longer than 128 cycles, or a table write to its buckets that drops
  it while the other keys go on;
* a delete whose slot is among the buckets of a key that repeats at line
  rate, since a delete is held while any lookup of that key is in flight.

Latency seen at the ports
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - lookup presented to ``rsp_valid``
     - 8 cycles, one lookup a cycle, in order
   * - ``pt_in_*`` to ``pt_out_*``
     - 3 cycles
   * - learn-flagged miss to the first presentation from which lookups of
       the key hit (queue empty, a pending-insert entry free)
     - at most 16 cycles
   * - register access, from the last handshake of the request to
       ``axi_bvalid`` or ``axi_rvalid``
     - at most 8 cycles
   * - table command whose bank is free, from the TBL_CMD write handshake
       to ``axi_bvalid``
     - at most 16 cycles
   * - table command whose bank stays busy
     - SLVERR after CPU_TIMEOUT cycles of waiting, then at most 16 cycles
   * - ``rst_n`` rising to ``lkp_ready`` high
     - 256 to 272 cycles
   * - sensor ALARM pin to ``ts_alarm``
     - at most 500 ps
   * - sensor ALARM pin to TS_ALARM
     - at most 4 cycles
