Power at release 1.1, full and half load
========================================

Release 1.1 (commit 8587ce5, the route_09 database) takes 159.55 mW on the
workload and 156.03 mW at half the lookup rate. Most of it does not depend
on the traffic, because the macros' views put 1.345 pJ on every clock edge
whatever the enables are, every flop and clock buffer toggles in every
cycle, and sign-off adds 35.30 mW of fixed macro figures. We measured both loads with sign-off's own power
check, split the figures by unit, counted the macro clock-pin accesses on
the RTL, and predict what the clock gates will save.

Runs
----

The database was rebuilt in a separate checkout of 8587ce5 with ``make
final`` and ``make gds``, and every run below used that checkout, with the
new benches and scripts copied in. All runs are at 0.84 ns, TT, with
parasitics that sign-off extracts itself.

=================  ==============================================================================
run                command
=================  ==============================================================================
workload           ``signoff run signoff/hearne_fdb.toml --only power -j 4 --out build/signoff/pw-1``
half load          ``make power-load`` (``scripts/power_load.sh``), which runs sign-off's power check
                   with the half-load bench as the design's bench, ``--out build/signoff/hearne_fdb_load``
split              ``scripts/power_split.py`` on each run's ``power/instances.tsv`` and
                   ``build/flow/final/hearne_fdb.v``
accesses           ``scripts/access_count.sh`` (Verilator 5.046, RTL)
prediction         ``scripts/power_predict.py`` on the split, the access counts and each power run
=================  ==============================================================================

The workload is the main bench's ``+test=workload +seed=1``. The half load
is ``tests/fdb_load_tb.sv`` with ``+seed=1``. It keeps the workload's key
mix (10% new keys with learn, 6% absent keys, the rest from the pool of
learned keys with learn set), the sweeper at interval 4, CPU register reads
and the random pass-through traffic, and presents a lookup in a cycle with
probability one half. Over its 4,000-cycle window it gives 0.488 lookups per
cycle on both the RTL and the netlist. It checks that every lookup is
answered eight cycles later with its tag in order, that a key hit within its
aging window hits again with its learned result, that absent keys miss, the
counters, the pass-through and the lookup rate. It fails as it should with a
wrong expected tag (2,253 errors) and with a flipped bit of ``rsp_result``
in a scratch copy of ``fdb_result_merge`` (1,753 errors). Sign-off's
``design`` and ``bench`` checks accept it as the design's bench.

Neither window is narrowed, so both include the reset and the 265 cycles of
table initialization, in which every bank is written in every cycle.

================================  ==========  ==========
figure                            workload    half load
================================  ==========  ==========
``power_mw``                      159.55      156.03
``macro_power_mw``                108.64      108.54
``clock_power_mw``                11.67       11.67
``sequential_power_mw``           19.37       18.75
``combinational_power_mw``        19.87       17.07
``internal_power_mw``             99.98       98.60
``switching_power_mw``            21.72       19.58
``leakage_power_mw``              2.55        2.56
``workload_ns``                   4499.46     4151.70
cycles (at 0.84 ns)               5,356       4,942
lookups per cycle, whole run      0.912       0.456
``workload_energy_nj``            717.9       647.8
================================  ==========  ==========

Both power checks passed, with 100% of 248,362 pins annotated. Halving the lookups
saves only 3.5 mW, 2.8 of it in combinational logic.

The fixed macro figures of the requirements are added on top of Liberty,
not in place of it. The rows of ``power/instances.tsv`` sum to 124.25 mW,
which is internal plus switching plus leakage, and ``power_mw`` is 35.30 mW
more. The 35.30 mW is ``macro_mw`` of the limits (2.0 mW for each of 16
banks, 1.0 mW for each of three register files, 0.3 mW for the sensor).
``power.log`` itself prints no macro figure. Sign-off's note reads::

   the power of fakeregfile_128x64, fakeregfile_32x46, thermal_monitor, fakeram_256x128 is only
   what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Split by unit
-------------

``scripts/power_split.py`` gives every instance of ``instances.tsv`` a unit
and a class. Macros are their own class, and the clock class is every
buffer and inverter reached from the ``clk`` port before a flop or macro
clock pin. Flops are registers, and tie cells go to the other class with
the fill, tap and decap cells, which only the database holds. These classes
reproduce sign-off's figures to 0.01 mW. The unit comes from the first rule
that gives one:

========================================  ===========  ===============  ===========
rule                                      instances    mW (workload)    share
========================================  ===========  ===============  ===========
hierarchical name (``u_way_3.x``)         8,189        88.04            70.9%
clock leaf, unit of most of its sinks     527          9.11             7.3%
name of a register after a top-level net  2,239        4.66             3.8%
net driven with a unit's name             5,366        2.05             1.7%
net read with a unit's name               5,368        2.51             2.0%
nearest assigned neighbours               46,716       15.32            12.3%
clock trunk (above the leaves)            134          2.56             2.1%
fill, tap, decap (database only)          142,373      0.00             0.0%
========================================  ===========  ===============  ===========

Flattening names a register after the top-level net it drives, such as
``tw_q_entry[3]$_DFF_P_``, so the script reads the unit that drives that
net from the instance ports in ``rtl/hearne_fdb.sv``. The neighbour rule
takes, in rounds, the unit most common among an instance's assigned
neighbours through non-clock nets. Of the cells with no unit in their own
name, placement buffers (``place*``) take 9.9 mW and synthesized cells
(``_123_``) 7.1 mW. The half load gives the same shares within 2 points.

The table gives mW from Liberty by class at the workload (W) and the half
load (H). The clock class is the same at both loads, and the other class
is below 1 uW everywhere, so it is left out. The fixed column is the
requirements' figure that sign-off adds for the unit's macros.

====================  ========  ========  ========  ========  ========  ========  ========  ========  ========  =====
unit                     clock    reg. W    reg. H   comb. W   comb. H   macro W   macro H   total W   total H  fixed
====================  ========  ========  ========  ========  ========  ========  ========  ========  ========  =====
``u_learn_queue``        1.304     2.238     2.180     1.503     1.022    13.098    13.085    18.144    17.591   2.00
``u_passthrough``        1.384     4.460     4.464     7.213     7.223     0.000     0.000    13.057    13.071   0.00
``u_hit_stale``          0.671     1.121     1.099     0.900     0.764     6.580     6.595     9.273     9.128   1.00
``u_lookup_front``       1.178     3.141     2.681     4.293     2.898     0.000     0.000     8.612     6.757   0.00
``u_way_0``              0.157     0.303     0.306     0.408     0.406     6.712     6.702     7.580     7.572   4.00
``u_way_2``              0.176     0.311     0.311     0.358     0.339     6.710     6.696     7.555     7.523   4.00
``u_way_6``              0.160     0.305     0.312     0.370     0.358     6.706     6.692     7.541     7.521   4.00
``u_way_3``              0.162     0.310     0.315     0.300     0.361     6.709     6.694     7.482     7.532   4.00
``u_way_4``              0.172     0.320     0.317     0.286     0.308     6.701     6.691     7.479     7.489   4.00
``u_way_7``              0.191     0.306     0.302     0.260     0.313     6.708     6.693     7.465     7.499   4.00
``u_way_1``              0.182     0.314     0.313     0.259     0.295     6.708     6.695     7.463     7.486   4.00
``u_way_5``              0.154     0.310     0.312     0.237     0.296     6.707     6.693     7.407     7.456   4.00
``u_pending_cam``        0.837     1.378     1.388     0.476     0.271     0.000     0.000     2.691     2.496   0.00
``u_result_merge``       0.423     1.038     0.983     1.179     1.117     0.000     0.000     2.640     2.523   0.00
``u_bank_arbiter``       0.311     0.679     0.647     0.882     0.539     0.000     0.000     1.872     1.497   0.00
``u_insert_engine``      0.434     0.764     0.721     0.561     0.339     0.000     0.000     1.760     1.494   0.00
``u_regs``               0.560     0.971     0.981     0.052     0.027     0.000     0.000     1.583     1.568   0.00
``u_cpu_access``         0.331     0.478     0.498     0.025     0.006     0.000     0.000     0.833     0.834   0.00
``u_sweeper``            0.190     0.335     0.335     0.164     0.149     0.000     0.000     0.689     0.674   0.00
``u_axi_slave``          0.112     0.227     0.223     0.113     0.019     0.000     0.000     0.452     0.354   0.00
``u_sensor_if``          0.017     0.043     0.043     0.009     0.009     0.000     0.000     0.069     0.069   0.00
``u_table_init``         0.000     0.014     0.014     0.023     0.017     0.000     0.000     0.037     0.030   0.00
``u_sensor``             0.000     0.000     0.000     0.002     0.003     0.002     0.002     0.004     0.005   0.30
``u_rst_sync_core``      0.000     0.003     0.003     0.000     0.000     0.000     0.000     0.003     0.003   0.00
``u_rst_sync_axi``       0.000     0.003     0.003     0.000     0.000     0.000     0.000     0.003     0.003   0.00
(clock trunk)            2.557     0.000     0.000     0.000     0.000     0.000     0.000     2.557     2.557   0.00
all                      11.67     19.37     18.75     19.87     17.08     73.34     73.24    124.25    120.73  35.30
====================  ========  ========  ========  ========  ========  ========  ========  ========  ========  =====

The pass-through takes 13.1 mW at both loads, because the bench drives
random data in every cycle and most of its combinational power is in the
buffers of its 513 long wires. The lookup front is the unit that follows
the load most (8.61 to 6.76 mW).

Macro clock-pin accesses
------------------------

``tests/access_count.sv`` is bound into ``fdb_bank_ram``,
``fdb_queue_ram`` and ``fdb_hit_stale_ram`` and counts, for each macro
clock pin, the cycles whose edge finds the pin's enable high (``ce``,
``ren``, ``wen``). A second counter bound into ``fdb_way`` splits each
bank's accesses by kind. The two learn-queue macros share their wrapper's
enables. On the RTL the workload runs 5,329 cycles and the half load 4,943:

=====================================  ==========  ==========
active share of the clock pin          workload    half load
=====================================  ==========  ==========
bank ``clk``, mean of 16               51.8%       28.8%
bank ``clk``, lowest to highest        49.2-54.4%  24.5-32.9%
learn queue ``rclk`` and ``wclk``      12.9%       6.8%
hit and stale ``rclk``                 74.6%       47.1%
hit and stale ``wclk``                 64.7%       48.1%
=====================================  ==========  ==========

===================  ==========  ==========
bank accesses, sum   workload    half load
===================  ==========  ==========
lookup reads         38,128      17,632
background reads     935         451
writes               869         448
initialization       4,240       4,240
===================  ==========  ==========

Outside the initialization no bank had two kinds in one cycle. Even at one lookup per cycle, a
bank is idle about half the time, because each lookup reads one of its
way's two banks. The same counts come out of the RTL with the memory clock
gates in (27b83a0).

The workload's netlist run is not exactly the RTL run. It starts from
random memory contents, so the table and the traffic diverge (5,356 cycles,
insert interval 2.84 against 2.62). The enables' duty in that run's
activity gives the same prediction within 0.2 mW, and the half load gives
identical figures on both.

Predicted savings
-----------------

**Memory clock gates.** Each idle cycle of a macro clock pin saves its
rising and falling edge, 2 x 1.345 pJ, which is 3.20 mW for a pin that is
never used:

=====================================  ==========  ==========
saving, mW                             workload    half load
=====================================  ==========  ==========
16 bank ``clk`` pins                   24.69       36.49
learn queue, 4 pins                    11.15       11.93
hit and stale, 2 pins                  1.94        3.36
all 22 pins, RTL counts                37.79       51.77
all 22 pins, duty on the netlist       37.96       51.77
total after the gates                  121.8       104.3
=====================================  ==========  ==========

The 35.30 mW of fixed macro figures stay, so the macro figure will fall
from 108.6 to about 70.9 mW on the workload. The 22 ICG cells cost a few uW
each by their Liberty (about 0.3 fJ in an idle cycle and 2.2 fF on the
clock), which is below 0.1 mW in all. The 19 clock leaves that now drive
macro pins (0.45 mW) will drive the gates instead, and we did not count
their change.

**Register clock gates.** A flop whose D never changes draws 1.364 uW of
internal power, nearly all of it on its clock pin. We took that figure as
the first percentile of the flops' internal power. A gate on a unit saves that for each of its
flops, and the unit's clock leaves, in every cycle with the enable low.
With the enable high in a fraction f of cycles the saving is G x (1 - f),
with G from this table (mW, W workload, H half load).

====================  =======  ==========  ==========  ==========  ==========
unit                    flops   clock pin      leaves       G (W)       G (H)
====================  =======  ==========  ==========  ==========  ==========
``u_passthrough``        1539       2.098       1.384       3.483       3.481
``u_learn_queue``        1456       1.985       1.232       3.217       3.216
``u_lookup_front``       1297       1.769       1.178       2.947       2.945
``u_pending_cam``         959       1.308       0.837       2.145       2.144
``u_hit_stale``           689       0.939       0.635       1.574       1.574
``u_regs``                655       0.893       0.560       1.453       1.453
``u_result_merge``        500       0.682       0.423       1.105       1.104
``u_insert_engine``       483       0.659       0.434       1.093       1.092
``u_bank_arbiter``        400       0.545       0.311       0.856       0.856
``u_cpu_access``          333       0.454       0.331       0.785       0.784
``u_sweeper``             218       0.297       0.190       0.487       0.487
``u_way_7``               140       0.191       0.148       0.339       0.339
``u_way_1``               140       0.191       0.139       0.330       0.330
``u_way_2``               140       0.191       0.134       0.325       0.324
``u_way_4``               140       0.191       0.130       0.321       0.320
``u_axi_slave``           151       0.206       0.112       0.318       0.318
``u_way_3``               140       0.191       0.120       0.310       0.310
``u_way_6``               140       0.191       0.117       0.308       0.307
``u_way_0``               140       0.191       0.115       0.305       0.305
``u_way_5``               140       0.191       0.111       0.302       0.301
``u_sensor_if``            30       0.035       0.017       0.052       0.052
``u_table_init``            9       0.012       0.000       0.012       0.012
``u_rst_sync_core``         2       0.003       0.000       0.003       0.003
``u_rst_sync_axi``          2       0.003       0.000       0.003       0.003
all                      9843       13.41        8.66       22.07       22.06
====================  =======  ==========  ==========  ==========  ==========

G is the same at both loads, since clock power does not follow the data.
Where a count gives f, the saving is:

* the lookup path (``u_lookup_front``, the eight ways and ``u_result_merge``,
  G = 6.59 mW) gated by the lookup's valid bit, with f the duty of
  ``lkp_valid`` on the netlist (0.912 and 0.456), saves 0.58 mW on the
  workload and 3.59 mW at half load
* ``u_learn_queue`` (G = 3.22 mW) gated by its queue write, with f the
  duty of ``wen_in`` on the netlist (0.122 and 0.068), saves at most 2.82
  and 3.00 mW, since some of its flops load in every cycle

The pass-through (G = 3.48 mW) cannot take a gate on ``pt_in_valid``, since
the bench compares its output in every cycle, valid or not. The trunk
(2.56 mW) stays in any case.

Not measured
------------

* The register-gate figures are bounds from the clock pins and the leaves.
  The enable logic, the ICG cells and the tree that CTS builds after the
  gates are not in them, and f is known only where a count gives it.
* The first-percentile flop figure is used for every flop, whatever its
  flavour or clock slew.
* The activity comes from zero-delay runs, so glitch power is left out, as
  sign-off notes.
* The macro figures rest on the fake macros' views and the fixed figures
  of the requirements.
* The gated database itself has not been measured.
