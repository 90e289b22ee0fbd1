Release 1.3 with spare cells, first run
=======================================

Route_14 is ``make signoff`` with ``RECORD=1`` from synthesis in an empty
clone of commit dc56f96, with an empty ``build/`` and ``HOME``, on 15 cores
(the stages on 4 threads, the detailed routes on 12). It is release 1.2's RTL
and constraints with the spare cells of the specification's Engineering
changes put in at placement. At this record the run had passed the detailed
route and was in the ECO stage, so it has no sign-off yet.

An earlier start of the same run, at d708be9 with the first cluster
contents, was stopped at its clock tree once the reach script had shown that
a patch of the worked size would have had to reach a second or third
cluster (up to 94 um away on release 1.2's placement).

Stages
------

=============  ========  ============================================================
stage          time      figures
=============  ========  ============================================================
synth          118 s     57,152 cells, 52,774 logic, as release 1.2
place          960 s     25 clusters, 871 spares and 126 ties (117.5 um2); logic
                         60,083 cells; setup WNS -10.4 ps, TNS -25.7 ps (release 1.2
                         rebuilt: -10.3 and -24.6 ps)
stitch         71 s      9,917 flops on 16 chains (release 1.2: 9,817), 22,010 um of
                         chain wire
cts            700 s     533 clock buffers (498); arrivals at SS 285.3 to 339.7 ps
                         (285.2 to 349.7 ps); setup -15.8 ps, on ``ts_trim[0]`` to
                         ``sensor_trim[0]`` through 8 delay cells of the hold repair
groute         1,980 s   overflow 0; setup -14.7 ps, TNS -81.5 ps (release 1.2: -4.9
                         and -31.6 ps); worst ``slot_held`` to ``conflict_q[7]``
skew           115 s
route          9,200 s   0 router markers, 0 antenna violations; violations by
                         iteration 31,668, 6,291, 5,184, 199, then 0
eco            running   routed extraction -9.7 ps (route_13: -8.5 ps), after
                         repair +2.4 ps (route_13: -1.4 ps), 335 new cells; the
                         second route had 31,804 violations after its first
                         iteration and was in its second at this record
=============  ========  ============================================================

The detailed route took 9,200 s against 3,350 s for route_13. Its
violations fell as in earlier runs (route_02: 34,001, 6,037, 5,191, 278),
and a continuous-integration run shared the machine during its repair and
first iteration, so the spares' share of the longer time is not known.

Global route ended 9.8 ps lower than release 1.2's. Its hold repair, which
loads both corners and so reads ``ts_clk`` hold about 200 ps short, put
delay cells on the ``ts_trim`` to ``sensor_trim`` paths, one of which was the
worst setup path after the tree. The flow's new one-corner check
(``make ts-hold``) times those paths at FF alone, but the repair stages still
act on the two-corner reading.

Checks on the way
-----------------

``scripts/check_spare_reach.py`` passed on the placed database (worst 58.8 um
and 95th percentile 43.1 um, for ``SDFHx1``) and on the routed one. The
worked patch's stage was read on the routed database (``make patch-slack``
with ``PATCH_ODB`` set to it and ``PATCH_SPEF=extract``), as the
specification gives under Metal-only changes. The routing trial of a
metal-only change ran on the same database (runs/metal_01.rst).

Still open
----------

The ECO stage, swap, fill, final, GDS, sign-off, the own checks, the
``ts-hold`` stage on the final database, the half load, the spares' power
and the spare cell map from the final database.
