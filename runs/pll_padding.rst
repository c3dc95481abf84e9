Padding of the PLL clock trees in umeara_nx_w16
================================================

The rate multiplexer's registers (the arm enables, synchronizers, hold counters and the output gate's
``out_fast`` and ``out_slow``) are clocked by ``ck_fast`` and ``ck_slow`` ahead of the arm gates. The
tree builder reaches them through a tree of their own and pads it with a chain of single-load BUFx4
buffers to the latency it estimates for the gated core root. In ``umeara_nx_w16`` release 1.2 (run
w16_1_2) the routed core root came out about 30 ps faster than the tree builder's estimate, while the
short chain did not, and those registers lay over the 350 ps insertion limit. The clock report left
every register of ``u_clock_control`` out of its figure, so no project check saw it. The sign-off's
clock latency figure, 377.9 ps (run signoff_w16_1_2), was listed as missed.

The check
---------

``scripts/clock_report.tcl`` now finds the registers whose clock comes from ``ck_fast`` or ``ck_slow``
through buffers alone, measures them from their own port at SS and FF in each rate mode, and lists a
miss above 350 ps. On release 1.2's layout ``make w16-clock-check`` failed (run clock_check_1_2)::

    MISS ss rate multiplexer insertion on ck_fast 375.5 ps over 350 ps
    MISS ss rate multiplexer insertion on ck_slow 380.2 ps over 350 ps
    clock-check: FAIL

``umeara_nx`` 1.3 (316.4 and 316.6 ps) and ``umeara_nx_compact`` 1.1 (313.5 and 318.0 ps) passed, and
their layouts are unchanged.

The change
----------

Each chain has 15 BUFx4 stages between the root buffer, which also drives the arm gate, and the
fan-out to the leaf buffers. On the extracted parasitics of run w16_1_2 every stage adds about 21 ps
at SS and 13.5 ps at FF. The nearest path that the registers' clock moves is the core reset's release
from the arms' start flags into the reset synchronizer, a removal check with 45.0 ps of slack at FF.
Two stages cut from each chain put the registers near the core root's mean arrival (329.4 ps at SS)
and leave about 20 ps of that slack. Three would have left about 5 ps.

``eco/pll_padding.tcl`` walks each chain from the port and removes its 13th and 14th stages on the
routed database (``make w16-release``, run w16_1_3). It removed 4 cells, rerouted the two chain nets
and two neighbours, added 8 fill cells, and left the router's check at its 274 markers (all at the
notch pins, as before). Routed DEF sha256 a08ed9c1, from f11813e5.

===========================================  =======================  =======================
Figure, own reports on extracted parasitics  Release 1.2              Change (w16_1_3)
===========================================  =======================  =======================
Rate multiplexer on ``ck_fast``, SS / FF     375.5 / 238.2 ps         333.7 / 211.4 ps
Rate multiplexer on ``ck_slow``, SS / FF     380.2 / 240.7 ps         338.8 / 214.2 ps
Core root insertion, full mode, SS           342.9 ps                 343.0 ps
Core root skew, SS                           32.8 ps                  32.8 ps
Setup WNS, full / reduced / shift, SS        80.9 / 273.3 / 209.3 ps  85.6 / 274.0 / 209.3 ps
Hold WNS, FF                                 13.5 ps                  13.5 ps
Core reset release, removal slack, full, FF  45.0 ps                  19.7 ps
===========================================  =======================  =======================

The release's own checks (run own_w16_1_3) and hand-off checks (run handoff_w16_1_3, seven of seven)
passed on the change, with the scan schedule keeping 0 of 5,120 words changed. The whole sign-off is
run signoff_w16_1_3 (run record "Whole sign-off runs").
