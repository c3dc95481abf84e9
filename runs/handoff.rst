Hand-off views
==============

The hand-off views were written from the routed layout with ``make handoff`` (run
handoff_first, 4 layout threads, 88 s, 0.8 GB peak). The layout is the routed build of
2026-12-20 in the shared build folder, whose routed reports repeat the figures of run
route_final (setup WNS +59.1 ps full SS, hold WNS +14.0 ps FF, 48,202 cells, 7,590.8 um2).
Its
``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and ``final.gds`` were copied
into a build folder of its own and marked old with ``make -o``, so that make read them and
built nothing upstream. The scripts ran from a snapshot of c82e8e7 with the new hand-off
files added, because the working tree held constraint edits for RTL that the layout does
not contain yet.

Views
-----

=====================================  =================================================
File in ``$(BUILD)/handoff``           Contents
=====================================  =================================================
``umeara_nx.gds``                      copy of the merged GDS of the layout
``umeara_nx.lef``                      abstract: L outline, 930 signal pins, M9 supply
                                       pins, obstructions on M1 to M8
``umeara_nx_MODE_CORNER.lib``          timing model for full, reduced and shift at SS
                                       and FF, one layout session each
``umeara_nx.v``                        netlist without fill, decap and taps (48,220
                                       instances with the 18 macros)
``umeara_nx_physical.v``               netlist with every instance and the supply
                                       connections (251,182 instances)
``umeara_nx_SS.spef``,                 extracted parasitics
``umeara_nx_FF.spef``
``umeara_nx_MODE.sdc``                 each mode's constraints as the layout tool
                                       resolves them at SS, helper calls replaced by
                                       the reference pins they chose
=====================================  =================================================

The kit's extraction rules hold one model, so the SS and FF parasitics are the same file
(the same sha256). A corner-specific extraction needs rules the platform does not ship.

The abstract
------------

The layout tool's own abstract gives the pins, the size and the M9 supply pins, but with
``-bloat_occupied_layers`` it obstructs the whole 542.16 um x 272.16 um bounding box on
every layer, the notch and M9 included. ``flow/handoff_abstract.tcl`` therefore replaces
its obstructions. M1 to M7 are obstructed over the L as two rectangles cut from the die
polygon, and M8 carries the block's 26 supply straps as they are drawn, so the top can
route M8 between them. The base layers are no longer listed.

The L cannot be given on an OVERLAP layer. The kit's technology LEF has that layer
commented out, and a test macro with ``LAYER OVERLAP`` lost the shape on reading in both
the layout tool and OpenROAD::

    [WARNING ODB-0176] error: undefined layer (OVERLAP) referenced

SIZE is therefore the bounding box, and a placer that reads only SIZE takes the notch as
part of the block. The trace-capture block has to be placed into the notch as a fixed
instance. The finished LEF read back in both tools as one cell of 542.16 x 272.16 um
with 932 pins and 40 obstruction shapes.

Timing models
-------------

Each model was written in a session with one corner loaded, from a run-time copy of the
mode's constraints without the ``set_driving_cell`` line. A full SS model written from the
committed constraints, driving cell included, came out byte for byte the same, so the
driving cell trap of the tool notes did not show with this version. The views are still
written from the stripped copy. Every model session warned::

    [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

The models give their delay arcs and clock tree paths without the derates of the
constraints, and their setup and hold arcs with them. On the first comparison the
outputs were off by 20 to 31 ps at SS in both directions. At ``land_data[0]`` in full mode
the model gave 426.94 ps late and 403.84 ps early, against 448.22 ps and 383.85 ps on the
block, which is the block's figure divided by 1.05 and 0.95. The model's side of the
comparison now keeps the mode's global derates. A top that times the block by these models
must apply its derates to them too.

Checks
------

``scripts/check_handoff.py`` runs at the end of ``make handoff`` and fails it on a miss.
The LEF check compares the pins with the ports of the netlist, the SIZE with the outline,
each pin's edge and layer with the specification's pins section (M4 on vertical edges, M5
on horizontal ones, net bits west, landing bus south, the rest on the notch's horizontal
edge), the order of ``net_data`` and ``land_data`` along their edges, the supply pins, and
the obstructions against the L.

The timing check times every port twice in each mode and corner, once on the routed
database with its parasitics (``scripts/handoff_ports.tcl``) and once on the model under a
wrapper, with budgets taken against the clock at the port. It compares setup and hold
slack of every signal port, the capacitance of every input, and the clock insertion of the
clocks that the mode's port budgets name. The tolerances are 5 ps on slack and insertion
and 0.02 fF on capacitance.

========  ======  =======  ===========  ==========  ==========  ======
Mode      Corner  Figures  Setup diff   Hold diff   Insertion   Result
========  ======  =======  ===========  ==========  ==========  ======
full      SS      1,828    1.3 ps       0.7 ps      0.1 ps      PASS
full      FF      1,828    0.6 ps       0.3 ps      0.1 ps      PASS
reduced   SS      1,828    1.3 ps       0.7 ps      0.1 ps      PASS
reduced   FF      1,828    0.6 ps       0.3 ps      0.1 ps      PASS
shift     SS      1,832    1.3 ps       0.6 ps      0.0 ps      PASS
shift     FF      1,832    0.6 ps       0.3 ps      0.1 ps      PASS
========  ======  =======  ===========  ==========  ==========  ======

Differences are the largest over all compared ports. Input capacitance agreed within
0.0001 fF.
The check looks for port paths and insertion extremes that pass a macro pin, whose figures
rest on the macro's typical-only view, and marks them as estimates. It found none. The
models still contain the typical view inside, for the macro paths that do not reach a port.

These figures were not compared, and the check prints them in each run:

- The setup of ``rst_n``, ``presetn`` and ``rate_sel``, and of ``scan_in[11]`` and
  ``scan_out[10]`` in full and reduced mode, whose worst paths are bound by a
  ``set_max_delay -ignore_clock_latency``. The model's setup arcs already hold the capture
  clock's insertion, so the model cannot give such a bound. On it ``rst_n`` read 960.0 ps
  of slack against 709.5 ps on the block. A top must take these bounds from the block's
  own reports.
- The insertion of the PLL clock that is idle in the mode (``ck_slow`` in full mode,
  ``ck_fast`` in reduced mode, both in shift), which reaches only rate multiplexer flops.
  The models give no clock tree path for it.
- Ports under case analysis or with no timed path on either side: ``test_mode``,
  ``scan_en``, ``apb_paddr[1:0]`` and ``apb_pprot[2:0]``.

The LEF check fails. All 137 pins on the notch's horizontal edge stand 96 nm inside it::

    check_handoff lef: MISS pin apb_paddr[0] on M5 touches no edge of the outline (96 nm from the nearest)
    check_handoff lef: FAIL, 137 misses (930 signal pins (south 536, west 257), obstructions on M1, M2, M3, M4, M5, M6, M7, M8)

The global route stage moves them there, because the router takes the notch for a wide
obstruction. In the abstract they lie under the M5 and M6 obstructions, so a top-level
router cannot reach them. The fix belongs in the pin placement of the floorplan. With the
137 pin shapes moved up by 96 nm in a copy of the LEF, the check passed on all 930 pins.

Bad inputs
----------

Each check was seen to fail on a planted fault.

==============================================================  =========================================
Input                                                           Result
==============================================================  =========================================
LEF with ``land_we[3]`` removed, ``net_data[5]`` on M5, the     FAIL, one miss for each of the four
L's northwest quarter left off M3 and M6 obstructed over the    faults (and the 137 notch pins)
whole bounding box
model with the first row of ``net_data[0]``'s setup tables      FAIL, 1 miss: ``net_data[0]`` setup slack
raised by 10 ps                                                 458.5 ps on the model, 468.5 ps on the
                                                                block
the FF model of full mode against the SS block                  FAIL, 2,138 misses
==============================================================  =========================================

Pin order table
---------------

``scripts/pin_order.py`` read the routed DEF of this layout and wrote the pin order table
(Umeara-NX pin order). It lists 257 pins on the west edge, 536 on the south edge and 137
on the notch, and states the 96 nm gap of the notch pins. ``make pin-order`` writes it.

Rebuild by content
------------------

Each synthesis and layout stage now depends on a stamp that holds the sha256 of its
scripts, constraints and sources, rewritten only when that text changes. The upstream
stage's output is still followed by date. The test ran synthesis, floorplan and scan
into a scratch build folder, from a snapshot of c82e8e7 with the new make includes.

=====================================================  ===========================================
Step                                                   What make ran
=====================================================  ===========================================
empty build folder                                     synthesis, floorplan, scan (16 s)
``make`` again                                         nothing
``touch`` of every file in rtl, flow, constraints,     nothing
tools
fresh snapshot over the kept build folder              nothing, and the netlist and both
                                                       databases kept their dates
one comment line added to ``flow/scan.tcl``            scan
one comment line added to ``flow/pins.tcl``            floorplan, scan
one comment line added to ``rtl/umeara_landing.sv``    synthesis, floorplan, scan
``make`` again                                         nothing
=====================================================  ===========================================

A build folder made before the stamps has none, so its first run after this change
rebuilds every stage once.

Not checked
-----------

DRC and LVS of the hand-off GDS, a top-level route to the abstract, and an equivalence or
LVS check of the physical netlist were not run. The resolved SDC views were not timed
against the committed constraints. Each LEF and Liberty figure above rests on this one
layout. Once the rebuild brings the new output gate exception
(``set_false_path -from`` the rate multiplexer's flops ``-to land_we`` and ``seq_busy``),
the models will leave it out (LPN-0006), and the timing check may then find those ports
tighter on the model than on the block.

Run handoff_int5
----------------

``make handoff THREADS=2`` on the routed layout of run route_int5 (the capture RTL on the new outline,
with the output gate's false paths named by their start flops) passed all seven checks::

    check_handoff lef: PASS (930 signal pins (notch horizontal 137, south 536, west 257), obstructions on M1, M2, M3, M4, M5, M6, M7, M8)
    check_handoff timing full SS: PASS (930 signal ports, 3 setup paths bound by exceptions, insertion of ck_fast, pclk)
    ...
    check_handoff timing shift FF: PASS (930 signal ports, 3 setup paths bound by exceptions, insertion of scan_clk)
    handoff: PASS, views in build/handoff

The largest model differences over the six models were 1.4 ps in setup (APB inputs, full SS), 0.7 ps
in hold (scan chain ports) and 0.0 ps in insertion. The same target on the layout of run route_int1 had
failed the models on ``land_we`` and ``seq_busy`` by 150 to 700 ps, because the layout tool drops
exceptions with ``-to`` from a model; the constraints now name those false paths by their start flops.
