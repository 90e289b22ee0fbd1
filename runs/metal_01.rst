Metal-only route that holds every other wire
============================================

A metal-only revision changes a few nets and must leave every other wire
where it is. On this die the router does not keep other wires by itself. An
ECO's track assignment took the whole die (41.5 GB, eco_01), routing among
the kept wires reached 1.28 million markers (route_06), and a second route
of the whole die moved setup by about 15 ps (route_07). Run ``metal_01``
tried the method that ``signoff help closing`` gives under ECOs: in a scratch
OpenROAD session read from the DEF, make every held net special with its
shapes as special wires, route only the changed nets, and splice their
wiring into the patched DEF.

How the scripts are used
------------------------

A revision starts from the final DEF (``build/flow/final/hearne_fdb.def``)
and makes a patched DEF, in which the changed nets have their new pins and
no wires, and a list of the changed nets, one a line. Spare cells are
already placed, so no cell is added, moved or resized. Then, from the
project's root::

   scripts/metal_eco.sh START.def PATCHED.def CHANGED_NETS OUT_DIR

The kit's LEFs, Liberty copies, layers and constraints come from the
Makefile. ``METAL_BUILD`` names another build folder for the Liberty
copies (a release checkout's ``build/flow``). The steps are these:

.. list-table::
   :header-rows: 1

   * - script
     - reads
     - writes
   * - scripts/metal_route.tcl (OpenROAD, 4 threads)
     - ``METAL_DEF``, ``METAL_NETS``
     - ``METAL_OUT``/routed.def, whose regular nets are the changed nets,
       with summary.txt, markers.rpt and antenna.rpt
   * - scripts/metal_splice.py splice
     - the patched DEF and routed.def
     - the result DEF, with the changed nets' wiring and any via the router
       defined
   * - scripts/metal_splice.py compare
     - the start DEF and the result DEF
     - every other net's segments, vias and patches, and every special net's
       wiring, compared; exit 1 if a held net differs
   * - scripts/metal_check.tcl (OpenROAD)
     - ``METAL_LAYOUT``, ``METAL_DRC_BOX``, ``METAL_NETS``
     - the router's checker in a box 5 um around the changed nets, then
       worst setup at the slow corner and hold at the fast one, on the
       extraction of the final stage
   * - scripts/metal_splice.py markers
     - the checker's reports of start and result
     - markers that only the result has; exit 1 if there are any

The routing script reads the tech, cell and macro LEFs and the patched DEF,
removes any wires that a changed net still has, and copies every other
signal and clock net's wires to special wires. The global router then sees
only the changed nets, and the detailed router takes the held shapes as
fixed. Routing uses M2 to M7 (clock nets M4 to M7), as the flow does, and
the thread count is pinned at 4 because the router's result depends on it.
The script stops with an error when the router leaves markers, when a
changed net stays unrouted, when the antenna checker finds a net, or when
the cell count changes.

scripts/metal_patch.tcl made the trial's patch. It takes a free spare
BUFx2 (input on its cluster's low tie, output open) and the nearest net
whose driver and loads all lie within ``METAL_PATCH_RADIUS_UM`` (15 um) of
it, with one driver, at most four loads, no clock, scan, macro or port pin,
and at least ``METAL_PATCH_SLACK_PS`` (150 ps) of setup slack. The driver
then drives the buffer, and the buffer drives the old loads on a new net
(``<spare>_out``). It also swaps A and B of the nearest NAND2 or AND2 whose
two input nets pass the same test. The changed nets are the buffered net,
the new net, the spare's tie net and the two swapped nets. Slack comes from
the final SPEF (``METAL_SPEF``), because extraction in the session would
drop the router's patches from the wires that the patched DEF must keep.

Antennas
--------

The kit's technology LEF has no antenna rules on any layer and its cells
have no antenna areas, so ``check_antennas`` has nothing to judge, and
sign-off's antenna check says the same of ASAP7. ``repair_antennas
-jumper_only`` does nothing without a diode master and stops (GRT-0244)
when it is given a cell without ANTENNADIFFAREA, so the script only runs
the check and reports the number of layers with rules beside it.

Small design
------------

The method was first made to work on the flow scripts' small example design
for ASAP7, built to GDS in a scratch folder. That design has no spares, so
a BUFx2 and a TIELOx1 were placed in a filler gap of a scratch DEF and the
tie net was routed with the same script. All figures below are from runs on
4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - small design
   * - held nets, shapes (conversion time)
     - 438, 5,620 (0.2 s)
   * - changed nets
     - 5, of which 4 routed (the tie net keeps one pin)
   * - routing session, time and peak memory
     - 10 s, 0.83 GB
   * - router markers
     - 0
   * - antenna nets
     - 0 (no layer has rules)
   * - held nets that differ from the start
     - 0 of 440
   * - checker markers near the change, start and result
     - 5 and 5, none new
   * - setup WNS at SS, start and result
     - -783.6 and -783.4 ps
   * - hold worst slack at FF, start and result
     - 28.8 and 35.0 ps
   * - frozen (base_layers, clock_tree, ports, pins, pin_order, outline)
     - 6 of 6 passed; 0 cells added, removed, resized or moved, 5 nets
       rerouted

The example is built for the fast corner, so its setup at SS is far from
met in both DEFs. The five checker markers are in the example's own final
DEF as well. The comparison was seen failing on a copy of the result in
which one held net's first segment ended 36 nm further along::

   NETS _000_: wiring differs (3 shapes before, 3 after, 1 lost, 1 new)
   440 held nets compared, 1 differ, 5 changed nets left out
   FAIL: 1 held nets differ between start.def and result_bad.def

To see whether a large die with few nets is slow, the same design was also
built on a die of 320 by 190 um, about this block's size, and two nets were
routed again with the script: 51 s and 2.5 GB in all, 0 markers, with the
detailed route over 561 by 333 gcells taking 6 s.

Full design
-----------

Release 1.3's final database did not exist yet when the trial ran, so the
trial started from route_14's routed database: release 1.3 after its first
detailed route (0 router markers, 0 antenna violations), written to DEF.
The ECO stage that follows it routes the whole die again, so the trial
shows the method on this die, not on the released wires.

``scripts/metal_patch.tcl`` put the spare ``spare_g02_01w_BUFx2_0`` into net
``_16041_`` (one load, 0.5 um from the spare, 230.1 ps of setup slack) and
swapped A and B of ``_69701_``, a NAND2 or AND2 7.4 um away whose inputs
``u_result_merge.way_corrected[5]`` and ``_25820_`` had 164.6 ps. Five nets
changed, among them the spare's tie net ``spare_g02_01w_low_0``, which
loses one of its 32 pins.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3, routed (route_14)
   * - held nets, shapes
     - 69,406, 1,730,991
   * - patch session, time and peak memory
     - 2 min 29 s, 1.8 GB
   * - routing session, time and peak memory
     - 3 min 45 s, 3.8 GB
   * - router markers, unrouted changed nets
     - 0, 0
   * - antenna nets
     - 0 (no layer has rules)
   * - held nets that differ from the start
     - 0 of 69,409
   * - checker markers near the change, start and result
     - 7 and 7, of which 2 new
   * - setup WNS at SS, start and result
     - -0.1 and -0.1 ps
   * - hold worst slack at FF, start and result
     - -29.6 and -29.6 ps
   * - setup at SS through the buffered net, start and result
     - 194.0 and 167.5 ps
   * - setup at SS through the swapped pins, start and result
     - 170.4 and 171.3 ps (``way_corrected[5]``), 218.9 and 218.9 ps
   * - frozen (base_layers, clock_tree, ports, pins, pin_order, outline)
     - 6 of 6 passed in 254 s; 0 cells added, removed, resized or moved,
       5 nets rerouted
   * - checker sessions (start, result), time and peak memory
     - 4 min 48 s and 4 min 46 s, 5.0 GB each

The frozen check ran as ``signoff run trial.toml --only frozen --out
signoff_frozen`` from a scratch configuration with the locked limits, the
macros of signoff/hearne_fdb.toml, ``files.def`` set to the result and
``[frozen] start`` to the start DEF. The timing sessions load both corners
and extract the DEF themselves, so their setup and hold figures are the
flow's, not sign-off's. The hold figure of -29.6 ps is the same in both,
and the two-corner sessions read ``ts_clk`` hold short (flow/ts_hold.tcl),
so it says nothing about the change. The buffer cost 26.5 ps on its own net,
and no other path moved.

The two new markers are corner spacing on M2 and M3, where a changed net's
new wire turns next to a held net's wire::

   new: violation type: Corner Spacing | srcs: net:_16045_ net:spare_g02_01w_BUFx2_0_out | bbox = (133.8040, 95.3640) - (133.8070, 95.3820) on Layer M2
   new: violation type: Corner Spacing | srcs: net:_15642_ net:spare_g02_01w_low_0 | bbox = (137.1420, 95.3690) - (137.1600, 95.3710) on Layer M3

The router, in its own session, reported 0 markers, so it does not hold
corner spacing against the special wires that stand for the held nets. The
seven markers that both DEFs show near the change are not in the route
stage's own report (0 markers), and were not looked into further.

Result
------

The method holds every other wire exactly and routes a small change in
minutes on this die, against whole-die rerouting for the flow's own ECO
stage. It is not yet clean: the revision must clear the corner spacing
markers before it can pass sign-off's DRC. What it can use, in order of
cost, is a second pass of the same script with the markers' held neighbour
nets added to the changed list (their wires then move, and the comparison
names them), or a manual reroute of the offending segments. Both are still
to be tried. The trial on the released final database, after the ECO
stage's reroute, has not run yet.
