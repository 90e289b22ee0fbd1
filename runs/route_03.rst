Current RTL with tie cells split, to GDS
========================================

Run ``route_03`` takes the RTL with the fix for dropped hits (commit 7cbbdbb)
through the whole flow, with one tie cell beside each load in the route stage
(commit 4745940), on 8 threads and the detailed route on 12. Synthesis gave
55,257 logic cells and 9,821 flops (128 word flags more than ``route_02``).

=================================  ==============  ==============
figure                             route_02        route_03
=================================  ==============  ==============
setup WNS after placement          -22.9 ps        -9.0 ps
setup TNS after placement          -1,371.7 ps     -20.0 ps
setup WNS after the clock tree     +4.8 ps         -21.4 ps
global route, first round          -276.5 ps       -247.3 ps
global route, at the end           -258.2 ps       -749.7 ps
TNS at the end of global route     -4,651.2 ps     -68,626.9 ps
route stage repair, before         -255.1 ps       -743.5 ps
route stage repair, after          -64.5 ps        -220.9 ps
=================================  ==============  ==============

The placement was better than that of ``route_02``, but the
global route's repair rounds went the other way (-247.3, -358.4 and -420.4
ps at the start of each round, and -749.7 ps at the end). The worst paths at
the end all start at ``u_way_1.lookup_bank_l3``, the bank select of the way's
98-bit read multiplexer, whose net the last incremental route made long. The
route stage's repair, which routes the nets of every move as it goes, then
took WNS to -220.9 ps, far short of the -64.5 ps of ``route_02``.

The tie repair inserted 483 ``TIELOx1`` and 92 ``TIEHIx1`` cells before the
detailed route.
Detailed route reached 0 markers (34,969 after the first iteration, 6,581
after the second), and ``RECORD=1 make signoff`` gave, with sign-off's own
extraction:

=================  ==============  ==============  ==============
slack (ps)         SS              TT              FF
=================  ==============  ==============  ==============
setup, func        -217.2          -126.6          -77.3
hold, func         passes          passes          -16.7
setup, shift       passes          passes          passes
hold, shift        -65.3           -53.7           -48.3
=================  ==============  ==============  ==============

Against ``route_02``, the bench, coverage (99.4% of lines, 97.8% of
branches), mutants (27 of 30, 16 of 20 in control) and the simulations of
both netlists now pass, and so do structure, the sensor's trim pins and the
tied-low bits: the worst slew fell from 11.07 ns to 0.897 ns. DRC (0
violations beyond 73,037 markers of stock-block rules), LVS, routing,
equivalence, the RTL match, crossings, power (165.4 mW) and the rest passed,
23 checks in all. The verdict was ``SIGNOFF FAIL`` on slack, clocks and
electrical, whose items had no pending rows yet, with IR drop (VDD 10.00%,
VSS 11.54%) and the scan ports' func delays open. The own checks passed but
for the clock spread (133.7 ps at SS against 100 ps).

With the pending rows renewed for these misses, a second whole run on the
same database ended in::

    SIGNOFF OPEN hearne_fdb (not signed off): 24 passed; open: ir, slack,
    clocks, electrical, constrained; not applicable: frozen, antenna,
    rebuilt, levels, faults

What failed or went unchecked
-----------------------------

Setup is far worse than in ``route_02``, because the global route's repair
rounds diverged. Slew misses remain on 807 pins, since the flow's last slew
repair runs in the first round at global route. Clock port skew at the
pass-through's first stage (87.1 ps against 42 ps) is new in this tree. The
stages up to the useful-skew stage ran in a scratch folder on the same inputs
and were copied into the build folder, where ``make`` found their keys equal,
so this run too is not from a clean checkout.
