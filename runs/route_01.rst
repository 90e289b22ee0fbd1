First full pass to detailed routing
===================================

Run ``route_01`` is the first pass of the whole flow past global routing, on
commit 209b2c0 with the detailed route options of 1d7203d, on 8 threads
(``make gds THREADS=8``). Detailed routing had not converged when this record
was written. The figures below are from the stage reports and logs under
``build/flow``.

Placement to global route
-------------------------

===============================  ==========  ==========  ==========  ==========
figure                           place_11    stitch_02   cts_02      groute_03
===============================  ==========  ==========  ==========  ==========
parasitics                       placement   placement   placement   route
setup WNS, slow (ps)             -22.9       -21.7       +6.2        -130.6
setup TNS (ps)                   -1,371.7    -671.9      0.0         -3,316.9
hold worst slack, slow (ps)      +7.3        +9.3        +19.8       +16.9
hold worst slack, fast (ps)                              -60.5       -96.4
overflow                                                             0
run time (s)                     765         57          206         2,003
===============================  ==========  ==========  ==========  ==========

The clock tree now starts from the stitched database, and the five ``ts_clk``
registers that drive the sensor stay plain flops. Setup repair after the tree
may use SLVT cells, and swapped 86. Hold repair added 5,561 buffers on 1,513
endpoints; most are scan paths from one flop's ``QN`` to its neighbour's
``SI``, which the fast corner times in every mode. The fast-corner hold misses
in the flow's reports are the five ``ts_clk`` registers, the two-corner
artefact that ``cts_01`` describes.

The global route stage repaired in three rounds on the route's parasitics
(runs/groute_02.rst). Here the rounds converged less well than in the trial
on the same clock tree database: WNS -178.8, -141.3 and -130.6 ps at the start
of each round and at the end. 2,317 of 69,730 standard cells are SLVT (3.3%).

Useful skew and the last repair
-------------------------------

The new ``skew`` stage found three banks whose read data missed setup while
their inputs had room, and fed their clock buffers one tree level higher::

    u_way_2.u_bank_1.u_ram.u_macro: clocked from clknet_3_7_0_clk, slack into 102.50 ps, out of -117.27 ps
    u_way_3.u_bank_0.u_ram.u_macro: clocked from clknet_3_7_0_clk, slack into 45.19 ps, out of -42.06 ps
    u_way_3.u_bank_1.u_ram.u_macro: clocked from clknet_3_7_0_clk, slack into 64.01 ps, out of -130.63 ps

The route stage then repaired on the route's own parasitics:

=======================  =============  =============
figure                   WNS (ps)       TNS (ps)
=======================  =============  =============
global route             -130.6         -3,316.9
after the skew stage     -106.6         -3,877.5
after the last repair    -85.5          -957.0
=======================  =============  =============

The worst endpoint is ``u_way_3.syndrome[4]``, behind the far east bank. On
the skew database the own clock check (estimated parasitics) read an
insertion delay of 360.6 ps and 41.5 ps of spread at the slow corner, and
58.0 ps on the alarm path.

Detailed routing
----------------

The first attempt stopped at once: this OpenROAD no longer takes
``-bottom_routing_layer`` on ``detailed_route`` (DRT-0509), so the layers now
come from ``set_routing_layers`` alone. The second attempt ran its first
iteration in 33 minutes on 8 threads and 32 GB, and left::

    [INFO DRT-0199]   Number of violations = 39043.

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1604      0    402      0    407      0     68      0     14      0      6
    Metal Spacing      138      0    685      0   1732      0   1692      0    583      0     80      0     25
    Short                0      1   2074     83    622     24   1139     70    418     31    354      5     39
    eolKeepOut           0      0   9213      0   1311      0   2218      0    308      0     76      0     18

The next iterations left 8,829, 8,070, 1,240, 941 and 892 markers, so the
router converges, but slowly, and it was still running when this record was
written:

=========  =========  ==========
iteration  markers    run time
=========  =========  ==========
0          39,043     33 min
1          8,829      40 min
2          8,070      28 min
3          1,240      23 min
4          941        about 20 min
5          892        about 15 min
=========  =========  ==========

After the third iteration (8,070 markers) they were mainly these::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       96    130      0    788      0    267      0     51      0     12      0      1
    Rect Only            0    205      0    192      0    917      0    587      0     18      0      0
    eolKeepOut           0   1911      0    303      0    621      0     46      0      3      0      3

End-of-line keep-outs on M2 are the pin access of the cells. The rectangle-only
markers on M4 and M5 are a rule of those layers against jogged shapes, and
these are the layers of the clock trunks, which carry a rule of double width
and spacing. We have not yet traced the markers to their nets.

What failed or went unchecked
-----------------------------

No routed database, GDS or extracted parasitics came out of this pass, so the
whole sign-off run, the DRC and LVS counts and the IR figures are still open.
Setup misses by 85.5 ps on the routed estimate. The next pass should find the
nets behind the rectangle-only markers (the clock trunks' double-width rule is
the first suspect), give the pin access on M2 more room, and move the far
ways' decoders toward their banks.
