Release 1.3, shortened CAM paths
================================

Route_16 is ``make signoff`` with ``RECORD=1`` from an empty clone of commit
89f277e, with an empty ``build/`` and ``HOME``, on 15 cores (stages on 4
threads, the detailed routes on 12). Its RTL is route_15's with three
restructures of the pending CAM and the insert engine that keep the
behaviour (doc/testplan.rst, Equivalence of a restructure). A first start,
route_16a, ran from an empty clone of 0798f65, which held only the first of
them, and was stopped at the start of its detailed route.

The restructures
----------------

===========  ===========================================  =========================
commit       change                                       path it takes apart
===========  ===========================================  =========================
0798f65      the CAM compares the reservations with both  ``claim_done`` to
             indices that the claim slot may hold next    ``conflict_q``, route_15's
             cycle; the slot's move selects between the   global route, -41.9 ps
             two results
89f277e      the CAM registers its eight lookup matches   ``tw_q_requester`` to
             and reads ``cam_hit`` and ``cam_result``     ``cam_result``, route_16a's
             from them in the next cycle                  global route, -44.7 ps
89f277e      separate read-outs for the reclaim entry     CAM state to the engine's
             and the write candidate                      key stage, route_16a,
                                                          -38.4 ps
===========  ===========================================  =========================

``scripts/rtl_equiv.sh`` proved 0798f65 equal to 76cf060 register by
register, and the read-out split of 89f277e equal to 0313843. The registered
matches move the answer into other registers, so for them only the bench was
run (12 of 12 runs pass, insert interval 3.08 cycles, the same as before).

Stages
------

=============  ===========  ============  ===========================================
stage          route_16a    route_16      figures of route_16
=============  ===========  ============  ===========================================
synth          59 s         69 s          60,421 cells, 55,497 logic (route_16a:
                                          60,253 and 55,467; route_15: 59,524 and
                                          54,917)
place          644 s        695 s         logic 63,001 cells, 997 spares and ties;
                                          utilization 57.0%; setup WNS +8.2 ps
                                          (route_16a +7.8, route_15 -4.6), hold
                                          +9.0 ps
stitch         33 s         43 s          10,260 flops on chains
cts            409 s        357 s         setup +3.2 ps at SS (route_16a +2.1),
                                          gating +24.5 ps
groute         1,150 s      1,188 s       overflow 0; routed estimate -185.5,
                                          -67.5 and -29.7 ps in its three rounds;
                                          after repair -55.6 ps at SS, TNS -851.3
                                          ps (route_16a: -44.7 and -2,983.1 ps)
route                       3,750 s       0 router markers, 0 antenna violations;
                                          routed extraction -5.3 ps, TNS -13.0 ps
eco                         3,628 s       7 slew misses; repair +1.0 ps, 329 new
                                          cells, 169 moved or resized, 1,010 nets;
                                          after the second route +8.4 ps, 0
                                          markers, 0 antenna violations
swap                        210 s         1 swap to SLVT, 3 back to LVT for hold;
                                          +12.5 ps
final                       132 s         +12.5 ps at SS; 69,670 logic cells, 1,312
                                          SLVT
ts_hold                     94 s          ``ts_clk`` hold at FF alone +17.9 ps
sign-off                    1,086 s       SIGNOFF PASS, 27 passed
=============  ===========  ============  ===========================================

Global route
------------

Route_16a's worst paths after global route were the two CAM paths in the
table above (-44.7 and -38.4 ps, TNS -2,983.1 ps), and both left route_16's.
Its worst are now the table write word into the banks of ways 2 and 3
(``tw_q_entry`` through four placement buffers to a macro's ``wd_in``,
-55.6 ps), the fresh queue head's exact allocation into a CAM entry's state
(``fresh_valid``, -35.6 ps), a counter increment in the register file
(-28.6 ps) and ``aclken`` into the AXI slave (-27.8 ps). The first is wire:
a ``BUFx2`` drives 18.7 fF over a long route in 279.2 ps.

In each of the stage's three rounds the repair reached +10.5 ps on its own
estimate, and the next round's routed estimate found other paths short by
30 to 68 ps. The table write path appeared only after the last round's
hold repair and reroute. The run went on to the detailed route, with the
ECO's repair on the routed extraction and the swap stage to take these
paths. The detailed route's extraction read -5.3 ps, 50 ps better than the
global route's estimate, and the ECO and the swap reached +12.5 ps.

Sign-off
--------

``make signoff`` passed sign-off (``SIGNOFF PASS hearne_fdb: 27 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``)
and its first own checks (feed points, sensor rail, scan shift, layout).
The spare reach check, ``make check-spares SPARE_ODB=<final database>``,
then started placement again: ``SPARE_ODB`` falls under the place stage's
``SPARE_%`` settings, so the command changed that stage's key. The
placement was stopped before it wrote its database, but it had removed the
stage's key and its log. Commit e81902c gives the final database its own
target (``make check-spares-final``). In the same clone, at e81902c, ``make
place OPENROAD=true`` wrote the key again over the database of the first
placement (the stage's inputs and settings are those of its first run), and
``make signoff`` with ``RECORD=1`` kept every stage by its key, passed
sign-off with the same line in 1,108 s, wrote runs/signoff.csv with the same
20 figures, and passed all 11 own checks.

====================  ===========================================================
figure                route_16 (release 1.2, route_12)
====================  ===========================================================
setup, SS             +15.6 ps, ``u_learn_queue.fresh_valid`` to the insert
                      engine's ``conflict_q[0]`` (+13.3 ps)
setup, TT and FF      +118.3 and +170.3 ps (+118.0 and +162.6 ps)
hold                  +21.6 ps at SS, +15.8 ps at TT, +8.1 ps at FF on a scan hop
                      between lookup key registers (+6.1 ps at FF)
clock tree            insertion 389.1 ps, spread 81.3 ps at SS, insertion 264.2
                      ps at FF (373.5, 83.7, 247.8 ps)
port skew, slew       31.7 ps at SS (limit 42), clock slew 48.4 ps at TT (limit
                      60) (25.7 and 52.5 ps)
IR drop               VDD 1.36%, VSS 1.89%, ``VDD_TS`` 0.047% (1.37%, 1.92%)
power                 115.8 mW on the workload, 93.1 mW at half load (``make
                      power-load``) (114.5 and 92.1 mW)
spares' power         0.15 mW at half load, and 0.24 mW on the spare flops'
                      clock leaves
spare reach           worst 62.7 um, 95th percentile 37.3 um, ends within 21.6
                      um (limits 100, 50 and 50 um)
views                 16 of 16 checks; ``lkp_*`` setup 314.2 ps and ``rsp_*``
                      clock-to-output 259.9 ps against 355 ps in the slow model
cells                 69,670 placed logic cells, 1.9% SLVT; 55,477 in the size
                      check
====================  ===========================================================

Release run
-----------

``signoff run signoff/hearne_fdb.toml --release -j 6`` on route_16's
database, from the working checkout at e81902c (its ``build/`` pointed at
the clone's) with runs/signoff.csv as committed, took 27 minutes and
printed ``SIGNOFF PASS hearne_fdb: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``; ``lock`` passed 2 of 2 items and
``record`` 22 of 22.

Still open
----------

- The metal-only trial's two corner-spacing markers; the trial has not run
  on route_16's database.
- Mutant survivors 94 and 100, and mutant 96, set aside by the check's
  rule (doc/testplan.rst).
- The global route's repair rounds do not converge on their own estimate:
  each round reached +10.5 ps and the next routed estimate read 30 to 68 ps
  short on other paths.
