Release 1.4, allocation mends
=============================

Route_17 is ``make signoff`` with ``RECORD=1`` from an empty clone of commit
8d1eb7a, with an empty ``build/`` and ``HOME``, on 15 cores (stages on 4
threads, the detailed routes on 12). Its RTL mends two faults of release
1.3's exact allocation, the slot decision of a learn queued into an empty
queue (doc/design_review.rst, R32 and R33). Two earlier starts were stopped
after global route, route_17a from an empty clone of 895deba and route_17b
from one of a3bc7d2. Its first sign-off failed on port skew; the ECO stage
and every stage after it then ran twice more in the same clone, at commits
760848b and 5360905, with the earlier stages kept by their keys, and the
third sign-off passed (below).

The mends
---------

The allocation missed a verify-read claim granted in the cycle just before
it, since such a claim shows only in that cycle's ``claim_done`` and is not
yet a reservation. With each claim request the engine now registers which
way's held bucket equals the head's, and leaves that way out when the claim
was granted. The allocation also took the least-loaded exact way whatever
its bank, so a stream reading one bank in every cycle gathered every insert
on that bank. It now takes a way whose bank was free in the cycle before,
and the head waits in the queue for up to three cycles when none was.

Route_17a's global route read -102.4 ps at SS, from ``head_loaded`` to the
fresh head's ``fresh_filled``. The bank wait had lengthened ``head_pop``,
and ``fresh_push``, which follows it, loaded ``head_index``,
``fresh_filled`` and ``fresh_settled`` across the queue and the CAM, with
150 ps of wire on that one net. Commit e6717a6 keeps each pushed request's
buckets for a cycle and loads the tracking from that copy through a
registered ``fresh_load``. The head is read from the memory two cycles
later at the earliest, so nothing reads the tracking before it is loaded.
Route_17b, with that change, read -29.9 ps at global route. CI on its
commit then failed the four-state check, because Icarus could not
elaborate the head's bank select, and 8d1eb7a moves that select into a
combinational block. The netlist changed with it, so route_17 started again
from synthesis.

Only the bench was run on these changes (doc/testplan.rst). The whole bench
passes, 12 of 12 runs, with the insert interval at 2.77 cycles (3.08 in
release 1.3).

Stages, first pass
------------------

=============  ===========  ===========  ===========  ==================================
stage          route_17a    route_17b    route_17     figures of route_17
=============  ===========  ===========  ===========  ==================================
synth          50 s         54 s         49 s         60,720 cells, 55,805 logic
                                                      (release 1.3: 60,421 and 55,497)
place          543 s        608 s        642 s        logic 63,569 cells, 997 spares and
                                                      ties; utilization 57.2%; setup
                                                      -5.8 ps (route_17a -9.5, route_17b
                                                      -26.6), hold +8.8 ps
stitch                                   36 s         10,359 flops on chains
cts            346 s        350 s        303 s        setup +4.3 ps at SS (+4.5, +1.7),
                                                      gating +14.1 ps
groute                                   1,095 s      overflow 0; routed estimate -113.3,
                                                      -89.4 and -29.4 ps in its three
                                                      rounds; after repair -22.3 ps at
                                                      SS, TNS -1,199.2 ps (route_17a
                                                      -102.4, route_17b -29.9)
route                                    3,172 s      0 router markers, 0 antenna
                                                      violations; routed extraction
                                                      -23.8 ps, TNS -112.6 ps
eco                                      3,610 s      3 slew misses; repair +1.4 ps, 359
                                                      new cells, 116 moved or resized,
                                                      947 nets; after the second route
                                                      -47.8 ps, 0 markers, 0 antenna
                                                      violations
swap                                     211 s        133 swaps to SLVT, 6 back for hold;
                                                      +0.6 ps
final                                    125 s        +0.6 ps at SS; 70,156 logic cells,
                                                      1,708 SLVT
ts_hold                                  80 s         ``ts_clk`` hold at FF alone +14.9 ps
sign-off                                 1,050 s      SIGNOFF FAIL, port skew (below)
=============  ===========  ===========  ===========  ==================================

Global route
------------

Route_17's worst path after global route runs from a CAM entry's state
through the free-entry pick and the allocation to the key registers of the
entries (-22.3 ps), where one buffer drives 57 loads. The hit-and-stale
unit's read into ``place_id`` follows at -18.9 ps. Neither changed in the
mends. In route_17b the exact allocation's worst path, from ``head_loaded``
to the claim slot's ``conflict_q``, read -14.4 ps, behind the claim grant
from ``revoke`` (-29.9 ps).

ECO and swap, first pass
------------------------

The ECO's repair reached +1.4 ps on its estimate, and its second route read
-47.8 ps on the new extraction: the CAM's reclaim read-out into the insert
engine's key register, where a ``BUFx2`` drove 15 loads over a long wire
(161.6 ps) after the reroute. The swap stage took it to +0.6 ps with 133
cells moved to SLVT.

First sign-off
--------------

``make signoff`` printed ``SIGNOFF FAIL hearne_fdb (not signed off): 26
passed; failed: clocks``. The one failed item was the port skew in mode
func at SS::

    fail port_skew/func/SS/clk: 0.047185 ns (at most 0.042), pt_out_data[511]$_DFF_P_/CLK at 0.2514, mean 0.2985; 1 of 1358 port registers over

The tree builder had hung ``pt_out_data[511]`` straight on
``clkbuf_6_61__f_clk``, beside the leaf buffers that the same buffer
drives, so its clock came about 60 ps ahead of its neighbours on the flow's
extraction. The own checks that followed passed, 10 of 10. Every other
figure of that run passed: setup +0.6 ps at SS on
sign-off's own extraction, hold +5.8 ps, power 116.47 mW, coverage 99.4%
and 97.9%, mutants 28 of 30 and 16 of 20 with survivors 92, 94, 100 and 103
and mutant 96 set aside, as in CI.

A ports stage that did not converge
----------------------------------

Commits c4cbd2d to 24da344 added a ``ports`` stage between the swap and the
fill. It found the port registers by walking from each data port through
buffers, inverters and hold cells, and moved each one that the tree hung on
a buffer above the leaves onto the nearest leaf buffer that the same buffer
drives. On route_17's swap database it found 1,209 port registers and two
such registers::

    pt_out_data\[511\]$_DFF_P_: from clkbuf_6_61__f_clk to clkbuf_leaf_263_clk, 9.4 um away
    reg_wr_addr\[7\]$_DFFE_PP_: from clkbuf_split_9 to clkbuf_leaf_155_clk, 21.0 um away

Their hold at FF before the move, on the flow's extraction, was +59.1 and
+39.1 ps, and the leaf buffers add about 15 ps there. The stage then removed
the wires of the two clock nets and routed them among the kept wires, and
the detailed router went over the whole die for them, 16 minutes an
iteration. Its first run stopped 22 minutes in, in the second iteration,
with DRT-1231 at ``u_way_4.u_decode.raw[66]/SE`` on a scan enable net it
had not touched. With that net routed again as well, the second run ended
its first iteration with 271 violations (252 of them metal spacing on M1
and M2) and was stopped at 50% of the second, with 264. The stage was
removed in commit ec65a72; it can be read at 24da344.

Second sign-off: the moves in the ECO stage
-------------------------------------------

Commits ec65a72 and 760848b move the port registers in the ECO stage
(flow/eco_clock.tcl), before its extraction and with both clock nets'
wires removed, since a pin moved under read parasitics stopped the repair
with EST-0104. A move makes the stage remove every signal wire and route
the die again, which it did here anyway for its repair. ``make signoff``
with ``RECORD=1`` in the same clone kept synthesis to detailed route by
their keys and ran the ECO stage again: the same two moves, repair to +1.4
ps, 360 new cells, -52.5 ps after the second route, 0 markers, and +2.3 ps
after 126 swaps. Sign-off printed ``SIGNOFF FAIL hearne_fdb (not signed
off): 26 passed; failed: clocks``. The port skew passed (26.8 ps at SS),
and the clock slew failed::

    slew/func/TT : 60.163 ps (at most 60), u_way_2.way_result[16]$_DFF_P_/CLK; 2 of 10371 pins over

That clock net comes from the clock gate clone
``u_way_2.u_l5_gate.u_icg_leaf_1``, an ``ICGx4`` that drives 16 registers,
14 of them within 2 um of it and ``way_result[16]`` and ``[20]`` 19 um to
its east, over 10.7 fF of wire. The flow's slow-corner extraction of the
final database read 77.2 ps at those two pins; the first sign-off had read
58.7 ps at TT on the same pin, so the second route alone moved it by 1.5
ps. The next registers were the configuration registers behind
``u_regs.u_config_gate.u_icg_leaf_0`` (ICGx2), at 74.7 ps at SS. On the
same wires, the next size read 68.9 and 52.6 ps.

Third sign-off: clock driver sizes
----------------------------------

Commits 90c6dbe and 5360905 give the ECO stage a second clock fix: each
clock gate clone or clock buffer that drives a register clock pin slower
than ``ECO_CLOCK_SLEW_PS`` (71 ps at SS on the stage's extraction, about 55
ps at TT) takes the next size of ``CTS_GATE_SIZES`` or ``CTS_BUFFERS``
before the repair. After a new size the stage estimates again and reads the
extraction over the estimate, since the resizer stopped with EST-0104 on a
size changed under read parasitics. ``make signoff`` with ``RECORD=1`` in
the same clone at 5360905 again kept synthesis to detailed route by their
keys:

=============  ===========  ===============================================
stage          time         figures
=============  ===========  ===============================================
eco            3,682 s      2 port registers moved; 2 clock drivers over
                            71 ps, ``u_way_2.u_l5_gate.u_icg_leaf_1``
                            ICGx4 to ICGx5 (76.7 ps) and
                            ``u_regs.u_config_gate.u_icg_leaf_0`` ICGx2 to
                            ICGx3 (73.9 ps); repair +1.4 ps, 361 new cells,
                            118 moved or resized, 959 nets; after the
                            second route -60.9 ps, TNS -594.2 ps, 0
                            markers, 0 antenna violations
swap           230 s        160 swaps to SLVT, 4 back for hold; +3.5 ps
final          124 s        +3.5 ps at SS; 70,158 logic cells, 1,737 SLVT
ts_hold        84 s         ``ts_clk`` hold at FF alone +15.8 ps, both modes
sign-off       1,038 s      SIGNOFF PASS, 27 passed
=============  ===========  ===============================================

On the final database the slowest register clock pins read 69.6 ps at SS
on the flow's extraction (``ts_trim[1]``, behind the other configuration
clone). Sign-off printed ``SIGNOFF PASS hearne_fdb: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, and
the own checks passed, 11 of 11. Its figures:

- setup +3.5 ps at SS (hit-and-stale register file read data into
  ``place_id``), +127.8 ps at TT, +177.8 ps at FF; shift +434.3 ps;
- hold +24.4 ps at SS, +14.9 ps at TT, +5.7 ps at FF (a scan hop into
  ``u_lookup_front.stage_src_result[63]``);
- clock insertion 361.0 ps and spread 84.5 ps at SS, 241.7 ps at FF; port
  skew 26.7 ps at SS, 21.8 ps at TT, 19.5 ps at FF; clock slew 54.9 ps at
  TT (``u_learn_queue.head_signature[18]``);
- slew 0 pins over, worst 308.1 ps at FF; capacitance 0 pins over;
- IR drop 1.45% on VDD, 1.97% on VSS, 0.047% on ``VDD_TS``;
- power 116.5 mW on the workload;
- 0 router markers, DRC and LVS pass (123,484 markers of the rules that
  stock blocks break too, not judged);
- coverage 99.4% and 98.1%, mutants 30 of 30 and 16 of 20 (one set aside),
  in sign-off's runs with the gate benches;
- views 16 of 16, with ``lkp_*`` setup 295.5 ps and ``rsp_*``
  clock-to-output 240.3 ps against 355 ps in the slow model; spare reach
  63.3 um worst, 38.3 um at the 95th percentile, ends within 15.1 um.

``signoff run signoff/hearne_fdb.toml --release -j 6`` on this database,
in the working checkout at da69d6d, printed ``SIGNOFF PASS hearne_fdb: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
``lock`` 2 of 2 and ``record`` 22 of 22. ``make power-load`` in the same
clone gave 93.3 mW at half load.

The flow was not run again from synthesis at 5360905. No input of the
stages before the ECO changed between 8d1eb7a and 5360905, and each kept
stage's key, a hash of its inputs' content and settings, matched.

Still open
----------

- Setup at SS is +3.5 ps, and the swap stage ended after one round, with no
  cell left to swap on the paths within its 15 ps margin. The worst path is
  the hit-and-stale register file's read into ``place_id``, a typical-only
  macro view.
- Hold at FF is +5.7 ps on a scan hop, and the worst slew 308.1 ps at FF
  against 320 ps.
- The clock driver sizes come after the tree and the placement, so a
  cluster of 20 um can still leave registers at one side of their clone;
  the ECO stage gives the driver a larger size rather than a better place.
