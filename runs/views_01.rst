Hand-off views from route_05
============================

Run ``views_01`` builds and checks the hand-off views from route_05's
databases (``build/flow/pins/hearne_fdb.odb`` for the pin order,
``build/flow/final/hearne_fdb.odb`` and its SPEF, netlist and GDS for the
rest). The run was made in a checkout whose ``build/flow`` is a copy of
route_05's, so every stage up to ``gds`` was kept by its key and only the
views stage ran::

    make views          # pin-order, then the views stage (139 s, again 137 s)
    make check-views    # sensor view check on the copies, then scripts/check_views.py

Route_05 is not signed off (setup -19.5 ps at SS in ``func``, hold -40.6 ps
in ``shift``), so these views come from the best routed database, not from a
signed-off one.

What changed in the views
-------------------------

``make views`` now also copies the sensor's LEF, its three Liberty files and
its Verilog stub (``rtl/thermal_monitor.v``, the black box that the block
instantiates as ``u_sensor``) and the pin order table into
``build/flow/views``. The table is written by ``make pin-order``
(``scripts/gen_pin_order.py``) from the pin placement database and committed
beside its generator as ``scripts/hearne_fdb.pin_order.csv``.

The first models listed ``VDD``, ``VSS`` and ``VDD_TS`` as plain inputs
(``pin("VDD") { direction : input; }``), because the model writer takes every
port of the routed database. A chip reading them would see three floating
signal inputs and no supplies. ``flow/views.tcl`` now rewrites them as
``pg_pin`` groups with a voltage map (0.63 V or 0.77 V for ``VDD``, 0.7 V for
``VDD_TS`` at both corners, 0 V for ``VSS``). The views stage's log also held
only the ``cp`` line, since the redirection bound to the last command of the
chain, so the three commands now run in one subshell.

==================================  ===================  ===================
hand-off folder                     before               after
==================================  ===================  ===================
files for the chip                  8                    14
supply pins in both models          3 plain inputs       3 ``pg_pin``
pin order table                     none                 1,318 rows
views stage log                     ``cp`` only          both corners
==================================  ===================  ===================

View check
----------

``make check-views`` on route_05's views::

    sensor views: LEF, three Liberty files and stub agree with the sensor figures
    PASS  hand-off files                         14 of 14 in build/flow/views
    PASS  netlist read back with the LEF         hearne_fdb linked: 1318 ports, 67572 instances, thermal_monitor as u_sensor
    PASS  LEF size                               319.032 x 189.270 um, CLASS BLOCK (die 319.032 x 189.270 um)
    PASS  LEF pins match netlist ports           1318 LEF signal pins (712 input, 606 output), 1318 netlist ports
    PASS  LEF obstructions cover M1..M7          7 of 7 layers obstructed over the whole outline; also obstructed: LVTN LVTP M8 M9 RVTN RVTP SLVTN SLVTP
    PASS  LEF supply pins on M8/M9               VDD M9 x23, VSS M9 x23, VDD_TS M9 x2
    PASS  pin order table matches the LEF        1318 rows (513 west, 513 east, 133 south, 159 north), 1318 at the LEF's layer and centre
    PASS  slow model ports                       1318 pins against 1318 netlist ports; pg_pin VDD VDD_TS VSS
    PASS  slow model clock and arcs              clk insertion 258.3 to 326.1 ps; 1302 of 1318 pins carry arcs
          no arc, not read by any cell: axi_araddr[0] axi_araddr[1] axi_arprot[0] axi_arprot[1] axi_arprot[2] axi_awaddr[0] axi_awaddr[1] axi_awprot[0] axi_awprot[1] axi_awprot[2]
          no arc, tied to a constant: axi_bresp[0] axi_rresp[0] axi_rresp[1]
          no arc, held by case analysis: scan_en test_mode
          no arc, unregistered, bounded by a maximum delay: ts_alarm
    PASS  lkp_* setup, slow model                worst -53.7 ps at lkp_key[15] + 326.1 ps insertion = 272.5 ps against 355 ps (840 - 25 - 460 ps budget), margin 82.5 ps (98 inputs)
    PASS  rsp_* clock-to-output, slow model      worst 497.7 ps at rsp_valid (4 fF) - 258.3 ps insertion = 239.4 ps against 355 ps (840 - 25 - 460 ps budget), margin 115.6 ps (34 outputs)
    PASS  lkp_ready clock-to-output, slow model  worst 570.4 ps at lkp_ready (4 fF) - 258.3 ps insertion = 312.1 ps against 355 ps (840 - 25 - 460 ps budget), margin 42.9 ps (1 output)
    PASS  fast model ports                       1318 pins against 1318 netlist ports; pg_pin VDD VDD_TS VSS
    PASS  fast model clock and arcs              clk insertion 176.7 to 234.9 ps; 1302 of 1318 pins carry arcs
    check_views: passed all 14

The models count their times from the ``clk`` pin, while the port budgets
count from the mean clock arrival at the port registers. The check therefore
adds the largest clock insertion of the model to the setup and takes the
smallest from the clock-to-output, which holds wherever in that range the
chip balances its tree, and compares the result with the 355 ps that the
460 ps budget leaves of the cycle. Outputs are read at the 4 fF load of the
``func`` constraints.

The check was seen to fail twice on scratch copies of the folder, in which
every file but one was a link to the real one. With ``PIN rsp_hit`` deleted
from the LEF it stopped with exit code 1::

    FAIL  LEF pins match netlist ports           1317 LEF signal pins (712 input, 605 output), 1318 netlist ports
          rsp_hit in the netlist only
    FAIL  pin order table matches the LEF        1318 rows (513 west, 513 east, 133 south, 159 north), 1317 at the LEF's layer and centre
          rsp_hit is in the table but not in the LEF
    check_views: missed 2 of 14

With the ``timing`` group of ``rsp_valid`` deleted from the slow model::

    FAIL  slow model clock and arcs              clk insertion 258.3 to 326.1 ps; 1301 of 1318 pins carry arcs
          rsp_valid has no arc
    FAIL  rsp_* clock-to-output, slow model      worst 491.5 ps at rsp_hit (4 fF) - 258.3 ps insertion = 233.2 ps against 355 ps (840 - 25 - 460 ps budget), margin 121.8 ps (34 outputs)
          rsp_valid has no clock-to-output arc
    check_views: missed 2 of 14

Pin order check
---------------

On route_05's routed database
(``openroad -python scripts/check_pin_order.py --odb build/flow/final/hearne_fdb.odb``)::

    PASS  one shape a pin                1318 signal pins, 0 without exactly one shape
    PASS  pass-through ports             512 pt_in_data and 512 pt_out_data bits
    PASS  pass-through on west and east  513 pairs, 0 pins off their edge
    PASS  pass-through pairs line up     513 of 513 pairs at one height on one layer
    PASS  lookup pins in the south band  133 of 133 on M5 within 146.748 to 172.284 um (pins span 153.132 to 165.804 um)
    check_pin_order: passed all 5

The bad database was made in a scratch folder by an odb script that deletes
the pins of two ports and makes each again with the other's shape::

    openroad -python swap_pins.py build/flow/final/hearne_fdb.odb /tmp/scratch/swapped.odb \
      'pt_in_data[10]' 'pt_in_data[11]'

    for name in (first, second):
        bpin = block.findBTerm(name).getBPins()[0]
        box = bpin.getBoxes()[0]
        saved[name] = (box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                       bpin.getPlacementStatus())
        odb.dbBPin.destroy(bpin)
    for name, other in ((first, second), (second, first)):
        layer, x0, y0, x1, y1, status = saved[other]
        bpin = odb.dbBPin.create(block.findBTerm(name))
        odb.dbBox.create(bpin, layer, x0, y0, x1, y1)
        bpin.setPlacementStatus(status)
    odb.write_db(db, target)

The check then failed with exit code 1::

    FAIL  pass-through pairs line up     511 of 513 pairs at one height on one layer
          pt_in_data[10] M6 y 63.248 um, pt_out_data[10] M6 y 63.120 um
          pt_in_data[11] M6 y 63.120 um, pt_out_data[11] M6 y 63.248 um
    check_pin_order: missed 1 of 5

A second copy with ``lkp_valid`` and ``axi_awaddr[7]`` swapped failed on the
south band (``lkp_valid M5 at x 153.324 um, y 189.186 um``). The two lines
that ``make signoff`` gains were run through ``scripts/signoff.sh``'s own
``run`` function and gave ``PASS  pin_order (2 s)`` and ``PASS  views (6 s)``.

Sensor keep-out
---------------

``scripts/check_layout.py`` on route_05's routed database gave::

    PASS  sensor near outline centre         0.05 um from centre (limit 10)
    PASS  sensor halo free of cells          0 cells within 4 um
    PASS  wires over the sensor              0 nets on M1..M7, 69998 routed and 3 special nets read

A scratch odb query of the same database (instance ``u_sensor``, the block's
placement blockages and the ``VDD_TS`` special wires) gave::

    sensor thermal_monitor origin (149.472, 84.624) size 20.000 x 20.000 R0 FIRM
    centre offset from die centre (-0.044, -0.011) um
    placement blockage (145.472, 80.624) to (173.472, 108.624), margins W 4.000 S 4.000 E 4.000 N 4.000 um
    VDD_TS M9 (165.672, 87.874) to (167.272, 103.874), width 1.600 um
    VDD_TS M9 (149.672, 87.874) to (151.272, 103.874), width 1.600 um
    VDD_TS vias {'via8_9_1600_1000_9_14_114_114': 8}

What was not checked
--------------------

* The south pins lie in the specification's 25.5 um band, but at 96 nm, two
  M5 tracks, not at the four tracks that the specification gives. The pin
  order check holds them to the band only.
* The abstract LEF obstructs M8 and M9 over the whole outline as well, under
  its own supply pins, which sit on M9 only (no M8 pin shapes). No chip-level
  router was run against it to see whether it reaches those pins.
* The handed-off ``func.sdc`` and ``shift.sdc`` begin with
  ``source /opt/signoff/sdc.tcl``, which the chip team does not have.
* There is no timing model of the ``shift`` mode. The fast model's hold at
  ``lkp_*`` was not held to a figure.
* The budget check uses the model's clock insertion range, not the mean
  register arrival that the block's constraints use. The model was not
  compared path by path with the block's own timing. OpenSTA's model writer
  sets the derates aside while it writes (read in its source, not measured
  here), so the figures are taken to carry no OCV.
* The GDS and SPEF were copied, not opened. The sensor views were checked by
  ``scripts/check_sensor_views.py`` on the copies.
* ``.ci/run`` was only parsed (``bash -n``). Its apt-get branch was read, not
  run, since both simulators are on this machine's PATH.
