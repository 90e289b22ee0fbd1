Way registers in their channels (trial)
=======================================

Run ``place_12`` is a trial on a scratch copy of commit 1d7203d, with 4
threads. Before global placement each way's registers (106 or 108, the only
cells that keep the way's name in the flat netlist) are put in an inclusive
region over the 10 um channel between the way's two banks. The regions only
guide global placement and are removed after it. In ``place_11`` (the pass of
``route_01``) the registers of ways 2 and 3 sat at a mean x of 100 and 116 um,
about 150 um west of their banks, and the bank outputs of the far east banks
were the worst paths after global routing.

Two first attempts failed in detailed placement (DPL-0036). With regions over
the channel and 12 um of the middle strip, 1,026 port and repair buffers could
not be legalized, since the strips hold the pass-through ports' buffers. With
regions over the channels alone, one repair buffer could not be placed inside
a region, because buffers added after global placement join no group.

=================================  ==============  ==============
figure                             place_11        place_12
=================================  ==============  ==============
mean x of way 2 and 3 registers    100, 116 um     246, 293 um
setup WNS after placement          -22.9 ps        -51.1 ps
setup TNS after placement          -1,371.7 ps     -675.1 ps
setup WNS after the clock tree     +6.2 ps         -32.2 ps
setup TNS after the clock tree     0.0 ps          -137.2 ps
hold, fast, after the clock tree   -60.5 ps        -3.4 ps
=================================  ==============  ==============

After placement the worst path became the way result's wire stage to the
center (``u_way_4.way_static`` to ``u_result_merge.own_result_l6[6]``), which
is the stage that the plan gives to that wire. After the clock tree the worst
paths are the ``ts_clk`` registers that drive the sensor (``ts_trim[1]`` to
``sensor_trim[1]``, -32.2 ps). Here hold repair fixed the two-corner artefact
of those registers, and the delay that it added breaks their setup. Hold
repair for those paths must be judged with the fast corner alone.

What failed or went unchecked
-----------------------------

The trial did not reach the routed estimate within this session, so it has
not shown whether the far east banks gain. Its global route needed more than
23 extra iterations to clear its overflow, against 16 in ``route_01``, so the
registers in the channels crowd the routes out of them.
