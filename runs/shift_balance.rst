Scan shift balance of the two trees
===================================

The first routed run (``make cts route final`` with the tree built for the flow
constraints) met setup and hold in full and reduced mode, but missed hold in scan
shift at both corners::

    shift mode, SS, setup WNS 89.5 ps TNS 0.0 ps, hold WNS -83.8 ps TNS -2569.0 ps
    shift mode, FF, setup WNS 356.3 ps TNS 0.0 ps, hold WNS -75.9 ps TNS -4494.3 ps

Cause
-----

In shift, scan_clk drives both roots, the core's and the APB's. The tree builder had
balanced each root's tree for its own clock, so the APB tree (pclk) reached its
registers at about 160 ps and the core tree at about 316 ps at SS. Every chain link
from an APB register into a core register, and every crossing from the APB domain into
the core, was then a same-clock path with 130 to 160 ps of skew against it::

    u_apb_loader.g_lane[0].lane_data[11]$_DFFE_PP_/QN -> u_middle.switch[7].lanes[15]$_DFF_P_/SI
        launch 157.2 ps, capture 316.0 ps, slack -83.6 ps

The flow repairs used the flow constraints only, in which pclk and ck_fast have no hold
relation, so nothing padded these paths.

First fix, dropped
------------------

Hold repair on the shift constraints after the flow repair, in the same session,
cleared shift hold but added 300 to 400 ps of hold cells on the request and cluster
enable crossings, which are bounded by one ck_fast period in full mode::

    full mode, SS, setup WNS -99.5 ps TNS -533.6 ps
    u_apb_loader.req_write$_DFF_P_ -> u_config_core.cluster_en[9]$_DFFE_PP_   slack -95.6 ps

Fix
---

The tree is now built under the shift constraints (``flow/cts.tcl`` reads
``constraints/shift.sdc``), where scan_clk reaches the registers of both roots as one
clock, so the builder delays the APB tree to the core tree's latency. Under scan_clk at
SS the APB registers arrive at 318 to 330 ps and the core registers at 304 to 328 ps,
against 181 to 205 ps and 205 to 332 ps before. The full and reduced mode trees are the
same cells and still meet their limits.

The repairs after the tree and at global route (``flow/cts_repair.tcl``,
``flow/global_route.tcl``) now time four scenes at once: the flow constraints and the
shift constraints, each at SS and FF. Hold cells that shift needs are then weighed
against full mode setup in the same repair.

Results
-------

Routed, extracted, one mode and corner per session (``build/pnr/final_timing_*.rpt``):

The columns are the runs route_flow_tree, route_shift_repair and route_shift_tree of
the runs table.

======================  ==================  ==================  ==================
Figure                  Tree for flow       Shift hold repair   Tree in shift
======================  ==================  ==================  ==================
Full setup WNS, SS      +98.4 ps            -99.5 ps            +52.0 ps
Full hold WNS, FF       +3.4 ps             +6.2 ps             +8.4 ps
Reduced setup WNS, SS   +306.5 ps           +283.6 ps           +295.2 ps
Shift hold WNS, SS      -83.8 ps            +28.6 ps            +25.5 ps
Shift hold WNS, FF      -75.9 ps            +9.7 ps             +8.4 ps
Cell area               7,498.7 um2         7,522.1 um2         7,455.9 um2
======================  ==================  ==================  ==================

The APB tree is now about 160 ps later in functional mode too. Its port budgets count
from the mean arrival of its own registers, so they follow the tree, and the APB
crossings are bounded without clock latency.
