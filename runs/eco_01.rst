ECO on route_05's routed database
=================================

Run ``eco_01`` was the first try of the ECO stage (flow/eco.tcl, as in
commit d8f221d but without the test for misses) on a copy of route_05's
routed database, with 12 threads. It extracted the database with the
platform's RCX rules and read the same worst setup slack as sign-off:

::

   routed       setup WNS   -19.5 ps  TNS    -59.2 ps  hold worst   -47.8 ps
   [INFO RSZ-0034] Found 90 slew violations.
   [INFO RSZ-0038] Inserted 133 buffers in 90 nets.
   [INFO RSZ-0051] Resized 83 instances: 9 up, 0 up match, 0 down, 74 VT
   repaired     setup WNS    15.1 ps  TNS      0.0 ps  hold worst   -46.4 ps
   ECO: 204 new cells, 75 cells moved or resized, 411 routed nets unrouted
   [INFO GRT-0009] rerouting 360 nets.

The repair closed setup on the estimate, but the hold repair inserted no
cell and stopped with RSZ-0064 at ``sensor_trim[0]``. In this session both
corners are loaded, and the fast corner takes ``ts_clk``'s insertion from the
slow one (533 ps, against 322 ps when the fast corner is timed alone), so the
``clk`` to ``ts_clk`` hold checks read about 200 ps short. The repair gives up
on them, and the resets' real misses (-33 to -38 ps at the fast corner in
the flow, -40.6 ps at SS in sign-off's ``shift``) were left as well.

The detailed route then went over the whole die again. Track assignment took
357,228 vertical and 272,600 horizontal wires, not only the 360 changed nets,
and at 20% of the first pass the process held 41.5 GB of the machine's 47 GB,
more than the first detailed route of route_05 (36 GB). It was stopped there.

What followed, in commit d8f221d:

* The route stage, before detailed routing, repairs with margins that cover
  what the global route's estimate missed on route_05: 30 ps of setup, 20%
  of slew and capacitance.
* Hold misses that ``repair_timing`` leaves get a delay cell at the pin
  (flow/hold.tcl), which mended the four reset pins in a test session on
  route_05's database (rst_n to ``u_rst_sync_core.stage1_q``: -32.9 ps to
  +32.0 ps at the fast corner with two HB4 cells). ``ts_clk`` endpoints are
  left to sign-off for the reason above.
* The ECO stage repairs and routes again only when the extraction shows a
  miss of a kind that sign-off checks, on 8 threads.
