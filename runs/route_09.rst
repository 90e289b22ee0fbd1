Constraints read after the extraction in the ECO and swap stages
=================================================================

Run ``route_09`` is ``make signoff`` with ``RECORD=1`` in the clean clone of
route_08 (empty ``build/`` and ``HOME`` at its start), on 8 threads and the
detailed routes on 12. The checkout was brought to commit 9c4d8d0, which
changed the ECO, swap, final and views stages, and ``make signoff`` kept the
stages through the route stage by their keys (those of route_08, commit
e3dbd87, whose inputs 9c4d8d0 does not change). The ECO stage ran from 04:45
to 06:02 (4,261 s), then swap, fill, final, GDS and sign-off
(``route_09a``). At 0e59468, which only empties signoff/pending, sign-off
and the own checks ran again on the same database (``route_09b``).

Cause
-----

route_08b's sign-off missed hold at FF by 0.53 ps from ``lkp_valid`` to
``l1_valid``, where the swap stage's session read no hold miss at all. The
port budgets name a reference register, the one whose clock arrival is
nearest the mean (``at_mean_arrival``), and they choose it when the SDC is
read. The ECO, swap and final sessions read the SDC before any parasitics,
so the register was chosen on a timing without wires. Timed again on
route_08b's final database with the flow's extraction:

=====================================  ==================================  ========
session                                reference register                  hold, ps
=====================================  ==================================  ========
sign-off, FF alone                     ``u_learn_queue.free_mask[20][2]``  -0.53
flow, FF alone, SDC after the SPEF     ``u_learn_queue.free_mask[20][2]``  -0.53
flow, both corners, SDC after SPEF     ``u_learn_queue.signature[17][6]``  -0.80
swap stage (both corners, SDC first)   chosen without wires                no miss
=====================================  ==================================  ========

Sign-off's own extraction gave the same -0.53 ps as the flow's. With the
SDC read after the SPEF, the flow's two-corner session reads the path
0.27 ps below sign-off, on the safe side. The change reads the constraints
after the extraction in the ECO, swap and final stages, and after the SPEF
in the views stage's model session (the views' constraint sessions already
did). The earlier stages (clock tree to route) still read them before their
estimates; the ECO stage judges every class again on the extraction.

The new swap stage, run by hand on route_08b's ECO database, then reported
one hold miss before and after its swaps, as sign-off did.

ECO stage
---------

::

   routed       setup WNS   -17.9 ps  TNS    -17.9 ps  hold worst   -54.4 ps
   ECO: setup -17.9 ps, 18 slew and 0 capacitance misses, 0 hold misses outside ts_clk
   repaired     setup WNS    10.1 ps  TNS      0.0 ps  hold worst   -23.9 ps
   ECO: 295 new cells, 230 cells moved or resized, 1254 nets changed
   after ECO    setup WNS    -4.2 ps  TNS     -4.2 ps  hold worst   -24.5 ps

The hold figures are the ``ts_clk`` endpoints, which the two-corner session
reads about 200 ps short (flow/hold.tcl). The setup repair resized 228
cells (208 of them to another threshold flavour) and inserted 14 buffers;
slew repair inserted 196. Detailed routing went 31,489, 6,109, 4,817 and
174 markers down to 0, with 0 antenna violations.

On the path that missed, ``hold20608`` stayed the ``HB4xp67`` delay cell
that the route stage had put there. In route_08 the ECO stage's setup repair
had made it a ``BUFx4`` in SLVT. The two ECO runs started from the same
routed database and differ only in the reference register.

Threshold swaps
---------------

::

   routed       setup WNS    -4.2 ps  TNS     -4.2 ps  hold misses outside ts_clk 0
   round 1: 43 swaps, setup WNS 2.0 ps
   round 7: 6 swaps, setup WNS 17.7 ps
   hold round 1: 2 swaps
   swapped      setup WNS    17.7 ps  TNS      0.0 ps  hold misses outside ts_clk 0

79 cells went to SLVT for setup and 2 back to LVT for hold.

Sign-off
--------

``route_09a`` ended in::

   SIGNOFF FAIL hearne_fdb (not signed off): 26 passed; failed: slack; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

Its only failing items were the two pending hold rows, under which nothing
failed any more ("remove the row"). They were removed (0e59468), and
``route_09b`` read the same database again::

   SIGNOFF PASS hearne_fdb: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

and every own check of ``make signoff`` passed (10 passed, 0 failed).

=================  ==============  ==============
slack (ps)         route_08b       route_09
=================  ==============  ==============
setup func SS      +19.0           +17.7
setup func TT      +133.6          +122.7
setup func FF      +183.9          +173.8
hold func SS       +14.9           +13.6
hold func TT       +13.2           +14.1
hold func FF       -0.5            +3.3
setup shift SS     +447.9          +448.0
=================  ==============  ==============

Shift hold equals func hold at every corner. The worst setup path at SS runs
from ``l6_key[9]`` to ``u_learn_queue.decide_duplicate``. The worst hold at
FF is a scan path, ``u_way_4.syndrome[3]`` to the SI pin of
``u_passthrough.stage1_q[0]``, at +3.3 ps; the next are +6.7, +7.5 and
+7.9 ps. ``lkp_valid`` to ``l1_valid`` is no longer among the ten worst.

* Electrical passes: worst slew 292.5 ps at SS against 320 ps, worst
  capacitance 16.8 fF against 23.04 fF.
* Clocks: port skew 24.2 ps at SS (limit 42 ps), clock slew 25.2 ps at TT
  (limit 60 ps).
* Routing (0 opens, shorts or rule violations), DRC, LVS, IR drop (VDD
  1.94%, VSS 2.69%, ``VDD_TS`` 0.047%), power (159.5 mW), placement and the
  six goals pass.
* Own checks, all passing: feed points, sensor rail, scan shift (16
  chains; ``ts_clk`` 54 rising edges in 873 cycles, every period 16
  cycles), layout (SLVT 1.9%, 1,292 of 68,519 cells; utilization 57.2%),
  clocks (insertion 363.7 ps and spread 51.2 ps at SS, insertion 248.3 ps
  at FF, alarm path 52.0 ps through one buffer), pin order (513 of 513 pairs
  level, 133 of 133 lookup pins in the band), the hand-off views (16 of 16;
  ``lkp_*`` setup 286.8 ps and ``rsp_*`` clock-to-output 254.7 ps against
  355 ps in the slow model) and the four-state reset.

runs/signoff.csv was renewed from route_09b.

Release run
-----------

``signoff run signoff/hearne_fdb.toml --release --out build/release`` on the
same database, in the same clone at a780981 (runs/signoff.csv as renewed and
committed), ran from 06:58 to 07:18 and printed::

   SIGNOFF PASS hearne_fdb: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults

``record`` compared 22 of 22 figures with runs/signoff.csv. ``lock`` has
nothing to compare in a clone that has no locked limits beside it;
``signoff lock`` in the working checkout printed ``LOCK PASS``.

CI
--

``.ci/run`` on a clean clone of a780981 with an empty ``HOME`` ran beside the
release run and ended in 7 passed, 0 failed.

Repeat from an empty checkout
-----------------------------

A second clean clone of 0e59468 (empty ``build/`` and ``HOME``, 8 threads,
``route_10``) ran ``make signoff`` from synthesis to confirm route_09 in one
piece. Its first detailed route was killed by the kernel's out-of-memory
killer at 24 GB, 20% into the first pass, while the release run and CI ran
beside it; it was started again alone and kept the stages before the route
by their keys. Stage times: synthesis 63 s, placement 582 s, clock tree
142 s, global route 738 s, useful skew 51 s, detailed route 3,660 s, ECO
3,348 s. The ECO stage printed the same figures as route_09's, the swap
and final reports were identical, and the final DEF was byte-identical to
route_09's. The whole sign-off run ended in ``SIGNOFF PASS hearne_fdb: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
(28, since the committed runs/signoff.csv now makes ``record`` pass), with
setup +17.7 ps at SS, hold +3.3 ps at FF and 159.55 mW, and the own checks
of ``make signoff`` ended in 10 passed, 0 failed.
