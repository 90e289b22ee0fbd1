ECO with a second route over the whole die
==========================================

Run ``route_07`` is the ECO stage with ``ECO_REROUTE = 1`` on route_06's
routed database, then fill, final, GDS and ``make signoff`` with
``RECORD=1``. It ran in a clone of commit e2aef48, which differs from
route_06's commit 7207e45 only in ``ECO_REROUTE = 1`` and 12 threads for the
stage. The stages through the route stage were copied from route_06's
checkout and kept by their keys, so the database that the ECO stage read is
route_06's. The ECO stage ran alone on the machine, on 12 threads.

The stage extracted the routed database, repaired on that extraction, then
removed every signal wire and routed the whole die again from the guides,
which the global route had updated for the 762 changed nets:

::

   routed       setup WNS   -17.9 ps  TNS    -17.9 ps  hold worst   -54.4 ps
   [INFO RSZ-0034] Found 142 slew violations.
   [INFO RSZ-0038] Inserted 196 buffers in 130 nets.
   [INFO RSZ-0051] Resized 72 instances: 7 up, 0 up match, 0 down, 65 VT
   repaired     setup WNS    11.9 ps  TNS      0.0 ps  hold worst   -23.9 ps
   ECO: 262 new cells, 83 cells moved or resized, 762 nets changed
   after ECO    setup WNS    -3.3 ps  TNS     -3.3 ps  hold worst   -22.1 ps

The repair counts slew against the limit less 20%, so it found 142 pins
where the check at the limit itself found 18. The hold figures are the
``ts_clk`` endpoints that flow/hold.tcl leaves to sign-off. Detailed routing went
31,295, 5,844, 4,762, 192, 14, 1, 1 and 0 markers, with at most 37.9 GB.
The stage took 3,611 s, against 5,878 s for route_06's route stage.

=====================================  ==============  ==============
flow extraction, slow corner           route_06        route_07
=====================================  ==============  ==============
setup WNS                              -17.9 ps        -3.3 ps
slew misses (limit 320 ps)             18              0
logic cells                            68,224          68,486
SLVT cells                             1,013           1,075
=====================================  ==============  ==============

Sign-off
--------

The whole run ended in::

   SIGNOFF OPEN hearne_fdb (not signed off): 26 passed; open: slack; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults, record

=================  ==============  ==============  ==============
slack (ps)         SS              TT              FF
=================  ==============  ==============  ==============
setup, func        -3.3            +129.2          +180.0
hold, func         +14.7           +14.3           +2.7
setup, shift       +448.1          +457.9          +464.4
hold, shift        +14.7           +14.3           +2.7
=================  ==============  ==============  ==============

* Electrical passes at every corner in both modes: the worst slew is 290.9
  ps at SS against 320 ps, and no capacitance is over.
* Setup misses by 3.3 ps on one endpoint at SS, ``tw_q_id[11]`` to the
  address of way 0's second bank, ``u_way_0.u_bank_1.u_ram.u_macro/addr_in[4]``.
  The RAM's view is typical only, so this path is an estimate. The learn
  queue's duplicate filter, the worst path of route_05 and route_06, now
  meets.
* Hold: the worst is +2.7 ps at FF, a scan path from ``u_way_4.syndrome[3]``
  to the pass-through's first stage.
* Routing (0 violations), DRC (0 violations beyond 119,264 stock markers),
  LVS, IR drop (VDD 1.94%, VSS 2.69%, ``VDD_TS`` 0.047%), clocks (clock slew
  23.8 ps at TT, port skew 30.6 ps in shift at SS) and goals pass. Power is
  159.5 mW.
* Own checks, all passing: feed points, sensor rail, scan shift, layout
  (SLVT 1.6%, 1,075 of 68,486 cells), clocks (insertion 367.7 ps and spread
  55.1 ps at SS, 252.4 ps and 46.5 ps at FF), four-state reset, pin order and
  the hand-off views.

runs/signoff.csv was renewed from this run. ``make check-views`` passed 16
of 16 on its views (``lkp_*`` setup 283.1 ps and ``rsp_*`` clock-to-output
239.4 ps against 355 ps in the slow model), and ``signoff run --release``
printed::

   SIGNOFF FAIL hearne_fdb (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A first release run failed ``record`` as well, since the checkout's
runs/signoff.csv had been reset to route_03's figures before it read them.

What is still open
------------------

Setup at SS on the one bank address path, by 3.3 ps, is in signoff/pending.
Its paths run into a RAM whose view is typical only.
