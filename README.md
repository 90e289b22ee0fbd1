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

The picture is the routed database of run route_18 (`make picture-final`).
The 16 banks stand in four columns at each end of the die, and the register
files sit above and below the sensor at the centre, which is drawn with its
4 um halo. Of the routing only the pass-through is drawn, from the west pins
to the east pins over the grey standard cells.

## Targets and results

The table gives the figures of release 1.4, the RTL in this checkout, on
route_18's database. The figures of releases 1.2 and 1.3 stand in their
sections below.

| target | limit | measured | run |
|---|---|---|---|
| lookups per cycle | 1.0 | 1.000 | bench `+test=workload`, signoff `bench` and `goals` |
| lookup latency, port to port | at most 9 cycles | 8 | bench `+test=workload`, signoff `goals` |
| insert interval | at most 4 cycles | 2.77 | RTL bench `+test=workload +seed=1`, the only run that gives the figure, in signoff `bench`, judged by `goals`; runs/signoff.csv `bench_insert_interval_cycles` (release 1.3's RTL gave 3.08 in this run) |
| pass-through latency | exactly 3 cycles | 3 | bench `+test=workload`, signoff `goals` |
| size | about 48,000 cells (estimate) | 55,805 logic cells at synthesis (`CAM_DEPTH` 8), 16.3% over the estimate; 55,785 in sign-off's size check; 70,120 placed cells after routing, spares aside | runs/synth_cells.txt, runs/synth_units.txt, route_18, runs/cam_depth.rst |
| outline | 54% at the floorplan, 1.7:1; die 60,380 to 60,390 um2, aspect 1.65 to 1.75 | fixed at RTL freeze: core 314.712 x 184.950 um, die 319.032 x 189.270 um (60,383 um2, aspect 1.686), 54.6% | signoff `placement` and `goals` (CI on the placed database, `make signoff` on the final one), `scripts/check_layout.py` |
| utilization after routing | | 58.1% (cells and macros over the core; spares, taps, fill and decaps not counted) | route_18, `scripts/check_layout.py` |
| setup, 840 ps | slack at least 0 | func: +16.5 ps at SS, +135.0 ps at TT, +182.2 ps at FF; shift +446.2 ps | route_18, signoff `slack` |
| hold | slack at least 0 | +22.4 ps at SS, +15.2 ps at TT, +7.8 ps at FF, in both modes | route_18, signoff `slack` |
| clock tree | insertion at most 450 ps, spread at most 100 ps | 363.0 ps and 99.7 ps at SS (the earliest pin is the hit-and-stale memory's, which the skew stage clocks two levels early), insertion 237.5 ps at FF; port skew 23.9 ps at SS, 25.0 ps at FF (limit 42 ps in func); clock slew 51.5 ps at TT (limit 60 ps) | route_18, `scripts/check_clocks.tcl`, signoff `clocks` |
| alarm path | at most 500 ps | 53.8 ps at SS, one buffer, no register | route_18, `scripts/check_clocks.tcl`, signoff `slack` |
| slew | 320 ps | 0 pins over; worst 275.3 ps at SS, 274.7 ps at FF | route_18, signoff `electrical` |
| SLVT share | at most 25% | 1.7% (1,171 of 70,120 cells) | route_18, `scripts/check_layout.py` |
| global route, M2 to M7 | no overflow | 0 at global route and after the ECO | route_18 |
| detailed route | no marker | 0 router markers after both routes, 0 antenna violations; signoff `routing` passes | route_18 |
| DRC, LVS | no error beyond a stock block's | signoff `drc` and `lvs` pass (123,924 markers of the rules that stock blocks break too, not judged) | route_18 |
| power | | 116.4 mW on the workload at 840 ps (route_18); 93.3 mW at half load on route_17 (release 1.3: 115.8 and 93.1 mW) | route_18, signoff `power`; `make power-load` on route_17 |
| static IR drop | 3% on VDD and VSS, 2% on `VDD_TS` | VDD 1.47%, VSS 1.97%; `VDD_TS` 0.047% | route_18, signoff `ir`, `scripts/check_sensor_ir.py` |
| line and branch coverage | 90% each | 99.4% and 98.1% in sign-off's run with the gate benches; 99.4% and 97.9% by the released bench alone | signoff `coverage` in `make ci` and in route_18's sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 and 16 of 20 by the released bench, 30 and 16 with the gate benches; survivors 92 (proved by `tests/mutants/hit_stale_lost_reset.sh`), 94 and 100 (open: no rule of the Interface tells them apart) and 103 (proved by `tests/mutants/hit_stale_init.sh`); mutant 96 set aside by the check's rule, doc/testplan.rst | signoff `mutants`, doc/testplan.rst |
| protocol models | no violation, no deadlock | 4 parts pass; 17 replays of earlier rules (15 counterexamples, 2 that must pass) | `make model`, doc/model_results.rst |
| scan | 16 chains, shift at 250 MHz | 16 chains, 10,359 flops; a shift passes through every chain of the final netlist, gated flops included, `ts_clk` is `clk`/16 in shift | `scripts/scan_shift.sh` on route_18, runs/stitch_01.rst |
| pin order | pass-through pairs level, lookup pins in the south band | 513 of 513 pairs at one height on one layer, 133 of 133 pins in the band | `scripts/check_pin_order.py` on route_18 |
| spare reach | 100 um worst, 50 um at the 95th percentile and at the worked patch's ends | worst 63.3 um, 95th percentile 38.3 um, ends within 15.1 um (final database) | `make check-spares-final` on route_18 |

Figures of route_18 come from `make signoff` with `RECORD=1`, on 15 cores
(stages on 4 threads, the detailed routes on 12, as flow/config.mk pins
them; runs/route_18.rst). It began in an empty clone of commit 0d6c624,
with an empty `build/` and `HOME`, and was stopped at the start of its
detailed route. `make signoff` with `RECORD=1` in the same clone at
738f637, which extends the skew stage's useful skew to every memory, kept
synthesis to global route by their keys, ran the skew stage and everything
after it, and printed `SIGNOFF PASS hearne_fdb: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record`, with all 11 own
checks passing. The flow was not run again from synthesis at 738f637: no
input or setting of the stages before the skew stage changed between the
two commits, and each stage's key, a hash of its inputs' content and
settings, matched. The sign-off runs time both modes at SS, TT and FF with
parasitics that they extract themselves. Paths at the fakeram and
fakeregfile macros rest on their typical-only views and their power on
fixed figures, so those timing, power and IR figures are estimates.

Route_17, on another machine, read -22.3 ps at global route, where both
clean runs here read -46.1 ps from the same placement and clock tree;
route_18 was made on this machine, and the cause of the difference was not
found. The worst path at route_18's global route was the hit-and-stale
register file's read into `place_live`, which the skew stage now clocks two
tree levels earlier (+21.3 ps there). The thinnest margins are setup at
SS, +16.5 ps from `u_way_2.way_static` to the result merge, hold at FF,
+7.8 ps from `lkp_key[25]` to `l1_key[25]`, and the clock spread at SS,
99.7 ps against 100 ps: its earliest pin is the hit-and-stale memory's, and
the skew stage does not yet hold its moves to the spread limit.

The locked `cells = 48000` is the requirement's estimate. Sign-off's size
check accepts up to 1.5 times it, 72,000 synthesized cells with buffers and
ties aside, and release 1.4's netlist has 55,785 such cells (release 1.3:
55,477, release 1.2: 52,754). The planned size is what the release synthesizes to, with the
cells by unit in doc/plan.rst, Size. The spare cells are added at placement
and counted apart.

CI judges the four bench goals and the two outline goals on every landing:
its function run takes signoff's bench and its placement check on the placed
database (`-D layout=place`), which gives the die's area and aspect.
`make signoff` judges all six again on the final database.

## Release 1.4

Release 1.4 mends two faults of release 1.3's slot allocation for a learn
queued into an empty queue, which takes its slot as it leaves the queue
without a verify read. Each is shown by a part of the bench run
`fault_cases` that fails on release 1.3's RTL and passes on release 1.4's,
and each part also fails with the other fault's mend alone
(doc/testplan.rst; rows R32 and R33 of doc/design_review.rst).

| fault of release 1.3 | mend |
|---|---|
| A verify-read claim granted in the cycle before the allocation was not yet a reservation, so a second learn could take the same slot and both keys were written there (R32) | the engine registers, with each claim request, which way's held bucket equals the head's, and the allocation leaves that way out when the claim was granted |
| The allocation took the least-loaded exact way whatever its bank, so a stream of new keys that reads one bank in every cycle gathered every insert on that bank, and learns dropped (R33) | the allocation takes a way whose bank was free in the cycle before, and the head waits in the queue for up to three cycles when none was (Interface, Learning; plan rule 2) |

The bank wait lengthened `head_pop`, which loaded the fresh head's
tracking registers across the queue and the CAM (-102.4 ps at global
route). The queue now keeps each pushed request's buckets for a cycle and
loads the tracking from that copy. Nothing reads the tracking before it is
loaded, since the head is read from the memory two cycles later at the
earliest. Only the
bench was run on that change. The cycle model follows the bank wait and
replays the missed claim (doc/model_results.rst).

| figure | release 1.3 (route_16) | release 1.4 (route_18) |
|---|---|---|
| synthesized cells (flow/synth.tcl) | 60,421, 55,497 logic | 60,720, 55,805 logic |
| sign-off size check (at most 72,000) | 55,477 | 55,785 |
| bench runs | 12 of 12 | 12 of 12 (`fault_cases` has six parts) |
| insert interval, `+test=workload +seed=1` | 3.08 cycles | 2.77 cycles (limit 4) |
| line and branch coverage, own bench | 99.5% and 98.1% | 99.4% and 97.9% |
| mutants, own bench alone (with the gate benches) | 28 of 30, 16 of 20 (30, 16) | 28 of 30, 16 of 20 (30, 16), the same survivors 92, 94, 100 and 103, mutant 96 set aside |
| flops on the scan chains | 10,260 | 10,359 |
| setup and hold, worst | +15.6 ps at SS, +8.1 ps at FF | +16.5 ps at SS, +7.8 ps at FF |
| clock spread (`scripts/check_clocks.tcl`, macro clock pins included; limit 100 ps), port skew and slew | 81.3 ps, 31.7 ps at SS, 48.4 ps at TT | 99.7 ps, 23.9 ps at SS, 51.5 ps at TT |
| placed cells, SLVT share | 69,670, 1.9% | 70,120, 1.7% |
| IR drop, VDD and VSS | 1.36% and 1.89% | 1.47% and 1.97% |
| power, workload and half load | 115.8 and 93.1 mW | 116.4 mW; 93.3 mW at half load on route_17 (aims 120 and 100) |

Release 1.4 is signed off on route_18's database, and the targets table
above gives its figures (runs/route_18.rst). `signoff run
signoff/hearne_fdb.toml --release -j 6` on that database, in the working
checkout at commit bdd6f23 with runs/signoff.csv as committed, printed:

    SIGNOFF PASS hearne_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`lock` passed 2 of 2 and `record` 22 of 22. With the released bench alone,
coverage read 99.4% of lines and 97.9% of branches, and the mutants check
caught 28 of 30 (one other proved equivalent) and 16 of 20. The hand-off views were built
by `make views` in route_18's `make signoff`, and `make check-views` read
them back with 16 of 16 checks passing (`lkp_*` setup 286.5 ps and `rsp_*`
clock-to-output 273.4 ps against 355 ps in the slow model, `lkp_ready`
286.4 ps).

Route_17's first sign-off failed on one item, the port skew in mode func at
SS:

    fail port_skew/func/SS/clk: 0.047185 ns (at most 0.042), pt_out_data[511]$_DFF_P_/CLK at 0.2514, mean 0.2985; 1 of 1358 port registers over

The tree builder had hung that register straight on a buffer above the
leaves. A stage after the threshold swap that moved it onto a leaf buffer
and routed the two clock nets among the kept wires did not converge (271
and 264 router violations in its first two iterations, 16 minutes each).
The ECO stage now makes the move before its extraction, and its second
detailed route, which goes over the whole die anyway, routes it. With that,
the second sign-off read 26.8 ps of port skew and failed the clock slew
instead: 60.2 ps at TT (limit 60) on two registers 20 um from their clock
gate clone, where the ECO's slow-corner extraction read 77.2 ps. The ECO
stage now also gives the next size to each clock driver whose register
clock pins read over 71 ps at SS (ECO_CLOCK_SLEW_PS). On route_17 it moved
`pt_out_data[511]` and `reg_wr_addr[7]` to leaf buffers and made two clock
gate clones larger, ICGx4 to ICGx5 and ICGx2 to ICGx3; the third sign-off
passed, with 54.9 ps of clock slew at TT (runs/route_17.rst).

The layout runs of release 1.4 are route_17a and route_17b, both stopped
at global route, route_17 and route_18. Route_17: placement -5.8 ps, clock tree +4.3 ps,
global route -22.3 ps, -23.8 ps on the detailed route's extraction, -60.9
ps after the ECO's second route, +3.5 ps after 160 threshold swaps and at
sign-off (all setup at SS). The half-load power comes from `make
power-load` in the same clone. Route_18, the layout of the release now:
placement -5.8 ps, clock tree +4.3 ps, global route -46.1 ps, -33.5 ps
after the skew stage, -18.0 ps on the detailed route's extraction, -3.0 ps
after the ECO's second route, +16.0 ps after 25 threshold swaps, and +16.5
ps at sign-off.

## Release 1.3

Release 1.3 mends four faults of release 1.2's RTL (commit 79890e1, the
release before) and puts spare cells into the base layers, so that a
functional change after tape-out costs metal masks only. It is signed off on
route_16's database, whose figures the targets table gave until release 1.4
(below).
`signoff run signoff/hearne_fdb.toml --release -j 6` on that database, in
the working checkout at commit e81902c with runs/signoff.csv as committed,
printed:

    SIGNOFF PASS hearne_fdb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

`lock` passed 2 of 2 and `record` 22 of 22. The hand-off views were built
by `make views` in route_16's `make signoff`, and `make check-views` read
them back with 16 of 16 checks passing (`lkp_*` setup 314.2 ps and `rsp_*`
clock-to-output 259.9 ps against 355 ps in the slow model).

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

The mends lengthened three paths of the pending CAM and the insert engine,
which the release shortens without a change of behaviour: the claim slot's
conflict compare, the lookup probe's answer and the CAM's read-outs
(doc/units.rst, CAM probe and Insert engine and CAM).
`scripts/rtl_equiv.sh` proved the first and the read-outs equal to the RTL
before them, register by register, and for the probe's answer only the
bench was run (doc/testplan.rst, Equivalence of a restructure).

| figure | release 1.2 (route_12) | release 1.3 (route_16) |
|---|---|---|
| synthesized cells (flow/synth.tcl) | 57,152, 52,774 logic | 60,421, 55,497 logic |
| sign-off size check (at most 72,000) | 52,754 | 55,477 |
| bench runs | 11 of 11 | 12 of 12 |
| insert interval, `+test=workload +seed=1` | 2.37 cycles | 3.08 cycles (limit 4) |
| line and branch coverage, own bench | 99.4% and 97.5% | 99.5% and 98.1% |
| mutants, with the gate benches | 30 of 30, 16 of 20 | 30 of 30, 16 of 20 |
| mutants, own bench alone | 28 of 30, 15 of 20 | 28 of 30, 16 of 20 |
| spare cells | none | 871 spares and 126 ties in 25 clusters, 117.5 um2 |
| flops on the scan chains | 9,817 | 10,260 (100 of them spare flops) |
| setup and hold, worst | +13.3 ps at SS, +6.1 ps at FF | +15.6 ps at SS, +8.1 ps at FF |
| clock spread and slew | 83.7 ps at SS, 52.5 ps at TT | 81.3 ps at SS, 48.4 ps at TT |
| placed cells, SLVT share | 66,523, 2.1% | 69,670, 1.9% |
| power, workload and half load | 114.5 and 92.1 mW | 115.8 and 93.1 mW (aims 120 and 100) |
| spares' power at half load | | 0.15 mW, and 0.24 mW on the spare flops' clock leaves |

Route_16's own figures: setup +15.6 ps at SS, +118.3 ps at TT and +170.3
ps at FF (shift +418.6 ps), hold +21.6 ps at SS, +15.8 ps at TT and +8.1 ps
at FF on a scan hop, clock insertion 389.1 ps and spread 81.3 ps at SS
(insertion 264.2 ps at FF), port skew 31.7 ps at SS, clock slew 48.4 ps at
TT, alarm path 81.4 ps, worst slew 291.6 ps at SS, IR drop 1.36% on VDD
and 1.89% on VSS, 69,670 placed cells (1.9% SLVT), 57.9% utilization, spare
reach 62.7 um worst and 37.3 um at the 95th percentile.

The layout runs of release 1.3 are route_15 (runs/route_15.rst) and
route_16a, both stopped at global route, and route_16 (runs/route_16.rst): placement +8.2 ps,
clock tree +3.2 ps, global route -55.6 ps on the routed estimate, -5.3 ps on
the detailed route's extraction, +8.4 ps after the ECO, +12.5 ps after the
threshold swap and +15.6 ps at sign-off (all setup at SS). The half-load
power comes from `make power-load` in the same clone.

The spare cells, the metal-only procedure and the worked patch of revision
1.3.1 (a learn switch for each table type) are in doc/plan.rst, Engineering
changes, and the spare cell map is scripts/hearne_fdb.spares.csv (`make
spare-map`, now written from route_18's final database). The reach script
(scripts/check_spare_reach.py) runs in CI on the placed database (`make
check-spares`) and in `make signoff` on the final one (`make
check-spares-final`). On release 1.2's placement, which has no spares, it
fails with `no spare cell found` and 29 other failures.

The flow also times `ts_clk` hold at the fast corner alone before GDS
(`make ts-hold`, flow/ts_hold.tcl). Its two-corner sessions read that hold
about 70 ps short. On route_17's final database the one-corner check gives a
worst of +15.8 ps in both modes (`sensor_trim[0]` into the sensor), and on
route_16's +17.9 ps.

The routing of a metal-only change was tried on route_14's routed database
at commit ab8b6e8 (runs/metal_01.rst), with scripts/metal_eco.sh,
metal_patch.tcl, metal_route.tcl, metal_splice.py and metal_check.tcl, which
stay outside the build and CI: a spare buffer put into a net and a swap of
like pins routed among the held wires of 69,406 other nets in 3 min 45 s and
3.8 GB, every held net kept its wiring, and sign-off's `frozen` check of a
scratch configuration passed 6 of 6 items (0 cells added, removed, resized
or moved; 5 nets rerouted). The router's checker found two new corner
spacing markers beside held wires, so the method is not yet clean, and it
has not been tried on route_16's or route_17's database.

## Release 1.2

Release 1.2 is the block's first power recovery, signed off on route_12's
database: clock gates on the memory clocks and on most register groups
(doc/plan.rst, Clock gating). Its RTL is in this checkout from commit
27b83a0 on. The hand-off views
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

Route_12's own figures, which the targets table gave until release 1.3:
setup +13.3 ps at SS, +118.0 ps at TT and +162.6 ps at FF, hold +6.1 ps at
FF on a pass-through scan hop, clock insertion 373.5 ps and spread 83.7 ps
at SS, port skew 25.7 ps, clock slew 52.5 ps at TT, worst slew 299.3 ps,
IR drop 1.37% on VDD and 1.92% on VSS, 66,523 placed cells (2.1% SLVT) and
57.1% utilization. They come from `make signoff` with `RECORD=1` in the
working checkout at commit 87b86c5 (runs/power_02.rst), and `make signoff`
with `RECORD=1` from synthesis in an empty clone of f7a0e4a (route_13, 2 h
58 min on 15 cores) repeated every recorded figure.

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
| `make gds` | the whole flow: scan stitching with the scan enable tree, clock tree, global route with repair, useful skew at the memories (a memory's clock buffer fed up to two tree levels higher where its read data comes within 25 ps of missing setup), the last repair and detailed route, the ECO stage (port registers hung above the clock tree's leaves moved onto leaf buffers, clock drivers of slow register clock pins made one size larger, repair on the routed database's extraction, second route), threshold swaps on the final wires, fill, final database, netlist and SPEF, and the GDS |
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
| `make signoff` | `make gds`, then the whole `signoff run` and the own checks (feed points, sensor rail drop, scan shift on the final netlist, layout, spare reach on the final database, pin order, hand-off views, clocks at both corners, four-state reset); hours, outside CI; `RECORD=1` renews runs/signoff.csv |
| `make model` | the Murphi models of the table protocol (outside CI) |
| `scripts/rtl_equiv.sh BASE` | proves the RTL of this checkout equal to that of commit BASE, register by register, for a change that should not change behaviour (outside CI) |
| `signoff run signoff/hearne_fdb.toml --only lock,design,bench --out DIR` | the testbench runs alone |

`build/` holds everything that is built. Each flow stage keeps a database
and runs again only when the content of its inputs or its settings changes.
The stages run on the thread counts that flow/config.mk pins (`THREADS` = 4,
and 12 for the two detailed routes), and each stage's key holds its count.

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
