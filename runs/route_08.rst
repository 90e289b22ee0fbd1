ECO with a wider margin and threshold swaps on the final wires
==============================================================

Run ``route_08`` is ``make signoff`` with ``RECORD=1`` in a clean clone of
commit e3dbd87, with an empty ``build/`` and an empty ``HOME``, on 8 threads
and the two detailed routes on 12. The stages through the route stage ran
once, from 22:42 to 00:20 (route stage 3,535 s). The checkout was then
brought to each later commit in turn, which changed only the ECO stage and
the stage after it, and ``make signoff`` kept the earlier stages by their
keys each time:

* At b65899b the ECO stage ran (``ECO_SETUP_MARGIN_PS`` 25, was 15), and the
  threshold swap that followed it in the same stage stopped with a
  segmentation fault inside ``repair_timing -sequence vt_swap``
  (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``). The
  resizer's swap worked on a placed database but not on a routed one.
* At 6a85c33 the swap became a stage of its own (``make swap``,
  flow/swap.tcl) that swaps cells straight in the database along the worst
  paths, and the ECO stage ran again (3,748 s). Sign-off (``route_08a``)
  then passed setup everywhere and failed hold at FF by 2.7 ps on one
  endpoint.
* At fd96b92 the swap stage also puts SLVT cells of near-critical hold paths
  back to LVT, and swap, fill, final, GDS and sign-off ran again
  (``route_08b``).

The stages through the ECO stage are those of a clean checkout. The route
stage reproduced route_06's database: the ECO stage read the same -17.9 ps
and 142 slew pins from it.

ECO stage
---------

The ECO repair reached +10.1 ps on its estimate with the 25 ps margin, a
little less than route_07's +11.9 ps with 15 ps, but it swapped 209 cells to
SLVT where route_07's swapped 65. The second route over the whole die then
moved the worst path by 14.9 ps, as before:

::

   routed       setup WNS   -17.9 ps  TNS    -17.9 ps  hold worst   -54.4 ps
   repaired     setup WNS    10.1 ps  TNS      0.0 ps  hold worst   -23.9 ps
   ECO: 268 new cells, 231 cells moved or resized, 1202 nets changed
   after ECO    setup WNS    -4.8 ps  TNS    -13.4 ps  hold worst   -23.9 ps

The hold figures are the ``ts_clk`` endpoints, which the flow's two-corner
session reads about 200 ps short (flow/hold.tcl). Detailed routing went
30,980, 6,221 and down to 0 markers.

Threshold swaps
---------------

Cells of one footprint in the three threshold flavours differ only in the
implant, so a swap keeps every wire. The stage checks that the two masters
have the same outline and pin shapes before each swap, and it reads the ECO
stage's extraction again after each round:

::

   routed       setup WNS    -4.8 ps  TNS    -13.4 ps  hold misses outside ts_clk 0
   round 1: 54 swaps, setup WNS -0.2 ps
   round 4: 6 swaps, setup WNS 9.7 ps
   round 6: 6 swaps, setup WNS 17.5 ps
   hold round 1: 3 swaps
   swapped      setup WNS    17.5 ps  TNS      0.0 ps  hold misses outside ts_clk 0

The resizer's own swap first tried on a placed database swapped a hold
delay cell (``HB4xp67``) into a ``BUFx4`` of another outline, which the
outline check stopped. The stage now leaves delay cells, flops and clock
cells alone.

In route_08a sign-off read ``lkp_valid`` to ``l1_valid`` at -2.7 ps at FF,
where the flow read +7.0 ps. Its path runs through ``hold20608``, a hold
buffer that the ECO stage's setup repair had swapped to SLVT
(``BUFx4_ASAP7_75t_SL``). The hold round puts SLVT cells on paths within
15 ps of hold back to LVT where their setup slack is at least 40 ps, and
took three cells, ``hold20608`` among them.

Sign-off
--------

``route_08b`` ended in::

   SIGNOFF FAIL hearne_fdb (not signed off): 26 passed; failed: slack; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

It fails on hold at FF by 0.53 ps on one endpoint, and on the pending setup
row, under which nothing fails any more. The row was removed after the run.

=================  ==============  ==============  ==============
slack (ps)         route_07        route_08a       route_08b
=================  ==============  ==============  ==============
setup func SS      -3.3            +19.0           +19.0
setup func TT      +129.2          +133.6          +133.6
setup func FF      +180.0          +183.9          +183.9
hold func SS       +14.7           +14.9           +14.9
hold func TT       +14.3           +9.3            +13.2
hold func FF       +2.7            -2.7            -0.5
setup shift SS     +448.1          +447.9          +447.9
=================  ==============  ==============  ==============

Shift hold equals func hold at every corner. The worst setup path at SS is
now ``ts_trim[1]`` into itself on ``ts_clk``, and the bank address paths
that missed in route_07 meet.

* Electrical passes: worst slew 287.5 ps at SS against 320 ps, no
  capacitance over.
* Routing, DRC (0 violations beyond 119,332 stock markers), LVS, IR drop
  (VDD 1.94%, VSS 2.69%, ``VDD_TS`` 0.047%), clocks (clock slew 24.9 ps at
  TT, port skew 29.5 ps), power (159.5 mW), placement and goals pass.
* Own checks, all passing: feed points, sensor rail, scan shift, layout
  (SLVT 1.9%, 1,298 of 68,492 cells), clocks (insertion 366.4 ps and
  spread 53.3 ps at SS, insertion 251.3 ps at FF, alarm path 52.1 ps), pin
  order, the hand-off views (16 of 16; ``lkp_*`` setup 276.5 ps and
  ``rsp_*`` clock-to-output 242.0 ps against 355 ps in the slow model) and
  the four-state reset.

runs/signoff.csv was renewed from route_08b.

What is still open
------------------

Hold at FF misses by 0.53 ps from ``lkp_valid`` to ``l1_valid``, through
``_069853_`` (``BUFx2``), ``hold20608`` (``BUFx4``, back in LVT) and
``_095881_`` (``AND3x1``), all three LVT now. The flow's two-corner session
reads this path about 10 ps above sign-off, so neither the route stage's
hold repair nor the ECO stage's saw it. A swap cannot slow it further within
the flavours that the flow times. The next step is a delay cell at
``l1_valid``'s D pin in the ECO stage, with hold judged on the fast corner
timed alone, which needs the second detailed route again (about an hour).
