Clock tree of the second placement
==================================

These runs rebuilt the clock tree of the second placement (``build/pnr/3_place.odb``)
with ``flow/cts.tcl`` and judged each version with ``scripts/clock_report.tcl`` at SS
and FF, on placement estimates with clock wires valued on M5. The trials ran in
``build/pnr_route``, the kept version with ``make cts``. Skew and the latest arrival now
take in the 18 macro clock pins as well as the 11,617 registers of the core root.

Trial tree
----------

The trial tree missed three limits at SS::

    ss  11617  295.3  305.1  397.9  102.6  543.9  32.8
    MISS ss insertion 397.9 ps over 350 ps
    MISS ss skew 102.6 ps over 80 ps
    MISS ss port register spread 32.8 ps over 30 ps

The registers themselves sat in a band of 40 ps (11,496 of them between 320 and
340 ps of late arrival). The misses all came from the macros. They were taken off the
clock before the tree was built and hung on the nearest register leaf afterwards, which
was up to 98 um away (E3, I3, R5). One BUFx4 leaf then drove four macros (I3, M0, M1,
M2) over long wires, so its delay rose to 116 ps, and the macro pin behind it saw a
182 ps edge and another 165 ps of wire::

    clkbuf_leaf_93__16626_/Y (BUFx4_ASAP7_75t_SL)    116.0   414.2
    u_ingress.u_sram_3.u_macro/clk                   165.4   579.6

The registers on the same leaf (the address and enable registers of the middle macros)
were dragged to 420 ps, which set the register skew. The port register spread came from
the net port registers on that side of the tree.

Fixes tried
-----------

1. An own leaf buffer for each macro, copying its nearest register leaf on the same
   parent net, first beside the macro pin and then beside the leaf as a BUFx16f
   driving the wire. Port spread fell to 10 to 14 ps, but the far macros stayed late
   (365.8 ps, then 388.3 ps), because 95 um of wire into a 25 fF pin costs 80 ps
   however it is driven.
2. Leaving the macros on their clock nets while the tree is built. The router's tree
   builder here balances them with the registers of the same tree and gives each macro
   a leaf buffer of its own (none drives registers). This met every limit, so it was
   kept. The closing notes' advice to take macros off the clock holds for a builder that
   puts them on a tree of their own, which this one did not.

The trunk nets (314 nets that drive only tree buffers) get a rule of double spacing on
M6 and M7, and the clock layers are set to M6 to M7 for them. The kit's width tables on
M6 and M7 allow 32 nm and then 160 nm, so a rule of double width was written by the
router at the least width as taper; the trunks keep the least width.

Results
-------

Full mode, SS and FF, placement estimates:

=================  =========  =================  ==================  =========
Figure             Trial      Own macro leaves   Macros to builder   Kept
=================  =========  =================  ==================  =========
Insertion SS       397.9 ps   365.8 ps           306.7 ps            302.9 ps
Insertion FF       245.7 ps   239.8 ps           213.0 ps            202.8 ps
Skew SS            102.6 ps   70.5 ps            22.5 ps             24.0 ps
Skew FF            52.5 ps    46.6 ps            30.6 ps             22.1 ps
Latest macro SS    543.9 ps   365.8 ps           306.7 ps            301.4 ps
Port spread SS     32.8 ps    13.9 ps            7.9 ps              7.3 ps
Port spread FF     18.5 ps    9.9 ps             10.7 ps             6.6 ps
=================  =========  =================  ==================  =========

The first three columns are trees before any repair. The kept column is
``build/pnr/4_cts_clock_full.rpt`` after the last ``make cts``, with the repairs after
the tree, whose tree is built in scan shift (see Scan shift balance of the two trees).
There the reduced mode differs from full by 0.3 ps of insertion at SS and at FF.

What differs from the planned tree
----------------------------------

The root cells sit at the inner corner, every clock cell is SLVT and the macros are on
the register tree, but the topology is the tree builder's own. No hand-placed trunks to
the three quadrant centres or H-trees were drawn, since the builder's tree met every
limit with margin. The builder also puts a buffer level below each clock gate, so the
gates are not the last level. Both are open against the planned structure.
