Release 1.3 with the mended RTL, first run
==========================================

Route_15 is ``make signoff`` with ``RECORD=1`` from an empty clone of commit
db1ebe7, with an empty ``build/`` and ``HOME``, on 15 cores (stages on 4
threads). It is release 1.3's RTL (the four mends of Design review R25 to
R31) with the spare cells at placement. It was stopped at the start of its
detailed route, since global route ended 436.5 ps short of setup, and its
clock tree and global route were run again with a repair fix.

An earlier start at c577bad, the first form of the CAM mend, was stopped
after placement at -293.5 ps. Its worst paths ran from the CAM state through
``free_valid``, the compare of the queue head's buckets with the
reservations, the least-loaded select and ``alloc_exact`` into the enables of
the insert engine's key stage (1,080 ps of arrival). Commit db1ebe7 moved
that compare a cycle ahead.

Stages
------

=============  ========  ============================================================
stage          time      figures
=============  ========  ============================================================
synth          65 s      59,524 cells, 54,917 logic (release 1.2: 57,152 and 52,774)
place          640 s     26 clusters, 1,035 spares and ties (122.0 um2); logic 62,385
                         cells; setup WNS -4.6 ps, TNS -4.6 ps, hold +6.6 ps (a scratch
                         placement of the same commit gave the same figures)
stitch         46 s      10,280 flops on chains
cts            373 s     arrivals at SS 270.5 to 341.3 ps; setup +0.3 ps at SS, gating
                         +14.8 ps; hold repair 2,264 endpoints, 1,376 delay cells
groute         2,722 s   overflow 0; routed estimate -266.8, -395.1 and -413.1 ps in
                         its three rounds; after repair setup -436.5 ps at SS, TNS
                         -57,908.4 ps
=============  ========  ============================================================

CI's placement check of the same flow inputs (commit a4d2a42) read the
spares' reach as worst 61.3 um and 95th percentile 36.0 um (limits 100 and
50 um), and at most 20.8 um at the worked patch's ends.

Global route
------------

The worst path after global route runs from ``tw_q_id[11]`` through four
buffers of the placement's repair into the clock gate enable of bank 8
(way 4, bank 0):

.. code-block:: text

     6   11.2  181.7  101.6  646.8 ^ place13785/Y (HB2xp67_ASAP7_75t_SL)
     4    8.5  139.2   89.2  736.0 ^ place13783/Y (HB1xp67_ASAP7_75t_SL)
     5   35.8  596.8  239.9  975.9 ^ place13782/Y (HB2xp67_ASAP7_75t_SL)
     9    7.7   74.5  259.3 1235.2 ^ _098227_/Y (AND4x2_ASAP7_75t_SL)
    ...
               227.0    7.1 1441.9 ^ u_way_4.u_bank_0.u_ram.u_gate.u_icg/ENA
                            -436.5   slack (VIOLATED)

The four buffers were BUFx3 and BUFx2 in the clock tree's database and are
delay cells (``HB1xp67``, ``HB2xp67``) in the global route's. The stage's
repairs turned them into delay cells, and the same path read -19.4 ps on the
routed estimate of the clock tree's database before any repair. Which repair
chose the delay cells has not been found yet. The ``tw_q_id`` net gained new
loads in this RTL (the learn queue's write history and the fresh head's
compare), flop to flop paths that need hold delay at FF, on the net that
also carries the table write into the bank enables. Before any repair, the
routed estimate's worst path was ``l5_valid`` through one inverter into 34
clock gate clones of ``u_result_merge.u_l6_gate`` (104 fF, 862 ps slew,
-266.8 ps), a net that the placement parasitics had read as small.

Repair without the SLVT delay cells
-----------------------------------

The stages open the SLVT cells for setup repair with ``unset_dont_use
*_ASAP7_75t_SL``, and that also opened the SLVT forms of the cells that the
platform bars (its weak and delay cells, ``*xp*``), which the LVT bar had
kept out. Commit 9f43d5e lays the platform's bar again after the SLVT cells
are opened, in the clock tree and global route stages. The clock tree and
global route of the same clone were run again with it (``make groute``):

===========================  ============  ============
figure                       route_15      9f43d5e
===========================  ============  ============
clock tree, setup at SS      +0.3 ps       +0.3 ps
round 1 routed estimate      -266.8 ps     -266.8 ps
round 2 routed estimate      -395.1 ps     -45.2 ps
round 3 routed estimate      -413.1 ps     -45.9 ps
after repair, setup at SS    -436.5 ps     -41.9 ps
after repair, TNS            -57,908.4 ps  -359.0 ps
gating setup at SS           -436.5 ps     +1.2 ps
overflow                     0             0
stage time                   2,722 s       1,498 s
===========================  ============  ============

The worst path is now ``claim_done`` to the claim slot's ``conflict_q``
(-41.9 ps, eight endpoints from -31.9 to -41.9 ps). It passes the claim
slot's index select and the CAM's compare, and the engine's new term for the
allocation of the same cycle joins it at the end. Release 1.2's global route
read -4.9 ps, so this path is to be shortened before the detailed route.

Still open
----------

The ``conflict_q`` path above, then the detailed route, ECO, swap, final,
GDS, sign-off and own checks of release 1.3.
