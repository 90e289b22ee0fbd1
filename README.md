# Hearne-FDB

Hearne-FDB (`hearne_fdb`) is one 4,096-entry slice of a switch forwarding
table with hardware learning and aging. Each cycle it takes one 64-bit key
lookup on its south edge and answers it eight cycles later from eight hash
ways of SEC-DED-protected entries held in 16 single-port banks. Learn-flagged
misses are inserted by hardware through a 32-entry queue and a pending-insert
CAM, a sweeper ages idle entries out, and the CPU reads and writes any entry
over AXI4-Lite. A 513-bit pass-through crosses the block from west to east,
and a thermal and droop monitor sits at its center. The block is built flat
in ASAP7 at 1.190 GHz (840 ps).

![Routed hearne_fdb](runs/final_layout.png)

The picture is the routed database of run route_12 (`make picture-final`).
The 16 banks stand in four columns at each end of the die, and the register
files sit above and below the sensor at the centre, which is drawn with its
4 um halo. Of the routing only the pass-through is drawn, from the west pins
to the east pins over the grey standard cells.

## Targets and results

The table gives the figures of release 1.2, the signed-off release. Release
1.3's RTL changes some of them, as its section below shows.

| target | limit | measured | run |
|---|---|---|---|
| lookups per cycle | 1.0 | 1.000 | bench `+test=workload`, signoff `bench` and `goals` |
| lookup latency, port to port | at most 9 cycles | 8 | bench `+test=workload`, signoff `goals` |
| insert interval | at most 4 cycles | 2.37 | RTL bench `+test=workload +seed=1`, the only run that gives the figure, in signoff `bench`, judged by `goals`; runs/signoff.csv `bench_insert_interval_cycles` (release 1.1's RTL gave 2.62 in this run, runs/power_01.rst) |
| pass-through latency | exactly 3 cycles | 3 | bench `+test=workload`, signoff `goals` |
| size | about 48,000 cells (estimate) | 52,774 logic cells at synthesis (`CAM_DEPTH` 8), 9.9% over the estimate (release 1.1: 55,930); 66,523 placed cells after routing | runs/synth_cells.txt, runs/synth_units.txt, route_12, runs/cam_depth.rst |
| outline | 54% at the floorplan, 1.7:1; die 60,380 to 60,390 um2, aspect 1.65 to 1.75 | fixed at RTL freeze: core 314.712 x 184.950 um, die 319.032 x 189.270 um (60,383 um2, aspect 1.686), 54.2% | signoff `placement` and `goals` (CI on the placed database, `make signoff` on the final one), `scripts/check_layout.py` |
| utilization after routing | | 57.1% (cells and macros over the core; taps, fill and decaps not counted) | route_12, `scripts/check_layout.py` |
| setup, 840 ps | slack at least 0 | func: +13.3 ps at SS, +118.0 ps at TT, +162.6 ps at FF; shift +451.0 ps | route_12, signoff `slack` |
| hold | slack at least 0 | +24.1 ps at SS, +16.8 ps at TT, +6.1 ps at FF, in both modes | route_12, signoff `slack` |
| clock tree | insertion at most 450 ps, spread at most 100 ps | 373.5 ps and 83.7 ps at SS, insertion 247.8 ps at FF; port skew 25.7 ps (limit 42 ps in func); clock slew 52.5 ps at TT (limit 60 ps) | route_12, `scripts/check_clocks.tcl`, signoff `clocks` |
| alarm path | at most 500 ps | 49.0 ps at SS, one buffer, no register | route_12, `scripts/check_clocks.tcl`, signoff `slack` |
| slew | 320 ps | 0 pins over; worst 299.3 ps at SS | route_12, signoff `electrical` |
| SLVT share | at most 25% | 2.1% (1,388 of 66,523 cells) | route_12, `scripts/check_layout.py` |
| global route, M2 to M7 | no overflow | 0 at global route and after the ECO | route_12 |
| detailed route | no marker | 0 router markers after both routes, 0 antenna violations; signoff `routing` passes | route_12 |
| DRC, LVS | no error beyond a stock block's | signoff `drc` and `lvs` pass (121,690 markers of the rules that stock blocks break too, not judged) | route_12 |
| power | | 114.5 mW on the workload, 92.1 mW at half load, at 840 ps (release 1.1: 159.5 and 156.0 mW) | route_12, signoff `power`, `make power-load`, runs/power_02.rst |
| static IR drop | 3% on VDD and VSS, 2% on `VDD_TS` | VDD 1.37%, VSS 1.92%; `VDD_TS` 0.047% | route_12, signoff `ir`, `scripts/check_sensor_ir.py` |
| line and branch coverage | 90% each | 99.4% and 97.5% by the released bench (release 1.1: 99.4% and 97.8%) | signoff `coverage` in `make ci` and in route_12's sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | gated RTL: 28 of 30 and 15 of 20 by the released bench, 30 and 16 with the gate benches; survivors 92 (its kept flags proved never to reach a read word by `tests/mutants/hit_stale_lost_reset.sh`), 94 and 99 (release 1.1's 93 and 100, open: no rule of the Interface tells them apart) and 101 (release 1.1's 102, proved again on the gated RTL by `tests/mutants/hit_stale_init.sh`), doc/testplan.rst. Release 1.1: 29 of 30, 17 of 20 | signoff `mutants`, doc/testplan.rst |
| protocol models | no violation, no deadlock | 4 parts pass, 15 counterexamples of the earlier rules replay | `make model`, doc/model_results.rst |
| scan | 16 chains, shift at 250 MHz | 16 chains, a shift passes through every chain of the final netlist, gated flops included, `ts_clk` is `clk`/16 in shift | `scripts/scan_shift.sh` on route_12, runs/stitch_01.rst |
| pin order | pass-through pairs level, lookup pins in the south band | 513 of 513 pairs at one height on one layer, 133 of 133 pins in the band | `scripts/check_pin_order.py` on route_12 |

Figures of route_12 come from `make signoff` with `RECORD=1` in the working
checkout at commit 87b86c5, with the pin order table as a5e1568 commits
it, on 8 threads and the detailed routes on 12
(runs/power_02.rst). The stages through the route stage ran there at
9ac95d5 to b426391 with the same inputs, and `make signoff` kept every
stage by its key. The ECO stage repairs on the routed database's extraction
and routes the whole die again (6,263 s and up to 38 GB), and the swap stage
then swaps cells along the worst paths between threshold flavours, which
keeps every wire. The sign-off runs time both modes at SS, TT and FF with
parasitics that they extract themselves. Paths at the fakeram and
fakeregfile macros rest on their typical-only views and their power on fixed
figures, so those timing, power and IR figures are estimates.

The block is signed off on route_12's database (release 1.2). The whole
`signoff run` on it ends in `SIGNOFF PASS hearne_fdb: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with
signoff/pending empty, and every own check of `make signoff` passes (10
passed, 0 failed). The thinnest margins are hold at FF, +6.1 ps on a
pass-through scan hop in both modes, setup at SS, +13.3 ps from
`claim_done` to the insert engine's key, and the clock slew, 52.5 ps
against 60 ps. `make signoff` with `RECORD=1` from synthesis in an empty
clone of f7a0e4a, with an empty `build/` and `HOME` (route_13, 2 h 58 min
on 15 cores), gave the same result: `SIGNOFF PASS`, 10 of 10 own checks,
every recorded figure of runs/signoff.csv unchanged, and the same ECO, swap
and half-load figures (runs/power_02.rst, Repeat from an empty checkout).

The locked `cells = 48000` is the requirement's estimate. Sign-off's size
check accepts up to 1.5 times it, 72,000 synthesized cells with buffers and
ties aside. Release 1.2's netlist has 52,754 such cells and release 1.3's RTL
54,897 (`signoff run --only size` on the synthesis of commits f9d8a02 and
db1ebe7). The planned size is what the release synthesizes to, with the cells
by unit in doc/plan.rst, Size. The spare cells are added at placement and
counted apart.

CI judges the four bench goals and the two outline goals on every landing:
its function run takes signoff's bench and its placement check on the placed
database (`-D layout=place`), which gives the die's area and aspect.
`make signoff` judges all six again on the final database.

## Release 1.3 (in progress)

Release 1.3 mends four faults of release 1.2's RTL (commit 79890e1, the
release before) and puts spare cells into the base layers, so that a
functional change after tape-out costs metal masks only. It is not signed
off yet, and the targets table above still gives release 1.2's figures.

The four faults broke rules of the requirements and the Interface, and each
is shown by a part of the bench run `fault_cases` that fails on release
1.2's RTL and passes on release 1.3's (doc/testplan.rst; rows R25 to R31 of
doc/design_review.rst):

| fault of release 1.2 | mend |
|---|---|
| With seven or more keys repeating on one bank, each retained lookup was replaced just before its key returned, so a CPU read of that bank timed out and the sweeper skipped (R25) | the retained lookup is kept while its key comes back (doc/plan.rst, rule 7) |
| A key answered as a hit from the pending inserts could then fail as bucket full and miss (R28) | a pending insert is seen only once it holds a slot known to be empty; a learn queued into an empty queue takes such a slot as it leaves the queue, so the learn latency stays within 16 cycles (rules 1 to 3) |
| A CAM entry in its claim cycle could act on another insert's verify data, compared with its previous slot id (R29) | every registered compare with an entry field is made only in a state in which the field is loaded |
| A reset pin falling in a cycle with `aclken` low left the AXI port taking a transfer after the logic behind it had entered the reset (R26) | a second synchronizer of each pin, loading at AXI edges, holds the port's ready and valid outputs low |

| RTL figure | release 1.2 | release 1.3 (db1ebe7) |
|---|---|---|
| synthesized cells (flow/synth.tcl) | 57,152, 52,774 logic | 59,524, 54,917 logic |
| sign-off size check (at most 72,000) | 52,754 | 54,897 |
| bench runs | 11 of 11 | 12 of 12 |
| insert interval, `+test=workload +seed=1` | 2.37 cycles | 3.08 cycles (limit 4) |
| line and branch coverage, own bench | 99.4% and 97.5% | 99.5% and 98.1% |
| mutants, with the gate benches | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 |
| mutants, own bench alone | 28 of 30, 15 of 20 | 28 of 30, 16 of 20 |

The RTL figures come from `signoff run --only lock,design,bench,coverage,mutants`
and `--only size` on the RTL of commit db1ebe7 with the bench as committed
with this section. The survivors are release 1.2's 92, 94, 99 and 101, now
numbered 102 (doc/testplan.rst).

The layout run of release 1.3, route_15, was `make signoff` with `RECORD=1`
from an empty clone of db1ebe7 with an empty `build/` and `HOME`, on 15
cores (runs/route_15.rst). It placed at -4.6 ps setup at SS (release 1.2:
-10.3 ps) and built the clock tree at +0.3 ps, but its global route ended at
-436.5 ps, with delay cells of the kit in four buffers on the path from
`tw_q_id` into a bank's clock gate enable, so it was stopped before the
detailed route. The setup repair had been let use the kit's SLVT delay
cells. With that barred (commit 9f43d5e) the same global route ends at -41.9
ps, on the claim slot's conflict path in the insert engine. Release 1.3 has
no routed figures yet.

The spare cells, the metal-only procedure and the worked patch of revision
1.3.1 (a learn switch for each table type) are in doc/plan.rst, Engineering
changes, and the spare cell map is scripts/hearne_fdb.spares.csv
(`make spare-map`). The reach script (scripts/check_spare_reach.py, `make
check-spares`) runs in CI on the placed database and in `make signoff` on the
final one. On release 1.2's placement, which has no spares, it fails with `no
spare cell found` and 29 other failures. route_14 was the first run with
spares on release 1.2's RTL, and it was stopped in its ECO stage
(runs/route_14.rst):

| | release 1.2 (route_12) | route_14, spares on release 1.2's RTL |
|---|---|---|
| spare cells | none | 871 spares and 126 ties in 25 clusters, 117.5 um2 (1.2% of the standard-cell area after placement) |
| spare flops on the tree and chains | | 100; 9,917 flops on chains against 9,817 |
| spare reach (k-th nearest of each kind) | | worst 58.8 um, 95th percentile 43.1 um, against 100 and 50 um (placed database) |
| setup after placement, SS | -10.3 ps | -10.4 ps |
| setup at global route, SS | -4.9 ps | -14.7 ps |
| setup on the routed extraction, before and after the ECO's repair | -8.5 and -1.4 ps (route_13) | -9.7 and +2.4 ps |
| detailed route | 0 markers, 3,350 s (route_13) | 0 markers, 9,200 s |

The flow also times `ts_clk` hold at the fast corner alone before GDS
(`make ts-hold`, flow/ts_hold.tcl). Its two-corner sessions read that hold
about 200 ps short. On release 1.2's global route the one-corner check
gives a worst of +44.0 ps in both modes, and the `ts_trim` to `sensor_trim`
path that the two-corner session read at -46.6 ps has +173.5 ps.

The routing of a metal-only change was tried on route_14's routed database
at commit ab8b6e8 (runs/metal_01.rst), with scripts/metal_eco.sh,
metal_patch.tcl, metal_route.tcl, metal_splice.py and metal_check.tcl, which
stay outside the build and CI: a spare buffer put into a net and a swap of
like pins routed among the held wires of 69,406 other nets in 3 min 45 s and
3.8 GB, every held net kept its wiring, and sign-off's `frozen` check of a
scratch configuration passed 6 of 6 items (0 cells added, removed, resized
or moved; 5 nets rerouted). The router's checker found two new corner
spacing markers beside held wires, so the method is not yet clean.

## Release 1.2

Release 1.2 is the block's first power recovery, signed off on route_12's
database: clock gates on the memory clocks and on most register groups
(doc/plan.rst, Clock gating). Its RTL is in this checkout from commit
27b83a0 on. The targets table above gives its figures. The hand-off views
were built from it by `make views`, and `make check-views` read them back
with 16 of 16 checks passing (`lkp_*` setup 318.6 ps and `rsp_*`
clock-to-output 290.8 ps against 355 ps in the slow model).
`signoff run signoff/hearne_fdb.toml --release -j 6` on that database, in
the working checkout at commit e564a31 with runs/signoff.csv as committed,
printed:

    SIGNOFF PASS hearne_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its `record` check compared 22 of 22 figures with runs/signoff.csv. The
same release run on route_13's database, rebuilt from an empty clone, at
commit f7a0e4a in the working checkout, printed the same line, with `lock`
and `record` (22 of 22) among the 29 passed.

The reasons for changing the RTL after the freeze are named in its commits.
The netlist had no clock gate, although the plan gave the gates `scan_en` as
their test enable, and a whole sign-off run of release 1.1 put 108.64 of its
159.55 mW in the macros, whose views charge every clock edge whatever the
enables are (runs/power_01.rst).

| | release 1.1 (route_09) | release 1.2 (route_12) |
|---|---|---|
| clock gates, RTL | none | 142: 20 on the 22 macro clock pins, 122 on register groups |
| clock gates, netlist | none | 690: the 20 macro gates and 670 clones of the register gates |
| flops on a gated clock | 0 of 9,843 | 6,626 of 9,829 |
| cells at synthesis | 60,799 (55,930 logic) | 57,152 (52,774 logic) |
| power, workload (1.0 lookup a cycle) | 159.55 mW | 114.52 mW (aim at most 120 mW) |
| power, half load (0.49 lookup a cycle) | 156.03 mW | 92.08 mW (aim at most 100 mW) |
| macro power, workload and half load | 108.64 and 108.54 mW | 70.61 and 56.95 mW (37.8 and 51.8 mW saving predicted) |
| clock and register power, workload and half load | 31.04 and 30.42 mW | 24.39 and 20.57 mW |
| mutants, released bench alone | 29 of 30, 17 of 20 | 28 of 30, 15 of 20 (bars 26 and 14) |
| mutants, with the gate benches | | 30 of 30, 16 of 20 |

The power figures come from sign-off's power check on each database, the
half load from `make power-load` (runs/power_01.rst, runs/power_02.rst).
The memory gates saved what the macro clock-pin counts had predicted, within
0.25 mW at both loads. The register gates saved 6.65 mW on the workload and
9.85 mW at half load, with the 2.18 mW that the 690 gates draw themselves
already taken off.

The flow builds the clock tree over all registers as if none were gated,
and then clones each register gate at the level of the leaf buffers for
every group of its registers under one feed net (runs/cts_03.rst). Built
through the 142 gates themselves, the arrivals had spread about 112 ps at
SS (runs/cts_02.rst). After routing they spread 83.7 ps, within the plan's
100 ps, and the clones' outputs raised the clock slew at the registers from
25.2 to 52.5 ps at TT.

## Release 1.1

Release 1.1 is the hand-off of route_09's database, the first signed off:
the views that `make views` built from it (GDS, abstract LEF, timing models
at SS and FF, netlist, SPEF, both modes' constraints, the sensor's views and
the pin order table), which `make check-views` read back with 16 of 16
checks passing (`lkp_*` setup 286.8 ps and `rsp_*` clock-to-output 254.7 ps
against 355 ps in the slow model). `signoff run signoff/hearne_fdb.toml
--release` on that database, in the clone of route_09 at commit a780981
with runs/signoff.csv as committed, printed:

    SIGNOFF PASS hearne_fdb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its `record` check compared 22 of 22 figures with runs/signoff.csv. `lock`
was not applicable in that clone, which has no copy of the locked limits
beside it; `signoff lock` in the working checkout compares them.

| | route_09 |
|---|---|
| closed | function (bench, coverage, mutants, gate-level simulation), equivalence, crossings, structure, SDC and exceptions, setup and hold in both modes at every corner, electrical, clocks (port skew, clock slew), routing, DRC, LVS, power grid and IR drop, power, placement, the goals, the run record, and the own checks (feed points, sensor rail, scan shift, layout, clocks, four-state reset, pin order, views) |
| open | nothing in sign-off; the open items of the test plan (mutants 93 and 100) are listed in doc/testplan.rst. The duplicate filter's rule, which differed between the documents, now reads alike in the Interface, the plan, the RTL and the reference model, and `review_cases` checks it (ff5a371) |
| figures from | route_08's stages to the detailed route (`make signoff` on a clean clone of e3dbd87), then the ECO stage with its second route, swap, fill, final, GDS and views at 9c4d8d0, and `make signoff` at 0e59468 (runs/route_08.rst, runs/route_09.rst) |

Route_09's own figures, which the targets table gave until release 1.2:
setup +17.7 ps at SS, hold +3.3 ps at FF, clock insertion 363.7 ps and
spread 51.2 ps at SS, clock slew 25.2 ps at TT, IR drop 1.94% on VDD and
2.69% on VSS, 68,519 placed cells and 159.5 mW on the workload. They come
from `make signoff` with `RECORD=1` in a clean clone with an empty `build/`
and `HOME`, and a repeat from synthesis in an empty clone of 0e59468
(route_10) wrote a byte-identical final DEF (runs/route_09.rst).

Release 1.0 was route_07's database, not signed off: its release run failed
setup at SS by 3.3 ps on one endpoint (runs/route_07.rst).

## RTL freeze

The RTL is frozen from commit 209b2c0. The outline was fixed then from the
synthesized cell area (8,076.2 um2) and the macros (23,356.9 um2) at 54% and
1.7:1: a core of 314.712 x 184.950 um and a die of 319.032 x 189.270 um
(60,384 um2). The quadrants, central column, middle strips and pin bands are
derived from it in doc/plan.rst. After the freeze an RTL change needs a reason
from a report, a review or a failing test.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/hearne_fdb.toml` signs the
block off. It also uses Yosys (with `read_slang`), OpenROAD, KLayout,
Verilator, Icarus Verilog, Python 3 with pytest, and rumur for the protocol
models, with the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, generated-file and sensor-view checks, the four-state reset check, the flow through placement with the floorplan check, signoff's design, bench, placement (on the placed database), goals, coverage and mutants, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap and placement into `build/flow/` |
| `make gds` | the whole flow: scan stitching with the scan enable tree, clock tree, global route with repair, useful skew, the last repair and detailed route, the ECO stage on the routed database's extraction with its second route, threshold swaps on the final wires, fill, final database, netlist and SPEF, and the GDS |
| `make synth-units` | synthesis with each unit kept apart, for the cells by unit (runs/synth_units.txt) |
| `make check-spares`, `make check-spares-final` | the spares' reach on the placed database, or on the final one |
| `make ts-hold` | `ts_clk` hold at the fast corner alone on the final database, both modes (part of `make gds`) |
| `make patch-slack` | slack where the worked patch's gate can go, at SS and at FF alone (`PATCH_ODB`, `PATCH_SPEF` for another database) |
| `make spare-map` | the spare cell map (scripts/hearne_fdb.spares.csv) from the final database |
| `scripts/metal_eco.sh START.def PATCHED.def NETS OUT` | routes the changed nets of a metal-only change among held wires, splices them, compares every other net and times both |
| `make pin-order` | the pin order table from the pin placement (scripts/hearne_fdb.pin_order.csv, generated) |
| `make picture-final` | the routed layout picture (runs/final_layout.png) |
| `make views` | the hand-off views: timing models at both corners, abstract LEF, netlist, SPEF, both modes' constraints written out by OpenSTA, GDS, the sensor's views and the pin order table |
| `make check-views` | reads the views back as the chip would (`scripts/check_views.py`) |
| `make signoff` | `make gds`, then the whole `signoff run` and the own checks (feed points, sensor rail drop, scan shift on the final netlist, layout, clocks at both corners, four-state reset, pin order, hand-off views); hours, outside CI; `RECORD=1` renews runs/signoff.csv |
| `make model` | the Murphi models of the table protocol (outside CI) |
| `signoff run signoff/hearne_fdb.toml --only lock,design,bench --out DIR` | the testbench runs alone |

`build/` holds everything that is built. Each flow stage keeps a database
and runs again only when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking
  and the derived sizes.
- `doc/interface.rst`: ports, registers and the outcome wherever requests
  meet.
- `doc/units.rst`: the signals between units, as built.
- `doc/design_review.rst`: the review table and what covers each row.
- `doc/testplan.rst`: the testbench runs.
- `doc/model_results.rst`: what the Murphi models check and found.
- `doc/integration.rst`: notes for chip integration, the spare cell map
  among them.
- `runs/`: the run table and a record of each run that decided something.
