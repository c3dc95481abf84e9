Floorplan of the window-16 derivative
=====================================

The derivative umeara_nx_w16 holds 20 macros where umeara_nx holds 18. Its first synthesis,
the released RTL at a replication window of 16 in ``build/w16/synth``, has 42,791 cells,
13,088 registers and 6,565.7 um2 of standard cells, against 37,044 cells and 12,044
registers at window 8. The locked limits set an outline goal of at most 159,000 um2 of die
area. Two runs laid out this netlist up to global route. Run w16_fp_a is the first
floorplan and placement. Run w16_fp_a2 kept its floorplan, moved the clock root cells, and
placed and routed globally again, in ``build/w16/pnr`` at 8 threads.

Outline
-------

The flow sizes the L core as it does for umeara_nx, from 53% starting utilization, and takes
the height down to whole row pairs::

    macros      20 x 33.25 um x 84 um                        = 55,860 um2
    std cells   synthesized netlist (42,791 cells)           =  6,565.7 um2
    core area   (55,860 + 6,565.7) / 0.53                    = 117,784 um2
    H           sqrt(117,784 / 1.5)                          = 280.22 um
    H           taken down to 518 row pairs of 0.54 um       = 279.72 um
    box         559.44 um x 279.72 um, L core 117,364.9 um2, starting utilization 53.2%
    die         561.60 um x 281.88 um                        = 158,304 um2

The floorplan stage printed the same figures::

    flow: cells 6565.7 um2, macros 55860.0 um2, L core 559.44 x 279.72 um, 117364.9 um2, utilization 53.2%

The plan's unrounded core was 560.4 x 280.2 um, with a die of 158,866 um2. At 519 row pairs
the die would be 562.68 x 282.42 um (158,912 um2), still within the goal. A netlist of more
than about 6,825 um2 of standard cells, 4% more than this one, would take the height to 520
row pairs and the die to 159,521 um2, past the goal.

Plans considered
----------------

Ten back-to-back pairs do not fit the plan of umeara_nx. Its row N takes three pairs in the
half width beside the 20 um ingress column, and no fourth. Its row S, which holds six pairs
at window 8, leaves channels of only 10.56 um with seven, below the 15 um that the floorplan
check holds every channel to at window 8. Row S does take six pairs and one more macro, so
19 macros fit in the two rows. The twentieth must go elsewhere.

===========================  =======  ========================  ===========================  ========================
Plan                         Row N    Row S, channels           Between the rows             Result
===========================  =======  ========================  ===========================  ========================
umeara_nx's, pairs only      3 pairs  6 pairs, 23.41 um         none                         18 of 20 placed
umeara_nx's, seventh pair    3 pairs  7 pairs, 10.56 um         none                         channels under 15 um
One more macro in row S      3 pairs  6 pairs and R7, 17.87 um  I1 needs 84 um, 81.72 left   19 of 20 placed
Kept                         3 pairs  6 pairs and R7, 17.87 um  I1, band cut to 27 um        20 placed
===========================  =======  ========================  ===========================  ========================

In the west half the core height holds the output band, row S, the twentieth macro and row N.
With the 30 um band of umeara_nx, 279.72 - 30 - 2 x 84 = 81.72 um remain between the two
rows, 2.28 um short of a macro. The band may be at most 27.72 um high, and the flow cuts it
to 27 um.

Macro places
------------

The table is read from the COMPONENTS of ``build/w16/pnr/3_place.def`` of run w16_fp_a2.
The macros are FIXED, and run w16_fp_a placed them in the same places from the same
floorplan. A place is the lower left corner in micrometres from the southwest corner of the
die. Orientation N keeps the pins on the west edge, and FN mirrors them to the east edge.

=====  ====================================  =======  =======  ====  ===========================
Slot   Instance                              x        y        Ori.  Pin edge faces
=====  ====================================  =======  =======  ====  ===========================
I2     ``u_ingress.u_sram_2``                21.080   196.800  N     ingress column
I3     ``u_ingress.u_sram_3``                54.330   196.800  FN    row N channel 1
M0     ``u_middle.u_sram_0``                 107.653  196.800  N     row N channel 1
M1     ``u_middle.u_sram_1``                 140.903  196.800  FN    row N channel 2
M2     ``u_middle.u_sram_2``                 194.227  196.800  N     row N channel 2
M3     ``u_middle.u_sram_3``                 227.477  196.800  FN    row N channel 3, notch edge
I1     ``u_ingress.u_sram_1``                21.080   112.080  N     ingress column
I0     ``u_ingress.u_sram_0``                21.080   28.080   N     ingress column
R0     ``u_replication.u_sram_0``            54.330   28.080   FN    row S channel 1
E0     ``u_egress.u_sram_0``                 105.445  28.080   N     row S channel 1
R1     ``u_replication.u_sram_1``            138.695  28.080   FN    row S channel 2
R2     ``u_replication.u_sram_2``            189.810  28.080   N     row S channel 2
E1     ``u_egress.u_sram_1``                 223.060  28.080   FN    row S channel 3
R3     ``u_replication.u_sram_3``            274.175  28.080   N     row S channel 3
R4     ``u_replication.window_8.u_sram_4``   307.425  28.080   FN    row S channel 4
E2     ``u_egress.u_sram_2``                 358.540  28.080   N     row S channel 4
R5     ``u_replication.window_8.u_sram_5``   391.790  28.080   FN    row S channel 5
R6     ``u_replication.window_16.u_sram_6``  442.905  28.080   N     row S channel 5
E3     ``u_egress.u_sram_3``                 476.155  28.080   FN    row S channel 6
R7     ``u_replication.window_16.u_sram_7``  527.270  28.080   N     row S channel 6
=====  ====================================  =======  =======  ====  ===========================

Each instance name carries ``.u_macro`` for the macro itself. Row N stands flush with the
core's top edge at y 280.80, row S at y 28.08 above the 27 um output band, and I1 at y
112.08, so its top lies 0.72 um below row N. R7 ends on the core's east edge at x 560.52::

    flow: row S at y 28.080, channels 17.87 um, I1 at y 112.080, 0.720 um below row N

Channel widths follow from the row lengths::

    Row N   279.72 um - 20 um - 3 pairs x 66.5 um               = 60.22 um    -> 3 channels of 20.07 um
    Row S   559.44 um - 20 um - 6 pairs x 66.5 um - 33.25 um    = 107.19 um   -> 6 channels of 17.87 um

Two pin edges fill a row S channel to 17% and a row N channel to 14%, by the register area of
the window-8 plan (97 um2 per pin edge). The replication and egress macros follow their
clusters along the south edge, where cluster *c* has its 34.965 um slot. Macro R\ *r* holds
the selects of clusters 2\ *r* and 2\ *r* + 1, and E\ *e* the switches of clusters 4\ *e* to
4\ *e* + 3. R7 stands alone at the east end because clusters 14 and 15 are there, with its
pins on its west edge so that it shares the last channel with the pair R6 E3. I1 sits between
the rows because its ingress switches 4 to 7 lie in the ingress column nearest that height.

Placement and global route
--------------------------

===========================================  ==============================  ==============================
Figure (slow corner)                         w16_fp_a                        w16_fp_a2
===========================================  ==============================  ==============================
Die                                          561.60 x 281.88 um              561.60 x 281.88 um
Starting / placed utilization                53.2% / 54.8%                   53.2% / not reported
Placed, full setup WNS                       +62.6 ps (-21.6 ps before the   not reported
                                             chain direction change)
Placed, reduced setup WNS                    +251.0 ps                       not reported
Placed hold WNS (ideal, unrepaired)          -7.0 ps                         not reported
Global route overflow                        1 edge, at the notch's inner    0
                                             corner
Global route, full setup WNS                 not recorded                    +38.6 ps
Global route, reduced setup WNS              not recorded                    +229.4 ps
Global route hold WNS, after repair          not recorded                    +15.0 ps (fast corner)
Tightest routing area                        not recorded                    117%, at (329.5, 99.2) um
===========================================  ==============================  ==============================

In run w16_fp_a the worst placed path first ran from the end of chain 15 at the west edge to
``scan_out[15]``, at -21.6 ps. The stitching now runs each chain towards its ``scan_out``
pin, which reversed 10 of the 16 chains in run w16_fp_a2 (1, 3, 4, 6, 8, 10, 11, 12, 14 and
15) and gave chains of 813 or 814 flops. With that change the worst placed path was the end
of chain 14 to ``scan_out[14]`` at +62.6 ps::

    flow: full mode, setup WNS 62.6 ps TNS 0.0 ps, hold WNS -7.0 ps, utilization 54.8%
    flow: reduced mode, setup WNS 251.0 ps TNS 0.0 ps, hold WNS -7.0 ps, utilization 54.8%

The placed checks of run w16_fp_a found no unconstrained endpoint besides the synchronizer
inputs, and checked all 20 macros, in each of the three modes. The placement checks were not
run again for w16_fp_a2, so its placed figures were not reported.

The first global route left one overflowing routing edge at the notch's inner corner. The
rate multiplexer's arm gates and OR cells sat just southwest of the corner, and the nets from
the clock pins on the notch edge crossed west to them through the single routing cell beside
the corner. Run w16_fp_a2 places these root cells just southeast of the corner, under the
clock pins. The router's extra iterations then went down from 26 overflowing edges to 4, 2,
1 and 0::

    flow: global route with 0 overflowing edges, setup WNS 38.6 ps TNS 0.0 ps, hold WNS 15.0 ps, 0 antenna violations

The tightest routing area lies over the upper end of R4 in row S, at 117% of what detailed
routing can fill, with 0.4% of the die above 100%. As in run fp_a on umeara_nx, it is over
row S and not at a pin edge. The three worst full-mode paths at global route were the end of
chain 15 to ``scan_out[15]`` (+38.6 ps), the end of chain 13 to ``scan_out[13]`` (+57.2 ps)
and ``u_config_core.sched_len[0]`` to the address register of I2 at the upper left
(+59.7 ps). The hold repair added 1,791 hold buffers.

==============  ==============  ==============
Scene           Setup WNS (ps)  Hold WNS (ps)
==============  ==============  ==============
flow, SS        +38.6           +32.4
flow, FF        +151.4          +15.0
reduced, SS     +229.4          +32.4
reduced, FF     +342.7          +15.0
shift, SS       +245.5          +32.4
shift, FF       +413.2          +15.0
==============  ==============  ==============

The scenes are those of the flow after the repairs at global route, in run w16_fp_a2. The flow
scenes time the full rate with the layout's own constraints, and they give the full-mode rows of
the first table.

Spare cells and the placed picture
----------------------------------

The spare step placed the spare modules of release 1.1 on the same grids::

    flow: 98 spare modules (12 added for reach), farthest row point 35.3 um away
    flow: 1470 spare cells of 162.9 um2 in 98 modules

They take 0.14% of the L core. The placed DEF of run w16_fp_a2 holds 61,920 instances: the
20 macros, 2,844 taps, 8,506 end caps and 50,550 standard cells, 1,470 of them spare cells.

In the placed picture (``scripts/layout_picture.py`` on ``3_place.def`` of run w16_fp_a2)
the macro-edge registers line every pin edge. The middle switches gather in row N's channels
and along its foot, the replication and egress registers fill the six channels of row S and
spill into the band under them, and the ingress and net port registers fill the column along
the west edge. The APB loader with its staging register sits just west of the inner corner
(median cell at x 213, y 137 um in the DEF), and the clock control just east of it, under
the clock pins (x 286, y 134 um).

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the plan of umeara_nx. On ``3_place.def`` of run
w16_fp_a2 it failed with 14 findings, all from that plan: 18 macros expected, the core
height from the window-8 netlist's 5,769.3 um2 of standard cells, the outline goal of
142,900 um2, and the row S order and pairs of window 8. Its other checks found nothing: 930
signal pins, 16 chains of 813 or 814 flops, and 98 spare modules with the farthest row point
36.0 um from one by its own measure (limit 40 um). The check has not been extended to the
derivative, so the derivative's floorplan is held only by this record.

Detailed routing
----------------

Run w16_fp_a2 went on to detailed routing (``make w16-final THREADS=8``). Setup at the slow
corner came out at +73.3 ps in full mode, but the router left 275 markers: the 274 between the
notch pins and the notch, which umeara_nx has as well and which sign-off does not count, and one
M4 spacing fault at the corner where I1 abutted I0::

    violation type: Metal Spacing
        srcs: net:_015649_ inst:u_ingress.u_sram_0.u_macro
        bbox = (21.0800, 112.0800) - (21.1040, 112.1280) on Layer M4

A wire to I1's lowest pin passed within the spacing rule of I0's top edge. Run w16_fp_b puts
I1 in the middle of the 0.72 um between rows S and N, at y 112.464 um, 0.384 um above I0 and
0.336 um below I2; every other macro stays where the table above has it::

    flow: row S at y 28.080, channels 17.87 um, I1 at y 112.464, 0.384 um above row S and 0.336 um below row N

With that change alone the router left only the 274 notch-pin markers. The flow's routed
reports of run w16_fp_b, on extracted parasitics:

==============  ==============  ==============  ==============
Mode            Setup SS (ps)   Setup FF (ps)   Hold FF (ps)
==============  ==============  ==============  ==============
full            +98.3           +204.1          +13.8
reduced         +293.5          +387.0          +13.8
shift           +132.6          +366.9          +13.8
==============  ==============  ==============  ==============

It holds 55,700 cells of 8,675.1 um2, 4.4% of them SLVT, at 55.3% utilization. The clock
report (``scripts/clock_report.tcl``) gave an insertion of at most 315.8 ps in full mode and
315.1 ps in reduced mode at the slow corner, 0.7 ps apart, 27.1 ps of skew and port registers
within 11.8 ps of their mean. On the trial tree before routing (``4_cts``, estimated
parasitics) the same report read 328.5 and 328.2 ps. Run w16_partial1 (``signoff run
signoff/umeara_nx_w16.toml --only`` with 18 checks, all but the bench, coverage, mutants, gate
simulation, power, IR drop, DRC and LVS) passed every check on this layout, with setup
+105.8 ps, hold +13.3 ps, a clock latency of 324.8 ps (ck_fast at its own arm in reduced
mode), 38.2 ps of skew and 22.8 ps of port skew.
