Scan enable tree, plain synchronizer stages, route margins
==========================================================

Run ``route_06`` is ``make signoff`` on a clean clone of commit 7a94e5f,
with an empty ``build/`` and an empty ``HOME``, on 4 threads and the
detailed route on 12. The stages through the route stage ran once, from
16:21 to 18:41. Three later starts in the same checkout each kept those
stages by their keys:

* The ECO stage's second detailed route went over the whole die among the
  kept wires of every other net and reached 1,283,305 markers and 41.5 GB
  at 30% of its first pass. It was stopped, and commit cdbcbd9 makes the
  ECO stage report the misses of the routed database and leave them to
  sign-off unless ``ECO_REROUTE`` is set.
* The GDS step then stopped on ``FLOW_HOME: unbound variable``, since the
  run's environment held only ``HOME`` and ``PATH``. Commit ae699f5 exports
  it from the Makefile, and the run went on in the machine's environment
  with the empty ``HOME``.
* The whole sign-off run (``route_06a``) then failed routing, DRC and LVS on
  31,252 V1 enclosure markers and thousands of corner spacings, with 0
  router markers in the flow. The ECO stage had written its copy of the
  database after extraction, which drops the router's patches (sign-off's
  note: "no wire has a patch"). Commit 7207e45 writes it before extraction,
  and ECO, fill, final, GDS and sign-off ran again (``route_06b``), with
  ``RECORD=1``.

The commits pulled into the checkout during the run changed only the ECO
stage, the views, the layout picture, the Makefile's exports, documents and
the pending rows, so every stage up to the route stage is that of commit
7a94e5f.

Changes against route_05
------------------------

Each change answers a class of route_05's misses:

* **Scan enable.** route_05 had 142 slew misses at SS, 82 of them on SE
  pins at the end of long buffered runs that ``repair_design`` had made on
  one net of 9,831 loads. The stitch stage now builds the tree by region:
  the loads are halved along the longer side to groups of at most 32, each
  group gets a BUFx4 at its centre, and the buffers are grouped four at a
  time under BUFx12f trunks up to a root beside the port (684 buffers in 7
  levels, 18 more from ``repair_design``).
* **Resets in shift.** The synchronizers' first stages were scan flops off
  the chains with SI following D, and the flow held the resets false for
  hold as func does, so no repair saw the 40 ps miss that sign-off's shift
  mode found. The first stages are now plain flops, and constraints/flow.sdc
  times the resets for hold as shift does. flow/hold.tcl puts a delay cell at
  each pin that ``repair_timing`` leaves within the margin. In route_06 the
  repair itself mended them (9 hold buffers), and the delay-cell pass found
  nothing left.
* **Clock slew.** The 7 pins over 60 ps at TT were the far flops of one leaf
  cluster, ``clkbuf_leaf_93_clk``, a BUFx16f at x = 72.6 um driving flops
  from 68 to 98 um. Clusters now span 20 um instead of 30.
* **Setup and slew after routing.** The route stage repairs with 30 ps of
  setup margin and 20% of slew and capacitance margin, against 0 ps and
  10% in route_05.

Flow figures
------------

=====================================  ==============  ==============
figure                                 route_05        route_06
=====================================  ==============  ==============
clock arrival spread at CTS, slow      \-              33.8 ps
global route, first round              -118.6 ps       -143.6 ps
global route, at the end               -7.8 ps         +0.2 ps
global route stage time                1,146 s         984 s
route stage repair                     103 buffers     300 buffers on 200 nets, 78 for setup, 9 for hold
detailed route markers by iteration    21,285 to 0     30,628, 5,804, 4,913, 176, 1, 1, 0
detailed route stage time              5,029 s         5,878 s
ECO stage, extraction                  \-              setup -17.9 ps, 18 slew misses, 0 hold misses
=====================================  ==============  ==============

The route stage's setup repair could not reach its 30 ps margin (RSZ-0062)
on the learn queue's duplicate filter, and the extraction of the routed
database read -17.9 ps there, as sign-off did.

Sign-off
--------

The whole run on route_06b ended in::

   SIGNOFF OPEN hearne_fdb (not signed off): 25 passed; open: slack, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Routing (0 violations, 0 opens, 0 shorts), DRC (0 violations beyond 119,108
markers of the rules that stock blocks break too) and LVS pass on route_06b,
and runs/signoff.csv was renewed from it. Its timing, power and IR figures
equal route_06a's, whose database differed only in the router's patches:



=================  ==============  ==============  ==============
slack (ps)         SS              TT              FF
=================  ==============  ==============  ==============
setup, func        -17.9           +125.5          +176.1
hold, func         +14.0           +14.0           +3.1
setup, shift       +448.1          +457.9          +464.4
hold, shift        +14.0           +14.0           +3.1
=================  ==============  ==============  ==============

* Setup misses on one endpoint at SS: ``l6_key[9]`` to
  ``u_learn_queue.decide_duplicate`` through the pending CAM's full-key
  compare (AO221, OR4, three OR5, OA211, AND5, AND4). route_05 missed on 11
  endpoints of this path and the CAM's own result.
* Hold in shift passes: the four reset pins of route_05 are met, and the
  worst hold in both modes is a port path at FF (``pt_in_data[101]`` into the
  pass-through, +3.1 ps).
* Slew: 7 pins at SS (worst 0.3326 ns against 0.32 ns) and 11 at FF (worst
  0.3253 ns), none on the scan enable tree. route_05 had 142 and 181.
* Clock slew: 24.9 ps at TT on the worst of 9,843 pins, against 60 ps
  (route_05: 63.9 ps). Port skew 24.9 ps at SS against 42 ps.
* IR drop: VDD 1.94%, VSS 2.69%, ``VDD_TS`` 0.047%, against 3%.
* Power 159.4 mW on the workload at TT.
* Cells: 68,224 placed, 1,013 of them SLVT (1.5%), utilization 57.7%.

Own checks on route_06b: feed points, sensor rail, scan shift through all 16
chains (``ts_clk`` every 16 cycles), layout (SLVT 1.5%, sensor 0.05 um from
the centre, no cell in its halo, no wire over it on M1 to M7), clocks at SS
(insertion 364.3 ps, spread 52.3 ps, alarm path 51.9 ps through one
buffer) and FF, four-state reset, pin order (513 of 513 pass-through pairs
at one height on one layer, 133 of 133 lookup pins in the south band) and
the hand-off views (16 of 16) all passed.

The sensor in both modes
------------------------

Sign-off times the sensor's generated clock and interface in both modes.
Its shift reports (SS) hold the ``ts_clk`` paths into the sensor and the
alarm's bound::

   sensor_en$_DFF_P_ -> u_sensor (ts_clk), hold                  0.1357 slack (MET)
   u_sensor/ALARM -> ts_alarm, max_delay 500 ps                  0.4481 slack (MET)
   u_sensor/ALARM -> u_sensor_if.u_alarm_sync.stage1_q, 500 ps   0.4852 slack (MET)

The sensor's outputs into the ``clk`` registers are not among the reports'
worst paths, so we timed them on the closing database with sign-off's SS
extraction and each mode's constraints (``report_checks -from`` and
``-to`` the sensor's pins, SS libraries):

=======================================  ==============  ==============
path (SS)                                func            shift
=======================================  ==============  ==============
into the sensor, setup (TRIM[3])         +12,983.0 ps    +63,543.0 ps
into the sensor, hold (EN)               +135.7 ps       +135.7 ps
out of the sensor, setup (ts_temp[4])    +2,050.3 ps     +2,690.3 ps
out of the sensor, hold (ts_droop[3])    +38,820.8 ps    +1,020.8 ps
ALARM to ts_alarm, 500 ps bound          +448.1 ps       +448.1 ps
=======================================  ==============  ==============

Hand-off and release
--------------------

``make check-views`` on route_06b's views (``scripts/check_views.py``)::

   PASS  LEF size                               319.032 x 189.270 um, CLASS BLOCK (die 319.032 x 189.270 um)
   PASS  LEF pins match netlist ports           1318 LEF signal pins (712 input, 606 output), 1318 netlist ports
   PASS  LEF obstructions cover M1..M7          7 of 7 layers obstructed over the whole outline
   PASS  LEF supply pins on M8/M9               VDD M9 x23, VSS M9 x23, VDD_TS M9 x2
   PASS  lkp_* setup, slow model                worst -37.8 ps at lkp_valid + 322.3 ps insertion = 284.5 ps against 355 ps (840 - 25 - 460 ps budget), margin 70.5 ps (98 inputs)
   PASS  rsp_* clock-to-output, slow model      worst 499.2 ps at rsp_valid (4 fF) - 259.2 ps insertion = 240.0 ps against 355 ps (840 - 25 - 460 ps budget), margin 115.0 ps (34 outputs)
   check_views: passed all 16

``signoff run signoff/hearne_fdb.toml --release`` on the same database::

   SIGNOFF FAIL hearne_fdb (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

What is still open
------------------

* Setup at SS, -17.9 ps on one endpoint. Three attempts have not closed
  it: a route stage repair to 0 ps (route_05, -19.5 ps), one with a 30 ps
  margin that the repair could not reach (route_06), and the ECO repair on
  the routed extraction (+15.1 ps on route_05's database in eco_01, +11.9
  ps here, both on the estimate of the changed nets), whose second detailed
  route could not be run among the kept wires.
* Slew on 7 pins at SS and 11 at FF. Their repair is the same ECO.
* The whole-die second route of the ECO stage (``ECO_REROUTE = 1``) is
  written but was not part of this run.

route_07 (runs/route_07.rst) ran that whole-die route on this database.
