Release 1.4 again, useful skew at the hit-and-stale memory
===========================================================

Route_18 is release 1.4's RTL (route_17's) through the flow again, with the
thread counts pinned and the skew stage's useful skew extended to every
memory. It was made on 15 cores, with the stages on 4 threads and the
detailed routes on 12, in one clone with an empty ``build/`` and ``HOME``:

- ``make signoff`` from the empty clone at 0d6c624 (the tree of 64cebc8)
  built synthesis to the skew stage and was stopped at the start of its
  detailed route;
- ``make signoff`` with ``RECORD=1`` in the same clone at 738f637 kept
  synthesis to global route by their keys (no input of theirs changed
  between the two commits) and ran the skew stage and everything after it.

Global route on this machine
----------------------------

Clean sign-off runs of 90ac5d4 made on other machines failed setup at SS,
-19.9 ps from the hit-and-stale register file's ``rdata_out[12]`` to
``u_hit_stale.place_live[5]``, with 41 endpoints missing, and the ``record``
check with it. Route_17's figures had come from another machine. Here, a
clean ``make signoff`` of 90ac5d4 (stages on 8 threads, the count that
``scripts/signoff.sh`` then gave them) and the clean run above of 0d6c624
(on 4) agreed with route_17 up to global route, and then parted from it:

====================  ==========================  ==========================
figure                route_17                    both runs here
====================  ==========================  ==========================
placement             -5.8 ps, TNS -96.6 ps,      the same
                      hold +8.8 ps
clock tree            +4.3 ps, hold at FF         the same
                      -54.5 ps, 10,659.4 um2
global route rounds   -113.3, -89.4 and -29.4 ps  -109.8, -61.7 and -49.5 ps
global route final    -22.3 ps, TNS -1,199.2 ps   -46.1 ps, TNS -6,594.6 ps
====================  ==========================  ==========================

The 90ac5d4 run was stopped in its detailed route, so it did not reach
sign-off here. The thread count did not change these stages, but the stage
keys did not hold it, and ``scripts/signoff.sh`` ran the stages on 8 where
the run records give 4. Commit 64cebc8 pins ``THREADS = 4`` in
flow/config.mk, takes the override out of ``scripts/signoff.sh``, and puts
``THREADS`` in every stage's key and ``DROUTE_THREADS`` in the route stage's.

Useful skew at the memories
---------------------------

Here the worst path after global route was the same memory read, into
``place_live[5]`` (-46.1 ps), with the next eleven endpoints ``place_id``
registers within 8.4 ps of it, and with 400.0 ps to spare on the memory's
inputs and 339.8 ps on its read clock gate's enable. The skew stage looked only at the banks, whose reads were all
at +56.5 ps or better, and moved nothing. Commit 738f637 extends it to every
memory (``SKEW_MEMORIES``) and to the clock gates' enables, and moves a
memory's clock buffer up one tree level at a time, each move routed and
timed again, while its read data is within ``SKEW_OUT_AIM_PS`` (25 ps) of
missing and the paths into it keep ``SKEW_ADVANCE_MIN_PS`` (40 ps), for at
most ``SKEW_LEVELS_MAX`` (2) levels. On this global route:

=====================================  ==========  ==========  ===========
feed of ``clkbuf_macro_17``            read out    into        worst path
=====================================  ==========  ==========  ===========
``clkbuf_split_51``'s net (the tree)   -46.1 ps    339.8 ps    -46.1 ps
``clknet_3_3_0_clk``                   -16.1 ps    313.3 ps
``clknet_2_1_1_clk``                   +21.3 ps    281.9 ps    -33.5 ps
``clknet_2_1_0_clk`` (not taken)       +34.9 ps    269.7 ps    -51.7 ps
=====================================  ==========  ==========  ===========

With two levels the worst path is a sweeper path, ``bg_rsp_syndrome[3]`` to
``u_sweeper.cancelled[7]`` (-33.5 ps, 2.5 ps lower than before, since its
launch hangs below the new feed net), and TNS is -1,270.3 ps. The third level
was tried with a trial copy of the stage on the same database.

Stages
------

=============  ===========  ==================================================
stage          time         figures
=============  ===========  ==================================================
synth          78 s         60,720 cells, 55,805 logic (as route_17)
place          843 s        63,569 logic cells, utilization 57.2%; setup
                            -5.8 ps, TNS -96.6 ps, hold +8.8 ps
stitch         42 s         10,359 flops on 16 chains
cts            385 s        setup +4.3 ps at SS, gating +14.1 ps
groute         1,530 s      overflow 0; routed estimate -109.8, -61.7 and
                            -49.5 ps in its three rounds; after repair -46.1
                            ps, TNS -6,594.6 ps
skew           123 s        ``clkbuf_macro_17`` two levels up; -33.5 ps, TNS
                            -1,270.3 ps
route          4,990 s      0 router markers, 0 antenna violations; routed
                            extraction -18.0 ps, TNS -44.2 ps
eco            4,727 s      the same two port registers moved as in route_17;
                            two clock drivers over 71 ps, the configuration
                            clock gate clones ``u_icg_leaf_0`` and
                            ``u_icg_leaf_1``, ICGx2 to ICGx3 (74.8 and 71.2
                            ps); repair -4.1 ps on its estimate (the learn
                            queue's ``decide_duplicate``), 313 new cells, 85
                            moved or resized, 866 nets; after the second
                            route -3.0 ps, TNS -3.0 ps, 0 markers, 0 antenna
                            violations
swap           197 s        25 swaps to SLVT, none back for hold; +16.0 ps
final          174 s        +16.0 ps at SS; 70,120 logic cells, 1,171 SLVT
ts_hold        about 90 s   ``ts_clk`` hold at FF alone +15.0 ps, both modes
=============  ===========  ==================================================

The detailed route and the ECO's second route took 4,990 and 4,727 s, against
3,172 and 3,682 s for route_17; ``.ci/run`` ran beside the first of them.

Sign-off
--------

``make signoff`` printed ``SIGNOFF PASS hearne_fdb: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` and
renewed runs/signoff.csv. Its figures:

- setup +16.5 ps at SS (``u_way_2.way_static`` to
  ``u_result_merge.own_result_l6[23]``), +135.0 ps at TT, +182.2 ps at FF;
  shift +446.2 ps;
- hold +22.4 ps at SS and +15.2 ps at TT (a scan hop into
  ``u_learn_queue.stage_data[43]``), +7.8 ps at FF (``lkp_key[25]`` to
  ``l1_key[25]``);
- clock spread 76.9 ps; port skew 23.9 ps at SS, 24.6 ps at TT, 25.0 ps at
  FF; clock slew 51.5 ps at TT (``u_learn_queue.head_signature[17]``);
- slew 0 pins over, worst 275.3 ps at SS and 274.7 ps at FF; capacitance 0
  pins over;
- IR drop 1.47% on VDD, 1.97% on VSS, 0.047% on ``VDD_TS``;
- power 116.4 mW on the workload;
- 0 router markers, DRC and LVS pass (123,924 markers of the rules that
  stock blocks break too, not judged);
- coverage 99.4% and 98.1%, mutants 30 of 30 and 16 of 20 (one set aside),
  in sign-off's runs with the gate benches;
- size check 55,785 cells.

The own checks that followed passed, 11 of 11: clock insertion 363.0 ps
and spread 99.7 ps at SS (``scripts/check_clocks.tcl``; the earliest clock
pin, at 263.3 ps, is the hit-and-stale memory's), insertion 237.5 ps at FF,
alarm path 53.8 ps; utilization 58.1%, SLVT share 1.7% (1,171 of 70,120
cells); spare reach 63.3 um worst, 38.3 um at the 95th percentile, ends
within 15.1 um; pin order 5 of 5; views 16 of 16, with ``lkp_*`` setup
286.5 ps and ``rsp_*`` clock-to-output 273.4 ps against 355 ps in the slow
model; ``ts_clk`` hold at FF alone +15.0 ps. runs/signoff.csv,
runs/final_layout.png and scripts/hearne_fdb.spares.csv come from this
database.

``signoff run signoff/hearne_fdb.toml --release -j 6`` on this database, in
the working checkout at bdd6f23 with runs/signoff.csv as committed, printed
``SIGNOFF PASS hearne_fdb: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with ``lock`` 2 of 2 and ``record`` 22 of 22.
With the released bench alone, coverage read 99.4% and 97.9%, and the
mutants check caught 28 of 30 (one other proved equivalent) and 16 of 20.

Still open
----------

- Route_17, on another machine, read -22.3 ps at global route where both
  runs here read -46.1 ps from the same placement and clock tree, and the
  cause was not found. A clean run on another machine may therefore part
  from route_18 in the same way; the ``record`` check holds its figures to
  route_18's.
- The clock spread at SS is 99.7 ps against 100 ps. The skew stage's moves
  of a memory's clock are held to the paths into the memory, not to the
  spread limit, and two levels on the hit-and-stale memory made its clock
  pin the earliest of the design.
- Hold at FF is +7.8 ps on ``lkp_key[25]`` to ``l1_key[25]``, and setup at
  SS +16.5 ps.
- ``make power-load`` was not made again on route_18's database; the
  half-load figure, 93.3 mW, is route_17's.
- The clock driver sizes of the ECO stage come after the tree and the
  placement, so a cluster of 20 um can still leave registers at one side
  of their clone.
