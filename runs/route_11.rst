Hold swaps to RVT (not adopted)
===============================

Sign-off of route_09 reads its thinnest margin, hold at FF +3.3 ps, on a
scan path. We tried a swap stage that also takes LVT cells on hold paths
within 15 ps on to RVT, delay cells included, where setup slack is at least
40 ps. That change is not in the flow.

Run ``route_11`` ran ``make route`` in an empty clone of cbcc28c, on 8
threads with the detailed routes on 12. The clone was then brought to the
trial change, a branch on 02591ca, and ran ``make signoff`` with
``RECORD=1``, which kept the stages through the route stage. The stages through the ECO stage gave
the same figures as route_09's. This machine took 7,032 s for the detailed
route and 7,015 s for the ECO stage, about twice route_10's times.

::

   routed       setup WNS   -17.9 ps  TNS    -17.9 ps  hold worst   -54.4 ps
   after ECO    setup WNS    -4.2 ps  TNS     -4.2 ps  hold worst   -24.5 ps
   round 7: 6 swaps, setup WNS 17.7 ps
   hold round 1: 2 swaps
   RVT hold round 1: 231 swaps
   swapped      setup WNS    17.7 ps  TNS      0.0 ps  hold misses outside ts_clk 0

We read the final database in one OpenROAD session with the FF corner only,
under constraints/func.sdc. It still reads +3.25 ps on the same path::

   192.09  clock network delay (propagated)
    37.00  u_way_4.syndrome[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2.22  u_passthrough.stage1_q[0]$_DFF_P_/SI
   234.79  clock network delay (propagated), capture
     3.25  slack (MET)

No cell lies between the QN pin and the SI pin, so no flavour swap can
reach this path. The capture clock arrives 42.7 ps after the launch. The
next endpoints read +6.68, +7.53 and +7.86 ps, also on SI pins. Raising the
margin needs a delay cell on such SI nets in the ECO stage, which routes
again, or a stitch order that keeps scan hops within one clock leaf.

The session ended while route_11's sign-off was running, so it has no
sign-off result. route_09 remains the signed-off database.
