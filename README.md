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

![Placed hearne_fdb](runs/place_layout.png)

The picture is run place_10 (`make picture`): the 16 banks in four quadrants
along the north and south edges, each way's two banks facing their channel,
and in the central column the hit-and-stale macro (north), the sensor in its
halo (center) and the two learn-queue macros (south). The pass-through flops
sit in the strips west and east of the center.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| lookups per cycle | 1.0 | 1.000 | bench `+test=workload`, signoff `bench` and `goals` |
| lookup latency, port to port | at most 9 cycles | 8 | bench `+test=workload` |
| insert interval | at most 4 cycles | 2.62 | bench `+test=workload` |
| pass-through latency | exactly 3 cycles | 3 | bench `+test=workload` |
| size | about 48,000 cells | 54,576 logic cells at synthesis, 59,497 in all (`CAM_DEPTH` 8); 69,730 after clock tree, hold and timing repair | place_10, groute_03, runs/cam_depth.rst |
| outline | 54% at the floorplan, 1.7:1 | fixed at RTL freeze: core 314.712 x 184.950 um, die 319.032 x 189.270 um (60,384 um2), 54.0% | place_11 |
| utilization after repair | | 57.2% (cells and macros over the core) | groute_03, `scripts/check_layout.py` |
| setup, SS, 840 ps | slack at least 0 | -85.5 ps, TNS -957.0 ps, on the global route's parasitics | route_01 |
| hold, FF | slack at least 0 | met except the five `ts_clk` registers in the flow's two-corner sessions (-96.4 ps); not yet judged one corner a session | groute_03 |
| clock tree, SS | insertion at most 450 ps, spread at most 100 ps | 360.6 ps, 41.5 ps (estimated wires) | route_01, `scripts/check_clocks.tcl` |
| alarm path | at most 500 ps | 58.0 ps, one buffer, no register (estimated wires) | route_01, `scripts/check_clocks.tcl` |
| SLVT share | at most 25% | 3.3% (2,317 of 69,730 cells) | groute_03, `scripts/check_layout.py` |
| global route, M2 to M7 | no overflow | 0 | groute_03 |
| detailed route, DRC, LVS, IR, antennas | sign-off | not reached: detailed routing left 892 router markers after six iterations and was still running | route_01 |
| line and branch coverage | 90% each | 99.4% and 97.7% | signoff `coverage` in `make ci` |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | signoff `mutants` in `make ci` |
| protocol models | no violation, no deadlock | 4 parts pass, 15 counterexamples of the earlier rules replay | `make model`, doc/model_results.rst |
| scan | 16 chains, shift at 250 MHz | 16 chains of 605 flops, a shift passes through every chain, `ts_clk` is `clk`/16 in shift | `scripts/scan_shift.sh` on stitch_02, runs/stitch_01.rst |

Figures of place_11 to route_01 come from one run of the flow on commit
209b2c0 with 8 threads (runs/route_01.rst). Timing before detailed routing
rests on estimated parasitics, and paths at the fakeram and fakeregfile macros
rest on their typical-only views, so all timing figures here are estimates.

The design is not signed off. The flow now reaches detailed routing, but the
first full pass did not finish it, so there is no GDS yet and the whole
`signoff run` has not been made. `signoff/pending` lists every check that
waits for it, with the figures known so far. The locked planned size
(`cells = 96000`) is twice the requirement's 48,000 cells, so
`signoff/pending` lists it as well.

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
| `make ci` | the test command: model tests, generated-file and sensor-view checks, the four-state reset check, signoff's design, bench, coverage and mutants, the flow through placement with the floorplan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, macros, pins, power grid, scan swap and placement into `build/flow/` |
| `make gds` | the whole flow: scan stitching, clock tree, global route with repair, useful skew, detailed route, fill, final database, netlist and SPEF, and the GDS |
| `make views` | the hand-off views: timing models at both corners, abstract LEF, netlist, SPEF, constraints and GDS |
| `make signoff` | `make gds`, then the whole `signoff run` and the own checks (feed points, sensor rail drop, scan shift on the final netlist, four-state reset, layout, clocks at both corners); hours, outside CI |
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
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the run table and a record of each run that decided something.
