Clock tree through the clock gates
==================================

Runs ``cts_02a`` and ``cts_02b`` are the first clock trees of release 1.2.
``cts_02a`` built the flow from synthesis to the clock tree stage on the RTL
with the 20 memory clock gates alone (commit 27b83a0), and ``cts_02b`` on the
RTL with all 142 gates (5798e3b, the RTL of the later commits), both with the
flow that commit 409bffc holds, in scratch checkouts. Both ran on
4 threads. All figures use placement parasitics, and setup and hold are those
that the stage reports after its timing repair.

Memory gates
------------

The 20 memory gates are taken off ``clk`` before the tree is built, like the
macro clock pins before them. Each macro then gets one BUFx12 halfway to the
net above a branch buffer, and its gates stand beside its clock pins, where
the second of two buffers stood. An ``ICGx1`` took 140 ps to drive a bank's
25 fF pin at SS with 290 ps of slew, ``ICGx5`` 49 ps and ``ICGx8DC`` 32 ps,
against 36 ps for the BUFx12 before, so the gates are sized to ``ICGx8DC``.
The read and write gates of a two-port macro share the buffer, and both ports
of the hit and stale memory arrive within 1.1 ps of each other.

=========================================  ===================  ===================
clock tree stage                           cts_02a              release 1.1
=========================================  ===================  ===================
setup WNS, SS / FF                         +7.2 / +194.4 ps     +6.9 / +180.0 ps
hold worst slack, SS / FF                  +22.8 / -21.4 ps     +17.3 / -43.8 ps
registers at SS, min / mean / max          265.9 / 302.2 /      332.5 / 347.5 /
                                           337.5 ps             366.3 ps
macros at SS, min / mean / max             298.5 / 312.6 /      343.5 / 356.4 /
                                           329.8 ps             380.3 ps
insertion / spread at SS (check_clocks)    363.7 / 78.9 ps      405.0 / 49.4 ps
gating setup SS / hold FF                  +7.2 / +106.9 ps     \-
clock buffers / all buffers                649 / 8,909          667 / 8,874
=========================================  ===================  ===================

The worst setup path is now the gating check of ``u_way_0.u_bank_0``::

   tw_q_id[9]$_DFF_P_/CLK            327.2
   ... OR4x1, NOR2x1, OR2x2, OR3x1, BUFx10
   u_way_0.u_bank_0.u_ram.u_gate.u_icg/ENA (ICGx8DC)   987.4  arrival
   clock at the gate 1104.3, uncertainty -25.0, CRPR +10.2, setup -94.8
                                                        994.7  required
                                                          7.2  slack

The same enable had 38.6 ps at the macro's ``ce_in`` on route_09's final
database. The gate's setup (83 to 95 ps, with 126 ps of slew at ``ENA``) and
its clock one buffer earlier cost the enable about 75 ps. The hold misses at
FF are the ``ts_clk`` sensor paths, as in release 1.1, which routing repairs.
The tree came out about 45 ps earlier, because the clock root sits closer to
the ``clk`` pin on this placement, and its spread grew from 49 to 79 ps with
the new placement, not with the gates: three registers hang one level up and
one branch's leaves lie 45 to 57 um from it.

All gates
---------

``cts_02b`` placed with setup WNS -10.3 ps at ideal clocks, on an RTL path in
the insert engine (``slot_held`` to ``conflict_q``). The 9,817 scan flops all
stayed on their chains. Each of the 122 register gates was moved to the
centre of its registers and the tree built through them.

=========================================  ===================
clock tree stage                           cts_02b
=========================================  ===================
setup WNS, SS                              -6.9 ps
hold worst slack, SS / FF                  -96.9 / -312.4 ps
gated registers at SS, min / mean / max    320.9 / 352.8 / 384.3 ps
free registers at SS, min / mean / max     344.8 / 380.8 / 430.6 ps
macros at SS, max                          432.8 ps
gating setup SS / hold FF                  +15.4 / +68.0 ps
clock buffers / all buffers                1,169 / 9,348
=========================================  ===================

The arrivals spread over about 112 ps at SS, over the plan's 100 ps, and hold
repair stopped with RSZ-0064 at 4,449 endpoints. The tree builder takes the
gates' clock pins for macro pins, gives them a shallow tree of their own and
balances it only coarsely against the free registers, which it builds apart
with delay buffers, so the gated registers came about 28 ps early on the
mean. Built over the 3,198 free registers alone, the tree already spread
91 ps (262.6 to 353.8 ps).

Four changes were tried and none is in the flow:

* hanging each gate on the tree net whose arrival suits its subtree
  overloaded the trunks (setup -90.5 ps)
* a buffer for each group of gates with delay trimming gave -124.3 ps
* the stock tree with a delay buffer for each gate left the free registers
  spread over 86 ps and hold at FF at -150.5 ps
* the committed stage with ``-balance_levels`` added to
  ``clock_tree_synthesis`` (a scratch copy, same placed database) printed
  every figure of the table above unchanged

Next
----

The register gates need a tree in which a gate stands at the level of a leaf
buffer: either a gate per cluster of its registers, each fed from the net
above the leaf buffers as the macro gates are, or subtrees whose depth is
matched to the free leaves before the gates are hung. The bank enables need
their margin back after global routing, by a stronger driver on ``ENA`` or by
``ICGx5`` if the bank's clock can take 16 ps more. Neither global routing nor
the later stages have run with the gates, and no sign-off run has been made
on a gated database.
