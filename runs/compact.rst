Compact-outline derivative
==========================

``umeara_nx_compact`` lays out the netlist of ``umeara_nx`` at window 8, from the RTL of release 1.2,
on an L of 60% starting utilization (Umeara-NX specification, section 14). This record holds its trial
through global route, the full layout, its sign-off figures beside release 1.2's, the hand-off and the
checks that the released levels still rebuild.

Synthesis in ``build/compact/synth`` gave 37,044 cells, 12,044 registers and 5,769.3 um2 of standard
cells, a netlist byte-identical to release 1.2's synthesized netlist (sha256 17128b9c).

Trial through global route (run compact_fp_a)
---------------------------------------------

The first floorplan of the plan was laid out with ``make LEVEL=umeara_nx_compact THREADS=8 place cts
build/compact/pnr/5_1_grt.odb`` on commit a5570d8 plus the level's flow changes (committed as
40fd3c4). The first try stopped in the spare-cell stage: the row pieces of the row N channels are
5.94 um wide, narrower than the 7 um that a module place kept from a piece's ends, so no place could
be found for a channel point out of reach, and the script stopped on an empty place. A place in a
piece narrower than a module now takes the piece's centre, which changes nothing where every piece is
wider than 7 um, as in ``umeara_nx`` and ``umeara_nx_w16`` (their narrowest pieces are 11.12 and
13.77 um). The second try ran through global route.

The floorplan stage printed::

    flow: cells 5769.3 um2, macros 50274.0 um2, L core 498.96 x 249.48 um, 93360.4 um2, utilization 60.0%
    flow: row N at y 166.560 with channels 9.99 um, row S at y 30.580 with channels 13.33 um

and the floorplan check (``make compact-check-floorplan``) read back row N at y 165.480 to 249.480 um
in the core, flush with its top edge, an output band of 29.544 um, pin channels of 9.99 to 13.33 um
against the floor of 8.62 um, a die of 501.12 x 251.64 um (126,101.8 um2), 16 chains of 748 flops, and
79 spare modules with every row point within 35.7 um of one.

.. image:: ../doc/layout_compact.png
   :width: 100%

The placed picture (``make compact-picture``) shows the macros as drawn, the middle switches in the
middle band next to the inner corner, the ingress switches along the west column and the egress and
replication cells at the pin edges of row S and in the output band, with the landing registers along
the south edge. Nothing sits in the notch.

Timing at the slow corner, in ps (placed: ``3_place_<mode>.rpt``; global route: ``5_1_grt.log`` after
its repair), beside the global route of ``umeara_nx``'s release 1.1 layout, which release 1.2 keeps
(``build/base``):

==========================  ==============  =================  ==============================
Mode                        Placed          Global route       ``umeara_nx``, global route
==========================  ==============  =================  ==============================
full                        +79.0           +67.6              +58.4
reduced                     +267.4          +259.1             +245.1
shift                       not reported    +128.3             +202.0
hold, FF                    -7.7 (no tree)  +15.0              +15.0
overflowing edges                           0                  0
==========================  ==============  =================  ==============================

The worst full-rate paths at global route are the chain-end paths from scan flops in the middle band
to ``scan_out[12]`` and ``scan_out[15]`` on the notch edge (+67.6 and +75.8 ps), under the output
budget of 490 ps, and ``scan_in[15]`` into the net port register (+71.3 ps). In ``umeara_nx``'s global
route the worst were the ``land_we[0]`` output (+58.4 ps) and again a chain end, to ``scan_out[12]``
(+67.1 ps). The APB loader's paths into the macros keep +173.5 ps. In shift mode the worst path at
global route is in the clock control, from the fast arm's synchronizer to its hold register in the
ck_fast domain (+128.2 ps); ``umeara_nx``'s shift figure, +202.0 ps, came from its own release 1.1
netlist, before the macro-hold change of release 1.2.

The trial tree (``4_cts``, estimated parasitics) gave 305.1 ps of insertion in full mode and 302.5 ps
in reduced mode at SS, 25.1 ps of skew and 12.4 ps of port spread, within the limits of 350, 25, 80
and 30 ps.

Congestion by region
--------------------

Global route left no overflowing edge. ``make compact-region-table`` reads the usage that the router
stored in each routing cell of M2 to M7 (``scripts/region_congestion.tcl``) for the named regions of
both levels, found by the macros' places, and sets them side by side with ``scripts/region_table.py``.
The loss is that of the width that the crossing wires share: the channels' width, the bands' height,
and the core's width for the inner corner, the output band, whose height is kept, and the whole core.
The scaled column is ``umeara_nx``'s usage divided by one less the loss, the usage to expect if the
same wiring crossed the narrower region. The table below is the script's output for run
compact_fp_a:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 8 10 10 14 14

   * - Region
     - Size in ``umeara_nx``
     - Size in ``umeara_nx_compact``
     - Loss
     - Usage in ``umeara_nx``
     - Scaled by the loss
     - Usage in ``umeara_nx_compact``
     - Overflowing cells
   * - Inner corner
     - 30.00 x 20.00 um
     - 30.00 x 20.00 um
     - 5.9%
     - 43.4%
     - 46.1%
     - 53.9%
     - 0 and 0
   * - Row N channels
     - 15.21 x 84.00 um
     - 9.99 x 84.00 um
     - 34.3%
     - 40.6%
     - 61.8%
     - 44.4%
     - 0 and 0
   * - Middle band
     - 245.14 x 67.63 um
     - 229.48 x 51.94 um
     - 23.2%
     - 38.7%
     - 50.4%
     - 40.2%
     - 0 and 0
   * - Control band
     - 265.14 x 19.07 um
     - 249.48 x 11.20 um
     - 41.3%
     - 34.7%
     - 59.1%
     - 39.5%
     - 0 and 0
   * - Output band
     - 530.28 x 29.50 um
     - 498.96 x 29.54 um
     - 5.9%
     - 36.1%
     - 38.4%
     - 37.6%
     - 0 and 0
   * - Row S channels
     - 18.55 x 84.00 um
     - 13.33 x 84.00 um
     - 28.1%
     - 43.0%
     - 59.8%
     - 45.2%
     - 0 and 0
   * - Whole core
     - 397.71 x 132.57 um
     - 374.22 x 124.74 um
     - 5.9%
     - 54.8%
     - 58.2%
     - 57.8%
     - 0 and 0

Every named region stays under the usage that the loss predicts except the inner corner, at 53.9%
against 46.1%: the 40 um square there holds the clock root row, the drops from the 137 notch pins and
the wires between the control band and the middle band, and the control band beside it lost 41% of its
height. No routing cell there overflows. The row N channels, which lose the most width, rise only from
40.6% to 44.4%; why the demand there did not stay the same was not traced. Detailed routing was
started on this global route, with no overflow and timing met.
