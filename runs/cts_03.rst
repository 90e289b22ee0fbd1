Register clock gates cloned at the leaf level
=============================================

Runs ``cts_03a`` to ``cts_03i`` build the clock tree stage of release 1.2 on
the placed and stitched database of the gated RTL (5798e3b; the RTL has not
changed since), the same database as ``cts_02b``, on 4 threads. Figures use
placement parasitics; setup and hold are those that the stage reports after
its timing repair.

Method
------

In ``cts_02b`` the tree builder took the 122 register gates' clock pins for
macro pins and balanced their subtrees only coarsely against the free
registers (spread about 112 ps). The stage now takes every register gate out
before the tree is built and puts its registers on ``clk``, so the tree is
built over all 9,824 registers as if none were gated. Once it stands, the
registers of each gate are grouped by the net that feeds their leaf buffers
and cut into groups of at most 20 registers within 25 um. Each group gets a
clone of its gate on that feed net, at the centre of its registers, with the
gate's enable and the nearest leaf of the scan enable tree as its test enable.
Leaf buffers left without loads are removed.

Trials
------

=====  ==============================================  ========================
run    change                                          result
=====  ==============================================  ========================
03a    one clone per leaf buffer and gate              1,420 clones; stopped
                                                       by a script error
                                                       before sizing
03b    one clone per feed net and gate (670 clones),   sizing had not ended
       sized one clone at a time, a timing update      its first pass after
       a trial                                         13 minutes
03c    all clones timed at each size, ``ICGx2`` to     registers 288.1 to
       ``ICGx8DC``, one update a size                  426.9 ps, gated 291.4
                                                       to 439.2 ps at SS
03d    feed nets split where their registers came      52 of 66 feed nets kept
       late, then four rounds that step a clone one    "late": the clones were
       size up or down                                 still the netlist's
                                                       ``ICGx1``; 360 clones
                                                       went to ``ICGx8DC``, and
                                                       a feed net came 61.3 ps
                                                       late; stopped
03e    feed nets timed at their driver's output;       stopped by a script
       sizes ``ICGx2`` to ``ICGx5``, which share one   error after the first
       clock pin load; clones late at every size       sizing (clones -45.6 to
       split in two                                    +18.4 ps)
03f    03e mended, and clones over 20 ps early moved   241 split, 34 moved; a
       below a leaf buffer, then a second round        feed net came 60.4 ps
                                                       late; stopped
03g    no clone splits and one round; clones over      25 moved; those leaves
       25 ps early moved below a leaf buffer           came late, gated
                                                       registers up to 390.2 ps
03h    ``ICGx1`` for clones of at most 4 registers,    gated registers up to
       no moves below the leaves                       383.9 ps, all on two
                                                       feed nets
03i    feed nets timed at their loads, a split         kept: all registers
       driver moved to the centre of its half          285.2 to 349.7 ps
=====  ==============================================  ========================

In ``03c`` two feed nets, ``clknet_6_15__leaf_clk`` and
``clknet_6_14__leaf_clk``, came 98 and 70 ps behind the rest (mean 413.1 and
384.9 ps at SS). They had taken 18 and 14 clones over 67 x 29 and
56 x 46 um. The clones' clock pins (2.1 fF, 5.7 fF for ``ICGx8DC``) load a
feed net about twice as much as a leaf buffer's input (1.2 fF), and those
nets had fed one or two leaf buffers. The scan hops among those registers
missed hold at FF by up to 50 ps, across 178 ps of clock skew.

In ``03h`` the same two nets still came late. Their driver,
``clkbuf_6_15__f_clk``, stands at x = 72.6 um and its loads at 110 to
140 um, so the arrival at its output pin missed the wire: a clone there
showed 109 ps from the driver's output to its own. ``03i`` therefore times a
feed net at its loads, and a split puts each driver at the centre of its
half.

Kept: cts_03i
-------------

=========================================  ===================  ===================
clock tree stage                           cts_03i              cts_02b
=========================================  ===================  ===================
setup WNS, SS / FF                         +2.0 / +164.9 ps     -6.9 ps / \-
hold worst slack, SS / FF                  +21.8 / -31.9 ps     -96.9 / -312.4 ps
hold worst slack of ``clk`` paths, FF      +5.0 ps              \-
gated registers at SS, min / mean / max    293.5 / 315.7 /      320.9 / 352.8 /
                                           349.7 ps             384.3 ps
free registers at SS, min / mean / max     285.2 / 308.6 /      344.8 / 380.8 /
                                           331.3 ps             430.6 ps
macros at SS, min / mean / max             291.8 / 319.0 /      \- / \- /
                                           347.5 ps             432.8 ps
gating setup SS / hold FF                  +9.6 / +42.6 ps      +15.4 / +68.0 ps
register gate clones                       670 of 122 gates     \-
feed nets split                            28                   \-
clock buffers / all buffers                498 / 8,546          1,169 / 9,348
=========================================  ===================  ===================

All registers and macro pins arrive within 285.2 to 349.7 ps at SS, a spread
of 64.5 ps against the plan's 100 ps, and insertion stays under 450 ps. The
clones' sizes: 44 ``ICGx1``, 194 ``ICGx2``, 110 ``ICGx3``, 168 ``ICGx4`` and
154 ``ICGx5``. Against the arrival that the leaf buffers gave their registers,
the clones came between -25.7 and +18.4 ps (8 clones 20 to 30 ps early,
42 clones 10 to 18.4 ps late). The hold misses at FF are the ``ts_clk``
sensor paths, as in release 1.1, which routing repairs; every ``clk`` path
meets hold at FF with +5.0 ps. Hold repair still printed RSZ-0064 on those
sensor paths.

The worst gating check at SS is a counter gate's enable, which takes the core
reset (a reset counts as a load), through the reset's buffer tree:
``u_rst_sync_core.stage2_q`` to ``u_regs.g_counter[11]...u_icg_leaf_1/ENA``,
+9.6 ps.

Global route: groute_05
-----------------------

``make groute`` on the kept tree (commit 9ac95d5, 4 threads, 1,330 s): no
overflow on any layer (usage 26.3%), and on the routed estimate after three
repair rounds:

=========================================  ===================
global route stage                         groute_05
=========================================  ===================
setup WNS, SS / FF                         -4.9 / +160.7 ps
setup TNS, both corners                    -31.6 ps
hold worst slack, SS / FF                  +14.1 / -46.6 ps
hold worst slack of ``clk`` paths, FF      -1.1 ps
gating setup SS / hold FF                  +9.9 / +34.1 ps
=========================================  ===================

The rounds read -153.9, then -12.4 ps (release 1.1's global route: -143.6,
-21.3, -3.6 ps, and +0.2 ps at the end). The worst path runs from
``l1_key[4]``, a gated register clocked at 384.1 ps, to ``cam_result[15]``,
clocked at 323.6 ps, so 60 ps of the period go to skew between the two
groups; it also passes a hold buffer of 67.9 ps. The hold misses at FF are
again the ``ts_clk`` sensor paths; the worst ``clk`` path is a scan hop.
Detailed routing was started from this database.

Detailed route: route_12
------------------------

``make route`` from groute_05 (12 threads, 6,287 s): the stage's repair on
the routed estimate ended at setup WNS +25.2 ps with one endpoint inside its
margin; hold repair left only the ``ts_clk`` sensor paths (-49.0 ps at FF),
which sign-off, one corner at a time, later found met. The detailed router
reached 0 markers, with 0 antenna violations. The ECO stage and the stages
after it, sign-off and the power runs on this database are in
runs/power_02.rst.

Cost
----

670 clones stand where 122 gates stood. Each clone's latch and clock pin
draw power in every cycle, like two or three flops, so the register gates'
saving is smaller than the plan's first estimate, which counted 142 gates.
After routing the 670 clones drew 1.96 mW on the workload, and the clock and
register classes together still fell by 6.65 mW from release 1.1
(runs/power_02.rst).
