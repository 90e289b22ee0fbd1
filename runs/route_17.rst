Release 1.4, allocation mends
=============================

Route_17 is ``make signoff`` with ``RECORD=1`` from an empty clone of commit
8d1eb7a, with an empty ``build/`` and ``HOME``, on 15 cores (stages on 4
threads, the detailed routes on 12). Its RTL mends two faults of release
1.3's exact allocation, the slot decision of a learn queued into an empty
queue (doc/design_review.rst, R32 and R33). Two earlier starts were stopped
after global route, route_17a from an empty clone of 895deba and route_17b
from one of a3bc7d2.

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

Stages
------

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

ECO and swap
------------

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

Port registers at the leaf level
--------------------------------

Commit c4cbd2d adds a ``ports`` stage between the swap and the fill. It
finds the port registers by walking from each data port through buffers,
inverters and hold cells, and moves each one that the tree hung on a buffer
above the leaves onto the nearest leaf buffer that the same buffer drives.
It then removes the wires of the two clock nets and routes them again among
the kept wires. On route_17's swap database it found 1,209 port registers
and two such registers::

    pt_out_data\[511\]$_DFF_P_: from clkbuf_6_61__f_clk to clkbuf_leaf_263_clk, 9.4 um away
    reg_wr_addr\[7\]$_DFFE_PP_: from clkbuf_split_9 to clkbuf_leaf_155_clk, 21.0 um away

Their hold at FF before the move, on the flow's extraction, was +59.1 and
+39.1 ps, and the leaf buffers add about 15 ps there.

The stage has not finished a run. The detailed router goes over the whole
die even for two nets. Its first run passed the first iteration with 261
violations and stopped 22 minutes in, in the second, with DRT-1231 at
``u_way_4.u_decode.raw[66]/SE`` on a scan enable net it had not touched.
Commit 24da344 routes that net again as well (``PORTS_REROUTE_PINS``) and
retries on the same error. That run ended its first iteration with 271
violations and was stopped at 50% of the second (264 violations), 27
minutes in, because the session had no time left for it and the sign-off
after it.

Still open
----------

- Release 1.4 is not signed off. The port skew at SS in func fails by 5.2
  ps on route_17's database, and the ``ports`` stage that moves the register
  has not completed. The next run is the ``ports`` stage on route_17's swap
  database (``make signoff RECORD=1`` in the same clone keeps every earlier
  stage by its key), then sign-off, the own checks, ``make power-load``,
  the layout picture and the spare map.
- Whether the router converges among the kept wires is not known. If it
  does not, the fallback is the ECO stage's way, every signal wire removed
  and routed again, which cost 50 minutes here and moved setup by 49 ps.
- Setup margin after the swap is +0.6 ps at SS on sign-off's extraction.
