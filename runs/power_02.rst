Release 1.2: power after the clock gates, and its sign-off
==========================================================

Release 1.2 takes 114.52 mW on the workload and 92.08 mW at half load,
against 159.55 and 156.03 mW at release 1.1. Both figures are under the aims
of the plan (120 and 100 mW). The memory clock gates saved what the access
counts predicted, and the register gates about what the plan estimated,
although they stand as 670 clones in the netlist instead of 122 gates.

Runs
----

The database is route_12 (runs/cts_03.rst), carried on by ``make views`` in
the working checkout at commit 87b86c5 through the ECO, swap, fill, final,
GDS and views stages. ``make signoff`` with ``RECORD=1`` then kept every
stage by its key and ran sign-off and the own checks on it. The half load is
``make power-load`` on the same final database. The split is
``scripts/power_split.py`` on each run's ``power/instances.tsv``, as for
release 1.1 (runs/power_01.rst). All power runs are at 0.84 ns and TT, with
sign-off's own extraction.

=============  ===========================================================  ========
run            what ran                                                     time
=============  ===========================================================  ========
ECO            repair on the routed database's extraction, second           6,263 s
               detailed route (12 threads)
swap           threshold swaps on the ECO's extraction                      288 s
final          fill, final report, DEF, netlist and GDS                     195 s
sign-off       ``signoff run signoff/hearne_fdb.toml --record``             1,630 s
own checks     bumps, sensor IR, scan shift, layout, pin order, views,      379 s
               clocks at both corners, X check
half load      ``make power-load``, its power check                         406 s
=============  ===========================================================  ========

The stages before the ECO ran in the same checkout at earlier commits with
the same inputs, so their keys matched. The whole flow was then repeated
from an empty checkout (route_13, below).

Flow
----

The ECO stage found setup -8.5 ps and 27 slew misses on the routed database,
repaired them with 305 new cells, and routed again to 0 markers and 0 antenna
violations. The swap stage made 20 swaps to SLVT for setup and took 2 back
for hold::

  routed       setup WNS    -8.5 ps  TNS    -12.6 ps  hold worst   -33.9 ps
  repaired     setup WNS     2.1 ps  TNS      0.0 ps  hold worst   -34.1 ps
  after ECO    setup WNS    -1.4 ps  TNS     -1.4 ps  hold worst   -34.5 ps
  swapped      setup WNS     2.7 ps  TNS      0.0 ps  hold misses outside ts_clk 0

The flow's worst hold figure is on the ``ts_clk`` sensor paths, which
sign-off, timing one corner at a time, finds met, as at release 1.1.

Sign-off
--------

::

  SIGNOFF PASS hearne_fdb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own check of ``make signoff`` passed (10 passed, 0 failed). At
commit e564a31, ``signoff run signoff/hearne_fdb.toml --release -j 6`` on
the same database, with runs/signoff.csv as committed, printed::

  SIGNOFF PASS hearne_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its ``record`` check compared 22 of 22 figures.

========================  =====================================  =====================================
figure                    release 1.1 (route_09)                 release 1.2 (route_12)
========================  =====================================  =====================================
setup, func               +17.7 ps SS                            +13.3 ps SS, ``claim_done`` to
                                                                 ``u_insert_engine.key_value[31]``
hold, both modes          +3.3 ps FF                             +6.1 ps FF, a pass-through scan hop
clock insertion, SS       363.7 ps                               373.5 ps
clock spread, SS          51.2 ps                                83.7 ps (289.8 to 373.5 ps)
port skew, func SS        24.2 ps                                25.7 ps (limit 42)
clock slew, TT            25.2 ps                                52.5 ps (limit 60)
worst slew, SS            292.5 ps                               299.3 ps (limit 320)
IR drop, VDD and VSS      1.94% and 2.69%                        1.37% and 1.92%
``VDD_TS`` drop           0.047%                                 0.047%
placed cells              68,519                                 66,523
SLVT share                1.9%                                   2.1% (1,388 cells)
cell area                 9,940.0 um2                            9,860.8 um2
wire length               933,378 um                             940,474 um
========================  =====================================  =====================================

The clock slew rose because each clone drives up to 20 register clock pins
from an ``ICGx1`` to ``ICGx5`` output, where a leaf buffer drove them before.
It stays 7.5 ps under the limit, which a later tree change must watch. The
spread after routing is 83.7 ps at SS, against 64.5 ps at the clock tree
stage, so routing and repair widened it by about 19 ps.

Equivalence, gate-level simulation and the structure checks accepted the
690 clock gates of the netlist (670 register clones and 20 macro gates), and
``scripts/scan_shift.sh`` shifted every chain of the final netlist.

Power
-----

==========================  =======  =======  =======  =======
figure, mW                   1.1 W    1.2 W    1.1 H    1.2 H
==========================  =======  =======  =======  =======
``power_mw``                 159.55   114.52   156.03    92.08
``macro_power_mw``           108.64    70.61   108.54    56.95
``clock_power_mw``            11.67    10.41    11.67     9.73
``sequential_power_mw``       19.37    13.98    18.75    10.84
``combinational_power_mw``    19.87    19.52    17.07    14.55
``leakage_power_mw``           2.55     2.56     2.56     2.56
``internal_power_mw``         99.98    56.16    98.60    37.94
``switching_power_mw``        21.72    20.51    19.58    16.28
``workload_ns``             4499.46  4480.98  4151.70  4151.70
``workload_energy_nj``        717.9    513.2    647.8    382.3
==========================  =======  =======  =======  =======

W is the workload (``+test=workload +seed=1``), H the half load
(``tests/fdb_load_tb.sv``, ``+seed=1``). Both power checks passed, with 100%
of the pins annotated. The macro figures include the fixed 35.30 mW of the
requirements in every column.

==============================  ==========  ==========  ==========  ==========
saving, mW                      predicted   measured    predicted   measured
                                W           W           H           H
==============================  ==========  ==========  ==========  ==========
20 memory gates, 22 pins        37.8        38.03       51.8        51.59
register gates (clock and       about 7,    6.65        about 10,   9.85
sequential classes)             less 1.2                less 1.2
==============================  ==========  ==========  ==========  ==========

The memory gates' saving is the prediction of runs/power_01.rst within
0.25 mW at both loads. The register figure is the fall of the clock and
sequential classes together, and it already includes the gates' own power,
since the split counts every ICG cell in the clock class. The 670 register
clones draw 1.96 mW on the workload and 1.36 mW at half load, and the 20
macro gates 0.22 and 0.14 mW (sum of their rows in ``instances.tsv``). The
plan had allowed about 1.2 mW for 142 gates, and the 690 gates draw 2.18 mW
on the workload. The clones also took over the register clock pins from 176
leaf buffers that were removed, and the net saving came out as the plan
estimated.

The clock trunk grew from 2.56 to 3.70 mW, since the tree is built over all
registers before the clones and keeps the feed-net splits. At half load the
combinational class fell by 2.52 mW, against 0.35 mW on the workload. Most
of it is in the eight ways (2.68 to 1.31 mW) and the result merge (1.12 to
0.58 mW), whose stage data now holds in a cycle without a lookup instead of
loading the bubble.

By unit (workload, mW, from the split):

====================  ========  ========  ========  ========  ========
unit                  register     clock     comb.     macro     total
====================  ========  ========  ========  ========  ========
``u_passthrough``        4.458     1.441     7.345     0.000    13.244
``u_lookup_front``       2.971     1.041     4.346     0.000     8.358
``u_hit_stale``          0.567     0.348     0.761     4.672     6.348
``u_learn_queue``        0.857     0.604     1.326     1.943     4.730
eight ways, sum          2.257     1.034     2.370    28.694    34.355
(clock trunk)            0.000     3.698     0.000     0.000     3.698
all                     13.978    10.408    19.526    35.311    79.223
====================  ========  ========  ========  ========  ========

The pass-through is now the largest unit outside the macros, with 13.2 mW
at both loads. It stays on the free clock, because the Interface gives its
output in every cycle whatever its valid bit is, and most of its power is in
the buffers of its 513 long wires.

Repeat from an empty checkout
-----------------------------

Run ``route_13`` ran ``HOME=<empty folder> RECORD=1 make signoff`` in a
fresh clone of f7a0e4a, with an empty ``build/``, on a 15-core machine
(``THREADS`` 4, detailed routes at 12 threads). It took 2 h 58 min from
synthesis to the last own check:

=====================  ========  =====================  ========
stage                  time      stage                  time
=====================  ========  =====================  ========
synthesis              57 s      detailed route         3,350 s
power grid             81 s      ECO, second route      3,773 s
placement              502 s     swap                   177 s
scan stitch            32 s      fill, final, GDS       124 s
clock tree             346 s     sign-off               938 s
global route           876 s     own checks             360 s
useful skew            45 s      floorplan to scan      8 s
=====================  ========  =====================  ========

The global route read setup -4.9 ps, TNS -31.6 ps and fast hold -46.6 ps,
as groute_05 did. The ECO stage printed the figures above (routed -8.5 ps,
after ECO -1.4 ps, 27 slew misses repaired, 305 new cells, 0 markers, 0
antenna violations), and the swap stage again made 20 swaps for setup and 2
back for hold, ending at +2.7 ps. Sign-off printed::

  SIGNOFF PASS hearne_fdb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(``lock`` has nothing to compare in a clone outside the working checkout,
and ``record`` writes rather than compares under ``RECORD=1``). The own
checks ended in 10 passed, 0 failed, and runs/signoff.csv came out
unchanged in every one of its 20 figures: setup +13.262 ps, hold +6.142 ps,
114.523 mW, 9,860.83 um2 of cells and 940,474 um of wire. Port skew in func
at SS read 25.74 ps and clock slew 52.488 ps at TT, as before.
``make power-load`` in the same clone gave 92.08 mW at half load, 56.95 mW
of it in the macros, as above.

``signoff run signoff/hearne_fdb.toml --release -j 6`` on route_13's
database, in the working checkout at f7a0e4a (its ``build/`` pointed at the
clone's), printed::

  SIGNOFF PASS hearne_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``lock`` 3 of 3 and ``record`` 22 of 22 among the passes.

The final DEF of route_12 was not kept on this machine, so the two DEFs
were not compared byte for byte; the equal figures above are what was
compared.

Not done
--------

* Hold at FF on the scan hops was read from sign-off (+6.1 ps on a
  pass-through hop) and not studied further.
* Pending CAM entry 0's gate still runs in idle, as listed in the plan.
