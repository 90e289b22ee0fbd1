Syndrome beside each bank (trial)
=================================

Run ``place_13`` is a trial on a scratch copy of commit de34751 with an RTL
change, run to global route with 8 threads. In ``groute_03`` and again in
``groute_04`` the far east banks' read data missed setup on its way to the
way's syndrome registers, which sit in the central column. The read data
passes the bank select and then the eight parity trees of the SEC-DED
decode, all after the long wire. The trial computed each bank's syndrome from
its own read data, so that the trees could sit beside the bank and only the
bank-selected syndrome would cross to the center.

The change added 2,030 logic cells at synthesis (56,606 against 54,576) and
300 um2 of cell area.

=================================  ==============  ==============
figure                             place_11 to     place_13
                                   groute_04
=================================  ==============  ==============
setup WNS after placement          -22.9 ps        -15.0 ps
setup TNS after placement          -1,371.7 ps     -426.1 ps
setup WNS after the clock tree     +4.8 ps         -1.7 ps
routed estimate, first round       -276.5 ps       -235.5 ps
routed estimate, at the end        -258.2 ps       -544.5 ps
TNS at the end                     -4,651.2 ps     -24,125.0 ps
overflow at the end                1               3
=================================  ==============  ==============

The placer did move the parity trees toward the banks, and the syndrome
registers with them. The worst paths then became the next stage, from
``u_way_5.syndrome[2]`` to the way's flags (``way_free``, -544.5 ps), since
the correction logic stayed in the center, and the background read data to
``u_bank_arbiter.bg_code_q`` (-430.9 ps). The problem only moved one stage,
so the change was not kept.

What failed or went unchecked
-----------------------------

Both runs repaired in three rounds at global route, and in both the rounds
diverged (for ``place_13``: -235.5, -244.9 and -455.6 ps at the start of each
round), while in ``groute_03`` they converged. We have not found why. The
trial stopped at global route, so its figures after the route stage's own
repair are not known.
