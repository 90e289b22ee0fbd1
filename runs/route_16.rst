Release 1.3, shortened CAM paths
================================

Route_16 is ``make signoff`` with ``RECORD=1`` from an empty clone of commit
89f277e, with an empty ``build/`` and ``HOME``, on 15 cores (stages on 4
threads, the detailed routes on 12). Its RTL is route_15's with three
restructures of the pending CAM and the insert engine that keep the
behaviour (doc/testplan.rst, Equivalence of a restructure). A first start,
route_16a, ran from an empty clone of 0798f65, which held only the first of
them, and was stopped at the start of its detailed route.

The restructures
----------------

===========  ===========================================  =========================
commit       change                                       path it takes apart
===========  ===========================================  =========================
0798f65      the CAM compares the reservations with both  ``claim_done`` to
             indices that the claim slot may hold next    ``conflict_q``, route_15's
             cycle; the slot's move selects between the   global route, -41.9 ps
             two results
89f277e      the CAM registers its eight lookup matches   ``tw_q_requester`` to
             and reads ``cam_hit`` and ``cam_result``     ``cam_result``, route_16a's
             from them in the next cycle                  global route, -44.7 ps
89f277e      separate read-outs for the reclaim entry     CAM state to the engine's
             and the write candidate                      key stage, route_16a,
                                                          -38.4 ps
===========  ===========================================  =========================

``scripts/rtl_equiv.sh`` proved 0798f65 equal to 76cf060 register by
register, and the read-out split of 89f277e equal to 0313843. The registered
matches move the answer into other registers, so for them only the bench was
run (12 of 12 runs pass, insert interval 3.08 cycles, the same as before).

Stages
------

=============  ===========  ============  ===========================================
stage          route_16a    route_16      figures of route_16
=============  ===========  ============  ===========================================
synth          59 s         69 s          60,421 cells, 55,497 logic (route_16a:
                                          60,253 and 55,467; route_15: 59,524 and
                                          54,917)
place          644 s        695 s         logic 63,001 cells, 997 spares and ties;
                                          utilization 57.0%; setup WNS +8.2 ps
                                          (route_16a +7.8, route_15 -4.6), hold
                                          +9.0 ps
stitch         33 s         43 s          10,260 flops on chains
cts            409 s        357 s         setup +3.2 ps at SS (route_16a +2.1),
                                          gating +24.5 ps
groute         1,150 s      1,188 s       overflow 0; routed estimate -185.5,
                                          -67.5 and -29.7 ps in its three rounds;
                                          after repair -55.6 ps at SS, TNS -851.3
                                          ps (route_16a: -44.7 and -2,983.1 ps)
=============  ===========  ============  ===========================================

Global route
------------

Route_16a's worst paths after global route were the two CAM paths in the
table above (-44.7 and -38.4 ps, TNS -2,983.1 ps), and both left route_16's.
Its worst are now the table write word into the banks of ways 2 and 3
(``tw_q_entry`` through four placement buffers to a macro's ``wd_in``,
-55.6 ps), the fresh queue head's exact allocation into a CAM entry's state
(``fresh_valid``, -35.6 ps), a counter increment in the register file
(-28.6 ps) and ``aclken`` into the AXI slave (-27.8 ps). The first is wire:
a ``BUFx2`` drives 18.7 fF over a long route in 279.2 ps.

In each of the stage's three rounds the repair reached +10.5 ps on its own
estimate, and the next round's routed estimate found other paths short by
30 to 68 ps. The table write path appeared only after the last round's
hold repair and reroute. The run went on to the detailed route, with the
ECO's repair on the routed extraction and the swap stage to take these
paths.
