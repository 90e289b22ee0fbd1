Release 1.3 with the mended RTL, first run
==========================================

Route_15 is ``make signoff`` with ``RECORD=1`` from an empty clone of commit
db1ebe7, with an empty ``build/`` and ``HOME``, on 15 cores (stages on 4
threads). It is release 1.3's RTL (the four mends of Design review R25 to
R31) with the spare cells at placement. It was stopped at the start of its
detailed route, since global route ended 436.5 ps short of setup.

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

Still open
----------

The delay cells on setup paths and the clone enable net are to be mended
before the next run: the stage's setup repair should not take delay cells,
and the hold repair should put its delay on the branch to the flop that needs
it. The route, ECO, swap, final, GDS, sign-off and own checks of release 1.3
have not run.
