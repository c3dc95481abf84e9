First route to GDS
==================

The second placement was taken through the clock tree, global and detailed routing,
fill, extraction and the GDS merge with ``make cts route final`` (threads 8), using
the kept tree of Clock tree of the second placement and Scan shift balance of the two
trees. Results are in ``build/pnr``: ``5_1_grt.rpt``, ``5_route_drc.rpt``,
``final_drc.rpt``, ``final_timing_MODE_CORNER.rpt``, ``final_clock_MODE.rpt`` and
``final_gds.log``. The whole chain from the placed design runs in about four minutes.
The figures below are from the last run (route_final in the runs table), unless another
run is named.

Steps
-----

==================  =====================  ===============================================
Stage               Script                 Work
==================  =====================  ===============================================
4_1_tree            flow/cts.tcl           tree in scan shift, trunk rule, legalization
4_cts               flow/cts_repair.tcl    port buffers, slew repair, setup and hold
                                           repair in two modes at SS and FF
5_1_grt             flow/global_route.tcl  pins, global route M2 to M7, repairs, antennas
5_route             flow/route.tcl         detailed route, refused after overflow or a
                                           setup WNS under -10 ps at global route; hold
                                           repair on extracted wires, incremental route
final               flow/final.tcl         fill, marker count, DEF, netlist, extraction
final.gds           scripts/merge_gds.py   DEF and the cells' layouts, macro left empty
==================  =====================  ===============================================

Global route
------------

Signals use M2 to M7 and the clock trunks M6 to M7. Capacity is cut by 25% on M2 to M5
and by 10% on M6 and M7. Over the macro rows M6 is the only horizontal layer left, and
it carries both the shuffles that cross row S and the trunks. At 25% on every layer, ten
gcell edges stayed one track over the cut capacity near (285, 82), (350, 82) and
(370, 87) um. At 15% on M6 and M7 the route was clean until the port buffers came in,
and then nine edges near (346 to 351, 91) um were over. ``flow/route.tcl`` refused that
route::

    flow: global route has overflow 9 and setup WNS 35.2 ps, not routed in detail

At 10% the final congestion table shows no overflow::

    Total         12814718       1386753           10.82%             0 /  0 /  0
    Tightest area (285.0, 93.5) (287.3, 95.8) um: 116% of what detailed routing can fill

The gate was also seen to refuse a report with setup WNS -25 ps and no overflow. The
kit's technology LEF has no antenna rules, and check_antennas found no violations. Over
the four scenes setup WNS was +27.1 ps before repair and +28.4 ps after it, hold WNS
-2.1 ps before and +15.0 ps after (1,730 hold cells, padded 15 ps).

Pins
----

The floorplan centres every pin on the die edge, so half of each pin shape lies
outside the die (GRT-0036 on 793 pins). The router also takes the notch for a wide
obstruction. Pulled in until they met the notch edge, the 137 pins there gave 274
markers (end-of-line spacing and shorts), and at 48 nm from it 137 spacing markers.
``flow/global_route.tcl`` now moves the 930 signal pins inward along their own length,
the notch pins to 96 nm inside the edge, and steps any M5 pin off a supply strap. A first
version also moved the VDD and VSS pins on M9, which left four markers at their ends;
supply pins are now left alone. Note that the notch pins no longer touch the block's
edge. This belongs in the pin placement of the floorplan, which is not changed here.

Port buffers and slew
---------------------

The first sign-off run (below) found 54 ports that meet logic with no buffer, and 77
pins over the 320 ps slew limit at SS, most of them repeaters from placement
(``rebuffer1958/Y`` at 403 ps). ``flow/cts_repair.tcl`` now puts a BUFx4 on each port
whose only load, or whose driver, is not a lone buffer (904 ports), and both repair steps
run repair_design with 10% of each slew limit in hand before timing repair. The routed
reports then list no slew, capacitance or fanout violator. The second sign-off run still
found rst_n, presetn and rate_sel without a buffer, because a later repair had removed
theirs, so the port buffers are now kept from repairs (set_dont_touch). With that the
repair after the tree ends at -10.9 ps instead of +14.0 ps on placement estimates, and
global route repair brings it back to +28.4 ps.

Detailed route and fill
-----------------------

Detailed routing closed with no violation in 19 s. After the hold repair on extracted
wires (below) the layout has 774,594 um of wire and 468,240 vias, again with no
violation.
The rows were first filled with the kit's plain filler cells of all three Vt, which took
1,585,554 cells and gave a DEF of 198 MB and a database of 490 MB, and each sign-off
timing session then spent about 4.5 minutes. The fill now puts the widest decap cells
first and plain fillers in what is left (191,999 cells, DEF 80 MB). Decap cells placed
after routing can break spacing to wires, so the router's checker runs on the filled
layout. It found 0 markers with either fill, and routed timing moved by 0.1 ps.

Routed timing
-------------

Extracted with the platform's rules, one mode and one corner per session:

======  ======  ===========  ========  ===========  ========
Mode    Corner  Setup WNS    TNS       Hold WNS     TNS
======  ======  ===========  ========  ===========  ========
full    SS      +59.1 ps     0         +41.7 ps     0
full    FF      +192.8 ps    0         +14.0 ps     0
reduced SS      +273.2 ps    0         +41.7 ps     0
reduced FF      +383.2 ps    0         +14.0 ps     0
shift   SS      +190.0 ps    0         +23.3 ps     0
shift   FF      +390.1 ps    0         +12.5 ps     0
======  ======  ===========  ========  ===========  ========

The worst ck_fast path in full mode at SS has +83.6 ps. Without the last step, hold at
FF was thin: the worst path was ``u_egress.u_sram_0.address[1]`` into the macro's
``addr_in[1]`` (macro hold time 50 ps), which had at least 15 ps at global route and
2.0 ps once extracted (1.2 ps in the third sign-off run). Raising the global route pad
from 8 to 15 ps did not change it, since the estimate does not see the path as short.
``flow/route.tcl`` now extracts the routed layout, repairs hold with a 6 ps pad in all
four scenes (227 cells), and routes the changes incrementally. Setup did not move, and
hold at FF rose to +14.0 ps (run route_final against route_pad15).

Clock tree, routed
------------------

``final_clock_full.rpt`` and ``final_clock_reduced.rpt``, extracted parasitics:

======  ======  ==========  ========  =============  ============
Mode    Corner  Insertion   Skew      Latest macro   Port spread
======  ======  ==========  ========  =============  ============
full    SS      293.8 ps    31.6 ps   289.5 ps       9.4 ps
full    FF      191.5 ps    19.8 ps   189.5 ps       6.5 ps
reduced SS      294.3 ps    31.6 ps   290.1 ps       9.4 ps
reduced FF      192.0 ps    19.8 ps   190.0 ps       6.5 ps
======  ======  ==========  ========  =============  ============

The modes differ by 0.5 ps at both corners. Every limit of the tree is met.

Size
----

48,202 cells (7,590.8 um2, no taps or fill), SLVT 4.7% of them (limit 28%), utilization
53.2% over the L core.

GDS
---

``scripts/merge_gds.py`` reads the DEF through the platform's KLayout technology file,
gives it every LEF by its full path, and replaces the cells with the kit's R, L and SL
layouts. The platform ships no layout for fakeram7_256x256, so the 18 macros stay empty
cells. With the plain fill the merged file held 220 cells and 2,258,024 instances, its
top cell spanned 542.16 x 272.16 um, and every via layer was present (5.9 million V1
shapes). The last one holds 244 cells and 869,238 instances (83 MB). KLayout warns that
the DEF's 1 nm unit differs from the layout's 0.25 nm database unit and converts the
coordinates. Run without the SL layouts and without the macro allowance, the script
failed as it should, naming 50 cells without layout and writing nothing.

Not checked here
----------------

DRC and LVS of the GDS, IR drop, power and the equivalence of ``final.v`` with the RTL
were not run.

Sign-off of the first route
---------------------------

``signoff run signoff/umeara_nx.toml --only slack,electrical,clocks --out
build/signoff_route`` ran four times. The first run, on the layout with plain fill and
without port buffers or slew repair, took 42 minutes for slack and electrical (its clocks
item was stopped)::

    OPEN  electrical   15 of 19 items passed, 2498 s
            fail slew/full/SS: 77 pins over; worst rebuffer1958/Y 0.403 ns (at most 0.32)
            fail port_buffers: 54 ports meet logic with no buffer or pad between
    FAIL  slack        69 of 70 items passed, 2499 s
            fail pending/*: nothing fails under the pending row umeara_nx:slack: remove the row

The second, on route_ports (decap fill, port buffers, slew repair)::

    OPEN  electrical   18 of 19 items passed, 223 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: presetn, rate_sel, rst_n
    FAIL  slack        69 of 70 items passed, 225 s
            fail pending/*: nothing fails under the pending row umeara_nx:slack: remove the row
    FAIL  clocks       21 of 22 items passed, 715 s
            fail pending/*: nothing fails under the pending row umeara_nx:clocks: remove the row
    figures: period_ns=0.8889 setup_slack_ns=0.060125 hold_slack_ns=0.00903

The third, on route_pad15::

    FAIL  electrical   19 of 20 items passed, 260 s
            fail pending/*: nothing fails under the pending row umeara_nx:electrical: remove the row
    FAIL  slack        69 of 70 items passed, 262 s
            fail pending/*: nothing fails under the pending row umeara_nx:slack: remove the row
    FAIL  clocks       21 of 22 items passed, 781 s
            fail pending/*: nothing fails under the pending row umeara_nx:clocks: remove the row
    figures: period_ns=0.8889 setup_slack_ns=0.053508 hold_slack_ns=0.001162

The fourth, on route_final, the layout now in ``build/pnr``::

    FAIL  electrical   19 of 20 items passed, 240 s
            fail pending/*: nothing fails under the pending row umeara_nx:electrical: remove the row
    FAIL  slack        69 of 70 items passed, 242 s
            fail pending/*: nothing fails under the pending row umeara_nx:slack: remove the row
    FAIL  clocks       21 of 22 items passed, 764 s
            fail pending/*: nothing fails under the pending row umeara_nx:clocks: remove the row
    figures: period_ns=0.8889 setup_slack_ns=0.051982 hold_slack_ns=0.013468

In the last two runs every item of the three checks passes. Each check fails only because
its pending row is still in place, and the sign-off wants the row removed now that nothing
fails under it. The other items were not run here.
