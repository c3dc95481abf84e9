=======================
Umeara-NX release notes
=======================

Umeara-NX is built at three levels from one RTL: ``umeara_nx`` with a replication window of 8, the
derivative ``umeara_nx_w16`` with a window of 16, and ``umeara_nx_compact``, which is ``umeara_nx`` laid
out on a smaller outline. Each release is one commit. The latest release of each level and
``umeara_nx_w16`` 1.2 were signed off by a whole sign-off of their layout, and each earlier release by
its release run on the layout that a clean checkout built. The layout flow is deterministic, so a
rebuild gives the routed DEF byte for byte.

=====================  =======  =======  ========  ========================  ======  =====================
Level                  Release  Commit   Tag       Sign-off or release run   Checks  Layout run
=====================  =======  =======  ========  ========================  ======  =====================
``umeara_nx_w16``      1.3      4b02b59            signoff_w16_1_3           28      w16_1_3
``umeara_nx``          1.3      63c1420  ``v1.3``  signoff_1_3               28      nx_1_3
``umeara_nx_w16``      1.2      63c1420            signoff_w16_1_2           28      w16_1_2
``umeara_nx_compact``  1.1      63c1420            signoff_compact_1_1       28      compact_1_1
``umeara_nx_compact``  1.0      69b1444            signoff_release_compact   29      compact_clean
``umeara_nx_w16``      1.1      9ccf8a9            signoff_release_w16_1_1   30      signoff_clean_w16_1_1
``umeara_nx_w16``      1.0      37e52c2            signoff_release_w16       29      signoff_clean_w16
``umeara_nx``          1.2      ccc557e  ``v1.2``  signoff_release_1_2       30      signoff_clean_1_2
``umeara_nx``          1.1      1277740  ``v1.1``  signoff_release_1_1       29      signoff_clean_1_1
``umeara_nx``          1.0      ef5e351  ``v1.0``  signoff_release           29      signoff_clean
=====================  =======  =======  ========  ========================  ======  =====================

Every run in the table ended in SIGNOFF PASS with the number of checks given. The tags are kept in the
repository that built the releases and may not travel with every copy, but the commits do. The run
record "Whole sign-off runs" sets every figure of each release beside the one before.

Release w16 1.3: padding of the PLL clock trees
===============================================

This release is ``umeara_nx_w16`` release 1.2's layout with one change on the routed database. The
tree builder pads the small trees of ``ck_fast`` and ``ck_slow`` that reach the rate multiplexer's
registers, ahead of the arm gates, to its estimate of the core root's latency. In release 1.2 the routed
core root came out about 30 ps under that estimate, and those registers lay 375.5 and 380.2 ps from
their ports at SS, over the 350 ps insertion limit. ``eco/pll_padding.tcl`` removes two of the 15
buffers of each chain, which puts them at 333.7 and 338.8 ps. The RTL, the netlist apart from those
four buffers, the pins and the outline are release 1.2's. The run record "Padding of the PLL clock
trees in umeara_nx_w16" gives the figures before and after.

The clock report (``make clock-check``) now holds the rate multiplexer's registers on both PLL clocks
to 350 ps at every level. It fails on release 1.2's layout and passes on ``umeara_nx`` 1.3 (316.6 ps)
and ``umeara_nx_compact`` 1.1 (318.0 ps), whose layouts are unchanged.

==============================  ==============  ==============
Figure                          w16 1.3         w16 1.2
==============================  ==============  ==============
Setup slack, full, SS           +111.5 ps       +111.5 ps
Setup slack, reduced, SS        +299.4 ps       +300.9 ps
Setup slack, shift, SS          +223.1 ps       +223.1 ps
Hold slack, FF                  +12.5 ps        +12.5 ps
Clock latency (sign-off)        336.6 ps        377.9 ps
Clock skew (sign-off)           43.7 ps         65.3 ps
Port skew (sign-off)            23.1 ps         45.0 ps
Rate multiplexer, SS (own)      338.8 ps        380.2 ps
Power, workload                 137.6 mW        137.6 mW
Static IR drop, VDD and VSS     0.89, 0.97%     0.89, 0.97%
Placed cells                    56,947          56,951
``ck_fast`` minimum period      733.4 ps        733.4 ps
==============================  ==============  ==============

The whole sign-off signoff_w16_1_3 ended in SIGNOFF PASS with 28 checks. Take the GDS, netlist, SPEF and
timing models again from ``make w16-release-handoff`` (run handoff_w16_1_3, seven of seven checks). The
LEF abstract and the pin order table are unchanged. The release keeps +19.7 ps on the removal check of
the core reset's release at FF, against +45.0 ps in release 1.2.

In a checkout of commit 4b02b59, ``make w16-signoff`` synthesizes the RTL, lays the level out (routed
DEF sha256 f11813e5, at 5 threads), applies the change (a08ed9c1), runs the whole sign-off and the own
checks. No release run from a clean checkout was made for this release.

The bench now runs each test in a process of its own, which cut CI from 62 to 9 minutes (runs
ci_1_3_alone and ci_1_4). Its runs and their results are unchanged, so ``umeara_nx`` 1.3 and
``umeara_nx_compact`` 1.1 stand (run record "CI time and the bench build").

Releases 1.3, w16 1.2 and compact 1.1: resets, APB answers and the window code
==============================================================================

These releases mend four defects at the ports, in the RTL that all three levels share, and lay each
level out anew from it. Nothing else changed in the RTL. Each layout keeps its level's outline, pins and
pin order, and its whole sign-off ended in SIGNOFF PASS with 28 checks. No release run from a clean
checkout was made for them. The run record "Core reset, APB answers and the window code" gives the
tests, before and after.

.. image:: layout_routed.png
   :width: 500
   :alt: Routed layout of umeara_nx release 1.3, M4 to M9, spare modules in red

The pictures (``make routed-picture`` at each level) show the routed layouts, metals M4 to M9 with the
spare modules in red: ``umeara_nx`` above, ``umeara_nx_w16`` (release w16 1.3, run w16_1_3, which differs
from 1.2 by four clock buffers) and ``umeara_nx_compact`` below.

.. image:: layout_w16_routed.png
   :width: 500
   :alt: Routed layout of umeara_nx_w16 release 1.3, M4 to M9, spare modules in red

.. image:: layout_compact_routed.png
   :width: 500
   :alt: Routed layout of umeara_nx_compact release 1.1, M4 to M9, spare modules in red

What changed at the ports
-------------------------

* A core register read that a core reset cuts completes with the register's value or with
  ``apb_pslverr`` = 1, never with a value the core did not hold. The answer registers have no reset.
* While ``rst_n`` holds the core in reset, a core access completes with ``apb_pslverr`` = 1 in its
  second access cycle, also when the root is stopped at power-up or after a scan test. Before, it waited
  for the release and stalled the APB bus.
* The macros' ``ce_in`` and ``we_in`` change only on root edges, so a core reset during a run no longer
  moves them inside their setup and hold window. Macros are idle from the third root edge after
  ``rst_n`` falls (Umeara-NX interface, section 5). The schedule still survives a core reset and a
  scan test.
* ``ID[7:4]`` gives the window at every window: 0x554E58F1 at 4, 0x554E5801 at 8, 0x554E5811 at 16.

What changed for the chip
-------------------------

Each level was laid out anew, so every hand-off view but the pin order table must be taken again
(``make release-handoff`` at each level, run handoff_1_3, seven of seven checks at each). The pins keep
their places. The compact level's global route lowers the M4 reserve at its inner corner, where one
edge had overflowed by a track with the changed netlist.

==============================  ============  ============  ============  ============  ============
Figure                          nx 1.3        nx 1.2        w16 1.2       w16 1.1       compact 1.1
==============================  ============  ============  ============  ============  ============
Setup slack, full, SS           +111.2 ps     +76.6 ps      +111.5 ps     +105.8 ps     +122.1 ps
Setup slack, reduced, SS        +299.6 ps     +293.5 ps     +300.9 ps     +312.3 ps     +316.5 ps
Setup slack, shift, SS          +179.5 ps     +208.7 ps     +223.1 ps     +138.4 ps     +102.3 ps
Hold slack, FF                  +13.2 ps      +13.3 ps      +12.5 ps      +13.3 ps      +12.4 ps
Clock latency (sign-off)        315.4 ps      329.2 ps      377.9 ps      324.8 ps      316.0 ps
Clock skew (sign-off)           35.1 ps       39.8 ps       65.3 ps       38.2 ps       36.3 ps
Port skew (sign-off)            21.5 ps       27.7 ps       45.0 ps       22.8 ps       22.0 ps
Power, workload                 123.9 mW      123.8 mW      137.6 mW      137.6 mW      123.7 mW
Static IR drop, VDD and VSS     0.83, 0.60%   0.80, 0.84%   0.89, 0.97%   0.85, 0.92%   0.77, 0.84%
Placed cells                    48,798        48,665        56,951        55,700        48,567
Cell area                       7,766.1 um2   7,662.9 um2   8,739.7 um2   8,675.1 um2   7,694.4 um2
``ck_fast`` minimum period      743.1 ps      807.8 ps      733.4 ps      767.9 ps      780.7 ps
==============================  ============  ============  ============  ============  ============

The earlier releases' figures come from runs signoff_clean_1_2 and signoff_clean_w16_1_1, and the
minimum periods from the hand-off timing models at SS. The compact level's release 1.0 figures are in
its own section below. In ``umeara_nx_w16`` 1.2 the sign-off's clock latency, 377.9 ps, lies at the
rate multiplexer's registers on the two PLL clocks, over the 350 ps limit, which release w16 1.3 mends.
The running root's insertion at its registers is 342.9 ps at SS (own report, run w16_1_2).

How to rebuild
--------------

In a checkout of commit 63c1420, ``make signoff``, ``make w16-signoff`` and ``make compact-signoff``
synthesize the RTL, lay the level out (routed DEF sha256 c758f704, f11813e5 and 63854f33), run the whole
sign-off and the own checks. The layouts were built at 5, 5 and 8 threads. The compact level gave the
same figures at 5 and at 8 threads, but a byte-for-byte rebuild at another thread count was not tried.

umeara_nx_compact release 1.0
=============================

``umeara_nx_compact`` is ``umeara_nx`` at window 8, from the RTL of release 1.2, laid out anew on an L
of 60% starting utilization for the chip's second floorplan: 501.12 um by 251.64 um (126,102 um2), 88.6%
of ``umeara_nx``'s die, within the goal of 126,200 um2. Function, ports, pin edges and order, clocks,
modes, constraints, pipeline and port budgets are ``umeara_nx``'s, and so is the top, so the chip's
netlist instantiates the block unchanged. Its release run signoff_release_compact ended in SIGNOFF PASS
with 29 checks on commit 69b1444, on the layout that a clean checkout of that commit built (run
compact_clean: routed DEF sha256 389d045d, byte-identical to the working layout of run compact_fp_a).

Row N's three pairs stand flush with the core's top edge over 9.99 um channels, row S's six pairs over
a 29.5 um output band with 13.33 um channels.

What differs from umeara_nx for the chip
----------------------------------------

* The outline: 501.12 um by 251.64 um, the notch 249.48 um by 124.74 um, the core 498.96 um by
  249.48 um (Umeara-NX integration notes, section 10).
* The pins keep their edges, layers and order (``doc/pin_order_compact.rst``, compared row by row
  with ``umeara_nx``'s); the landing pins stand 0.72 um apart in 31.19 um cluster slots, the net pins
  0.96 or 1.01 um apart, and the notch pins keep their 1.536 um pitch from x 253.644.
* The hand-off views keep the cell name ``umeara_nx``: a chip library takes one outline, either this
  level's views or ``umeara_nx``'s, never both. The hand-off check holds the LEF to this outline and die
  goal and fails on ``umeara_nx``'s LEF (runs handoff_compact and handoff_outline_inject).
* The clock arrives earlier: 282.1 ps mean at the ``ck_fast`` port registers at SS (``umeara_nx``:
  301.7 ps), so a top balanced to the block takes the compact figures.

Sign-off
--------

The release run (``make compact-release-signoff``, which runs ``signoff run
signoff/umeara_nx_compact.toml --release``) ended in SIGNOFF PASS with 29 checks, the record
check among them, in a clean clone with an empty HOME, after make had synthesized the RTL and laid out
the level from it. The own checks (``make compact-release-checks``) passed in the same checkout (run
compact_clean_checks). Before it, the whole sign-off of the working layout with ``--record`` (run signoff_work_compact)
ended in SIGNOFF PASS with 28 checks and recorded the figures that the record check compares.

Figures beside umeara_nx release 1.2
------------------------------------

The compact level's figures come from the release run signoff_release_compact, and release 1.2's
from run signoff_clean_1_2, unless another run is named.

==============================  ==========================  ==========================
Figure                          ``umeara_nx_compact`` 1.0   ``umeara_nx`` 1.2
==============================  ==========================  ==========================
Setup slack, full, SS           +130.0 ps                   +76.6 ps
Setup slack, reduced, SS        +319.1 ps                   +293.5 ps
Setup slack, shift, SS          +171.5 ps                   +208.7 ps
Hold slack, FF (every mode)     +13.0 ps                    +13.3 ps
Clock latency (idle arm)        302.9 ps                    329.2 ps
Clock skew (sign-off)           42.3 ps                     39.8 ps
Port skew (sign-off)            26.7 ps                     27.7 ps
Insertion, own report, SS       296.8 / 293.8 ps            311.2 / 312.7 ps
Skew, port spread, own, SS      29.6 ps, 12.1 ps            21.7 ps, 10.2 ps
Power, workload                 123.8 mW                    123.8 mW
Static IR drop, VDD and VSS     0.85%, 0.89%                0.80%, 0.84%
Synthesized cells               37,026                      37,026
Placed cells                    48,662                      48,665
Cell area                       7,725.1 um2                 7,662.9 um2
Wire length                     732,157 um                  756,900 um
Die area                        126,102 um2                 142,321 um2
Placement utilization (L)       62.4%                       55.2%
Spare modules, reach            79, 35.7 um                 85, 36.2 um
Timed endpoints                 88,828                      88,828
Global route overflow           0 (run compact_fp_a)        0 (release 1.1)
==============================  ==========================  ==========================

Release 1.2's worst full-rate path is the path of its metal-only change through five spare-cell
stages to ingress macro 2. The compact level synthesized and placed that logic with the rest, and its
worst full-rate paths are the scan ports' (``scan_in[15]`` into the net port register, +130.0 ps, and
a chain end to ``scan_out[3]``, +130.6 ps). Its idle arm latency is 26 ps lower, with the farthest sinks
about 374 um from the inner corner by the plan's estimate against about 400 um; this was not traced
further. The cell area grows by 62 um2 (0.8%).

How to rebuild
--------------

``make compact-signoff`` in a checkout of commit 69b1444 synthesizes the RTL, lays out the level
into ``build/compact/pnr`` (routed DEF sha256 389d045d), runs the whole sign-off and the own checks.
``make compact-release-signoff`` runs the release run on the same layout, and ``make
compact-release-handoff`` writes the views into ``build/compact/handoff``.

umeara_nx_w16 release 1.1
=========================

Release 1.1 of the derivative makes its replication window readable over APB. ``ID[7:4]`` reads 0x1,
so ``ID`` reads 0x554E5811, where release 1.0 reads 0x554E5801 as ``umeara_nx`` does. It is a
metal-only change on the base layers of release 1.0, made on that release's routed database with one
spare cell. Its release run signoff_release_w16_1_1 ended in SIGNOFF PASS, with the frozen table
against release 1.0, on the layout that run signoff_clean_w16_1_1 built from a clean checkout (routed
DEF sha256 d4a75741).

The change took into use the AO21 of spare module 32, under the notch edge at x = 372 um.

What changed for software
-------------------------

``ID`` reads 0x554E5811. Bits [31:8] and [3:0] are unchanged, and every other register and the SRAM
window behave as in release 1.0. A driver that serves both levels reads ``ID``, checks bits [31:8] and
[3:0], and writes the schedule for the window that bits [7:4] give, 0x0 for window 8 and 0x1 for window
16 (Umeara-NX interface, section 4). A driver for a chip built with release 1.0 must still take the
window from the chip's own configuration.

What changed for the chip
-------------------------

Nothing at the ports. The pins, pin order, outline and base layers are those of release 1.0, as the
frozen table of both sign-off runs found, and the LEF abstract of ``make w16-release-handoff`` is byte
for byte release 1.0's (run handoff_w16_1_1). The pin order table written from the change's DEF differs
from ``doc/pin_order_w16.rst`` only in its header line. The timing models, netlist, SPEF and GDS are
rebuilt from the change, and the hand-off checks passed on them. The models' tables differ from release
1.0's by small amounts, because the rerouted nets change the extracted loads next to the APB loader.

Only M2 to M6 and V1 to V5 have shapes in the XOR of the two merged GDS (``make w16-masks``, run
masks_w16_1_1), so these ten masks are made again. M1, M7 and above, and every base layer are
unchanged. ``make w16-masks-inject`` fails on a cell moved by three sites, as it must (run
masks_inject_w16).

.. include:: masks_w16_1_1.rst

How it was made
---------------

The derivative's RTL and scripts stay as released, so ``make w16-final`` builds release 1.0's routed
database from this checkout byte for byte, and ``make w16-release`` checks it against
``eco/base_w16.sha256`` before the change. The RTL and bench change is ``eco/id_window.patch``: the APB
loader takes the window as a parameter and sets ``ID[7:4]`` from it, the top passes it down, and the
bench's ``ID`` value and register run follow. Make applies it to a copy of the checkout
(``build/w16/change/id_window/src``), where the change's synthesis, simulation, equivalence and own
checks run, and the sign-off reads the copy's RTL and bench through a design file written into the
build folder.

The change file ``eco/id_window.tcl`` finds the ID select in the routed netlist by structure
(``net5234``) and ORs it into the data of ``PRDATA`` bit 4 through the spare AO21 ``spare_32_ao0``,
18 um from the flop, with ``A2`` on the module's tie-high net. It added, removed and moved no cell, and
rerouted four nets. The core read path into bit 4 keeps 498 ps of setup slack at SS, and the APB input
paths 5.3 ns. The change's routed netlist is equivalent to the patched RTL, and release 1.0's is not
(first difference at ``apb_prdata[4]``). The run record "Replication window in ID" gives the failing
test, the plan, the paths and these runs.

Sign-off
--------

The whole sign-off of the change (``make w16-signoff``, run signoff_clean_w16_1_1) ended in SIGNOFF
PASS with 29 checks and recorded its figures as ``umeara_nx_w16-id_window``. The own checks then passed
in the copy. The release run (``make w16-release-signoff``, run signoff_release_w16_1_1) ended in
SIGNOFF PASS with 30 checks, the record check among them. The run record "Whole sign-off
runs" gives both.

Figures beside release 1.0
--------------------------

The figures of release 1.1 come from run signoff_clean_w16_1_1 and those of release 1.0 from run
signoff_clean_w16, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack at SS, full, reduced, shift
     - +105.8, +312.3, +138.4 ps
     - +105.8, +312.3, +138.4 ps
   * - Setup slack at TT, full, reduced, shift
     - +180.4, +368.3, +285.1 ps
     - the same (run w16_10_slack)
   * - Setup slack at FF, full, reduced, shift
     - +210.9, +399.2, +369.1 ps
     - the same (run w16_10_slack)
   * - Hold slack at SS, TT, FF, every mode
     - +38.7, +25.7, +13.3 ps
     - the same (run w16_10_slack)
   * - Clock latency, skew, port skew (sign-off)
     - 324.8, 38.2, 22.8 ps
     - 324.8, 38.2, 22.8 ps
   * - Insertion, skew, port spread at SS (own report)
     - 315.8, 27.1, 11.8 ps (run eco_id_window)
     - 315.8, 27.1, 11.8 ps (run w16_fp_b)
   * - Synthesized cells, without the 20 macros
     - 42,767 (the patched RTL)
     - 42,771
   * - Placed cells, cell area
     - 55,700, 8,675.06 um2
     - 55,700, 8,675.06 um2
   * - Wire
     - 834,637 um
     - 834,583 um
   * - Power on the workload, static IR drop
     - 137.6 mW, 0.85% VDD, 0.92% VSS
     - 137.6 mW, 0.85% VDD, 0.92% VSS
   * - SLVT share
     - 4.45%
     - 4.45%
   * - Coverage, mutants
     - 99.2% and 98.9%, 30 of 30 and 19 of 20
     - 99.2% and 98.9%, 30 of 30 and 19 of 20
   * - DRC, LVS
     - 0 violations on 331 windows, traced clean
     - 0 violations on 331 windows, traced clean

What changed in the project
---------------------------

* The bench's window test reads ``ID`` and checks the window it gives against the level's. It runs with
  ``umeara_nx``'s register run, because the sign-off allows twelve bench runs, and fails on the
  derivative's release 1.0 (runs window_w16_1_0 and gl_window_w16_1_0).
* The reference model gives ``ID`` for each window and the window for each ``ID``, with a test.
* Make targets for a change with an RTL patch (``change-src``, ``change-synth``, ``change-sim``,
  ``change-sim-netlist``, ``change-bench``, ``change-equivalence``), and ``make w16-release``,
  ``w16-masks`` and ``w16-release-handoff`` for the derivative. ``make w16-signoff`` and ``make
  w16-release-signoff`` now sign off release 1.1.
* CI runs both levels at once, in two make calls of each, and also runs the sign-off's source checks on
  the patched copy (``make w16-change-bench``). It passed in 1,029 s on a clean clone with an empty
  HOME (run ci_w16_11), where run ci_host2_final took 1,977 s with the levels in series.
* The README is shorter. The release history, comparisons, rebuild steps and hand-off folders moved
  here and into the Umeara-NX integration notes.
* Both levels' synthesized cells are now given without their macros (37,026 and 42,771), with the macro
  count beside them.
* ``rtl/files_w16.f`` is gone. Make writes the derivative's file list into its build folder from
  ``rtl/files.f``, with its own top in place of ``umeara_nx``'s, and both levels' synthesized netlists
  stayed byte for byte the same (sha256 33163a7c and 17128b9c). The view writing of the final and ECO
  stages and the GDS merge of the layout and change recipes were already shared (one procedure in
  ``flow/views.tcl`` and one recipe in the layout's make include). Left as it is: the naming of the
  outline's edges, which ``scripts/drc_windows.py``, ``scripts/check_handoff.py`` and
  ``scripts/pin_order.py`` each do in their own units, and the derived top, which is generated.

How to rebuild
--------------

``make w16-signoff`` in a clean checkout of commit 9ccf8a9 or later rebuilds release 1.0 and
the change, runs the whole sign-off of the change and the own checks, and ``make w16-release-signoff``
then runs the release run. Run rebuild12_w16_11 rebuilt release 1.2 of ``umeara_nx`` from a clean clone
of commit 4f8b977 byte for byte (routed DEF adf04f87), and the window-8 netlist of the current sources
is release 1.2's byte for byte (sha256 17128b9c), so run signoff_rebuild12_w16 stands as ``umeara_nx``'s
last whole sign-off.

umeara_nx_w16 release 1.0
=========================

``umeara_nx_w16`` is the derivative of Umeara-NX with a replication window of 16. It is built from the
same RTL as ``umeara_nx`` release 1.2, with its top generated from ``umeara_nx``'s and the window fixed
at 16, and laid out on its own floorplan for twenty macros. Its release run signoff_release_w16 ended
in SIGNOFF PASS with 29 checks on commit 37e52c2, on the layout that run signoff_clean_w16 built from a
clean checkout (routed DEF sha256 0c0889ce).

Release 1.1 differs from release 1.0 only in the wiring of one spare cell. Row N holds three macro pairs, row S six pairs and R7 alone
above a 27 um output band, and I1 stands alone between the rows at the ingress column (run record
"Floorplan of the window-16 derivative"). A clean checkout of commit 66ce240 rebuilt the same DEF
byte for byte on a replaced machine with an empty build folder (run rebuild_w16_host2), and CI passed
there (run ci_host2).

What differs from umeara_nx for the chip
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - ``umeara_nx_w16`` 1.0
     - ``umeara_nx`` 1.2
   * - Replication
     - each output chooses among all 16 lanes of its cluster's egress switch, 4-bit selects in eight
       macros R0 to R7
     - 8 lanes, 3-bit selects in six macros
   * - Schedule macros and SRAM window
     - 20, macro index 0 to 19; the first address beyond them is 0x28000
     - 18, 0 to 17; 0x24000
   * - Ports
     - the same 930 signal ports, with the same names, directions and budgets
     - 
   * - Pins
     - the same edges, layers and order on every edge (``doc/pin_order_w16.rst``); west and south pins
       spread with the die by about 5.5%, the notch pins keep their 1.536 um pitch and move 14.592 um
       east with the notch's corner; 26 M9 supply straps a net
     - ``doc/pin_order.rst``; 25 straps a net
   * - Outline
     - 561.60 x 281.88 um, 158,304 um2, notch 279.72 x 139.86 um
     - 532.44 x 267.30 um, 142,321 um2
   * - Timing models
     - ``umeara_nx_w16_<mode>_<corner>.lib``, cell ``umeara_nx_w16``; ``ck_fast`` minimum period
       767.9 ps at SS; port arcs within 1.4 ps of the routed block
     - 807.8 ps
   * - Clock insertion at SS
     - 315.8 ps full, 315.1 ps reduced (own report); 324.8 ps at the idle arm (sign-off)
     - 311.2 and 312.7 ps; 329.2 ps
   * - Power and IR drop
     - 137.6 mW on the workload at full rate (sign-off, run signoff_clean_w16), static drop 0.85% on
       VDD and 0.92% on VSS; the macros' share is an estimate
     - 123.8 mW, 0.80%
   * - Scan
     - 16 chains of 813 or 814 flops, 13,012 scan flops
     - 16 chains of 748 flops
   * - ``ID`` register
     - the same value in release 1.0, so software cannot tell the levels apart by it; 0x554E5811 from
       release 1.1
     - 0x554E5801

Clocks, resets, modes, constraints, the pipeline and its latency (5 cycles), the port budgets and the
scan and test protocol are those of ``umeara_nx``. The Umeara-NX specification (section 13), interface
(section 10) and integration notes (section 9) give the detail.

Sign-off
--------

The release run of the sign-off command (``make w16-release-signoff``, which runs ``signoff run
signoff/umeara_nx_w16.toml --release`` with its own output folder) ended in SIGNOFF PASS with 29
checks, the record check among them, on commit 37e52c2. It judged the layout that ``make
w16-signoff`` had built from a clean checkout in run signoff_clean_w16, which also ended in SIGNOFF
PASS, with 28 checks, and whose own checks passed.

The derivative's ECO rehearsal in metal (``make w16-eco-rehearsal``) puts the spare inverters of its
module 30 into the APB loader's waiting-flag net, with 0 cells added, removed or moved and 4 nets
rerouted. It runs on the derivative's own routed layout with ``signoff/umeara_nx_w16_eco.toml``, and
its whole sign-off with the frozen table ended in SIGNOFF PASS with 30 checks, the record check among
them (run w16_eco_rehearsal_check). The first run without ``--record`` failed only the record check,
for want of recorded figures, and run w16_eco_rehearsal_record recorded them. The record check
compares the run's figures with the rows of ``umeara_nx_w16-eco`` in ``runs/signoff.csv``. A change
that moves them must be signed off once with ``--record`` on the same command, and the new rows
committed.

The hand-off views (``make w16-handoff``, run handoff_w16) passed all 7 of their checks. Synthesis of
the derivative gives 42,771 cells without its 20 macros in the sign-off (run signoff_clean_w16). Run
synth_w16 counted 42,791 cells with the macros and 13,088 registers, against 37,044 cells with the 18
macros and 12,044 registers at window 8 (run record "Floorplan of the window-16 derivative").

Figures beside umeara_nx release 1.2
------------------------------------

The derivative's figures come from run signoff_clean_w16 and those of ``umeara_nx`` release 1.2 from
run signoff_clean_1_2, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Figure
     - ``umeara_nx_w16`` 1.0
     - ``umeara_nx`` 1.2
   * - Setup slack at SS, full rate
     - +105.8 ps
     - +76.6 ps
   * - Setup slack at SS, reduced rate
     - +312.3 ps
     - +293.5 ps
   * - Setup slack at SS, shift
     - +138.4 ps
     - +208.7 ps
   * - Hold slack at FF
     - +13.3 ps
     - +13.3 ps
   * - Throughput
     - 256 in, 512 landed per cycle
     - the same
   * - Port register to port register
     - 5 cycles, the replication hop closing at +163.0 ps without the spare cycle (run w16_fp_b)
     - 5 cycles, +216.3 ps (run w16_fp_b, on the layout of signoff_clean_1_2)
   * - Clock insertion at SS
     - 315.8 ps full and 315.1 ps reduced (run w16_fp_b), 324.8 ps at the idle arm
     - 311.2 and 312.7 ps, 329.2 ps at the idle arm
   * - Clock skew
     - 27.1 ps at SS (own report, run w16_fp_b), 38.2 ps (sign-off)
     - 21.7 ps, 39.8 ps
   * - Port registers from their mean arrival
     - 11.8 ps at SS and 10.7 ps at FF (run w16_fp_b), port skew 22.8 ps (sign-off)
     - 10.2 and 9.6 ps, 27.7 ps
   * - Die
     - 158,304 um2 (goal 159,000)
     - 142,321 um2 (goal 142,900)
   * - Starting utilization
     - 53.2% (run w16_fp_b)
     - 53.1%
   * - Spare cells
     - 98 modules, farthest row point 35.3 um (run w16_fp_b)
     - 85 modules, 36.2 um
   * - SLVT share
     - 4.45%
     - 4.23%
   * - Synthesized cells, without the macros
     - 42,771
     - 37,026
   * - Placed cells, with the spares
     - 55,700
     - 48,665
   * - Static IR drop
     - 0.92% (VSS) at 137.6 mW
     - 0.80% at 123.8 mW
   * - Signal layers and routing check
     - M2 to M7, 0 violations
     - the same
   * - DRC and LVS
     - 0 violations on the sign-off draw and four more (runs drc16_seed5 to drc16_seed8), LVS traced
       clean
     - 0 violations on the sign-off draw and four more (runs drc12_seed5 to drc12_seed8), LVS traced
       clean
   * - Coverage and mutants
     - 99.2% and 98.9%, 30 of 30 and 19 of 20
     - the same
   * - Schedule through a scan test
     - 0 of 5,120 words changed
     - 0 of 4,608
   * - ``ck_fast`` minimum period in the timing models
     - 767.9 ps (run handoff_w16)
     - 807.8 ps (run handoff_w16)
   * - ECO rehearsal in metal
     - SIGNOFF PASS, 0 cells added, removed or moved, 4 nets rerouted (run w16_eco_rehearsal_check)
     - the same (run eco_rehearsal_1_1_record)

Closed in this release
----------------------

* A second level at a replication window of 16, built from the released RTL. Its top is generated
  from ``umeara_nx``'s, and the window-8 netlist of the same sources is release 1.2's byte for byte.
* Its floorplan for twenty macros: three pairs in row N, six pairs and R7 in row S over an output band
  cut to 27 um, and I1 between the rows, with a global route without overflow (run record "Floorplan
  of the window-16 derivative").
* Its bench at window 16 with the same twelve runs, cases that use all 16 lanes and every select's
  ends, coverage, mutants, scan, capture and schedule runs with 20 macros, hand-off views and pin
  order table (``doc/pin_order_w16.rst``).
* The bench test ``scan_schedule`` now ends its last two scan passes with a flat load of every chain,
  which sets every SRAM wrapper's enable, write and address registers, so a macro that is not held in
  the core reset writes word 255 at the first root edge and the loss shows at the ports on every run.
* Its ECO rehearsal in metal on its routed layout, described under "Sign-off" above (runs
  w16_eco_rehearsal_record and w16_eco_rehearsal_check).
* A second locked limits file no longer breaks the rebuild of an older release. The steps in section
  "Rebuilding an older release" copy the current limits files into the old checkout (design review
  DR-19).

How to rebuild
--------------

``make w16-signoff`` in a checkout of commit 37e52c2 rebuilds it: synthesis of the derivative, the
layout from its RTL into ``build/w16/pnr`` (routed DEF sha256 0c0889ce), the whole sign-off and the own
checks. ``make w16-release-signoff`` then runs the release run on the same layout. In later checkouts
``make w16-final`` still builds the same routed DEF, and ``make w16-signoff`` signs off release 1.1. Run rebuild12_w16 rebuilt release 1.2 of ``umeara_nx`` from the same commit (section "Release
1.2").

Release 1.2
===========

Release 1.2 (commit ccc557e, tag ``v1.2``) keeps the schedule in the 18 macros through a scan test. Its
release run signoff_release_1_2 (``make release-signoff``, which runs ``signoff run
signoff/umeara_nx_eco.toml --release``) ended in SIGNOFF PASS with 30 checks, with the frozen table
against the base of release 1.1. It judged the layout that ``make signoff`` had built from a clean
checkout in run signoff_clean_1_2, which also ended in SIGNOFF PASS. Release 1.2 is a metal-only change
on the base layers of release 1.1, made on the routed database of that release with its spare cells,
so only the masks of M2 to M7 and V1 to V6 are made again.

What changed for the chip
-------------------------

* Each macro is held idle (``ce_in`` and ``we_in`` low) from the fall of ``rst_n`` until the core
  reset's timed release, as it is in test mode. A scan test that ends with the interface's exit
  sequence (``rst_n`` and ``presetn`` low while ``test_mode`` falls) leaves every schedule word as it
  was, so the schedule need not be loaded again after the test. In release 1.1 the macro control
  registers, which are scan flops, wrote the macros on the first root edge after the release with
  whatever the last load had left in them (run record "Schedule after a scan test").
* A schedule write whose macro write would come after ``rst_n`` has fallen is dropped, even if its APB
  transfer completes without an error. The interface already said that such a transfer may or may not
  have taken effect.
* When test mode is left, ``apb_pready`` can read 1 until the sixth ``pclk`` edge after ``test_mode``
  falls, while ``presetn`` is low. Release 1.1 behaves the same, and the interface now says so.
* Nothing else changed: ports, pins, pin order, outline, clocks, constraints, the scan chains and their
  order, and the test sequence.

What changed in the project
---------------------------

* RTL: each SRAM wrapper also gates its macro's enable and write with the core reset synchronizer's
  held flag, which the clock control exports (specification, freeze table), with the assertion
  ``reset_held_idle``. Synthesis gives 37,026 cells without the 18 macros (36,998 in release 1.1).
* Layout: the change ``eco/macro_hold.tcl`` on the routed database of release 1.1, metal only, with 16
  spare cells, 16 new nets and 24 rerouted. Masks: M2 to M7 and V1 to V6.
* Bench: the test ``scan_schedule`` in the sign-off bench's last run, and the chain-level bench
  ``tb/scan_schedule_tb.sv`` with ``make scan-schedule`` in the own checks and ``make
  scan-schedule-base`` in ``make release-checks``.
* Build: ``make base``, ``make release``, ``make release-checks``, ``make release-signoff``, ``make
  release-handoff`` and ``make masks``. ``make signoff`` now judges the release layout.
* Interface: the schedule survives a scan test, a schedule write meeting the fall of ``rst_n`` is
  dropped, and ``apb_pready`` after test mode is left is described.

Unchanged: ports, pins and their order, the outline and the LEF abstract, clocks and constraints, the
16 scan chains of 748 flops, and every cell of the base layers.

How it was made
---------------

The RTL change gates each wrapper's macro enable and write with the core reset synchronizer's held
flag (Umeara-NX specification, freeze table and section 12). In the layout, the change file
``eco/macro_hold.tcl`` moves one input of each of the 36 NOR gates that drive the macros' ``ce_in`` and
``we_in`` to a new net carrying ``test_mode`` ORed with the flag. 16 spare cells of ten modules build and
carry that net (two NAND2, two OA21, eight BUFx4 and four BUFx2). No cell was added, removed, moved or
resized, and the fill is unchanged.

The sign-off of the change held the base layers, ports, pins, pin order and outline frozen to release
1.1. Run signoff_clean_1_2 found 16 spare cells in use, 0 cells added, removed or moved, 16 nets new
and 24 rerouted, and run masks_1_2 found the masks below.

Masks to remake
---------------

The merged GDS of release 1.1's base and of release 1.2 were compared layer by layer in the clean
build of run signoff_clean_1_2 (``make masks``, run masks_1_2, 255 s). Only M2 to M7 and V1 to V6 have
shapes in the XOR, so these twelve masks are made again. Every base layer, M1 and the layers above M7
are unchanged, and no macro moved. The table lists all 42 layers of the two files:

.. include:: masks_1_2.rst

Hand-off views
--------------

``make release-handoff`` builds the views of release 1.2 and passed its checks. The LEF abstract is
byte for byte that of release 1.1, and the pin order table is unchanged. The timing models differ
where the block's own paths do: ``ck_fast``'s minimum period at SS is 807.8 ps (733.7 ps in release
1.1), because the longest new path is the block's longest internal path. Port arcs moved by 1.3 ps at
most.

Figures beside release 1.1
--------------------------

The figures of release 1.2 come from run signoff_clean_1_2 and those of release 1.1 from run
signoff_release_1_1 or signoff_clean_1_1, unless another run is named. The run record "Whole sign-off
runs" sets every figure of the two releases side by side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack at SS, full rate
     - +76.6 ps, on the new path to ingress macro 2
     - +106.6 ps
   * - Setup slack at SS, reduced rate
     - +293.5 ps
     - +295.0 ps
   * - Setup slack at SS, shift
     - +208.7 ps
     - +208.6 ps
   * - Clock skew, own report and sign-off
     - 21.7 ps, 39.8 ps
     - 21.7 ps, 39.7 ps
   * - Schedule words changed through a scan test
     - 0 of 4,608 (``make scan-schedule``)
     - 25 lost (run signoff_clean_1_2, ``make scan-schedule-base``)

Closed in this release
----------------------

* The schedule survives a scan test that ends with the interface's exit sequence. Each macro is held
  idle while the core reset synchronizer holds, made in metal on release 1.1 with 16 spare cells. The
  chain-level bench and the bench test ``scan_schedule`` lost schedule words on release 1.1 and keep
  every word on release 1.2, the chain-level bench also through the chains of its routed netlist (run
  record "Schedule after a scan test").
* The base of a change is release 1.1 rebuilt from its commit and checked against the hash of its
  routed DEF (``make base``).
* The masks to remake come from a layer-by-layer XOR of the base and the change (``make masks``), which
  fails on a moved cell (``make masks-inject``).
* The final and ECO stages share their view writing, GDS merge and routed reports, and the merged GDS
  carries no time stamps, so a rebuild of a layout gives the same file.
* Release 1.1's 919 fewer hold buffers are traced to the layout that the repair started from, not to
  the reduced-mode scenes (run record "Hold buffers of releases 1.0 and 1.1").

How to rebuild
--------------

From a clean checkout of the release commit with its history, ``make signoff`` builds the base,
release 1.1, from commit 1277740 into ``build/base`` (``make base``, which checks its routed DEF
against the hash in ``eco/base.sha256``). It then applies the change ``eco/macro_hold.tcl``
(``RELEASE_ECO``) with ``make release``, into ``build/eco/macro_hold``, synthesizes the changed RTL for
the equivalence checks, runs the whole sign-off on the change's layout and then the own checks (``make
release-checks``). ``make release-signoff`` runs the release run with the frozen table against the
base into ``build/signoff/release``, and ``make release-handoff`` builds the hand-off views of the
release layout into ``build/handoff_macro_hold``. ``make masks`` gives the layer-by-layer XOR of the
base and the change, and ``make masks-inject`` its moved-cell negative. ``make final`` builds a full
respin of the changed RTL into ``build/pnr`` instead, which is not release 1.2.

``make eco ECO=NAME`` applies any change ``eco/NAME.tcl`` to the base (``ECO_BASE``) into
``build/eco/NAME``, with views, GDS and routed reports. The clean build of run signoff_clean_1_2 gave
the base's DEF of release 1.1 and the change's DEF of the working build, byte for byte.

From the derivative's release commit 37e52c2, a clean checkout rebuilt release 1.2 with the base's and
the change's routed DEFs byte for byte (run rebuild12_w16, sha256 27734f54 and adf04f87), and its lock
check passes with both locked limits files in place. The whole sign-off of ``umeara_nx`` on that
rebuild (``make signoff``, run signoff_rebuild12_w16) ended in SIGNOFF PASS with 29 checks, the record
check among them, and ``make release-checks`` passed on the same build.

Release 1.1
===========

Release 1.1 (commit 1277740, tag ``v1.1``) added 85 spare-cell modules to the base layers and the ECO
stage that release 1.2 used. Its RTL and synthesized netlist are those of release 1.0. Its release run
signoff_release_1_1 ended in SIGNOFF PASS on the layout of run signoff_clean_1_1.

Changes
-------

* Base layers: 85 spare-cell modules (1,275 cells, 141.3 um2), placed by the spare step between scan
  stitching and legalization (``flow/spares.tcl``), named ``spare_<k>_<role>``, held to their mix, ties
  and reach by ``make check-floorplan``, and set aside by the scan checks.
* ECO stage: ``flow/eco.tcl`` with change files in ``eco/``, ``make eco ECO=NAME`` and ``make
  eco-rehearsal``, and the sign-off configuration of a change, ``signoff/umeara_nx_eco.toml``, with its
  frozen table. The main configuration names its layout folder through ``[vars]``, and its checks are
  unchanged.
* Layout repair: the reduced mode is a repair scene beside the flow and shift scenes. The routed layout
  has 919 fewer hold buffers and 21.7 ps of skew (29.9 ps).
* Bench: the twelfth run, ``capture``, and the assertion ``core_reset_set_removal`` in the rate
  multiplexer bench.
* Documents: every figure names its run, the timing exceptions table is regenerated from the released
  layouts, and the DRC windows along the edges are recorded.

Unchanged: the RTL, the synthesized netlist (36,998 cells without the 18 macros), the floorplan, the
pins and their order, the outline, the 16 scan chains of 748 flops, the constraints' timing (only
comments changed) and the hand-off views' form.

The spare-inverter rehearsal in metal (``make eco-rehearsal``) ran the whole sign-off of its layout
with the frozen table, held to the base layers, ports, pins and outline. It ended in SIGNOFF PASS with
0 cells added, removed or moved and 4 nets rerouted (run eco_rehearsal_1_1_record).

Closed in this release
----------------------

* Spare cells in the base layers: 85 modules of 15 cells (two scan flops, NAND2, NOR2, inverters,
  buffers, AO21, OA21, XOR2 and tie cells), every input tied low and every output open, no row point
  further than 36.2 um from one (specification, section 8).
* A scripted ECO stage on the routed database (``make eco ECO=NAME``), with a metal-only rehearsal
  whose whole sign-off with a frozen table passed (``make eco-rehearsal``; specification, section 12;
  run record "ECO stage and its spare-cell rehearsal").
* The layout repairs in the reduced mode too, so reduced-mode hold is repaired, not only reported.
* The sign-off's bench drives a scan capture and counts the root pulses at the ports, which catches
  four of release 1.0's five surviving rate multiplexer mutants. The reduced-mode removal exception
  into the core reset synchronizer is backed by the assertion ``core_reset_set_removal``.
* The documents name the run of each figure, and the timing exceptions table comes from the released
  layouts.

Release 1.0
===========

The first release of the block (commit ef5e351, tag ``v1.0``).

* RTL: the net exchange with scan capture from the functional clocks, the output gate that defines
  ``land_we`` and ``seq_busy`` in every reset, and the rate choice that follows the request while the
  core reset synchronizer holds. Every change after the RTL freeze (commit b3c1c7b) and its reason is in
  the specification's freeze section.
* Layout: an L of 532.44 um by 267.30 um (142,321 um2, within the locked goal), 48,394 cells, 16 scan
  chains of 748 flops, pins drawn on their edges, and SIGNOFF PASS in the full, reduced and shift modes
  at the slow and fast corners (run signoff_release).
* Hand-off: ``make handoff`` with its checks (run handoff_int5), the pin order table, and the
  integration notes with the clocks, resets, scan protocol, switch-over result, power and IR.

Rebuilding an older release
===========================

``make signoff`` in the current commit builds release 1.2 of ``umeara_nx`` (the base of release 1.1
from its commit, then the change) and runs its whole sign-off, and ``make w16-signoff`` builds
``umeara_nx_w16`` from its RTL and runs its whole sign-off. Later commits change the sources as well,
so an older release is rebuilt from its own commit.

To do so, clone the repository with its history, check out the release's commit into a fresh folder,
copy the current limits files into it, link or create an empty ``build`` folder, and run ``make
signoff``::

    git clone <repository> umeara_nx && cd umeara_nx
    git worktree add ../umeara_nx_1_2 ccc557e
    cp signoff/*.limits.toml ../umeara_nx_1_2/signoff/
    cd ../umeara_nx_1_2 && mkdir build && make signoff

Use 1277740 for release 1.1 and ef5e351 for release 1.0. In those two, ``make signoff`` builds every
level from the sources with ``make final`` and runs the whole sign-off and the own checks. This was
seen for release 1.1, whose clean build equalled run spares_int, and again as the base of release 1.2.

The copy is needed because the sign-off's lock check wants a copy of every locked limits file, and
those commits hold no copy of ``signoff/umeara_nx_w16.limits.toml``, which came later. No
configuration of theirs reads it (design review DR-19). Without the copy the lock check of commit
ccc557e fails on that file, and with it the check passes.

Open items
==========

These items are open. Each is also listed where it was found.

* The compact level's views carry the cell name ``umeara_nx``, as ``umeara_nx``'s do, on another
  outline. A chip library must take one level's views only; the hand-off check holds a LEF to its
  level's outline (Umeara-NX integration notes, section 10).
* The compact die is 98 um2 under its goal of 126,200 um2. A netlist with more than about 5,985 um2 of
  standard cells, 3.7% more than the current one, would size the core at 463 row pairs and fail the goal
  (Umeara-NX specification, section 14).
* In the compact level's trial global route the inner corner's usage, 53.9%, lies above the 46.1% that
  ``umeara_nx``'s usage scaled by the core's loss predicts, and the row N channels' usage rose less than
  their loss predicts (run record "Compact-outline derivative"). With the changed netlist one M4 edge
  east of the inner corner overflowed by a track, and the compact level's global route now keeps less of
  M4 in reserve there (run record "Core reset, APB answers and the window code").
* 19 of the 54 DRC windows over the compact level's row N channels, where facing pin stubs share M4
  tracks, have not been drawn by its two draws.
* Release 1.0 of the derivative reads 0x554E5801 in ``ID``, as ``umeara_nx`` does, so software that
  drives a chip built with it cannot tell the levels apart (Umeara-NX interface, section 10).
* The derivative's chains hold 813 or 814 flops. A chain of odd length passes its data to ``scan_out``
  inverted and one of even length does not (Umeara-NX integration notes, section 9).
* At the fast corner ``umeara_nx``'s clock insertion extremes in the hand-off models pass a macro's
  clock pin, which rests on the macro's typical-only view.
* The power-up case of a core access during a held core reset shows only from random starts of the
  config core (``make power-up``, in CI). The sign-off's bench runs start from X or zeros, where the
  test passes on the RTL before the change too.
* At power-up the macro hold flag is unknown until the root has given two edges, so the macros, which
  hold no schedule yet, may be enabled on those edges.
* In the bench run ``reset_read`` every read cut by a core reset completed without an error, so the
  PSLVERR outcome in that window was not exercised. The macro model's enable checker never met a change
  while the clock was stopped.
* Mutant 94 of the rate multiplexer (95 in release 1.2's draw) survives the sign-off draw. Its window
  cannot be reached from the ports in a zero-delay run, and the rate multiplexer's unit bench catches it
  (run record "Testbench, coverage and mutants").
* The sign-off's DRC deck runs on draws of windows, not on the whole die, so some windows along the pin
  edges and the notch have never been drawn on each level's layout (run record "DRC window draws on the
  release layout" gives the count for each layout).
* The capture simulation masks the registers that take the idle macros' read data and the select
  registers one stage later (57% of the core root's bits on the fast arm, 69% on the slow arm).
* The macro is a black box in the GDS and LVS, and its timing view is typical only, so macro paths,
  power and IR drop are estimates.
* The layout tool's own router check leaves 274 markers where the notch pins touch the outside of the
  L. No pin shape lies outside the L, and the sign-off routing check finds none.
* The rate multiplexer bench's seed 31 with the settling model fails an older bouncing-select check, a
  weakness of the bench (run record "Switch-over and reset release in the rate multiplexer bench").
* Power at reduced rate is an estimate scaled from the full-rate run, not a measurement.
* The planned trunks and H-trees of the clock tree were not built. The tree builder's tree meets every
  clock limit. It pads each PLL clock's own small tree to its estimate of the core root, which put the
  worst sign-off clock latency at 315.4 ps in ``umeara_nx`` release 1.3 (329.2 ps in 1.2).
* The layout flow still pads the PLL clocks' trees to the tree builder's estimate. ``umeara_nx_w16``
  release 1.3 cuts two buffers from each chain after routing with a fixed change file, which walks the
  chain but does not measure it, so a new layout of the level needs its clock report read again
  (``make w16-clock-check`` fails above 350 ps; a chain cut too far would show in hold and removal at
  FF). The change leaves the core reset's removal check at +19.7 ps at FF, against +45.0 ps before.
* A spare flop that a change takes into use is not on a scan chain.
