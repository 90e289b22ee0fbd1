Design review
=============

The architecture was reviewed before design work by readers who had no part
in it and were given only the requirements and the architecture. They worked
concrete cases through it and reported faults that they could show, each with
its failing case. A second review of the fixed architecture found R9
to R13. The clock gating of release 1.2 was reviewed the same way, from the
requirements and the specification with its Clock gating section, and
found R14 to R19. The
fixes are now part of the specification, mainly its rules under Learning,
aging and ordering. Rows R20 to R24 are the ways in which the spare cells of
release 1.3 could fail the metal-only revision they are for, each with the
check or run that covers it (specification, Engineering changes). Rows R25 to
R31 are faults of release 1.2's RTL, each shown by a case at the ports, with
the faults that their fixes could bring, and their fixes in release 1.3.

Severity is high for a wrong answer, a lost or duplicated entry, or corrupted
state in normal operation, medium for the same under a particular sequence,
error or reset, and low for a figure or margin that was wrong. Testbench runs
are given by their ``+test=`` name, and flow runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Lookup A of a new key K learns in cycle 0, is queued at L6 in cycle 6
       and moves into the CAM in cycle 8. Lookup B of K, presented in
       cycle 4, probed the CAM before the move and reaches its learn decision
       after the signature has left the queue, so K is queued again and ends
       up valid in two ways.
     - high
     - The duplicate filter covers the queue by signature and the CAM by
       full key. A signature is released when its insert moves into the
       CAM, the L6 learn decision compares against the CAM keys, and a CAM
       entry lives until every lookup that probed before it arrived has
       passed L6.
     - ``ordering``, with lookups of one new key 1 to 7 cycles apart,
       then a CPU read of all eight buckets. Message-level model,
       ``make model``.
   * - R2
     - A delete acts on an entry that changed after the sweeper's read.
       (a) A lookup reads E, the delete write lands in the next cycle and
       the lookup reports its hit after it, so it answers hit for a deleted
       entry and cancels nothing. (b) A slot emptied by aging keeps
       stale = 1, an insert fills it, and the new entry is deleted. (c) The
       CPU writes a static entry between the delete's read and write, and
       the delete removes it.
     - high
     - A hit not already in the word the sweeper read cancels the delete,
       and so does any table write to the slot after the read. The delete
       write is held while a lookup in L1 to L6 has the slot among its
       buckets. A delete clears the slot's hit and stale bits and an insert
       writes them.
     - ``ordering`` for (a), ``review_cases`` for (b),
       ``cpu_collide`` for (c). Cycle-level model, ``make model``.
   * - R3
     - The sweeper reads word W in cycle s with hit = 1 for E and writes
       hit = 0 back in s + 2. A hit on E in s + 1 reads the old W, sees
       hit = 1 and skips its write, so E goes stale a pass early and is
       deleted while active. In the mirror case the hit written in s + 1 is
       overwritten in s + 2.
     - medium
     - The swept word is held in a register from the read to the
       write-back. Hit and table bit writes to it are merged there and none
       is skipped.
     - ``ordering``, with hits on the swept word from two cycles before
       to two after the read. Cycle-level model, ``make model``.
   * - R4
     - A line-rate stream of one key, or of two keys in turn, holds the same
       eight banks in each cycle. Inserts into those banks do not move, so the
       CAM and then the queue fill and learns drop, a CPU access to such a
       bank never ends, and the sweeper stops at a candidate there. Random
       keys do not show it.
     - high
     - A lookup whose key equals one of the four ahead of it reads no bank.
       An insert claims any way of its mask whose bank is free that cycle,
       and one that takes its slot as it leaves the queue takes a way whose
       bank was free the cycle before (R33). The sweeper skips a candidate
       after 64 cycles and a CPU command ends with SLVERR after CPU_TIMEOUT
       cycles.
     - ``line_rate``, with one-key and two-key streams during learning,
       aging and CPU reads; ``fault_cases`` part 6 for a stream of new keys.
   * - R5
     - (a) A table read is accepted and then ``rst_n`` is asserted. The core
       drops the command and the AXI slave waits for ever. (b) A table write
       waits for its bank when ``aresetn`` pulses. After release a new read is
       accepted and the old write's completion is taken as its answer.
     - medium
     - Table commands carry a tag, and a completion from before an AXI reset
       is discarded. A command accepted before a core reset is answered with
       SLVERR. A new command waits until the CPU access unit is idle and the
       table initialization has ended.
     - ``core_reset`` for (a), ``axi_reset`` for (b),
       both with an access in the first cycle after the reset
   * - R6
     - Boot software writes a static entry in the first AXI cycles after
       ``rst_n`` rises. The write lands around cycle 30 and the
       initialization clears that word around cycle 200, after an OKAY.
     - medium
     - Table commands wait until the initialization has ended. The
       initialization writes all 16 banks in parallel for 256 cycles, with
       lookups and background work held.
     - ``core_reset``, with a write in the first AXI cycle after the
       reset, read back after the initialization
   * - R7
     - The outline of 310 x 182 um was rounded up (53.1% utilization). The
       formula gives 307 x 181 um, so the middle strips are 12.65 um high
       with 460 M4 and M6 tracks, fewer than the 513 pass-through bits.
     - low
     - The outline is derived by formula and fixed at RTL freeze. The
       pass-through runs mainly on M6 over the banks, with 690 spare tracks
       a quadrant, and the strips hold its flops.
     - floorplan check in CI (``scripts/check_floorplan.py``). At RTL
       freeze the outline came to 314.7 x 185.0 um (core), so the strips
       are 16.95 um high with 617 tracks. The first full pass routed
       globally without overflow (runs/groute_02.rst), and route_09 routed
       to 0 markers and passed sign-off's ``routing`` and ``drc``
       (runs/route_09.rst).
   * - R8
     - With the divide-by-16 counter on a scan chain, its top bit follows the
       scan data, so ``ts_clk`` can toggle at 125 MHz in ``shift`` while
       sign-off times 64 ns.
     - low
     - The four counter flops stay off the chains and count in both modes.
     - scan shift simulation of the final netlist (``scripts/scan_shift.sh``
       in ``make signoff``), which also measures the ``ts_clk`` period: 54
       rising edges in 873 cycles, every period 16 cycles (route_09), and 54
       in 872 cycles on route_12. Sign-off times ``ts_clk`` in ``shift`` as
       ``clk``/16 (route_09, route_12).
   * - R9
     - An entry that is hit in each cycle can be deleted by the sweeper. Its
       lookups coalesce and read no bank, so a cancel counted from a bank
       read does not come, and no lookup holds the delete write.
     - high
     - A delete is cancelled by any hit reported after the sweeper's read,
       coalesced hits included. The delete write is held while any lookup in
       L1 to L6 has the slot among its buckets.
     - ``line_rate``, with a key hit at line rate while the sweeper ages its
       word. Cycle-level model, ``make model``.
   * - R10
     - The CPU writes an entry into a slot whose stale bit is set, for
       example one marked stale while it was empty. The sweeper's next visit
       takes it as a candidate and deletes it, possibly within a few cycles.
     - medium
     - A CPU write of a valid entry writes hit = 1 and stale = 0, so the
       entry gets a full aging period.
     - ``cpu_collide``, checking that a CPU-written entry is still
       present after two passes without hits
   * - R11
     - The CPU writes key K while a learn of K is pending. The insert then
       writes K into another way, and K is valid in two ways with no defined
       answer or hit bit.
     - medium
     - A valid CPU write cancels learns of its key in the pipeline, the queue
       (by signature) and the CAM. Where several matches remain, a static
       entry wins, then the lowest way, the CAM last, and only the winner's
       hit bit is updated.
     - ``cpu_collide``, checking that the CPU's static result wins and
       one answer is given. Message-level model, ``make model``.
   * - R12
     - One reset asserted alone, asynchronously, clears its flops in the
       middle of a cycle. Logic still running on the other reset samples
       their outputs inside the setup window and can capture a half-cleared
       command.
     - high
     - Both edges of each reset are synchronized by two flops on ``clk``,
       and the synchronizer output is used as a synchronous reset.
     - ``core_reset`` and ``axi_reset``, each reset alone in mid-traffic.
       Sign-off ``crossings`` passes its synchronizer check on the two reset
       crossings and finds no crossing without an entry (route_09).
   * - R13
     - Five keys repeating at line rate are five lookups apart, beyond the
       coalescing window. If their buckets in one way share a bank, that
       bank is busy in each cycle, so CPU commands to it time out and the
       sweeper skips there.
     - medium
     - One blocking lookup's key and table result are retained beyond L5
       while background work has waited 16 cycles, and dropped on a write to
       its buckets (rule 7). Keys that hold more than one bank, and a delete
       held by a repeating key, still meet the SLVERR and skip bounds of
       rule 8.
     - ``line_rate +keys=5``, with a five-key stream on one bank while a CPU
       read waits
   * - R14
     - The bank gate's clock arrives one buffer ahead of the bank, and its
       enable is the bank's ``ce``, decoded in the way from L2 controls
       registered about 250 um away at the center. At the first clock tree
       with the memory gates, the gate of way 0, bank 0 kept 7.2 ps of
       gating setup slack at SS, where its ``ce_in`` had kept 38.6 ps
       (route_09). A late enable stops the bank's clock in a cycle with an
       access, so the lookup reads a stale word.
     - high
     - The gate, sized to ``ICGx8DC``, takes the place of the second of the
       bank's two clock buffers, beside the pin, so the bank stays at the
       registers' depth. The bank gates
       are the one exception to the rule that an enable comes from flops
       beside the gate, and the flow repairs and reports the gating checks
       at every stage.
     - Sign-off ``slack`` (gating checks at SS and FF in both modes), which
       passes on route_12 with setup +13.3 ps at SS over all checks; the
       gating reports of the flow's stages (route_12's final report: gating
       setup +21.7 ps at SS, gating hold +36.7 ps at FF). The bench ``fdb_gate_tb``
       checks on the RTL that each bank clock pulses exactly in its ``ce``
       cycles.
   * - R15
     - A gate that stays closed in ``shift`` holds its flops while the chain
       shifts, so the chain loses its pattern. Neither mode times a
       transition of ``scan_en`` or ``test_mode``, and a block left in
       functional mode after a shift runs from the scanned state.
     - medium
     - ``scan_en`` is the gates' test enable, so every gate is open in
       ``shift``. Integration notes state that the chip times the
       transitions of ``scan_en`` and ``test_mode`` and applies a core reset
       after test.
     - ``fdb_gate_tb +test=shift`` (every gate passes every edge, then a
       reset and lookups); ``scripts/scan_shift.sh`` on the final netlist.
   * - R16
     - A group whose enable misses a load. (a) A register loaded by a grant
       in a cycle without a lookup, such as the bank controls, loses a
       write or an initialization if it sits under a lookup-stage gate. (b)
       A queued key's cancel by a CPU write of the same key is a compare in
       a cycle in which its slot is not written. (c) A sweeper merge of a
       hit into the held word comes a cycle after the read. (d) A valid bit
       also loads when it clears behind a bubble, so a gated valid bit would
       answer a lookup twice.
     - high
     - An enable is high in every cycle in which one of its registers
       loads. A register that a same-cycle compare, grant or input can load
       takes the state flop that covers that window, or stays free. Valid
       bits, grants, the background bank controls and the AXI channel
       registers stay free.
     - All runs of the released bench; ``fdb_gate_tb +test=activity``
       (every gate opens at least once); mutants on the enables.
   * - R17
     - A gate that never closes costs power and shows nowhere else. The
       lowest free pending CAM entry's gate is open whenever that entry is
       free, so entry 0's is open all through an idle period.
     - low
     - Entry 0 and the sensor sampling gate, which opens with the divider
       once in 16 cycles, are the only gates allowed to run in idle.
     - ``fdb_gate_tb +test=idle_cases`` (no other gate pulses in an idle
       window).
   * - R18
     - A two-port macro's ``rclk`` and ``wclk`` come from two gates. A hit
       check may read the hit and stale word that a bit write writes in the
       same cycle, and the model returns the old word only while both
       clocks rise together. A bank whose clock stopped holds ``rdata``,
       where a running clock left it undefined.
     - medium
     - Both gates of a macro hang on one clock net side by side. No unit
       reads ``rdata`` after a cycle without an access.
     - ``fdb_gate_tb`` (each macro clock pulses exactly in its enable
       cycles); the arrivals of both pins in the flow's clock report;
       ``scripts/xcheck.sh``.
   * - R19
     - The plan's power figures could not be rebuilt: it counted 22 memory
       gates where there are 20 on 22 pins, gave no hit and stale duty, and
       left out the gates' own power.
     - low
     - The plan gives every duty at both loads and the gates' cost, and the
       aims still follow.
     - runs/power_01.rst; sign-off ``power`` and ``make power-load`` on the
       final database.
   * - R20
     - A patch finds the spares it needs too far away. Its new nets then cost
       more than the path's slack, or it needs a buffer that it cannot have.
       With the first cluster contents, tried on release 1.2's placement, a
       patch of the worked size had to reach a second or third cluster, up
       to 94 um away.
     - medium
     - Each grid cluster holds one worked patch of every kind it uses, on a
       60 um grid over the registers. The *k*-th nearest spare of each kind
       must lie within 50 um of 95% of the registers and of the patch's ends,
       and within 100 um of every register.
     - ``scripts/check_spare_reach.py`` in CI on the placed database
       (``make check-spares``) and in ``make signoff`` on the final one
       (``make check-spares-final``). It fails on
       release 1.2's placement, which has no spares.
   * - R21
     - A spare flop that a patch takes is unclocked, unbalanced or never
       shift-tested. A flop off the tree needs a new clock branch, which is a
       base-layer change, and one off the chains hides a stuck pin.
     - medium
     - Spare flops are sinks of the ``clk`` tree and members of the chains,
       with ``D`` tied low.
     - ``scripts/scan_shift.sh`` through every chain of the final netlist;
       ``scripts/check_clocks.tcl`` and signoff ``clocks`` (spread and slew
       with the spare flops as sinks).
   * - R22
     - Repair or the tree builder sizes, buffers or removes a spare, or a
       spare is left without supply. The first place run with spares stopped
       on ``spare_g02_01w_HB1xp67_0/VDD`` unconnected, because
       ``global_connect`` passes over ``dont_touch`` cells.
     - medium
     - Gates, ties and the gates' tie nets are ``dont_touch``, set after
       ``global_connect``. Flops stay free, since a ``dont_touch`` sink stops
       the tree builder.
     - The place stage's supply pin check; ``scripts/check_layout.py``
       (spares kept: every placed spare present, of its kind, inputs on a
       spare tie, gate outputs open) in ``make signoff``.
   * - R23
     - Routing a metal-only change moves other wires. On this die an ECO's
       track assignment took the whole die (eco_01), routing among kept wires
       reached 1.28 million markers (route_06), and a whole-die reroute moved
       setup by about 15 ps (route_07), which threshold swaps recovered, and a
       metal-only change may not use them.
     - high
     - Every unchanged net is made special with its wires in a scratch
       session read from the DEF, only the changed nets are routed, and their
       wiring is spliced into the patched DEF.
     - runs/metal_01.rst: the comparison of every other net with the
       start, markers, antennas, timing, and sign-off's ``frozen`` check.
   * - R24
     - The worked patch's gate loads the block's worst paths (``l6_key``
       into the duplicate filter, +17.7 ps at release 1.1), or it needs
       cells that its ends do not have.
     - medium
     - The stage is chosen from the final database's slack, and each end
       of the patch has a cluster with twice its cells.
     - ``scripts/patch_slack.tcl`` (``make patch-slack``) on the final
       database; the end figures of ``scripts/check_spare_reach.py``.
   * - R25
     - Seven or more keys repeat at line rate on one bank. A retained lookup
       was replaced in any refused cycle with no user in flight, which comes
       just before its key returns, so no retained result was ever used. A
       CPU read of that bank ended with SLVERR after CPU_TIMEOUT, and a
       sweeper candidate there was skipped.
     - high
     - Rule 7: the retained lookup is kept while its key comes back, and is
       replaced only when it is stale or at the start of a new wait that it
       has not served.
     - ``fault_cases`` part 1: 5 to 16 keys, a CPU read and the sweeper.
   * - R26
     - A reset pin falls in a cycle with ``aclken`` low. The AXI slave took
       the synchronized reset only at the AXI edge after the one at which it
       could act, so its ready outputs were still high in the third cycle,
       with the core already in reset, and a write was taken there.
     - medium
     - A second synchronizer of each pin whose second flop loads at AXI
       edges gates the port's ready and valid outputs (Resets).
     - ``fault_cases`` part 2, both pins in both ``aclken`` phases; the AXI
       protocol check of every run from the third cycle.
   * - R27
     - A reset pin falls within a flop's resolution window of a ``clk``
       edge, and the two synchronizers of that pin see it a cycle apart.
       When the port's copy is the later one and the cycle in which the
       core enters the reset has ``aclken`` low, the port can take one
       transfer in that cycle.
     - medium
     - None. One first flop for both copies would feed two flops, which a
       synchronizer must not do, and the AXI edge before the entry comes
       before the second flop of the core's synchronizer has settled.
     - Not simulated (needs a metastable first flop).
   * - R28
     - Two new keys share their only empty bucket, or a slot fills after the
       lookup read it. A pending insert answered lookups from its
       allocation, before it held a slot that no other writer could take,
       so a key that had hit from the pending inserts later failed as bucket
       full and missed.
     - high
     - Rules 1 to 3: a pending insert is seen only once it holds a slot
       known to be empty. A learn queued into an empty queue takes such a
       slot as it leaves the queue, from its lookup's read and the table
       writes since, which keeps the learn latency.
     - ``fault_cases`` part 3 (spacings 1 to 11, 20 crowds of keys); the
       message model's learning part, and its replay with
       ``ANSWER_FROM_ALLOCATION``.
   * - R29
     - A CAM entry in its claim cycle compared its slot id, still that of
       its previous insert (unknown after power-up), with another insert's
       verify data, and acted on it: an unverified write over a CPU entry,
       a wrong bucket full, or an unknown state spreading to the outputs.
     - high
     - Every registered compare with an entry field is made only in a state
       in which the field is loaded.
     - ``fault_cases`` part 4 (48 attempts); ``scripts/xcheck.sh``.
   * - R30
     - An insert that takes its slot as it leaves the queue can be written
       and freed before a lookup that missed it reaches its learn decision
       in L6, so the key is learned twice.
     - medium
     - The insert's write is offered from its fourth cycle in the slot.
     - ``ordering`` (R1 timing); the cycle model's learning part.
   * - R31
     - A CPU write reaches the slot that a pending insert holds, after
       lookups have hit the key from the pending insert.
     - medium
     - The CPU write overwrites the pending key as it would overwrite the
       entry (Interface, Where requests meet), and the insert is dropped.
     - ``fault_cases`` part 4, a valid and an invalid CPU write at 29
       offsets around a learn; the message model's learning part.
   * - R32
     - Two learns share their only empty bucket. The first claims it and
       its verify read is granted, and the second leaves the queue in the
       next cycle and takes the slot at once, because the claim shows only
       in that cycle's ``claim_done`` and is not yet a reservation. Both
       write the slot and the first key is lost.
     - high
     - The engine registers, with each claim request, the way whose held
       bucket equals the queue head's, and the allocation leaves that way
       out when the claim was granted.
     - ``fault_cases`` part 5.
   * - R33
     - A stream of new keys reads one bank of one way in every cycle. A
       learn that takes its slot as it leaves the queue took the
       least-loaded way whatever its bank, and its write then waited for
       that bank. The way's occupancy never rose, so every insert took a
       slot there, the CAM and then the queue filled and learns dropped.
     - high
     - The allocation takes a way whose bank was free the cycle before, and
       the head waits in the queue for up to three cycles when none was. A
       head whose free ways' banks were all busy for those three cycles
       still takes one of them, and its write waits for as long as the
       stream holds that bank.
     - ``fault_cases`` part 6.
