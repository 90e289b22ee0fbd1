Second full pass, to GDS
========================

Run ``route_02`` is the second pass of the flow from the clock tree on, with
the placement and stitched database of ``route_01`` (``place_11``,
``stitch_02``). The pass that reached the final database ran on commit
30e9ce7 with 8 threads, and the detailed route on 12. Two changes came from
``route_01``:

* The clock trunk's rule now doubles the spacing only. M4 to M7 allow wires
  of 0.024 um and then 0.12 um (the width tables of the technology LEF), so a
  trunk of twice the width is off the table, and next to a via's narrower
  landing it is no rectangle. ``route_01`` still had about 800
  rectangle-only markers on M4 and M5 after eleven iterations::

      Viol/Layer          M2     M3     M4     M5     M6
      Metal Spacing        1      2     11      5      1
      Rect Only           45      6    390    372      3

* Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
  which the platform bars with its other weak cells. After the tree the
  repair made 690 insertions, where buffers alone took 5,561, and the design
  had 65,109 cells against 69,767.

Clock tree and global route
---------------------------

=================================  ==============  ==============
figure                             cts_02          cts_03
=================================  ==============  ==============
setup WNS, slow (ps)               +6.2            +4.8
setup TNS (ps)                     0.0             0.0
hold worst slack, fast (ps)        -60.5           -103.5
hold insertions                    5,561           690
cell area with taps (um2)          10,096.7        9,908.0
=================================  ==============  ==============

The fast-corner hold misses are again the five ``ts_clk`` registers, the
two-corner artefact of ``cts_01``.

The global route's three repair rounds read, at the start of each round and
at the end:

=====  ==============  ==============
round  WNS (ps)        TNS (ps)
=====  ==============  ==============
1      -276.5          -90,606.9
2      -211.7          -20,664.1
3      -269.5          -5,267.4
end    -258.2          -4,651.2
=====  ==============  ==============

TNS falls in every round, while WNS is set by a few nets that the
incremental route sends round a crowded area. The worst at the end was
``claim_done`` to ``u_insert_engine.conflict_q[4]``, where one net of 37 fF
took 212 ps. The route stage's repair on the route's own parasitics then took
the design from -255.1 to -64.5 ps (TNS -4,769.7 to -524.9 ps) before
detailed routing. Overflow at the end of the rounds was 1.

Detailed route
--------------

The first attempt converged in 91 minutes on 12 threads::

    [INFO DRT-0199]   Number of violations = 34001.
    [INFO DRT-0199]   Number of violations = 6037.
    [INFO DRT-0199]   Number of violations = 5191.
    [INFO DRT-0199]   Number of violations = 278.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [ERROR DPL-0050] No fillers found for RVTN.

No rectangle-only marker was left after the second iteration. Fill then
stopped, because a gap beside an RVT tap cell needs an RVT filler and the
list held LVT ones only, and the routed database was lost with the session.
Fill is now a stage of its own, after the route stage has written its
database, and its list holds the fillers and decaps of all three flavours.

The second attempt repeated the first exactly (34,001, 6,037, 5,191, 278, 5
and 0 markers), and fill placed 130,442 fillers and decaps.

Final database and sign-off
---------------------------

The flow's own report on the final database (one typical RC for both
corners) read setup WNS -57.3 ps at SS and TNS -1,101.3 ps. The whole
``signoff run`` (``RECORD=1 make signoff``, 21 minutes) gave:

=================  ==============  ==============  ==============
slack (ps)         SS              TT              FF
=================  ==============  ==============  ==============
setup, func        -57.3           +83.8           +132.3
hold, func         +1.3            -17.5           -38.3
setup, shift       +456.9          +466.2          +471.9
hold, shift        -73.5           -62.1           -55.8
=================  ==============  ==============  ==============

Routing, antennas, DRC (0 violations beyond the 71,762 markers of rules that
stock blocks break), LVS, placement, grid, macros, equivalence, the RTL
match, crossings, corners, parasitics, SDC and exceptions passed. Power on
the workload was 164.4 mW. The own checks passed for the feed points, the
sensor rail (``VDD_TS`` 0.047%), the layout (utilization 57.0%, SLVT 4.2%,
no wire over the sensor), the alarm path and the four-state reset, and the
scan shift passed on the final netlist once the script read the SLVT cells'
models. The misses, each in ``signoff/pending``:

* Setup at SS: 65 endpoints. The worst is ``claim_done`` to
  ``u_insert_engine.conflict_q``, on the net that the global route had sent
  round a crowded area; the rest are the far banks' read data.
* Hold on the sensor's ``TRIM`` pins (``ts_clk``), which the flow's two-corner
  sessions cannot judge, and on the scan inputs in shift, which the flow does
  not time.
* Slew: one ``TIELOx1`` drives the 484 tied-low upper data bits of the 16
  banks across the die (11.07 ns). Thirteen ``scan_in`` ports have no input
  buffer, and the scan ports have no delays in the func constraints.
* Clock slew of 138.3 ps at TT on 11 ``ts_temp`` register clock pins.
* IR drop of 9.87% on VDD and 11.42% on VSS, worst at the learn queue macro
  just south of the sensor's keep-out.
* Clock spread of 106.2 ps at SS (own check), against 100 ps.
* The review_cases run, on this RTL.
* Structure: three constant AXI response bits and ten ignored AXI address and
  protection bits were not yet listed under ``[[allow]]``. With the entries
  added after the run, ``--only structure`` passed (7 of 7 items).

What failed or went unchecked
-----------------------------

The run ended in ``SIGNOFF FAIL`` rather than ``OPEN``, because the pending
list still held rows for checks that had not run before, and a row under
which nothing fails is an error; those rows are now removed. The
``scan_shift`` step of ``make signoff`` failed to compile the final netlist
(no SLVT models) and passed when run again by hand after the fix. The
database was built in a working copy that kept the stages from placement on,
not from a clean checkout.
