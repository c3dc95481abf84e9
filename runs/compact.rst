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

Full layout (run compact_fp_a)
------------------------------

``make compact-final THREADS=8`` went on from the trial's global route through detailed routing, the
final stage, the GDS merge and the routed reports. Detailed routing left the 274 router markers where
the 137 notch pins touch the outside of the L, as in ``umeara_nx`` (two for each pin, an end-of-line
spacing and a short against the notch's obstruction, all at y 126.90 um); the sign-off's routing check
finds none. No ECO stage was needed: the routed reports met setup and hold in every mode and corner
(full +105.3 ps at SS, reduced +289.9 ps, shift +124.9 ps, hold +13.8 ps at FF), and the own clock
report gave 296.8 ps of insertion in full mode and 293.8 ps in reduced mode at SS, 3.1 ps apart, with
29.6 ps of skew and 12.1 ps of port spread (198.7 ps, 24.3 ps and 9.0 ps at FF). The routed DEF has
sha256 389d045d; it holds 48,662 cells of 7,725.1 um2 and 732,157 um of wire on M2 to M7.

Sign-off
--------

Run signoff_work_compact ran the whole sign-off on this working layout with ``--record`` (``signoff
run signoff/umeara_nx_compact.toml -D layout=build/compact/pnr -j 10 --record``): SIGNOFF PASS with 28
checks in 45 minutes, the record check not applicable while it wrote the 16 figures that the release
run compares.

Run compact_clean is a clean clone of commit 69b1444 with an empty HOME, in which ``make
compact-release-signoff THREADS=8`` synthesized the RTL and laid the level out again: the routed DEF
came out byte-identical (389d045d). The release run on it, signoff_release_compact, is described in
the Umeara-NX release notes (section "umeara_nx_compact release 1.0"); its figures equal those of
signoff_work_compact. The own checks (``make compact-release-checks THREADS=4``, run
compact_clean_checks) passed in the same clone: the rate multiplexer bench at four seeds with and
without the settling model (shortest root pulse 444 ps high and 445 ps low, capture pulses included),
four-state runs, scan shift through the 16 chains of the placed netlist, load, capture and unload of
the routed netlist on both arms with 0 mismatches, the schedule through scan tests on the RTL and the
routed netlist with 0 of 4,608 words changed, the floorplan check, an SLVT share of 4.32% and the clock
check. The switch-over and release bounds are the RTL's, which the compact level shares: run
switch_over_bounds stands for them.

Every figure beside release 1.2
-------------------------------

``umeara_nx`` release 1.2's figures come from run signoff_clean_1_2 and its run record, the compact
level's from signoff_release_compact, unless a run is named.

==============================  ==================================  ==================================
Figure                          ``umeara_nx_compact`` 1.0           ``umeara_nx`` 1.2
==============================  ==================================  ==================================
Setup, full, SS                 +130.0 ps                           +76.6 ps
Setup, reduced, SS              +319.1 ps                           +293.5 ps
Setup, shift, SS                +171.5 ps                           +208.7 ps
Setup, full / reduced / shift,  +232.6 / +420.7 / +389.5 ps         not in the record
FF
Hold, FF, every mode            +13.0 ps                            +13.3 ps
Hold, SS                        +35.6 ps                            not in the record
Clock latency (idle arm)        302.9 ps                            329.2 ps
Clock skew (sign-off)           42.3 ps                             39.8 ps
Port skew (sign-off)            26.7 ps                             27.7 ps
Insertion, own report, SS       296.8 full, 293.8 reduced           311.2 full, 312.7 reduced
Insertion, own report, FF       198.7 full                          202.2 full (rebuild_compact_levels)
Modes apart, SS                 3.1 ps                              1.5 ps
Skew, own report, SS            29.6 ps                             21.7 ps
Port spread, own, SS and FF     12.1 and 9.0 ps                     10.2 and 9.6 ps
Power, workload, full rate      123.8 mW                            123.8 mW
Static IR drop, VDD / VSS       0.85% / 0.89%                       0.80% / 0.84%
Synthesized cells               37,026 (without macros)             37,026
Placed cells                    48,662                              48,665
Cell area                       7,725.1 um2                         7,662.9 um2
SLVT share                      4.32%                               4.23%
Placement utilization (L)       62.4%                               55.2%
Wire length                     732,157 um                          756,900 um
Die area                        126,102 um2                         142,321 um2
Core, L area                    498.96 x 249.48 um, 93,360 um2      530.28 x 265.14 um, 105,449 um2
Starting utilization            60.0%                               53.1%
Spare modules, cells, reach     79, 1,185, 35.7 um                  85, 1,275, 36.2 um
Timed endpoints                 88,828                              88,828
Global route overflow           0 (compact_fp_a)                    0 (release 1.1)
Row N channels usage            44.4% (compact_fp_a)                40.6% (release 1.1)
Middle band usage               40.2%                               38.7%
Control band usage              39.5%                               34.7%
Inner corner usage              53.9%                               43.4%
==============================  ==================================  ==================================

The FF insertion of release 1.2 is that of the working build's rebuild of release 1.2 (routed clock
report of ``build/eco/macro_hold``, full mode, 179.5 to 202.2 ps). The usage rows are those of the
trial's global route and of release 1.1's, which release 1.2 keeps.

DRC draws over row N's channels
-------------------------------

The sign-off's drc check runs the deck on a draw of 266 of the die's 1,326 windows (51 columns by 26
rows of 9.83 by 9.68 um). The release run signoff_release_compact and the working run drew the same
windows (the default draw), and run drc_compact_seed5 (``signoff run signoff/umeara_nx_compact.toml
--only drc --seed 5 -j 3``, 4,666 s) drew others. All three passed with 0 judged violations. ``$PYTHON_EXE
scripts/drc_windows.py --def build/compact/pnr/final.def --draw release=<folder>/drc --draw
seed5=<folder>/drc --row-n-channels`` lists the windows over the three pin channels of row N, where
facing pin stubs share M4 tracks (design review DR-27):

=========================  =======  =======================  ===================  ==================
Channel (die x, um)        Windows  Default draw             Seed 5               Drawn by either
=========================  =======  =======================  ===================  ==================
1: 87.58 to 97.57 (I3 M0)  18       8                        9                    12
2: 164.07 to 174.07 (M1    18       11                       7                    12
M2)
3: 240.57 to 251.64 (M3    18       8                        8                    11
to the notch edge)
=========================  =======  =======================  ===================  ==================

35 of the 54 windows over the channels were drawn, each in its full height of 84 um from row N's lower
edge to the core's top; 19 have not been drawn. The markers that the script counts in those windows
(2,451 to 4,082 a draw and channel) all lie in the 16 rules that stock blocks break too, which the
sign-off does not judge. Along the edges the three draws cover 16 of 26 west windows, 22 of 50 south
windows, 7 of 26 on the notch's horizontal edge and 6 of 12 on its vertical edge.

Hand-off and pin order
----------------------

``make compact-release-handoff THREADS=3`` (run handoff_compact) wrote the views, named ``umeara_nx``,
into ``build/compact/handoff``, and all 7 checks passed: the LEF abstract (501.12 x 251.64 um, within
the die goal, 930 signal pins on their edges) and the six timing models against the routed block. With
``umeara_nx``'s release 1.2 LEF in its place (``make compact-handoff-outline-inject``, run
handoff_outline_inject) the abstract check fails on the size, against both the outline and the goal.
``make compact-pin-order`` wrote ``doc/pin_order_compact.rst`` and found the edges, order and layers of
all 930 pins equal to ``umeara_nx``'s table; with two landing pins swapped in a copy of that table
(``make compact-pin-order-inject``) the comparison fails.

The released levels
-------------------

The layout scripts now take the outline from the level. Run rebuild_compact_clean, a clean clone of
commit 69b1444 with an empty HOME, rebuilt the derivative's release 1.0 (``make w16-release``: routed
DEF 0c0889ce, then the change d4a75741), release 1.2 of ``umeara_nx`` (``make release``: the base from
commit 1277740, 27734f54, then the change adf04f87) and the window-8 synthesized netlist (17128b9c),
all byte for byte. Their sign-off runs therefore stand: signoff_release_1_2 and signoff_clean_1_2 for
release 1.2 (with signoff_rebuild12_w16), and signoff_release_w16_1_1 and signoff_clean_w16_1_1 for the
derivative's release 1.1. After 69b1444 the job's commits change documents, run records, the tools
notes and the floorplan check's table of plans, none of which those builds read.
