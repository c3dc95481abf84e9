Floorplan fp_a for the outline goal
===================================

The locked limits set a goal of at most 142,900 um2 of die area, which the 540 x 270 um
core (die 542.16 x 272.16 um, 147,554 um2) missed. Run fp_a sizes the core from 53% alone,
with no floor from row N, and draws every pin inside the die. Run fp_base is the committed
flow (c82e8e7) on the same netlist, for comparison. Both ran ``make place`` and the global
route target of the layout make include at 4 threads on the netlist of 36,981 cells
(5,763.9 um2), each in a build folder of its own. fp_a was also taken through detailed
routing, to see the pins there.

Plan
----

The 53% height is 265.50 um, taken down to 265.14 um (491 row pairs), so the core is
530.28 x 265.14 um and the die 532.44 x 267.30 um (142,321 um2). Rounded up to 265.68 um,
the die would be 533.52 x 267.84 um, past the goal's bounding box of 533.5 x 267.8 um. The
starting utilization is therefore 53.1%.

The ingress column is 20 um, which its contents fill to 30% (see below), and row N's
three channels take the rest of the half width, 15.21 um each. Row S has six gaps of
18.55 um. A probe of the flow's tap command (run tap_probe, on a test outline with macro
pairs 9 to 15 um apart) put a tap at both ends of every row piece, down to a piece of
4.9 um. The 14 um floor that the old plan gave the channels for taps does not hold, and
the channels are set by the registers they carry.

Results
-------

==================================  =====================  =====================
Figure (slow corner)                fp_base                fp_a
==================================  =====================  =====================
Die                                 542.16 x 272.16 um     532.44 x 267.30 um
Die area                            147,554 um2            142,321 um2
Starting / placed utilization       51.2% / 52.7%          53.1% / 54.7%
Placed cells, taps                  42,699, 10,929         42,550, 10,430
Placed, full setup WNS              +56.6 ps               +16.1 ps
Placed, full, register to register  +86.6 ps               +138.3 ps
Placed, reduced setup WNS           +245.0 ps              +204.5 ps
Placed hold WNS (ideal, unrepaired) -8.9 ps                -7.0 ps
Global route overflow               0                      0
Global route, full setup WNS        +29.2 ps               +10.8 ps
Global route, full, reg to reg      +111.9 ps              +132.8 ps
Global route, reduced setup WNS     +242.3 ps              +253.6 ps
Global route hold WNS, four scenes  +15.0 ps               +15.0 ps
Cells at global route               47,975 (7,577.5 um2)   47,192 (7,518.5 um2)
==================================  =====================  =====================

The global route figures of fp_base equal those of route_final, so the rerun stands for
the committed layout. The full and reduced figures at global route were read with the
mode's own constraints on the router's wires after the flow's repairs.

Every worst setup path in the table runs between a scan port and a chain end, not through
the data path. At placement it is the last flop of chain 5 to ``scan_out[5]`` in both runs.
At global route it is ``scan_in[11]`` to the head of chain 11 in the APB loader, 203 um
from its pin in fp_a and 195 um in fp_base::

    flow: global route with 0 overflowing edges, setup WNS 13.7 ps TNS 0.0 ps, hold WNS 15.0 ps, 0 antenna violations

Where the chains start and end is set by the stitching serpentine, which the floorplan does
not steer, so these paths move by tens of picoseconds between any two placements. The data
path itself gained about 20 to 50 ps in fp_a, as the register-to-register rows show.

Congestion
----------

The table gives the mean share of each layer's capacity that the router's guides take in
a region, after the flow's layer adjustments (25% on M2 to M5, 10% on M6 and M7). It was
counted with a script outside the repository, from the guides written after global route.

=================================  ============================  ============================
Region                             fp_base, M3 M4 M5 M6 M7       fp_a, M3 M4 M5 M6 M7
=================================  ============================  ============================
Inner corner, 20 um on either      36  29  31  16  24            36  28  32  16  27
side of the notch edge
Row N channel 1 (I3, M0)           25  23  20  13  16            24  24  17  13  15
Row N channel 2 (M1, M2)           24  23  19  14  14            22  22  16  14  11
Row N channel 3 (M3, notch edge)   30  15  26   7  22            27  12  25   7  22
Over row N, M6                     22                            23
Over row S, M6                     26                            26
Ingress column beside row N        11   8   5   5   4            15  11   8   6   6
=================================  ============================  ============================

Row N's channels carry no more than before, and the narrower column is still far from
full. The busiest places are the same in both runs. M6 is busiest over the upper half of
the macros, where the write data bus crosses both rows, and M3, M5 and M7 in a strip up
the notch's vertical edge from the inner corner into row N's third channel. The tightest
gcell lies over row S in both, at (365, 82) um in fp_a and at (285, 94) um in fp_base.

In the placed layout (``scripts/layout_picture.py`` on ``3_place.def``) the macro-edge
registers line the pin edges of every pair, the net port registers the west edge, and the
control logic sits at the inner corner. The column holds 638 um2 of cells (12% of its
area), against 654 um2 in the 28 um column of fp_base, and row N's channels 199 to
224 um2 each.

Pins
----

The pins are now drawn in the floorplan inside the die, each with its outer end on its
edge, and the global route step no longer moves them. The pin shapes of fp_a were the same
in the floorplan, placed, clock tree, global route and detailed route DEFs (930 pins, none
changed). 55 of the M5 pins lie on the track of a supply strap, which stops at the core
edge. The router reached each of them with no marker.

Detailed routing of fp_a ended with 274 markers, an end-of-line spacing and a short for
each of the 137 pins on the notch's horizontal edge. The router counts the notch as an
obstruction, so a pin that touches the notch edge touches the obstruction. No routing
setting that was tried cleared them, and the router states that no wire can. The west and
south pins gave none. The global route step used to hold the notch pins 96 nm below the
edge for this reason, which cost the hand-off abstract those 137 pins. Routed setup over
the flow scenes was +39.2 ps and hold +14.0 ps after the hold repair.

Floorplan check
---------------

``scripts/check_floorplan.py`` now holds the design to this plan. The height must be the
53% height taken down to a row pair, the die area within the goal of the locked limits,
the ingress column 20 um and every pin channel at least 15 um, and each pin shape must lie
inside the die with its outer end on its edge.

==============================================  ==========================================
Input                                           Result
==============================================  ==========================================
fp_a ``3_place.def``                            PASS
copy of it with M0 moved 5 um west              FAIL, 4 findings (pair M0 M1 apart, channel
                                                of I3 and M0 10.21 um, 969 cells in M0's
                                                halo), exit 1
fp_base ``3_place.def``                         FAIL, 940 findings (height, die area,
                                                column, channels, 930 pins half outside
                                                the die), exit 1
fp_a with ``--inject``                          FAIL, 9 findings, exit 1
==============================================  ==========================================

The sign-off command's early run on fp_a's placement passed its tap rule for all 42,550
cells. Its constraint checks failed, because the constraints are newer than this netlist
and name rate multiplexer flops (``u_clock_control.out_fast*``) that it does not have.

Not done
--------

Only one new floorplan was run, because fp_a showed no overflow, no new congestion and a
faster data path, and its worst paths do not depend on the floorplan. The clock tree figures,
fill, extraction, the GDS and a whole sign-off run were not taken for fp_a. The 274
markers at the notch pins are open.
