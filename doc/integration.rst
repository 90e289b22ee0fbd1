Integration notes
=================

``hearne_fdb`` is handed over as one flat hard macro of 319.032 x 189.270 um.
Its core is 314.712 x 184.950 um, with a 2.16 um margin on every side for the
pins. The outline was fixed at RTL freeze and does not change (specification,
Outline). Sixteen table banks lie along the north and south edges, and the
thermal and droop monitor sits at the center. The chip carries 16 of these
slices. This page gives what the chip team needs at the boundary. The ports
and their behaviour are specified in Interface, and the floorplan in the
specification.

The figures below come from route_12's database (release 1.2,
runs/power_02.rst), on which the whole sign-off run ends in ``SIGNOFF PASS``.

Hand-off files
--------------

``make views`` writes everything that the chip team takes into
``build/flow/views``, and ``make check-views`` reads it back as the chip
would.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - use
   * - ``hearne_fdb.gds``
     - layout for the chip's merge, DRC and LVS. The banks, register files
       and sensor are empty cells, since they have no layout of their own.
   * - ``hearne_fdb.lef``
     - abstract for placement and routing: outline, signal pins, supply pins
       on M9, and obstructions over the whole outline on M1 to M9
   * - ``hearne_fdb_slow.lib``, ``hearne_fdb_fast.lib``
     - timing models of mode ``func`` at SS (0.63 V, 100 C) and FF (0.77 V,
       0 C), with the clock insertion on ``clk`` and ``VDD``, ``VSS`` and
       ``VDD_TS`` as supply pins
   * - ``hearne_fdb.v``
     - routed netlist, for the chip's flat timing, simulation and LVS
   * - ``hearne_fdb.spef``
     - parasitics of the routed netlist
   * - ``hearne_fdb_func.sdc``, ``hearne_fdb_shift.sdc``
     - the block's constraints in each mode, with the port budgets, for
       timing the netlist with its SPEF
   * - ``thermal_monitor.lef``, ``thermal_monitor_ss.lib``,
       ``thermal_monitor_tt.lib``, ``thermal_monitor_ff.lib``,
       ``thermal_monitor.v``
     - the sensor's abstract, its timing at three corners and its Verilog
       stub (a black box with ports only), which the netlist instantiates as
       ``u_sensor``
   * - ``hearne_fdb.pin_order.csv``
     - the pin order table, also committed as
       ``scripts/hearne_fdb.pin_order.csv``

The two SDC files are the constraints that sign-off reads
(constraints/func.sdc and constraints/shift.sdc), read on the routed layout
at the slow corner and written out again by OpenSTA's ``write_sdc``. They
need no Tcl of ours and stand alone. Times are in ps and capacitances in fF,
the units of the kit's libraries. ``func_slow.sdc`` and ``func_fast.sdc`` in
the same folder are the run-time copies from which the models were written,
and are not for the chip. There is no timing model of ``shift``, so the chip
times the scan ports on the netlist with ``hearne_fdb_shift.sdc``.

Clocks
------

The block has one clock input, ``clk``, at 1.190 GHz (840 ps) in ``func`` and
4.0 ns in ``shift``, with one clock tree inside. The sensor clock is made
inside the block and is not a port. There is no asynchronous clock at the
boundary.

The AXI4-Lite port runs on ``clk`` as well. The AXI clock (595 MHz) is not
brought in, and the chip supplies its phase on ``aclken`` instead. ``aclken``
is high in the ``clk`` cycle that ends on a rising edge of the AXI clock, so
it is high in alternate cycles. The AXI master's clock must therefore be
``clk`` divided by two from the same source, with its rising edges on the
``clk`` edges that end the ``aclken`` cycles. The slave samples its inputs and
changes its outputs only at those edges, so the AXI channel paths are timed
with a multicycle of 2 for setup and 1 for hold. ``aclken`` itself is an
ordinary input on ``clk`` with a budget of 420 ps.

Resets and table initialization
-------------------------------

``rst_n`` (core) and ``aresetn`` (AXI slave) are active low and may be
asserted and released at any time, together or alone. Each enters a
synchronizer of two plain flops on ``clk``, so both of its edges are
synchronized. The logic behind a reset enters it at most three ``clk``
cycles after the pin falls and leaves it three cycles after the pin rises,
and a reset must be held low for at least three cycles. In ``func`` each pin
must reach its synchronizer within 500 ps and has no hold check.

After the core reset the block writes the all-zero word to all 256 words of
the 16 banks in parallel, one word a cycle, and clears the hit and stale
memory in the same time. ``lkp_ready`` stays low until then and rises 256 to
272 cycles after ``rst_n`` rises. A lookup presented while ``lkp_ready`` is
low is ignored, so the crossbar must wait for ``lkp_ready``. The AXI slave
accepts nothing while either reset is asserted, and accepts an access at most
12 cycles after ``aresetn`` rises. The pass-through has no reset and carries
data through both.

In ``shift`` ``test_mode`` bypasses the synchronizers, and the resets are
then ordinary inputs on ``clk``.

Test control and clock gates
----------------------------

Most registers and all 22 macro clock pins are behind clock gates (``ICG``
cells of the kit). ``scan_en`` is their test enable, so in ``shift`` every
gate is open and every flop of the 16 chains shifts on every ``clk`` edge.
Outside ``shift`` the gates follow their functional enables, whatever
``test_mode`` is.

The netlist holds 690 gates: the 20 gates of the 22 macro clock pins and
670 clones of the 122 register gates, each clone driving at most 20
registers. All of them take ``scan_en`` as their test enable.

The requirements name no capture mode, so the block's constraints hold
``scan_en`` and ``test_mode`` constant in both modes, and neither mode times
a transition of either pin. The chip must time the switching of ``scan_en``
and ``test_mode`` to the scan flops and to the gates' test enables from the
netlist and SPEF of the hand-off, since the timing views have no arc from
these pins. After a test the chip must return ``scan_en`` and ``test_mode``
low while ``rst_n`` is held low, and then release the core reset, because the
table and the CAM hold the shifted pattern until the core reset and the
table initialization clear them.

Port budgets
------------

A budget is the delay outside the block. It counts from the mean arrival of
``clk`` at the block's registers, as sign-off measures it. The lookup,
pass-through and AXI budgets are set by the Requirements (Targets), and the
others are the block's own (Architecture, Ports). Every input is timed with
a ``BUFx4_ASAP7_75t_L`` driver and every output with a 4 fF load. Sign-off
holds the constraints to these figures (``[[timing.port]]`` in
signoff/hearne_fdb.toml and its limits file).

.. list-table::
   :header-rows: 1
   :widths: 10 36 26 28

   * - edge
     - ports
     - budget in ``func``
     - neighbour
   * - south
     - ``lkp_*``, ``rsp_*``
     - 460 ps
     - lookup crossbar
   * - west
     - ``pt_in_valid``, ``pt_in_data``
     - 300 ps
     - abutted west neighbour (parser side)
   * - east
     - ``pt_out_valid``, ``pt_out_data``
     - 300 ps
     - abutted east neighbour
   * - north
     - ``axi_*``
     - 760 ps of 1,680 ps
     - AXI interconnect
   * - north
     - ``aclken``
     - 420 ps
     - clock control
   * - north
     - ``rst_n``, ``aresetn``
     - 500 ps to the synchronizer
     - reset control
   * - north
     - ``scan_in``, ``scan_out``
     - 300 ps (``scan_in`` tied, ``scan_out`` unread)
     - test control
   * - north
     - ``scan_en``, ``test_mode``
     - held low
     - test control
   * - north
     - ``ts_alarm``
     - 500 ps from the sensor pin, unregistered
     - thermal controller

In ``shift`` every clocked port, the resets included, has 1,000 ps outside,
and ``scan_en`` and ``test_mode`` are held high. The pass-through takes three
``clk`` cycles from the west pins to the east pins, with no logic and no
reset.

The hand-off SDC cannot measure the mean arrival without our Tcl, so it
refers each port delay to the clock pin of the one register whose arrival
was nearest the mean at the slow corner when the file was written. On
route_12 that is ``hash_index[18]$_SDFF_PN0_/CLK``. Read back with its SPEF at the
slow corner, the hand-off SDC gives the same worst setup and hold slack in
both modes as sign-off (route_12, one OpenROAD session a file on the final
database at SS: func setup 13.26 ps, shift setup 451.00 ps, hold 24.12 ps in
both).

For hold, every clocked port is timed with 0 ps outside (its minimum delay),
counted from the same arrival. The chip's path to or from a port therefore
needs at least 0 ps outside, and the block's own margin comes on top of that.
The block keeps 24.1 ps of hold slack at SS, 16.8 ps at TT and 6.1 ps at
FF in both modes (route_12), the last on a scan path inside the block. At
the ports, sign-off's worst hold at FF is +10.6 ps into an input
(``axi_awaddr[7]`` into ``reg_wr_addr[7]``, and +10.9 ps from ``pt_in_data[21]``
into the pass-through's first stage), +29.6 ps into ``lkp_valid``, and
+35.6 ps at an output (``rsp_tag[6]``); at SS the worst port is
``lkp_key[35]`` at +24.1 ps. These margins are small and rest partly
on the macros' typical-only views, so the chip should meet
its own hold with at least 0 ps outside at every port and not count on it.

Pin order
---------

The pin order table lists every signal pin of the four edges in order along
its edge, west and east from south to north, south and north from west to
east, with its direction, its layer and the position of its centre in um
from the die's lower-left corner. ``scripts/gen_pin_order.py`` writes it from
the pin placement database (``make pin-order``), so it is known before the
GDS, and it is committed as ``scripts/hearne_fdb.pin_order.csv`` beside its
generator.

Each pass-through bit leaves the east edge at the height at which it enters
the west edge, on the same M6 track, so the neighbours on both sides see one
order. Bit 0 is at the bottom and the valid at the top. The lookup and
response pins lie in the 25.5 um band that the specification centres on the
south edge (146.748 to 172.284 um). Their order is the pin placer's, not the
bit order, so the crossbar must take it from the table. The north pins lie
in the central column, with ``ts_alarm`` straight above the sensor's center.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 10 32 32

   * - edge
     - pins
     - layer
     - pitch
     - first
     - last
   * - west
     - 513
     - M6
     - 0.128 um
     - ``pt_in_data[0]`` at y = 61.840 um
     - ``pt_in_valid`` at y = 127.376 um
   * - east
     - 513
     - M6
     - 0.128 um
     - ``pt_out_data[0]`` at y = 61.840 um
     - ``pt_out_valid`` at y = 127.376 um
   * - south
     - 133
     - M5
     - 0.096 um
     - ``lkp_key[0]`` at x = 153.132 um
     - ``rsp_tag[0]`` at x = 165.804 um
   * - north
     - 131
     - M5
     - 0.096 um
     - ``axi_awaddr[7]`` at x = 153.324 um
     - ``aclken`` at x = 165.804 um
   * - north
     - 28
     - M5
     - 0.096 um
     - ``scan_in[9]`` at x = 225.228 um
     - ``axi_araddr[0]`` at x = 227.820 um

The west and east pins are 0.4 um long, so their centres lie at x = 0.200 um
and 318.832 um. ``ts_alarm`` is in the first north group at x = 159.468 um.

``scripts/check_pin_order.py``, which ``make signoff`` runs on the routed
database, fails when a pin has other than one shape, when a pass-through
pair stands at two heights or on two layers, or when a lookup pin leaves the
south band. ``make check-views`` holds the table to the layer and centre of
every pin in the hand-off LEF.

Supplies and IR drop
--------------------

The core runs on ``VDD`` and ``VSS``. The sensor has its own 0.7 V rail,
``VDD_TS``, separate from the core grid, and shares ``VSS`` with the core. The
block's supply pins are its M9 straps (23 shapes for ``VDD``, 23 for
``VSS`` and two for ``VDD_TS`` in the LEF). For the IR analysis the core grid
is fed from bumps on an assumed 50 um pitch. The ``VDD`` bumps start on the
westmost ``VDD`` strap, 25 um from the south edge, and the ``VSS`` bumps are
shifted by half a pitch in both directions (specification, Power). The feed
points are listed in signoff/hearne_fdb.bumps.toml, and the chip's bump map
has to confirm them.
The chip must assign one dedicated bump directly above the sensor to
``VDD_TS`` and keep it off the core ``VDD`` bumps.

The block's static IR-drop limits are 3% on each core rail and 2% on
``VDD_TS`` (Requirements, Targets), measured from those bumps with the
bank, two-port and sensor power that the Requirements give.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - rail
     - limit
     - route_12
     - check
   * - ``VDD``
     - 3%
     - 1.37%
     - sign-off ``ir``
   * - ``VSS``
     - 3%
     - 1.92%
     - sign-off ``ir``
   * - ``VDD_TS``
     - 2%
     - 0.047%
     - sign-off ``ir``, ``scripts/check_sensor_ir.py``

These limits are the block's share only. The drops of the levels add
(Requirements, Deliverable), so the chip budgets the drop of its package,
bumps and supply network down to the block's M9 straps on top of them and
does not take it from the block's 3% and 2%.

Power
-----

Sign-off's power check gives the block's power at TT and 840 ps with its
own extraction. The workload figure is that check's on route_18, the layout
of release 1.4. The half-load figure comes from ``make power-load`` on
route_17, an earlier layout of the same RTL; it was not made again on
route_18. The workload presents a lookup in every cycle, and the half load
one in half the cycles, which is the chip's mean at line rate with
minimum-size packets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - load
     - total
     - macros
     - standard cells
   * - workload, 1.0 lookup a cycle (route_18)
     - 116.43 mW
     - 70.34 mW
     - 46.08 mW
   * - half load, 0.49 lookup a cycle (route_17)
     - 93.33 mW
     - 56.42 mW
     - 36.91 mW

The macro figures include the fixed 35.30 mW that the requirements give for
the banks, the two-port macros and the sensor. The clock gates stop each
macro clock in cycles without an access, so most of the difference between
the loads is in the macros. The pass-through draws about 13.2 mW at both
loads, because it runs on the free clock with random data in the testbench.
The chip's budget should take the workload figure.

Sensor keep-out
---------------

The sensor ``u_sensor`` is a 20 x 20 um black box without GDS. It is placed
fixed and unrotated with its origin at (149.472, 84.624) um in die
coordinates, so its center lies 0.044 um west and 0.011 um south of the
die's center. A placement blockage from (145.472, 80.624) to
(173.472, 108.624) um keeps a 4 um halo free of cells on every side. The
sensor's LEF obstructs M1 to M7 over the whole box, and nothing of the block
is routed on M1 to M7 over it. Only the sensor's own pin connections enter
its outline, within 0.2 um of each pin.

``VDD_TS`` runs on two M9 straps of its own, 1.6 um wide, from y = 87.874 to
103.874 um at x = 149.672 to 151.272 um and 165.672 to 167.272 um. Eight M8
to M9 vias join them to the sensor's four ``VDD_TS`` stripes on M8. The
dedicated bump sits over the sensor and feeds both straps at their middle,
(150.472, 95.874) and (166.472, 95.874) um on M9.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - fact
     - shown by
   * - sensor within 10 um of the outline's center (0.05 um)
     - ``scripts/check_layout.py`` on the routed database
   * - no cell, filler or tap cell within the 4 um halo
     - ``scripts/check_layout.py`` on the routed database
   * - no wire or via on M1 to M7 over the sensor (69,998 routed and 3
       special nets read)
     - ``scripts/check_layout.py`` on the routed database
   * - M1 to M7 obstructed over the box in the sensor's LEF
     - ``scripts/check_sensor_views.py``
   * - two ``VDD_TS`` straps on M9 as the block's pins
     - ``scripts/check_views.py`` on the hand-off LEF
   * - ``VDD_TS`` feed points at the strap middles
     - ``scripts/gen_bumps.py`` on the power grid database, compared with
       signoff/hearne_fdb.bumps.toml by ``make signoff``
   * - ``VDD_TS`` drop at the sensor
     - ``scripts/check_sensor_ir.py`` on sign-off's ``ir`` result

The origin, blockage and strap coordinates above were read from route_05's
routed database with an odb query (runs/views_01.rst). The macro stage
places the sensor and its blockage from fixed settings, and on route_12
``scripts/check_layout.py`` found it 0.05 um from the die's centre, no cell
in its halo and no wire over it on M1 to M7. No script of ours prints the
coordinates on every run.

The block uses M1 to M7 for signals and M8 and M9 for power, which is all of
the stack, so the chip routes nothing over the block.

Alarm path
----------

``ts_alarm`` is the sensor's overtemperature alarm, passed to the north edge
through buffers only and no register. It arrives at the pin within 500 ps of
the sensor's ``ALARM`` output. It is an asynchronous level, so the chip's
thermal controller must synchronize it and the chip must not time it as a
clocked path. A synchronized copy inside the block can be read in TS_ALARM.

Spare cells and metal-only changes
----------------------------------

From release 1.3 the block carries spare cells for metal-only revisions:
25 clusters of gates, delay cells and scan flops with their own tie cells,
871 spare cells and 126 ties in all (specification, Engineering changes).
Every spare gate has its inputs on a low tie and its output open. The spare
flops are sinks of the ``clk`` tree and members of the scan chains, with
``D`` tied low, so the chip's scan patterns shift through them.

The spare cell map, scripts/hearne_fdb.spares.csv, lists every spare and tie
with its cluster, master, centre, orientation and tie net. It is written by
``make spare-map`` (scripts/gen_spare_map.py) from a database and names the
stage it came from. The committed map comes from release 1.3's routed
database before the ECO stage, and is to be written again from the final
database once release 1.3 is signed off.

A metal-only revision changes only wires and vias. No cell is added, moved,
resized or swapped to another threshold flavour, fill, taps and decaps stay,
every unchanged net keeps its wires exactly, and antennas are fixed by
routing. The changed nets are routed in a scratch session in which every
other net is held as special wiring (``scripts/metal_eco.sh``), and the
revision's sign-off runs with a ``[frozen]`` table that keeps
``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline``. For the chip this means that the abstract, the pins and the
clock latency of the block stay as released, and only the metal layers of
the GDS, the timing views and the netlist change.

Estimates
---------

The banks and register files (``fakeram_256x128``, ``fakeregfile_32x46``,
``fakeregfile_128x64``) have typical views only, which sign-off derates by
10%. Every figure on this page that rests on them is an estimate: the timing
models, the port slack and hold slack, and the IR drops, since the macro
power adds fixed figures to what those views give.
