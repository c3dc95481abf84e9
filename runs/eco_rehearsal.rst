ECO stage and its spare-cell rehearsal
======================================

Release 1.1 of Umeara-NX carries spare-cell modules (``spare_<k>_<role>``, each with two inverters,
buffers, NAND, NOR, AO, OA and XOR gates, two scan flops and a tie-low and a tie-high cell). A change
after the release is made on the routed and filled database by the ECO stage, ``flow/eco.tcl``, which
applies one change file ``eco/<name>.tcl`` and writes the changed layout into ``build/eco/<name>/``.
This record describes the stage and its first use, the rehearsal, which puts a pair of spare inverters
into one net and so changes no function.

Using the stage
---------------

You write a change file that declares its kind and then edits through the stage's procedures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Procedure
     - Action
   * - ``eco_kind metal_only`` or ``eco_kind all_layer``
     - Declares the kind. A metal-only change may only rewire existing cells; the stage stops before
       writing anything if a cell or fill cell was added, removed, moved or resized.
   * - ``spare_cells {inv0 inv1} X Y``
     - Returns the cells of these roles from the nearest spare module (in um from the point) in which
       all of them are still free: inputs on the module's tie-low net, outputs open.
   * - ``net_loads NET``, ``load_center NET``
     - The loads of a net as instance and pin, and their mean place in um.
   * - ``disconnect_pin INST PIN``, ``connect_pin INST PIN NET``, ``create_net NAME``
     - Pin edits. A pin must be free before it is connected. The dont-touch flags of spare cells and
       their tie nets are lifted for the edit and set again.
   * - ``insert_inverter_pair NET FIRST SECOND``
     - The net keeps its driver and feeds ``FIRST``; ``FIRST`` drives ``SECOND`` on the new net
       ``FIRST_y``; ``SECOND`` drives the old loads on the new net ``SECOND_y``.
   * - ``add_cell NAME MASTER X Y`` (all-layer only)
     - Places a new cell in the nearest sites where only fill lies and takes out only that fill.

Then run::

    make eco ECO=<name>

The stage reads ``$(PNR_DIR)/final.odb``, starts an incremental global route, sources the change file,
legalizes added cells with every other cell locked (each gets its own status back after), destroys the
wires of every net whose pins changed, ends the incremental global route and routes in detail on M2 to
M7. An all-layer change is then refilled with the final stage's fill cells. The router's checker runs
on the result, the database, DEF and netlist (without taps and fill) are written, the wires are
extracted with the platform's ``rcx_patterns.rules`` into SPEF, and make merges the GDS as for the
release. The stage compares every instance's master, place and orientation, and every net's wiring,
with the start and prints the result; ``changes.txt`` in the folder keeps the lists.

The release database is read as it stands and is never rebuilt by this target. Its hash is part of
the stage's stamp, as are the change file and the scripts, so the change is applied again when any of
them changes. ``BUILD`` and ``PNR_DIR`` move the output and the release.

``make eco-rehearsal`` builds the rehearsal and then runs the whole sign-off of its layout::

    signoff run signoff/umeara_nx_eco.toml -D layout=build/eco/rehearsal -D release=build/pnr \
        -j $(THREADS) --out build/signoff/eco_rehearsal

``signoff/umeara_nx_eco.toml`` includes the main configuration, so every check and setting is the same,
and adds a ``[frozen]`` table that compares the layout with the release's DEF and keeps the ports, pin
shapes, pin order, outline and base layers (every cell and fill cell in its place). The main
configuration now names its layout through the entry ``layout`` of ``[vars]``, ``build/pnr`` by
default. No check of the main configuration was changed. The sign-off command refuses an included
entry of ``[vars]`` that is set again, so the layout of the change must be given by ``-D layout``.
Without it, the ECO configuration judges the release against itself.

The rehearsal
-------------

The net ``_17381_`` lies in the APB loader (``pclk``, 10 ns). It is driven by an INVxp33 and feeds the
next-state logic of ``u_apb_loader.waiting`` on three pins (``_65642_/A2``, ``_42086_/B1``,
``_42086_/A1``). It is no clock, scan or macro net, and the register it feeds is not named in a crossing
entry. On the release with spares it has 9,348 ps of setup slack (flow constraints, SS) and 94.6 ps of
hold slack (FF), from the timing query in the table below. ``eco/rehearsal.tcl`` takes the nearest
module's two inverters off their tie-low net and inserts them into the net::

    eco: spare cells spare_28_inv0 spare_28_inv1, 16.5 um from (305.9, 132.2)
    eco: spare_28_inv0/A off spare_28_lo
    eco: spare_28_inv1/A off spare_28_lo
    eco: spare_28_inv0/A on _17381_
    eco: spare_28_inv1/A on spare_28_inv0_y
    eco: _65642_/A2 on spare_28_inv1_y

Run eco_rehearsal1 applied it to the release with spares (``final.odb`` of the layout flow with the
spare stage, 237,735 instances with fill, 52,520 nets), with ``make eco ECO=rehearsal BUILD=<folder>
PNR_DIR=<folder>/pnr THREADS=4``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Stage
     - Sign-off ``frozen``
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Fill cells added, removed
     - 0, 0
     - base layers: 0 changes
   * - Nets touched by the change
     - 4
     -
   * - Nets new, rerouted
     - 2 new (``spare_28_inv0_y``, ``spare_28_inv1_y``), 2 rerouted (``_17381_``, ``spare_28_lo``)
     - 4 rerouted
   * - Untouched nets rerouted by the router
     - 0
     -
   * - Router markers, start and result
     - 274 and 274
     -

The 274 markers are those of the release, where the pins on the notch edge meet the outside of the L
(137 end-of-line spacing and 137 short markers on M5). The router's first pass over the changed nets
ended with 0 violations.

The stage took 28 s of wall time on 4 threads, and make's GDS merge about 10 s more:

========================================  ========
Step                                      Time (s)
========================================  ========
Read the release and its libraries        7.5
Record instances and wiring               0.7
Apply the change                          0.9
Incremental global route                  6.9
Detailed route                            3.3
Router check                              1.2
Write database, DEF and netlist           2.7
Extract and write SPEF                    4.4
========================================  ========

Development on release 1.0
--------------------------

Before the spare cells existed, the stage was developed on the clean build of release 1.0 with the
all-layer change ``eco/rehearsal_added.tcl``, which adds two INVx2 in free sites beside the same loads
and inserts them the same way (run eco_added1)::

    eco: added eco_inv0 (INVx2_ASAP7_75t_R) at (305.856, 132.300) R0, 2 fill cells taken out
    eco: added eco_inv1 (INVx2_ASAP7_75t_R) at (306.072, 132.300) R0, 1 fill cells taken out
    eco: cells added 2: eco_inv0 eco_inv1
    eco: cells removed 0
    eco: cells moved 0
    eco: fill cells added 3, removed 3
    eco: nets new 2, rerouted 1 (0 of them untouched neighbours)
    eco: router markers 274 (start 274)

The legalizer warns (DPL-0037) that fill is still placed while it runs. That is intended, because only
the added cells are free to move and the fill under them was taken out first.

The stage's own stop for a metal-only change was seen to fail once on a bad input: a scratch change
declared ``metal_only`` and moved ``_65642_`` by one site through the database. The stage counted the
move, found three untouched neighbours rerouted and 277 markers, and stopped without writing the
views::

    eco: cells moved 1: _65642_
    Error: eco.tcl, 505 eco: the metal_only change altered 1 cells of the base layers

Partial sign-off runs
---------------------

These partial runs, each into its own folder, came before the whole runs below.

eco_added1_frozen, ``signoff run signoff/umeara_nx_eco.toml -D layout=<eco_added1> -D release=<release
1.0> --only frozen -j 4``: FAIL, as an all-layer change must under a table that keeps the base layers.
The check at that time also held M1 (``layers = ["M1"]``), which failed on the new VIA12 cuts on the
changed pins; M1 is therefore not held, since a metal-only change needs those cuts too::

    FAIL  frozen       4 of 6 items passed, 191 s
            fail base_layers: 8 changes: FILLER_486_5631 (DECAPx6_ASAP7_75t_R gone from 305.154 132.3 R0), ...
            fail layer/M1: 3 changes: _17381_ (VIA12 new at 305.883 132.489), ...

eco_rehearsal1_part, ``signoff run signoff/umeara_nx_eco.toml -D layout=<eco_rehearsal1> -D
release=<release with spares> --only frozen,routing,slack -j 4`` (16.5 minutes)::

    PASS  frozen       5 of 5 items passed, 231 s
    PASS  slack        66 of 66 items passed, 711 s
            note: paths that touch fakeram7_256x256 are estimates: the timing views are typical only
    PASS  routing      5 of 5 items passed, 985 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=7.5614e+05 period_ns=0.8889 setup_slack_ns=0.10658 hold_slack_ns=0.013324
    SIGNOFF PARTIAL umeara_nx-eco (not signed off): 3 passed; ...

After a last edit of the stage that changed no result, make applied the change again (run
eco_rehearsal2). Its DEF and netlist are byte for byte those that eco_rehearsal1_part judged.

The same slack check on the release with spares (spares_start_slack, ``signoff run
signoff/umeara_nx.toml -D layout=<release with spares> --only slack -j 4``, 9.8 minutes) passed 66 of 66
items with the same figures to the last digit. The worst paths do not pass through the changed net. A
timing query through the net itself (``report_checks -through``, flow constraints, the layouts' own
SPEF) shows the pair's delay:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Slack
     - Release with spares
     - eco_rehearsal1
   * - Setup, worst over every mode and corner (sign-off)
     - +106.6 ps
     - +106.6 ps
   * - Hold, worst over every mode and corner (sign-off)
     - +13.3 ps
     - +13.3 ps
   * - Setup through ``_17381_`` and the pair, SS
     - +9,348.0 ps
     - +9,276.0 ps
   * - Hold through ``_17381_`` and the pair, FF
     - +94.6 ps
     - +122.4 ps

Note that ``constraints/reduced.sdc`` changed in the working tree between the two slack runs (the
sign-off reports give different hashes for it). Both runs judged the same figures.

Whole sign-off of the rehearsal on release 1.1
----------------------------------------------

In the clean checkout of release 1.1 (commit 1277740), ``make eco ECO=rehearsal THREADS=4`` applied
the change to the release's final database while the release run was reading it (run
eco_rehearsal_1_1; the same messages and figures as eco_rehearsal1: 0 cells added, removed, moved or
resized, 2 nets new, 2 rerouted, 274 router markers as at the start, 42 s with the GDS merge). After
the release run, ``make eco-rehearsal THREADS=8`` found the change up to date and ran the whole
sign-off of its layout with the frozen table, which took 58 minutes::

    PASS  frozen       5 of 5 items passed, 412 s
    PASS  slack        66 of 66 items passed, 522 s
    PASS  bench        18 of 18 items passed, 1143 s
    PASS  clocks       33 of 33 items passed, 1342 s
    PASS  routing      5 of 5 items passed, 2013 s
    PASS  gatesim      24 of 24 items passed, 2200 s
    PASS  mutants      2 of 2 items passed, 2810 s
    PASS  drc          3 of 3 items passed, 3494 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for umeara_nx-eco: run once with --record, and commit it
    SIGNOFF FAIL umeara_nx-eco (not signed off): 29 passed; failed: record; not applicable: antenna,
    rebuilt, levels, faults

The other passes were lock, size, structure, design, placement, grid, crossings, equiv, parasitics,
electrical, corners, rtl, macros, lvs, exceptions, constrained, sdc, coverage, power and ir. The frozen
check found 0 changes of ports, pins, pin order, outline and base layers, with the figures cells
added, removed, resized and moved all 0 and 4 nets rerouted. Every other figure equals release 1.1's
but the wire length, 756,140 um against 756,108 um.

The one failure is the configuration's: the change has its own name, ``umeara_nx-eco``, and
``runs/signoff.csv`` held figures only for ``umeara_nx``. The same sign-off then ran once more with
``--record``, into its own folder (run eco_rehearsal_1_1_record)::

    signoff run signoff/umeara_nx_eco.toml -D layout=build/eco/rehearsal -D release=build/pnr \
        -j 10 --record --out build/signoff/eco_rehearsal_record

It took about 50 minutes and ended::

    PASS  slack        66 of 66 items passed, 272 s
    PASS  frozen       5 of 5 items passed, 305 s
    PASS  clocks       33 of 33 items passed, 921 s
    PASS  bench        18 of 18 items passed, 948 s
    PASS  gatesim      24 of 24 items passed, 1588 s
    PASS  routing      5 of 5 items passed, 1741 s
    PASS  mutants      2 of 2 items passed, 2333 s
    PASS  drc          3 of 3 items passed, 2833 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS umeara_nx-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of eco_rehearsal_1_1, and ``runs/signoff.csv`` now holds 16 rows for
``umeara_nx-eco``, so a later run of this configuration compares its figures with them. The rehearsal
is a proof of the stage, not a release: the layout of release 1.1 stays the released one.

Not run or not met
------------------

* The ECO configuration's ``[frozen]`` table suits a metal-only change. An all-layer change needs
  ``placement`` in place of ``base_layers``, with the fill it takes out listed under ``except``.
* The router's stop on a pin without access point (DRT-1231), which the tool notes report for ECOs on
  routed blocks, did not occur. The stage has no retry for it and stops with the router's error.
* The all-layer path was run only on release 1.0, before the spare cells existed.
* The stage does not time the change; the sign-off command's slack check does.

The rehearsal on the window-16 derivative (runs w16_eco_rehearsal, w16_eco_partial)
------------------------------------------------------------------------------------

The rehearsal script finds its net by structure, the inverted waiting flag at an input of the flag's
next-state gate, so the same ``eco/rehearsal.tcl`` runs on either level: it names ``_17381_`` on
release 1.1 and ``net7423`` on the derivative. ``make eco LEVEL=umeara_nx_w16 ECO=rehearsal`` on the
derivative's released layout, in the clean checkout of run signoff_clean_w16, took the spare inverters
of module 30, 13.3 um from the loads::

    eco: waiting flag's enable net net7423
    eco: spare cells spare_30_inv0 spare_30_inv1, 13.3 um from (332.9, 139.7)
    eco: cells added 0
    eco: cells removed 0
    eco: cells moved 0
    eco: cells resized 0
    eco: nets new 2, rerouted 2 (0 of them untouched neighbours)
    eco: router markers 274 (start 274)

Its routed DEF (sha256 55aacf38) equals the one the working build gave, and the flow's routed reports
are those of the release (setup +98.3 ps in full mode at SS, hold +13.8 ps at FF). A partial run of the
change's configuration, ``signoff run signoff/umeara_nx_w16_eco.toml -D layout=build/w16/eco/rehearsal
-D release=build/w16/pnr --only frozen,routing -j 2`` (run w16_eco_partial), passed both checks:
ports, pins, pin order, outline and base layers unchanged against the release, and the routing check.
The whole sign-off of the rehearsal with the frozen table (``make w16-eco-rehearsal THREADS=12``) ran
on the same clean checkout, moved to commit 3466c94, whose later commits held documents only; make
rebuilt nothing (run w16_eco_rehearsal_signoff). 29 checks passed and ``record`` failed, as in the
first rehearsal of release 1.1, because ``runs/signoff.csv`` had no figures for
``umeara_nx_w16-eco``::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for umeara_nx_w16-eco: run once with --record, and commit it
    SIGNOFF FAIL umeara_nx_w16-eco (not signed off): 29 passed; failed: record

The same command with ``--record`` (run w16_eco_rehearsal_record, the checkout moved to 7dc1d11,
documents and the model's tests only) ended in SIGNOFF PASS with 29 checks, record not applicable
because it wrote the figures that ``runs/signoff.csv`` now holds::

    PASS  frozen       5 of 5 items passed, 491 s
    PASS  drc          3 of 3 items passed, 3126 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS umeara_nx_w16-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted 0 cells added, removed, resized or moved and 4 nets rerouted. Every timing,
clock, power and IR figure equals the release's (setup +105.8, +312.3 and +138.4 ps, hold +13.3 ps,
latency 324.8 ps, skew 38.2 ps, 137.6 mW, IR 0.92%); the wire length is 44 um longer (834,627 um). Its
drc check drew the same windows as the release's clean run, since the draw follows the seed. With the
figures committed, ``make w16-eco-rehearsal THREADS=8`` on the checkout moved to ec06327 (run
w16_eco_rehearsal_check) compared them and ended in SIGNOFF PASS with 30 checks::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS umeara_nx_w16-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
