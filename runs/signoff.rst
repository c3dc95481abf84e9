Whole sign-off runs
===================

umeara_nx_w16 release 1.3
-------------------------

signoff_w16_1_3: ``signoff run signoff/umeara_nx_w16.toml -D layout=build/w16/eco/pll_padding -j 15
--record`` on the layout of run w16_1_3 (release 1.2's layout with ``eco/pll_padding.tcl``, routed DEF
sha256 a08ed9c1), with the bench of one process a test, on 2026-12-23. It ended in SIGNOFF PASS with
28 checks in 23 minutes, frozen, antenna, rebuilt, levels, faults and record not applicable, and wrote
the figures of ``umeara_nx_w16`` into ``runs/signoff.csv``. The clock latency figure fell from 377.9 ps
to 336.6 ps, now at ``ck_slow``'s rate multiplexer registers in full mode, the clock skew from 65.3 to
43.7 ps and the port skew from 45.0 to 23.1 ps. Setup, hold, power, IR drop, DRC, coverage and mutants
are as in release 1.2 within 1.5 ps and 0.02 mW::

    PASS  bench        18 of 18 items passed, 417 s
    PASS  clocks       33 of 33 items passed, 671 s
    PASS  mutants      2 of 2 items passed, 1277 s
            note: survivor 94 (control): rtl/umeara_clock_control.sv:123: u_clock_control.choice stuck
            at 0 in 'target != choice', in the logic of u_clock_control.choice_age
    PASS  drc          3 of 3 items passed, 1368 s
            note: the deck ran on 331 of the die's 1653 windows; --seed draws others
    SIGNOFF PASS umeara_nx_w16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

umeara_nx release 1.3, umeara_nx_w16 release 1.2, umeara_nx_compact release 1.1
--------------------------------------------------------------------------------

Each level's new layout of the changed RTL (run record "Core reset, APB answers and the window code")
went through one whole sign-off with ``--record`` on the working layout, one level at a time, with the
bench runs of the changed bench. No release run (``--release``) from a clean clone was made for them.

signoff_1_3: ``signoff run signoff/umeara_nx.toml -D layout=build/pnr -j 12 --record`` on the layout
of run nx_1_3 (routed DEF sha256 c758f704), on 2026-12-22. It ended in SIGNOFF PASS with 28 checks in
49 minutes, frozen, antenna, rebuilt, levels, faults and record not applicable, and wrote the 16
figures of ``umeara_nx`` into ``runs/signoff.csv``::

    PASS  bench        18 of 18 items passed, 2330 s
    PASS  mutants      2 of 2 items passed, 2892 s
            note: survivor 94 (control): rtl/umeara_clock_control.sv:123: u_clock_control.choice stuck
            at 0 in 'target != choice', in the logic of u_clock_control.choice_age
    PASS  drc          3 of 3 items passed, 2928 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
    SIGNOFF PASS umeara_nx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff_w16_1_2: ``signoff run signoff/umeara_nx_w16.toml -D layout=build/w16/pnr -j 15 --record`` on
the layout of run w16_1_2 (routed DEF sha256 f11813e5). It ended in SIGNOFF PASS with 28 checks in 46
minutes, frozen, antenna, rebuilt, levels, faults and record not applicable, and wrote the figures of
``umeara_nx_w16``. Its clocks check passed with the output gate's flops ``out_fast`` and ``out_slow``
41.8 and 45.0 ps from the mean arrival of their clocks' port registers, against the sign-off's bars of
44.4 and 66.7 ps, and its clock latency figure, 377.9 ps at those flops, lies over the idle arm's 350 ps
that the project holds itself to. The tree builder reaches them through chains of 14 BUFx4 padding
buffers on each PLL clock. Release 1.0's layout had 324.8 ps there::

    PASS  drc          3 of 3 items passed, 2153 s
            note: the deck ran on 331 of the die's 1653 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2372 s
    SIGNOFF PASS umeara_nx_w16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff_compact_1_1: ``signoff run signoff/umeara_nx_compact.toml -D layout=build/compact/pnr -j 15
--record`` on the layout of run compact_1_1 (routed DEF sha256 63854f33). It ended in SIGNOFF PASS with
28 checks in 42 minutes and wrote the figures of ``umeara_nx_compact``::

    PASS  drc          3 of 3 items passed, 2222 s
            note: the deck ran on 266 of the die's 1326 windows; --seed draws others
    SIGNOFF PASS umeara_nx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
    record

The three runs wrote their figures into ``runs/signoff.csv``, which a release run's record check would
compare.

umeara_nx_compact release 1.0
-----------------------------

signoff_work_compact: ``signoff run signoff/umeara_nx_compact.toml -D layout=build/compact/pnr -j 10
--record`` on the working layout of run compact_fp_a (routed DEF sha256 389d045d), on 2026-12-21. It
ended in SIGNOFF PASS with 28 checks in 45 minutes, frozen, antenna, rebuilt, levels, faults and record
not applicable, and wrote the 16 figures of ``umeara_nx_compact`` into ``runs/signoff.csv``.

signoff_release_compact: ``make compact-release-signoff THREADS=8`` in a clean clone of commit 69b1444
with an empty HOME (run compact_clean). Make synthesized the RTL, laid the level out to the same routed
DEF (389d045d), and ran ``signoff run signoff/umeara_nx_compact.toml --release -D
layout=build/compact/pnr -j 8`` into ``build/compact/signoff/release``. It ended in SIGNOFF PASS with
29 checks in 69 minutes, the record check among them (18 of 18 items), and its figures equal those of
signoff_work_compact. The last lines of its log::

    PASS  drc          3 of 3 items passed, 3833 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umeara_nx_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks (``make compact-release-checks``, run compact_clean_checks) passed in the same clone.
The run record "Compact-outline derivative" sets every figure beside release 1.2's.

umeara_nx_w16 release 1.1
-------------------------

signoff_clean_w16_1_1: ``make w16-signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``git clone`` of the repository at commit 4f8b977 into a fresh folder, with its build folder empty,
then ``make w16-signoff THREADS=10 SIGNOFF_ARGS=--record`` in an environment with only ``PATH``,
``HOME`` (an empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR``. Make synthesized
the derivative, laid out release 1.0 from the sources (routed DEF sha256 0c0889ce, which the base check
matched against ``eco/base_w16.sha256``), applied ``eco/id_window.tcl`` to it (routed DEF d4a75741, as
in the working build), applied ``eco/id_window.patch`` to a copy and synthesized the copy (42,767
cells), and ran ``signoff run signoff/umeara_nx_w16_id_window.toml -D change=build/w16/change/id_window
-D layout=build/w16/eco/id_window -D release=build/w16/pnr -j 10 --record``, which took 55 minutes and
ended::

    PASS  slack        66 of 66 items passed, 345 s
    PASS  frozen       5 of 5 items passed, 419 s
    PASS  bench        18 of 18 items passed, 1141 s
    PASS  coverage     3 of 3 items passed, 1349 s
    PASS  clocks       33 of 33 items passed, 1912 s
    PASS  power        5 of 5 items passed, 2023 s
    PASS  gatesim      24 of 24 items passed, 2242 s
    PASS  ir           2 of 2 items passed, 2413 s
    PASS  mutants      2 of 2 items passed, 2899 s
            note: survivor 95 (control): build/w16/change/id_window/src/rtl/umeara_clock_control.sv:118:
                  u_clock_control.choice stuck at 0 in 'target != choice', in the logic of
                  u_clock_control.choice_age
    PASS  drc          3 of 3 items passed, 3307 s
            note: the deck ran on 331 of the die's 1653 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS umeara_nx_w16-id_window: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other passes were lock, size, structure, design, placement, equiv, parasitics, electrical,
corners, grid, rtl, crossings, macros, lvs, constrained, exceptions, sdc and routing. The frozen table
found 0 changes to ports, pins, pin order, outline and base layers, and 0 cells added, removed, resized
or moved, with 5 nets rerouted (the four that the change touched and the new one). The bench and the
gate simulation ran the patched bench, whose register run includes the window test, on the patched
RTL and on the synthesized and routed netlists. The figures are those of release 1.0: setup +105.8 ps
(full mode, SS), +312.3 ps reduced, +138.4 ps shift, hold +13.3 ps (FF), 137.6 mW on the workload,
static drop 0.85% on VDD and 0.92% on VSS, clock latency 324.8 ps, skew 38.2 ps, port skew 22.8 ps,
55,700 placed cells, and 834,637 um of wire against 834,583 um. The copy synthesizes to 42,767 cells
against 42,771 from release 1.0's RTL. The own checks then passed in the copy on the same build: the
rate multiplexer bench 8 of 8, four-state runs 6 of 6, the scan shift, scan capture on both arms of the
routed netlist, the schedule bench on the RTL and through the chains, the floorplan, SLVT 4.45% and the
clock tree.

signoff_release_w16_1_1: the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clean checkout, moved on to commit 9ccf8a9 (which adds the recorded figures of
signoff_clean_w16_1_1 to ``runs/signoff.csv``, documents, run records and a simulator target),
``make w16-release-signoff THREADS=12`` found synthesis, release 1.0, the change and the copy up to
date and ran ``signoff run signoff/umeara_nx_w16_id_window.toml --release -D
change=build/w16/change/id_window -D layout=build/w16/eco/id_window -D release=build/w16/pnr -j 12
--out build/w16/signoff/release``. It took 63 minutes and ended::

    PASS  slack        66 of 66 items passed, 419 s
    PASS  frozen       5 of 5 items passed, 508 s
    PASS  bench        18 of 18 items passed, 1166 s
    PASS  gatesim      24 of 24 items passed, 2374 s
    PASS  ir           2 of 2 items passed, 2704 s
    PASS  mutants      2 of 2 items passed, 3268 s
    PASS  drc          3 of 3 items passed, 3751 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umeara_nx_w16-id_window: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of signoff_clean_w16_1_1, and the record check found all 18 within 2% of them.

umeara_nx_w16 release 1.0
-------------------------

signoff_clean_w16: ``make w16-signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``git clone`` of the repository at commit 33bfdd8 into a fresh folder, with its build folder empty,
then ``make w16-signoff THREADS=8 SIGNOFF_ARGS=--record`` in an environment with only ``PATH``,
``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``. Make synthesized the derivative (42,791
cells), laid it out from its RTL (routed DEF sha256 0c0889ce, the same as run w16_fp_b's in the working
build), and ran ``signoff run signoff/umeara_nx_w16.toml -D layout=build/w16/pnr -j 8 --record``,
which took 70 minutes and ended::

    PASS  slack        66 of 66 items passed, 904 s
    PASS  bench        18 of 18 items passed, 1375 s
    PASS  power        5 of 5 items passed, 1627 s
    PASS  clocks       33 of 33 items passed, 1861 s
    PASS  coverage     3 of 3 items passed, 1876 s
    PASS  ir           2 of 2 items passed, 2429 s
    PASS  gatesim      24 of 24 items passed, 2790 s
    PASS  mutants      2 of 2 items passed, 3636 s
            note: survivor 95 (control): rtl/umeara_clock_control.sv:118: u_clock_control.choice stuck
                  at 0 in 'target != choice', in the logic of u_clock_control.choice_age
    PASS  drc          3 of 3 items passed, 4185 s
            note: the deck ran on 331 of the die's 1653 windows; --seed draws others
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS umeara_nx_w16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passes were lock, size, design, placement, structure, grid, equiv, crossings, lvs,
parasitics, electrical, corners, macros, rtl, exceptions, constrained, sdc, routing and goals. The
figures: setup +105.8 ps (full mode, SS), +312.3 ps reduced, +138.4 ps shift, hold +13.3 ps (FF),
137.6 mW on the workload, static drop 0.85% on VDD and 0.92% on VSS, clock latency 324.8 ps, skew
38.2 ps, port skew 22.8 ps, 55,700 placed cells, 834,583 um of wire, 27,305 of 96,708 timed endpoints
excepted. The own checks then passed in the same build: the rate multiplexer bench 8 of 8, four-state
runs 6 of 6 on the derivative's bench, the scan shift of 16 chains with 13,012 flops, scan capture on
both arms of the routed netlist, the schedule bench on the RTL and through the chains of the routed
netlist (0 of 5,120 words changed in 4 sessions, the gates run in 128 s), the floorplan, SLVT 4.45%
and the clock tree.

The DRC deck's draw covers 331 of the derivative's 1,653 windows. The earlier partial run w16_partial2
(``--only drc,lvs`` on the same layout) cut 331 window files of the same sizes, so the same draw, and
also passed; the windows left out of the draw are unchecked. Three ``--seed`` draws and the default
draw on the same DEF, rebuilt on a replaced machine (runs drc16_default and drc16_seed5 to drc16_seed7),
all passed with 0 violations and together covered 66 of the 128 edge windows; 37 of the 56 windows of
the south edge were drawn by none (run record "DRC window draws on the release layout", section "The
window-16 derivative").

signoff_release_w16: the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clean checkout, moved on to commit 37e52c2 (which adds the recorded figures of
signoff_clean_w16 to ``runs/signoff.csv``), ``signoff run signoff/umeara_nx_w16.toml --release -D
layout=build/w16/pnr -j 10 --out build/w16/signoff/release`` (the command of ``make
w16-release-signoff``) judged the same layout. It took 52 minutes and ended::

    PASS  slack        66 of 66 items passed, 868 s
    PASS  bench        18 of 18 items passed, 1285 s
    PASS  gatesim      24 of 24 items passed, 2041 s
    PASS  ir           2 of 2 items passed, 2198 s
    PASS  mutants      2 of 2 items passed, 2690 s
    PASS  drc          3 of 3 items passed, 3088 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umeara_nx_w16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of signoff_clean_w16, and the record check found all 18 within 2% of them.

signoff_rebuild12_w16: release 1.2 rebuilt from the derivative's commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second clean clone, checked out at 37e52c2, ran ``make release THREADS=4`` (run rebuild12_w16: the
base from commit 1277740 with its routed DEF 27734f54, then the change with its routed DEF adf04f87,
both byte for byte as released) and then ``make signoff THREADS=12``, which found synthesis, base and
change up to date and ran ``signoff run signoff/umeara_nx.toml -D layout=build/eco/macro_hold -j 12``
with both locked limits files in place. It took 50 minutes and ended::

    SIGNOFF PASS umeara_nx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its bench, coverage and gate simulation ran the bench of 37e52c2, whose test ``scan_schedule`` now
ends with the flat chain load. Its figures are release 1.2's (the record check found 18 of 18 within 2%). make release-checks then passed on the same build: the own checks on the release layout, and the schedule bench's loss on the base (25 words changed, as on release 1.1).

umeara_nx_w16 against umeara_nx release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  =====================  =====================
Figure (sign-off)               signoff_clean_w16      signoff_clean_1_2
==============================  =====================  =====================
Setup, full, SS                 +105.8 ps              +76.6 ps
Setup, reduced, SS              +312.3 ps              +293.5 ps
Setup, shift, SS                +138.4 ps              +208.7 ps
Hold, FF                        +13.3 ps               +13.3 ps
Clock latency (idle arm)        324.8 ps               329.2 ps
Clock skew                      38.2 ps                39.8 ps
Port skew                       22.8 ps                27.7 ps
Power, workload                 137.6 mW               123.8 mW
Static IR drop (worst rail)     0.92%                  0.84%
Synthesized cells               42,771                 37,026
Placed cells                    55,700                 48,665
Cell area                       8,675.1 um2            7,662.9 um2
Wire length                     834,583 um             756,900 um
Die area                        158,304 um2            142,321 um2
Timed endpoints                 96,708                 88,828
==============================  =====================  =====================

Release 1.2's worst full-rate path is the new path of its metal-only change to ingress macro 2; the
derivative, laid out from its RTL, has none. Its worst shift-mode path runs inside the clock control,
from ``u_clock_control.choice_age[0]`` to the fast arm's enable register ``arm_enable[0]`` (+138.4 ps
at SS). The 70 ps against release 1.2 (+208.7 ps) were traced by reading the same path in both
shift-mode SS setup reports (signoff_clean_w16, and release 1.2 rebuilt in signoff_rebuild12_w16):
the clock sides match within 4 ps, and the launching flop's output to the enable's D pin takes
341 ps in the derivative against 265 ps in release 1.2. Synthesis mapped the same RTL cone into
eight standard-Vt cells after the flop (INV, OR4, INV, AND2, OA211, AO21, AND5, OA211) where release
1.2's netlist has six (INV, OR4, INV, AO32, AND4, OA211); the wires on it load each cell with under
2 fF in both. The path meets with margin after the shift mode's 300 ps of clock uncertainty, and the
layout's repair, which works on failing paths, left its cells at standard Vt.

Release 1.2
-----------

signoff_clean_1_2: ``make signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``git clone`` of the repository at commit c968344 (the RTL change and ``eco/macro_hold.tcl``) into a
fresh folder, with its build folder empty, then ``make signoff THREADS=8 SIGNOFF_ARGS=--record
SIGNOFF_OUT=<build>/signoff/signoff_clean_1_2``. Make synthesized the changed RTL (37,026 cells), built
the base from commit 1277740 (``base: PASS ... holds the routed DEF of release 1.1``, sha256 27734f54),
applied the change (16 spare cells, 0 cells added, removed or moved, router markers 274 as at the start;
routed DEF sha256 adf04f87, the same as the working build's), and ran ``signoff run
signoff/umeara_nx.toml -D layout=build/eco/macro_hold -j 8 --record``, which took 60 minutes and
ended::

    PASS  slack        66 of 66 items passed, 526 s
    PASS  bench        18 of 18 items passed, 1454 s
    PASS  clocks       33 of 33 items passed, 1693 s
    PASS  gatesim      24 of 24 items passed, 2189 s
    PASS  ir           2 of 2 items passed, 2302 s
    PASS  mutants      2 of 2 items passed, 3089 s
            note: survivor 95 (control): rtl/umeara_clock_control.sv:118: u_clock_control.choice stuck
                  at 0 in 'target != choice', in the logic of u_clock_control.choice_age
    PASS  drc          3 of 3 items passed, 3594 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 112639 markers lie in 16 rules that stock blocks break too, and are not judged
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS umeara_nx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passes were lock, size, structure, placement, design, grid, equiv, rtl, crossings, lvs,
parasitics, electrical, corners, macros, coverage, exceptions, constrained, sdc, power, routing and
goals. ``equiv`` compared the change's netlist with the resynthesized RTL. ``make release-checks`` then
passed on the same build: the rate multiplexer bench 8 of 8, four-state runs 6 of 6, scan shift of the
base's placed netlist, scan capture on both arms of the change's routed netlist, the scan schedule bench
on the RTL and through the chains of the change's netlist (0 of 4,608 words changed in 4 sessions), the
floorplan, SLVT 4.23%, the clock tree, and the schedule bench's loss on the base (25 words changed, 25
writes, 0 other findings, as on release 1.1).

signoff_release_1_2: the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before it, a partial run with the frozen configuration on the same layout (``--only slack --record``,
run eco_slack_record_1_2) wrote the new setup slack of ``umeara_nx-eco`` into ``runs/signoff.csv``,
whose recorded figures until then were the rehearsal's. In the same clean checkout, brought forward to
commit ccc557e (``runs/signoff.csv`` of both runs, the masks table, the release notes and documents;
no input of any stage changed, so make rebuilt nothing), ``make release-signoff THREADS=8`` ran
``signoff run signoff/umeara_nx_eco.toml --release -D layout=build/eco/macro_hold -D
release=<base>/pnr -j 8 --out build/signoff/release``, which took 59 minutes and ended::

    PASS  equiv        6 of 6 items passed, 258 s
    PASS  frozen       5 of 5 items passed, 314 s
    PASS  slack        66 of 66 items passed, 456 s
    PASS  clocks       33 of 33 items passed, 1185 s
    PASS  bench        18 of 18 items passed, 1590 s
    PASS  gatesim      24 of 24 items passed, 2315 s
    PASS  mutants      2 of 2 items passed, 3183 s
    PASS  drc          3 of 3 items passed, 3527 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umeara_nx-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other passes were lock, size, structure, design, placement, crossings, grid, parasitics,
electrical, corners, rtl, lvs, constrained, exceptions, sdc, macros, coverage, routing, power, ir and
goals. ``frozen`` held ports, pins, pin order, outline and base layers to the base's DEF and gave 0
cells added, removed, resized or moved and 40 nets rerouted (the 16 new nets among them). ``equiv``
compared the change's netlist with the resynthesized RTL. Every figure equals the clean run's, and the
record check found all 18 within 2%. The pending list is empty.

Release 1.2 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==========================  ==========================
Figure                                      signoff_release_1_1 (1.1)   signoff_release_1_2 (1.2)
==========================================  ==========================  ==========================
Setup, SS, full / reduced / shift           +106.6 / +295.0 / +208.6    +76.6 / +293.5 / +208.7
Setup, TT, full / reduced / shift           +179.1 / +367.4 / +335.7    +178.5 / +367.4 / +335.8
Setup, FF, full / reduced / shift           +211.5 / +399.9 / +406.8    +211.4 / +399.8 / +406.9
Hold, SS, every mode                        +41.5                       +41.5
Hold, TT, every mode                        +25.1                       +25.1
Hold, FF, full / reduced / shift            +13.3 / +13.3 / +13.3       +13.3 / +13.3 / +13.3
Clock latency, worst                        329.1 (ck_fast, reduced)    329.2 (ck_fast, reduced)
Clock skew                                  39.7                        39.8
Port skew                                   27.7 (limit 44.4)           27.7
Own clock report, full, SS                  311.2 insertion, 21.7 skew  311.2 insertion, 21.7 skew
Synthesized cells                           36,998                      37,026
Placed cells / cell area                    48,665 / 7,662.9 um2        48,665 / 7,662.9 um2
Power, workload at full rate                123.8 mW                    123.8 mW
Static IR drop                              0.80% (5.63 mV)             0.80% (5.63 mV)
Wire length                                 756,108 um                  756,900 um
DRC                                         0 violations                0 violations
Coverage, lines / branches                  99.2% / 98.9%               99.2% / 98.9%
Mutants, all / control                      30 of 30 / 19 of 20         30 of 30 / 19 of 20
Endpoints                                   24,585 excepted of 88,828   24,585 excepted of 88,828
==========================================  ==========================  ==========================

Times are in picoseconds. The full-mode setup slack fell by 30 ps, because the new path from the core
reset synchronizer to ingress macro 2 at the upper left, through five spare-cell stages, is now the
block's longest (run record "Macro hold in the core reset, a metal-only change on release 1.1"). Every
other figure moved by at most 1.5 ps or not at all. The change added 28 cells to the synthesized
netlist and 792 um of wire to the layout, and no cell to the layout.

Release 1.1
-----------

signoff_clean_1_1: ``make signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``git clone`` of commit f443878 into a fresh folder, with its build folder empty, then ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. Make built every level, with the spare step and the reduced-mode
repair scenes, in about 8 minutes; the routed DEF is byte for byte that of run spares_int. It then
ran ``signoff run signoff/umeara_nx.toml -j 8 --record``, which took 57 minutes, wrote
``runs/signoff.csv`` and ended::

    PASS  bench        18 of 18 items passed, 778 s
    PASS  slack        66 of 66 items passed, 1152 s
            note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 1458 s
    PASS  gatesim      24 of 24 items passed, 1932 s
    PASS  clocks       33 of 33 items passed, 2069 s
    PASS  routing      5 of 5 items passed, 2140 s
    PASS  mutants      2 of 2 items passed, 2802 s
            note: survivor 94 (control): rtl/umeara_clock_control.sv:118: u_clock_control.choice
                  stuck at 0 in 'target != choice', in the logic of u_clock_control.choice_age
    PASS  drc          3 of 3 items passed, 3413 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 112624 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PASS umeara_nx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other passes were lock, size, placement, structure, design, equiv, grid, rtl, lvs, macros,
crossings, power, coverage, parasitics, electrical, corners, exceptions, constrained, sdc and goals.
``make own-checks`` then passed on the same build: the rate multiplexer bench 8 of 8 (each run checked
31 to 35 releases of the core reset set with ``core_reset_set_removal``), four-state runs 6 of 6, scan
shift, scan capture on both arms (0 mismatches; 14,336 and 19,968 core-root bits masked, as in release
1.0), floorplan with the spare modules, SLVT 4.23% and the clock tree.

The run's folder was emptied by the release run that followed in the same build folder, so its
figures below are those that the run printed and recorded.

signoff_release_1_1: the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clean checkout, brought forward to commit 1277740 (``runs/signoff.csv`` from
signoff_clean_1_1 committed, and documents; no input of any layout stage changed, so ``make final``
rebuilt nothing), ``signoff run signoff/umeara_nx.toml --release -j 8`` took 61 minutes and ended::

    PASS  crossings    13 of 13 items passed, 443 s
    PASS  slack        66 of 66 items passed, 554 s
    PASS  clocks       33 of 33 items passed, 1271 s
    PASS  coverage     3 of 3 items passed, 1599 s
    PASS  bench        18 of 18 items passed, 1683 s
    PASS  routing      5 of 5 items passed, 1994 s
    PASS  power        5 of 5 items passed, 2018 s
    PASS  gatesim      24 of 24 items passed, 2170 s
    PASS  ir           2 of 2 items passed, 2434 s
    PASS  mutants      2 of 2 items passed, 2855 s
    PASS  drc          3 of 3 items passed, 3660 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 112624 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umeara_nx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other passes were lock, size, placement, structure, design, grid, equiv, lvs, parasitics,
electrical, corners, macros, rtl, exceptions, constrained and sdc. Every figure equals that of
signoff_clean_1_1, and the record check found all 18 recorded figures within 2%. The pending list is
empty, so the release bars add nothing. Its folder was the same as the clean run's
(``build/signoff/umeara_nx``), which it emptied first; it was given no ``--out`` of its own.

Release 1.1 against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ==========================  ==========================
Figure                                      signoff_release (1.0)       signoff_release_1_1 (1.1)
==========================================  ==========================  ==========================
Setup, SS, full / reduced / shift           +104.6 / +294.4 / +189.8    +106.6 / +295.0 / +208.6
Setup, TT, full / reduced / shift           +172.3 / +361.4 / +319.0    +179.1 / +367.4 / +335.7
Setup, FF, full / reduced / shift           +208.0 / +395.7 / +391.1    +211.5 / +399.9 / +406.8
Hold, SS, every mode                        +38.2                       +41.5
Hold, TT, every mode                        +26.3                       +25.1
Hold, FF, full / reduced / shift            +13.3 / +13.2 / +13.3       +13.3 / +13.3 / +13.3
Clock latency, worst                        297.0 (scan_clk, shift)     329.1 (ck_fast, reduced)
ck_fast at its registers, full, SS          292.6                       301.7
Clock skew                                  37.7                        39.7
Port skew                                   20.9                        27.7 (limit 44.4)
Clock slew at registers, TT                 31.8                        31.3
Own clock report, full, SS                  305.7 insertion, 29.9 skew  311.2 insertion, 21.7 skew
Rate modes' insertion, SS (own report)      2.0 apart                   1.5 apart
Placed cells / cell area                    48,394 / 7,586.7 um2        48,665 / 7,662.9 um2
Utilization (sign-off, of the core box)     41.37%                      41.42%
Power, workload at full rate                123.8 mW                    123.8 mW
Leakage / clock power                       2.38 / 3.16 mW              2.38 / 3.12 mW
Static IR drop                              0.82% (5.72 mV)             0.80% (5.63 mV)
Wire length                                 764,302 um                  756,108 um
DRC                                         0 violations                0 violations
Coverage, lines / branches                  98.5% / 97.8%               99.2% / 98.9%
Mutants, all / control                      29 of 30 / 16 of 20         30 of 30 / 19 of 20
Endpoints                                   24,585 excepted of 88,828   24,585 excepted of 88,828
==========================================  ==========================  ==========================

Times are in picoseconds. The spare cells add 1,275 cells and 141 um2, and the repair in the reduced
mode needed 919 fewer hold buffers (run record "Spare cells and reduced-mode repair"). Hold at FF is
the same to 0.2 ps in every mode, now that the reduced mode is among the repair scenes.

The worst clock latency grew by 32 ps, on the plain flops of the idle PLL arm (``out_fast``,
``fast_started`` and the arm's synchronizer in the reduced and shift modes, and their ``ck_slow``
twins in full mode). These flops hang on a small ungated tree from their PLL clock port, which the tree
builder pads with delay buffers to the latency of the gated tree. It now has 13 levels before the leaf
where release 1.0 had 11 (``report_checks -format full_clock_expanded`` on both layouts). Their port
skew of 27.7 ps is the spread between ``out_fast`` and the mean of the full-mode port registers,
within the limit of 44.4 ps. The clock limits of the specification, taken by the own clock report on
the registers of the gated tree, are met with 39 ps of insertion margin and 21.7 ps of skew.

Release 1.0
-----------

signoff_clean: ``make signoff`` from a clean checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``git clone`` of commit 04e007c into a fresh folder, with its build folder empty, then ``make signoff
THREADS=8 SIGNOFF_ARGS=--record``. Make built every level (synthesis, layout to the routed and filled
database, GDS merge, routed reports; the layout equals run route_int5) and ran ``signoff run
signoff/umeara_nx.toml -j 8 --record``, which took 53 minutes and wrote ``runs/signoff.csv``. Its verdict
was SIGNOFF FAIL, with 27 checks passed and one failed on the configuration::

    FAIL  crossings    11 of 12 items passed, 324 s
            fail unlisted/reduced: 1 crossings with no [[crossing]] entry:
                 u_clock_control.u_core_reset.release_stage[1] (ck_slow) to
                 u_clock_control.u_fast_sync.stage[2] (ck_fast)
    PASS  slack        66 of 66 items passed, 521 s
            note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
    PASS  clocks       33 of 33 items passed, 1541 s
    PASS  power        5 of 5 items passed, 1606 s
            note: the power of fakeram7_256x256 is only what Liberty and power.macro_mw state, if
                  anything, so power and IR drop are estimates
    PASS  gatesim      22 of 22 items passed, 1927 s
    PASS  ir           2 of 2 items passed, 1990 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on M9; VSS over its 25 pin
                  shapes on M9
    PASS  mutants      2 of 2 items passed, 2543 s
    PASS  drc          3 of 3 items passed, 3147 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 111183 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL umeara_nx (not signed off): 27 passed; failed: crossings; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

The other passes were lock, size, placement, structure, design, grid, equiv, lvs, parasitics,
macros, electrical, corners, coverage, bench, rtl, routing, constrained, exceptions, sdc and goals.
Because the sign-off run failed, make stopped before its own checks; ``make own-checks`` then passed on
the same build folder without rebuilding any stage (rate multiplexer bench 8 of 8, four-state runs 6 of
6, scan shift, scan capture on both arms, floorplan, SLVT 4.49%, clock tree).

The release fix of the clock control feeds the core reset synchronizer's asynchronous stage, ORed with
its timed stage, into the fast arm's synchronizer. In full mode both sides run on ``ck_fast``; in reduced
mode the core root is ``ck_slow`` and the path is a crossing, which the configuration did not list. It
is now listed as a reset crossing (commit a0fadcd and its partial run cx: crossings 13 of 13).

Figures of signoff_clean
""""""""""""""""""""""""

==========================================  ==================================================
Setup slack, SS, full / reduced / shift     +104.6 / +294.4 / +189.8 ps
Setup slack, FF, full / reduced / shift     +208.0 / +395.7 / +391.1 ps
Hold slack, worst (reduced, FF)             +13.2 ps; full FF +13.3 ps; every SS +38.2 ps
Clock latency, worst                        297.0 ps (scan_clk, shift, SS); ck_fast full SS 292.6 ps
Clock skew                                  37.7 ps
Port skew                                   20.9 ps
Clock slew at registers, TT                 31.8 ps
Die / core                                  532.44 x 267.30 um (142,321 um2) / 140,598 um2
Cells                                       48,394 placed (36,998 synthesized), 7,586.7 um2
Power, workload at full rate                123.8 mW, of which the macros 119.8 mW (estimate)
Static IR drop                              0.82% (5.7 mV) from the M9 pins
DRC                                         0 violations, 111,183 markers in stock-block rules
Router violations                           0
Coverage                                    98.5% lines, 97.8% branches
Mutants                                     29 of 30 all, 16 of 20 control
Endpoints                                   24,585 excepted of 88,828 timed, 53 exceptions
==========================================  ==================================================

signoff_release: the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clean checkout, brought forward to commit ef5e351 (the reset crossing listed, and
``runs/signoff.csv`` from signoff_clean committed; no input of any layout stage changed, so make rebuilt
nothing and ``make own-checks`` passed again on the same build folder), ``signoff run
signoff/umeara_nx.toml --release -j 8 --out build/signoff/release`` took 55 minutes and ended::

    PASS  crossings    13 of 13 items passed, 377 s
    PASS  slack        66 of 66 items passed, 616 s
    PASS  bench        17 of 17 items passed, 1166 s
    PASS  power        5 of 5 items passed, 1380 s
    PASS  coverage     3 of 3 items passed, 1563 s
    PASS  routing      5 of 5 items passed, 1664 s
    PASS  clocks       33 of 33 items passed, 1744 s
    PASS  ir           2 of 2 items passed, 1905 s
    PASS  gatesim      22 of 22 items passed, 1959 s
    PASS  mutants      2 of 2 items passed, 2770 s
    PASS  drc          3 of 3 items passed, 3186 s
            note: the deck ran on 292 of the die's 1458 windows; --seed draws others
            note: 111183 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umeara_nx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of signoff_clean (the table above); the record check found all 18 recorded
figures within 2%. The other passes were lock, size, placement, structure, design, equiv, rtl, lvs,
macros, parasitics, electrical, corners, grid, exceptions, constrained and sdc. The release bars add
nothing here, since the pending list is empty. The DRC deck runs on a sample of the die's windows, as
its note says; another draw needs ``--seed``, which was not run.

Earlier runs
------------

The first whole run on the routed layout of the frozen RTL, and the partial run that mended its
configuration, are recorded below as they stood.

``signoff run signoff/umeara_nx.toml -j 8 --record`` ran on the routed layout of run
route_final (``build/pnr/final.def`` and ``final.gds``, synthesized netlist
``build/synth/umeara_nx.v``) in 57 minutes (run signoff_full). It wrote
``runs/signoff.csv``. Its verdict was SIGNOFF FAIL, with 24 checks passed::

    FAIL  structure    6 of 7 items passed, 83 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    ERROR power        0 of 1 items passed, 177 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...
    ERROR ir           0 of 1 items passed, 177 s
    FAIL  crossings    5 of 9 items passed, 302 s
            fail unlisted/full: 2 crossings with no [[crossing]] entry: u_clock_control.slow_started (ck_slow)
                 to u_clock_control.u_core_reset.release_stage[1] (ck_fast)
            fail qualified/u_apb_loader.req_*: scan_out[10] takes u_apb_loader.g_lane[*].lane_data with no
                 select, enable or clock gate that follows from a listed synchroniser out of pclk
            fail synchroniser/u_clock_control.arm_enable: u_clock_control.u_slow_sync.stage: matches no
                 crossing that an earlier entry has not taken
    PASS  slack        69 of 69 items passed, 757 s
    PASS  clocks       21 of 21 items passed, 1959 s
    PASS  drc          3 of 3 items passed, 3410 s
            note: the deck ran on 308 of the die's 1540 windows; --seed draws others
            note: 117895 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF FAIL umeara_nx (not signed off): 24 passed; failed: structure, crossings, power, ir

The other passes were lock, size, design, placement, grid, equiv, lvs, rtl, macros,
parasitics, electrical, corners, coverage, bench, routing, gatesim, constrained,
exceptions, sdc, mutants and goals. antenna (no rules in the kit), rebuilt, frozen,
levels, faults and record had nothing to judge.

Diagnosis and fix
-----------------

All four failures came from the configuration, not the layout:

- The APB address's two byte bits are read by nothing, since every register and lane is
  a word. They are now listed as allowed unread inputs.
- ``power.workload`` named the run without its seed. It now reads
  ``test=workload,seed=1``; ir failed only because power did.
- The PLL arms' start flags join ``rst_n`` at the core reset synchronizer's asynchronous
  clear, which the crossing list did not name. They are listed as a reset crossing.
- Chain 10 ends on a staging register flop, so in the functional modes ``scan_out[10]``
  carries a pclk value on a port timed against the core clock. The scan outputs carry
  data only in shift, so this path is listed as scheme other, with that reason. The
  check prints it as not verified.
- A synchronizer's destination (``u_slow_sync.stage``) stood among the sources of the
  rate multiplexer's synchronizer entry, and was taken out.

``signoff run signoff/umeara_nx.toml --only structure,crossings,power,ir -j 4 --out
build/signoff/fix1`` (run signoff_fix1) then gave::

    PASS  structure    7 of 7 items passed, 68 s
    PASS  crossings    11 of 11 items passed, 123 s
            note: listed with a reason, and not verified: other/u_apb_loader.g_lane*
    PASS  power        5 of 5 items passed, 856 s
            note: the power of fakeram7_256x256 is only what Liberty and power.macro_mw state, if
                  anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1486 s
            note: static, with ideal supplies: VDD over its 25 pin shapes on M9; VSS over its 25 pin shapes on M9
    figures: power_mw=123.72

The static drop was 5.60 mV on VDD (0.80%) and 5.88 mV on VSS (0.84%) against 3%, at
123.7 mW from the workload run, with 3.5 mW counted for each macro.

Figures before and after
------------------------

==========================  ==================  ==================
Check                       signoff_full        signoff_fix1
==========================  ==================  ==================
structure                   FAIL, 6 of 7        PASS, 7 of 7
crossings                   FAIL, 5 of 9        PASS, 11 of 11
power                       ERROR               PASS, 123.7 mW
ir                          ERROR               PASS, 0.80 / 0.84%
==========================  ==================  ==================

Not run yet: a whole run with the mended configuration, which is the only one that can
give SIGNOFF PASS. ``runs/signoff.csv`` holds the figures of signoff_full; the partial
run was not recorded.
