Repair at global route
======================

Runs ``groute_02`` to ``groute_04`` decided how the global route stage repairs
timing. All three start from the same clock tree database (``make cts`` on
commit 51f358a: setup WNS +6.2 ps with placement parasitics, 86 cells swapped
to SLVT by the repair after the tree).

The gap between the estimates
-----------------------------

After global routing the same database reads setup WNS -178.8 ps and TNS
-62,062 ps at the slow corner, while placement parasitics read 0.0 ps. The
worst paths run from the banks of the north-east quadrant to their way's
syndrome registers. One bank output shows the cause::

    u_way_3.u_bank_1.u_ram.rdata[69]   driver (300, 123)  load (219, 122)
    placement estimate   wire 14.1 fF   slack  +46.4 ps
    global route         wire 35.3 fF   slack -155.3 ps

The way's decoder sits in the central column, 81 um west of the pin, and the
route leaves the 10 um channel between the banks before it turns west, so it
is about two and a half times the Manhattan distance. The placement estimate
cannot see this, so repair has to work from the route.

groute_02: repair on the route, move by move
--------------------------------------------

The first version ran ``repair_design`` and ``repair_timing`` with
``estimate_parasitics -global_routing``. Each repair move then routes its nets
again, and with 100 congestion iterations each reroute scanned every gcell edge
(``grt::FastRouteCore::getOverflow2Dmaze`` in a stack trace). After 45 minutes
the repair had not reached its first progress line, and with 3 iterations it
was no faster, so we stopped both.

groute_03: rounds on the route's parasitics
-------------------------------------------

Each round writes the route's parasitics to SPEF, reads them back over a
placement estimate (wire RC 1.5 times the platform's, for the nets that the
repair changes), repairs, and routes the changed nets once. Buffers are never
removed, because the first trial removed the buffer on the net above and the
path fell to -410 ps once routed.

=====  =================  ==============  ==============  ============
round  before, WNS (ps)   TNS (ps)        repair          run time
=====  =================  ==============  ==============  ============
1      -178.8             -62,062.4       1,756 resized,  about 8 min
                                          210 buffers
2      -119.1             -1,518.8        151 resized     about 3 min
3      -113.3             -1,275.2        25 resized,     about 3 min
                                          60 hold buffers
end    -114.6             -929.7
=====  =================  ==============  ==============  ============

The incremental routes ended without overflow. Hold at the fast corner met
(+6.0 ps) except the five ``ts_clk`` registers, the two-corner artefact of
``cts_01``.

groute_04: a last repair on the route itself
--------------------------------------------

After the rounds only 64 endpoints fail, all behind the two far east banks
(``u_way_2.u_bank_1`` and ``u_way_3.u_bank_1``). With so few moves left, a
repair on the route's own parasitics is affordable: it took WNS from -114.6 to
-48.2 ps and TNS from -929.7 to -230.3 ps in about 4 minutes, and then stalled
at ``u_way_2.syndrome[4]``. The route stage now begins with this repair.

What failed or went unchecked
-----------------------------

The far east banks still miss by about 48 ps on the routed estimate. The
repair cannot buffer a route whose length only the router knows, and the way's
decoder sits in the central column. Moving the decoder into the channel, or a
register stage at the bank outputs (latency 9, the limit), are the remaining
fixes. These runs were made in scratch sessions on copies of the database, and
the figures are from their logs.
