First placement and trial clock tree
====================================

The flow ran on the synthesized netlist of 36,943 cells (5,759.3 um2 of standard
cells, 12,007 registers) with ``make place`` and ``make cts``, using the flow
constraints for placement and the full and reduced mode constraints for the reports.
The figures below come from ``build/pnr/3_place_full.rpt``,
``build/pnr/3_place_reduced.rpt`` and ``build/pnr/4_cts_clock_*.rpt`` of that run.

Core size
---------

At 53% the synthesized cells and the 18 macros (50,274 um2) need an L of
(5,759.3 + 50,274) / 0.53 = 105,723 um2. For an L of a 2:1 box less its northeast
quarter this gives a height of sqrt(105,723 / 1.5) = 265.5 um. Row N sets a floor of
270 um, because half the width must hold the 28 um ingress column, three macro pairs
(199.5 um) and three pin channels of at least 14 um. The core is therefore 540 x 270 um
(L area 109,350 um2), and the starting utilization is 51.2%.

Placement
---------

The first placement missed setup in full mode on the shuffle from the ingress switch
registers (west column) to the middle switch registers near the inner corner::

    u_ingress.switch[0].lanes[12] -> u_middle.switch[12].lanes[12]   slack -94.3 ps

Slew buffers alone were strung along that wire. Setup repair after the first
legalization, with a second legalization behind it, cleared it.

=====================  ==============  ==============
Slow corner, placed    Before repair   After repair
=====================  ==============  ==============
Full setup WNS / TNS   -94.3 / -1274   +87.5 / 0 ps
Reduced setup WNS      +197.8 ps       +292.9 ps
Hold WNS (ideal)       -10.4 ps        -10.4 ps
Utilization (L core)   52.8%           52.7%
SLVT share of cells    not counted     3.1%
=====================  ==============  ==============

The layout picture in the documentation (``make picture``) is drawn from this run's
placed DEF, with cells coloured by stage.

Hold is not repaired before the tree, so the ideal-clock hold figure stands as read.
No global route was run, so no overflow figure exists.

Scan
----

11,963 flops were swapped to SDFH scan flops after the floorplan. The 40 flops of the
rate multiplexer and the reset synchronizers in ``u_clock_control`` stay plain, which
also keeps the core's rate select register and the clock-control synchronizers off the
chains. The 16 chains hold 747 or 748 flops each, ordered along a serpentine of
10.8 um stripes. Three scan flops are synchronizer first stages and none ends a chain.
SDFHx1 has only QN, so every chain inverts from flop to flop.

The floorplan check passed on the placed design. Run with ``--inject`` (one macro
turned to S, net_data[0] moved off the west edge, one flop's SI cut) it failed with
7 findings and exit code 1, as expected.

Trial clock tree
----------------

The tree is built from SLVT buffers with clock wires valued on M5. The macros were
taken off the clock before the tree was built and hung on the nearest leaf of the
register tree afterwards (between 3.4 and 120 um away).

==========  =========  ==========  ========  =============  ============
Mode        Corner     Insertion   Skew      Macro latest   Port spread
==========  =========  ==========  ========  =============  ============
full        SS         357.9 ps    53.4 ps   446.5 ps       33.3 ps
full        FF         237.5 ps    38.7 ps   319.7 ps       27.4 ps
reduced     SS         360.3 ps    53.4 ps   449.0 ps       33.3 ps
reduced     FF         238.6 ps    38.7 ps   320.9 ps       27.4 ps
==========  =========  ==========  ========  =============  ============

The two modes differ by 2.5 ps (SS) and 1.1 ps (FF) of insertion.

Open items
----------

- SS insertion misses 350 ps by 8 to 10 ps, and the SS port register spread misses
  30 ps by 3.3 ps.
- Macros hung on far leaves (R5 at 120 um, I3 and E3 over 70 um) arrive up to 90 ps
  after the registers. The tree uses the stock builder, not the own trunk from the inner
  corner to the three quadrants.
- The FF corner reads the macro's only (typical) view.
- Hold is unrepaired and no global route, routing or IR drop analysis was run.

Second run on the current RTL
-----------------------------

The same flow ran again at 06:15 on a fresh synthesis of the RTL as committed with
the first specification (36,981 cells, 12,015 registers), with ``make synth place
cts``. Logs and reports are in ``build/pnr`` of that run.

=============================  ==============  ===============
Figure                         First run       Second run
=============================  ==============  ===============
Placed cells (no taps)         not counted     42,699
Full setup WNS / TNS (SS)      +87.5 / 0 ps    +56.6 / 0 ps
Reduced setup WNS (SS)         +292.9 ps       +245.0 ps
Hold WNS (ideal, unrepaired)   -10.4 ps        -8.9 ps
Utilization (L core)           52.7%           52.7%
SLVT share of cells            3.1%            2.3%
Tree insertion, full, SS / FF  357.9 / 237.5   397.9 / 245.7 ps
Tree skew, SS / FF             53.4 / 38.7     102.6 / 52.5 ps
Port register spread, SS / FF  33.3 / 27.4     32.8 / 18.5 ps
Macro latest arrival, SS       446.5 ps        543.9 ps
Insertion, reduced minus full  2.5 ps          -0.7 ps
=============================  ==============  ===============

The placed timing of the second run stays within the plan's 44 ps allowance with
room to spare. The trial tree is worse than the first: its SS insertion misses
350 ps by 48 ps and its skew misses 80 ps by 23 ps, so the tree is the next work,
not the floorplan. The placed-design gate (``flow/checks.tcl``) passed in all three
modes on this run.
